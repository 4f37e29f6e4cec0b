source flow/settings.tcl
source flow/common.tcl

# views and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_timing_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

# The die, rows, tracks, ports and memory places are taken from an earlier
# floorplan of the same engine, so that a grade built from the same RTL
# keeps the outline and pins that the top was laid out for.
read_def -floorplan_initialize $::env(ENGINE_OUTLINE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($halo * $dbu)}]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED FIXED}} {
    error "memory [$inst getName] has no place in $::env(ENGINE_OUTLINE)"
  }
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $margin $margin $margin $margin
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  incr macros
}

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin in $::env(ENGINE_OUTLINE)"
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers

set die [$block getDieArea]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
puts [format "die %.3f x %.3f um, %d rows (%.1f um2), %d memories placed" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [llength [$block getRows]] $row_area $macros]

save_stage 1_floorplan
