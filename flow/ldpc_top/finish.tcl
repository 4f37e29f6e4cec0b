source flow/ldpc_top/common.tcl
set ::clock_tree_built 1
read_db $build/7_route.odb
read_libraries {slow fast}
read_flow_constraints

filler_placement $fill_cells
global_connect
check_placement -verbose

# Every row is filled from end to end, so that each n-well reaches a tap.
set block [ord::get_db_block]
set in_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend in_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  set cells [expr {[dict exists $in_row [$box yMin]] ? [dict get $in_row [$box yMin]] : {}}]
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell left right
    if {$right <= [$box xMin] || $left >= [$box xMax]} continue
    if {$left > $x} {
      incr gaps
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$box xMax]} {
    incr gaps
  }
}
if {$gaps} {
  error "$gaps gaps are left in the rows after fill"
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final def
write_verilog -remove_cells $fill_cells $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# Every register is clocked and every endpoint timed, those behind the
# clock gates too. The resets have no input delay and are timed by their
# bound alone, and the input bits that the register port ignores reach
# nothing.
check_setup -verbose > $reports/final_checks.rpt
set report [open $reports/final_checks.rpt]
set section ""
set faults {}
foreach line [split [read $report] \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    if {[string trim $line] ne "" && ![string match {\[INFO*} $line]} {
      lappend faults $line
    }
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    if {[string match "*missing set_input_delay*" $section] && $name in {core_rst_n reg_rst_n}
        && [llength [find_timing_paths -from $port -path_group [list {path delay}]]]} continue
    if {[string match "*unconstrained endpoints*" $section]
        && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} continue
  } elseif {[string match "*unconstrained endpoints*" $section]
            && [llength [find_timing_paths -to [get_pins $name] -path_group [list {path delay}]]]} continue
  lappend faults "$section $name"
}
close $report
if {[llength $faults]} {
  error "registers or endpoints are left untimed (final_checks.rpt): [join $faults {, }]"
}

report_stage_timing final {slow fast}
