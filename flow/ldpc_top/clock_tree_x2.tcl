source flow/ldpc_top/common.tcl
read_db $build/4_place.odb
read_libraries {slow fast}
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set corners {slow fast}
set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set longest_trunk_step 60.0

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source flow/memory_gates.tcl

# The band's RAMs cut each row into several pieces, so the gate's place is
# sought only in the pieces that hold its x position.
proc free_place {gate x y away} {
  set block [ord::get_db_block]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set reach [ord::microns_to_dbu 4.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {$inst eq $gate || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach - $width || [$box xMin] > $x + $reach + $width} continue
    if {[$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    lappend rows [list [expr {abs([$box yMin] + $height / 2 - $y)}] [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] \
      [$row getOrient]]
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 4]
  foreach row $rows {
    lassign $row distance row_y row_x_min row_x_max site orient
    set start [expr {$row_x_min + (($x - $row_x_min) / $site) * $site}]
    for {set step 0} {$step * $site <= [ord::microns_to_dbu 2.0]} {incr step} {
      set left [expr {$start + $away * $step * $site}]
      if {$left < $row_x_min || $left + $width > $row_x_max} break
      set clear 1
      foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$left < $x_max && $left + $width > $x_min && $row_y < $y_max && $row_y + $height > $y_min} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $left $row_y $orient]
      }
    }
  }
  error "no free place beside [$gate getName]"
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# a buffer at a place given in microns, driving a new net
proc clock_buffer {name master x y source} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [input_of $inst] connect $source
  set net [clock_net ${name}_out]
  [output_of $inst] connect $net
  return $net
}

# engines, channel and band
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_engine"} {
    lappend engines $inst
  }
}
if {[llength $engines] != 2} {
  error "expected two engines, found [llength $engines]"
}
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set band_high [$die yMin]
set engine_low [$die yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "ldpc_engine"} {
    set engine_low [expr {min($engine_low, [$box yMin])}]
  } elseif {[[$inst getMaster] isBlock]} {
    set band_high [expr {max($band_high, [$box yMax])}]
  }
}
set west {}
set east {}
foreach engine $engines {
  if {[[$engine getBBox] xMax] < $die_middle} {
    lappend west $engine
  } else {
    lappend east $engine
  }
}
if {[llength $west] != 1 || [llength $east] != 1} {
  error "expected one engine in each half of the die"
}
set channel_y [ord::dbu_to_microns [expr {($band_high + $engine_low) / 2}]]

# trunk
# core_clk enters on the south edge below the middle of the two engines'
# clock pins. The root buffer stands above the pin, buffers climb the band
# between the dispatcher and the collector to the channel, and from there
# one run goes west and one east along the channel, each to the column of
# its engine's clock pin. Each run drives its engine's pin and the tap of
# its half of the band, which stands at the middle of that half's sinks.
set port_net [[$block findBTerm core_clk] getNet]
lassign [centre [[$block findBTerm core_clk] getBBox]] port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set root_y [expr {[ord::dbu_to_microns [$die yMin]] + 2.0}]
set sinks [$port_net getITerms]

# Every RAM clock pin hangs behind a gate of its own, which the tree
# builder would take for an ordinary register.
set gates [memory_gates $port_net]
if {[dict size $gates] != 9} {
  error "expected 9 memory clock gates, found [dict size $gates]"
}

set half_sinks {west {0 0 0} east {0 0 0}}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [dict exists $gates $inst]} continue
  lassign [centre [$inst getBBox]] x y
  set side [expr {$x < $die_middle ? "west" : "east"}]
  lassign [dict get $half_sinks $side] count sum_x sum_y
  dict set half_sinks $side [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# The spare flops are dont_touch, which also bars moving their clock pins,
# so they are released for the move and held again after it.
set held {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  $iterm disconnect
}

set net [clock_buffer clock_root $trunk_buffer $port_x $root_y $port_net]
set climb [expr {$channel_y - $root_y}]
set steps [expr {int(ceil($climb / $longest_trunk_step))}]
for {set step 1} {$step < $steps} {incr step} {
  set net [clock_buffer clock_climb_$step $trunk_buffer $port_x [expr {$root_y + $climb * $step / $steps}] $net]
}
set centre_net [clock_buffer clock_centre $trunk_buffer $port_x $channel_y $net]

set tap_nets {}
set engine_nets {}
set tap_places {}
foreach side {west east} {
  set engine [lindex [set $side] 0]
  set column [ord::dbu_to_microns [lindex [centre [[$engine findITerm core_clk] getBBox]] 0]]
  set run_net [clock_buffer clock_${side}_run $trunk_buffer $column $channel_y $centre_net]
  dict set engine_nets $side $run_net
  lassign [dict get $half_sinks $side] count sum_x sum_y
  if {$count == 0} {
    error "no core_clk sink in the $side half of the band"
  }
  set tap_x [ord::dbu_to_microns [expr {round($sum_x / $count)}]]
  set tap_y [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
  dict set tap_nets $side [clock_buffer clock_${side}_tap $trunk_buffer $tap_x $tap_y $run_net]
  lappend tap_places [format "%s (%.1f, %.1f)" $side $tap_x $tap_y]
}

# Engine clock pins join their run, the RAMs' clock gates wait for the
# band trees, and every other sink goes to the tap of its half of the die.
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [centre [$inst getBBox]] x y
  set side [expr {$x < $die_middle ? "west" : "east"}]
  if {[$master getName] eq "ldpc_engine"} {
    $iterm connect [dict get $engine_nets $side]
  } elseif {![dict exists $gates $inst]} {
    $iterm connect [dict get $tap_nets $side]
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
detailed_placement
puts "trunk: centre at ([format %.1f $port_x], [format %.1f $channel_y]) um, taps at [join $tap_places {, }] um"

# band trees and the register clock tree
# The nets behind the clock gates get their trees first. The trees from
# the band taps and from reg_clk then count the delay behind each gate,
# so gated and free registers come out balanced.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $gates $inst]} {
    lappend gated_nets [[[output_of $inst] getNet] getName]
  }
}
set root_nets [list [[dict get $tap_nets west] getName] [[dict get $tap_nets east] getName] \
  [[[$block findBTerm reg_clk] getNet] getName]]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_buffers -root_buf [lindex $tree_buffers end]
clock_tree_synthesis -clk_nets $root_nets -buf_list $tree_buffers -root_buf [lindex $tree_buffers end]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance against the engines
# The engines' registers are clocked the view's internal latency after
# their pins. While the top's registers come earlier than the engines' at
# the slow corner, a buffer a round goes in front of each band tap, and
# while they come later, one in front of each engine pin. The
# round that leaves more mismatch over both corners is taken back.
proc engine_mismatch {} {
  set mismatch {}
  foreach corner $::corners {
    set engine 0.0
    foreach inst $::engines {
      set pin [$inst getName]/core_clk
      set slew [get_property [get_pins $pin] slew_max]
      set engine [expr {$engine + ([clock_arrival $pin $corner] + [internal_latency $corner $slew]) / [llength $::engines]}]
    }
    dict set mismatch $corner [expr {[mean_clock_arrival core_clk $corner] - $engine}]
  }
  return $mismatch
}

proc mismatch_cost {mismatch} {
  tcl::mathop::+ {*}[lmap value [dict values $mismatch] {expr {abs($value)}}]
}

proc delay_pins {pins name} {
  set source [[lindex $pins 0] getNet]
  lassign [centre [[lindex $pins 0] getBBox]] x y
  set inst [odb::dbInst_create $::block [$::db findMaster [lindex $::delay_buffers 0]] $name]
  $inst setLocation $x [ord::microns_to_dbu $::channel_y]
  $inst setPlacementStatus PLACED
  set net [clock_net ${name}_out]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [input_of $inst] connect $source
  [output_of $inst] connect $net
  return $inst
}

proc remove_delay {inst} {
  set source [[input_of $inst] getNet]
  set net [[output_of $inst] getNet]
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $inst} continue
    $pin disconnect
    $pin connect $source
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set mismatch [engine_mismatch]
puts "top registers against engine registers before balancing: $mismatch"
set front [expr {[dict get $mismatch slow] < 0 ? "tap" : "engines"}]
set delays {}
while {[llength $delays] < 16} {
  set round {}
  foreach side {west east} {
    if {$front eq "tap"} {
      set pins [list [input_of [$block findInst clock_${side}_tap]]]
    } else {
      set pins [lmap engine [set $side] {$engine findITerm core_clk}]
    }
    lappend round [delay_pins $pins clock_${side}_${front}_delay_[llength $delays]]
  }
  set best {}
  foreach cell $delay_buffers {
    foreach inst $round {
      $inst swapMaster [$db findMaster $cell]
    }
    estimate_parasitics -placement
    set next [engine_mismatch]
    if {![llength $best] || [mismatch_cost $next] < [mismatch_cost [lindex $best 1]]} {
      set best [list $cell $next]
    }
  }
  lassign $best cell next
  if {[mismatch_cost $next] >= [mismatch_cost $mismatch]} {
    foreach inst $round {
      remove_delay $inst
    }
    break
  }
  foreach inst $round {
    $inst swapMaster [$db findMaster $cell]
  }
  lappend delays {*}$round
  set mismatch $next
  puts "[expr {[llength $delays] / 2}] delay buffers in front of each $front, the last $cell: $mismatch"
}
estimate_parasitics -placement

# RAMs
# The constraints gave the gates their lead while the clock was ideal. The
# tree gives it now, and the gated nets carry clocks.
dict for {gate pin} $gates {
  unset_clock_latency [get_pins [list [$gate getName]/CLK [$pin getName]]]
  [[output_of $gate] getNet] setSigType CLOCK
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each RAM's gate stands beside its clock pin and taps its half's band tree at
# the net that brings the pin nearest its target at both corners, among the
# nearest few nets that the clock reaches at least 20 ps before it. The
# target is 15 ps ahead of the registers beside the RAM's read data, which
# gives the read path more time and the RAM inputs, whose hold times are
# long, more hold. The gate keeps its size, which drives the 25 fF pin, and
# may take a faster flavour of the same footprint. The estimate of a long
# tap misses the routed delay by tens of picoseconds, so each micron of tap
# costs as much as 0.2 ps of offset.
set gate_cells {ICGx5_ASAP7_75t_R ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL}
set memory_lead 15
set tap_cost 0.2
set tree_drivers {}
set nets [dict values $tap_nets]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} continue
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    lappend tree_drivers $inst
    lappend nets [$output getNet]
  }
}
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
  set margin [ord::microns_to_dbu 1.5]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - $margin - [[$gate getMaster] getWidth]}]
    set away -1
  } else {
    set x [expr {[$box xMax] + $margin}]
    set away 1
  }
  $gate setPlacementStatus UNPLACED
  lassign [free_place $gate $x $y $away] x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM

  set by_distance {}
  foreach driver $tree_drivers {
    if {[clock_arrival [[output_of $driver] getName] slow] > [dict get $means slow] - 20} continue
    lassign [centre [$driver getBBox]] driver_x driver_y
    lappend by_distance [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $driver]
  }
  set nearest [lrange [lsort -integer -index 0 $by_distance] 0 7]
  if {![llength $nearest]} {
    error "no tree net reaches [$pin getName] early enough"
  }

  set best {}
  foreach entry $nearest {
    lassign $entry distance driver
    set source [[output_of $driver] getNet]
    [clock_input_of $gate] disconnect
    [clock_input_of $gate] connect $source
    foreach cell $gate_cells {
      $gate swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set offset [arrival_offset $pin $means]
      set cost [expr {$offset + $tap_cost * [ord::dbu_to_microns $distance]}]
      if {![llength $best] || $cost < [lindex $best 3]} {
        set best [list $offset $source $cell $cost]
      }
    }
  }
  lassign $best offset source cell cost
  [clock_input_of $gate] disconnect
  [clock_input_of $gate] connect $source
  $gate swapMaster [$db findMaster $cell]
  puts [format "RAM %s: %s on %s, %.1f ps from its target, tap cost %.1f" [$memory getName] $cell [$source getName] $offset $cost]
}
estimate_parasitics -placement
detailed_placement

# register clock against the core clock
# In shift both clocks run at 10 ns and scan_en is timed against each, so a
# register tree that ends long before the core tree leaves the scan-enable
# paths into core_clk registers short of hold. Delay buffers go in front of
# the reg_clk tree until its registers' mean is within 30 ps below the core
# registers' mean at the slow corner.
set reg_port_net [[$block findBTerm reg_clk] getNet]
set reg_delays 0
while {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow] > 30.0} {
  if {$reg_delays == 12} {
    error "reg_clk stays over 30 ps before core_clk after $reg_delays delay buffers"
  }
  set pins [$reg_port_net getITerms]
  lassign [centre [[[lindex $pins 0] getInst] getBBox]] x y
  set inst [odb::dbInst_create $block [$db findMaster [lindex $delay_buffers 0]] reg_clock_delay_$reg_delays]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [clock_net reg_clock_delay_${reg_delays}_out]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [input_of $inst] connect $reg_port_net
  [output_of $inst] connect $net
  estimate_parasitics -placement
  incr reg_delays
}
puts [format "reg_clk: %d delay buffers, registers' mean %.1f ps against core_clk's %.1f ps" $reg_delays \
  [mean_clock_arrival reg_clk slow] [mean_clock_arrival core_clk slow]]
detailed_placement

# timing repair at both corners
# The port budgets read before the tree count from the ideal clock. They
# go first, since those read now count from the mean clock arrival and
# would otherwise stand beside them.
foreach clock {core_clk reg_clk} {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_flow_constraints
estimate_parasitics -placement
puts "before repair\n[corner_slacks $corners]"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 5_cts $corners
set report [open $reports/5_cts_memory_gates.rpt w]
puts $report [join [memory_gate_lines $gates $partners $corners] \n]
close $report
save_stage 5_cts
