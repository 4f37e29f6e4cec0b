source flow/settings.tcl
source flow/common.tcl

open_stage 7_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set corners {slow fast}

source flow/memory_gates.tcl

# memory clock gates
# Every macro clock pin hangs behind a gate of its own, which the tree
# builder would take for an ordinary register. The gates leave the clock net
# for the build and join the register tree after it.
set gates [memory_gates $clock_net]
if {[dict size $gates] != 18} {
  error "expected 18 memory clock gates, found [dict size $gates]"
}
foreach inst [dict keys $gates] {
  [clock_input_of $inst] disconnect
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# the ungated tree, walked from the port through buffers and inverters
set tree {}
set nets [list $clock_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} continue
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    lappend tree $inst
    lappend nets [$output getNet]
  }
}
if {![llength $tree]} {
  error "the clock tree has no cells"
}
puts "ungated clock tree: [llength $tree] cells"

# The constraints gave the gates their lead while the clock was ideal. The
# tree gives it now, and the gated nets carry clocks.
set ::clock_tree_built 1
dict for {gate pin} $gates {
  unset_clock_latency [get_pins [list [$gate getName]/CLK [$pin getName]]]
  [[output_of $gate] getNet] setSigType CLOCK
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each gate stands beside its macro pin and taps the tree at the net that
# brings the pin nearest its target at both corners, a little ahead of its
# partner registers, among the
# nearest few nets that the clock reaches at least 20 ps before them. The
# gate keeps its size, which drives the 25 fF pin, and may take a faster
# flavour of the same footprint. The estimate of a long tap misses the
# routed delay by tens of picoseconds, so each micron of tap costs as much
# as 0.2 ps of offset.
set tap_cost 0.2

# A macro pin ahead of its partners gives the read path more time and the
# macro inputs, whose hold times are long, more hold, while the input
# setup paths have slack to spare.
set memory_lead 15
set gate_cells {ICGx5_ASAP7_75t_R ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(($halo + 0.5) * $dbu)}]
set partners {}
dict for {gate pin} $gates {
  dict set partners $gate [partner_registers $pin]
}
dict for {gate pin} $gates {
  set means [partner_means [dict get $partners $gate] $corners]
  dict for {corner mean} $means {
    dict set means $corner [expr {$mean - $memory_lead}]
  }
  set memory [$pin getInst]
  lassign [centre [$pin getBBox]] x y
  set box [$memory getBBox]
  set width [[$gate getMaster] getWidth]
  if {abs($x - [$box xMin]) <= abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - $margin - $width}]
  } else {
    set x [expr {[$box xMax] + $margin}]
  }
  $gate setLocation $x [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED

  set by_distance {}
  foreach driver $tree {
    if {[clock_arrival [[output_of $driver] getName] slow] > [dict get $means slow] - 20} continue
    lassign [centre [$driver getBBox]] driver_x driver_y
    lappend by_distance [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $driver]
  }
  set nearest [lmap entry [lrange [lsort -integer -index 0 $by_distance] 0 7] {lindex $entry 1}]
  if {![llength $nearest]} {
    error "no tree net reaches [$pin getName] early enough"
  }

  set best {}
  foreach driver $nearest {
    set source [[output_of $driver] getNet]
    [clock_input_of $gate] disconnect
    [clock_input_of $gate] connect $source
    foreach cell $gate_cells {
      $gate swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set off [arrival_offset $pin $means]
      set cost [expr {$off + $tap_cost * [ord::dbu_to_microns [lindex [lsearch -inline -index 1 $by_distance $driver] 0]]}]
      if {![llength $best] || $cost < [lindex $best 3]} {
        set best [list $off $source $cell $cost]
      }
    }
  }
  lassign $best off source cell cost
  [clock_input_of $gate] disconnect
  [clock_input_of $gate] connect $source
  $gate swapMaster [$db findMaster $cell]
  estimate_parasitics -placement
  puts [format "%s: %s on %s, %.1f ps from %d partner registers, tap cost %.1f" [$pin getName] $cell [$source getName] $off \
    [llength [dict get $partners $gate]] $cost]
}
detailed_placement

# Port budgets now count from the mean register clock arrival.
read_constraints
estimate_parasitics -placement

puts "before repair\n[corner_slacks $corners]"

# The hold margin is that of global routing, where it is judged again on
# the routed estimate.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 16
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 8_cts $corners
set report [open $reports/8_cts_memory_gates.rpt w]
puts $report [join [memory_gate_lines $gates $partners $corners] \n]
close $report

save_stage 8_cts
