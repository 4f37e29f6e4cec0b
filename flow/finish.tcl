source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
open_stage 10_route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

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
# clock gates too.
check_setup -verbose > $reports/final_checks.rpt
if {[file size $reports/final_checks.rpt] > 0} {
  error "registers or endpoints are left untimed (final_checks.rpt)"
}

report_stage_timing final {slow fast}
