# The stage scripts read sdc/ldpc_top.sdc by name. For a speed grade they
# run unchanged, with read_sdc taking the grade's constraints in its place.
set grade_sdc $::env(TOP_SDC)
if {![file exists $grade_sdc]} {
  error "no constraints at $grade_sdc"
}
rename read_sdc flow_read_sdc
proc read_sdc {args} {
  set args [lmap arg $args {expr {$arg eq "sdc/ldpc_top.sdc" ? $::grade_sdc : $arg}}]
  puts "read_sdc $args"
  uplevel 1 [list flow_read_sdc {*}$args]
}

source $::env(TOP_STAGE)

# the stage's grade hooks, in the same session
if {[info exists ::env(TOP_STAGE_HOOK)]} {
  foreach hook $::env(TOP_STAGE_HOOK) {
    source $hook
  }
}
