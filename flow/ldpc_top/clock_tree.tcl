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
set memory_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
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

# engines and the channels between them
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_engine"} {
    lappend engines $inst
  }
}
if {[llength $engines] != 4} {
  error "expected four engines, found [llength $engines]"
}
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west {}
set east {}
set south_top [$die yMin]
set north_bottom [$die yMax]
set west_inner [$die xMin]
set east_inner [$die xMax]
set west_outer [$die xMax]
set east_outer [$die xMin]
foreach engine $engines {
  set box [$engine getBBox]
  if {[$box xMax] < $die_middle} {
    lappend west $engine
    set west_inner [expr {max($west_inner, [$box xMax])}]
    set west_outer [expr {min($west_outer, [$box xMin])}]
  } else {
    lappend east $engine
    set east_inner [expr {min($east_inner, [$box xMin])}]
    set east_outer [expr {max($east_outer, [$box xMax])}]
  }
  if {[$engine getOrient] eq "MX"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set channel_x [ord::dbu_to_microns [expr {($west_inner + $east_inner) / 2}]]
set channel_y [ord::dbu_to_microns [expr {($south_top + $north_bottom) / 2}]]
set side_gap [ord::dbu_to_microns [expr {$east_inner - $west_inner}]]
set west_mouth [expr {[ord::dbu_to_microns $west_outer] - $side_gap / 2}]
set east_mouth [expr {[ord::dbu_to_microns $east_outer] + $side_gap / 2}]

# trunk
# core_clk enters at the middle of the south edge. The root buffer stands
# above the pin, buffers climb the channel between the southern engines to
# the centre, and from there one run goes west and one east along the
# central channel. Each run drives the clock pins of its two engines from
# their column, then the tap at the mouth of the channel, which feeds the
# tree of its strip.
set port_net [[$block findBTerm core_clk] getNet]
lassign [centre [[$block findBTerm core_clk] getBBox]] port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set root_y [expr {[ord::dbu_to_microns [$die yMin]] + 2.0}]
set sinks [$port_net getITerms]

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
  set net [clock_buffer clock_climb_$step $trunk_buffer $channel_x [expr {$root_y + $climb * $step / $steps}] $net]
}
set centre_net [clock_buffer clock_centre $trunk_buffer $channel_x $channel_y $net]

set tap_nets {}
set engine_nets {}
foreach side {west east} mouth [list $west_mouth $east_mouth] {
  set column 0.0
  foreach engine [set $side] {
    set column [expr {$column + [ord::dbu_to_microns [lindex [centre [[$engine findITerm core_clk] getBBox]] 0]] / 2}]
  }
  set run_net [clock_buffer clock_${side}_run $trunk_buffer $column $channel_y $centre_net]
  dict set engine_nets $side $run_net
  dict set tap_nets $side [clock_buffer clock_${side}_tap $trunk_buffer $mouth $channel_y $run_net]
}

# Engine clock pins join their run, RAM clock pins wait for the strip
# trees, and every other sink goes to the tap of its half of the die.
set memory_pins {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [centre [$inst getBBox]] x y
  set side [expr {$x < $die_middle ? "west" : "east"}]
  if {[$master getName] eq "ldpc_engine"} {
    $iterm connect [dict get $engine_nets $side]
  } elseif {[$master isBlock]} {
    lappend memory_pins $iterm
  } else {
    $iterm connect [dict get $tap_nets $side]
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
detailed_placement
puts "trunk: centre at ([format %.1f $channel_x], [format %.1f $channel_y]) um, taps at x [format %.1f $west_mouth] and [format %.1f $east_mouth] um"

# strip trees and the register clock tree
# The nets behind the clock gates get their trees first. The trees from
# the strip taps and from reg_clk then count the delay behind each gate,
# so gated and free registers come out balanced.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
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
# the slow corner, a buffer a round goes in front of each strip tap, and
# while they come later, one in front of each pair of engine pins. The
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
# Each RAM gets a buffer of its own beside its clock pin, on the net of its
# strip's tree whose clock reaches it nearest the registers' mean at both
# corners, among the nearest few nets that the clock reaches at least
# 20 ps before that mean.
proc memory_offset {pin} {
  set worst 0.0
  foreach corner $::corners {
    set worst [expr {max($worst, abs([clock_arrival $pin $corner] - [mean_clock_arrival core_clk $corner]))}]
  }
  return $worst
}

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
set slow_mean [mean_clock_arrival core_clk slow]
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  lassign [centre [$iterm getBBox]] x y
  set box [$memory getBBox]
  set margin [ord::microns_to_dbu 1.5]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set x [expr {[$box xMin] - $margin - [[$db findMaster [lindex $memory_buffers end]] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $margin}]
  }
  set by_distance {}
  foreach driver $tree_drivers {
    if {[clock_arrival [[output_of $driver] getName] slow] > $slow_mean - 20} continue
    lassign [centre [$driver getBBox]] driver_x driver_y
    lappend by_distance [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $driver]
  }
  set nearest [lmap entry [lrange [lsort -integer -index 0 $by_distance] 0 4] {lindex $entry 1}]

  set name clock_[string map {. _ \\ {} [ _ ] _} [$memory getName]]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $memory_buffers 0]] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [clock_net ${name}_out]
  [output_of $buffer] connect $net
  $iterm connect $net
  set best {}
  foreach driver $nearest {
    set source [[output_of $driver] getNet]
    [input_of $buffer] disconnect
    [input_of $buffer] connect $source
    foreach cell $memory_buffers {
      $buffer swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set offset [memory_offset [$iterm getName]]
      if {![llength $best] || $offset < [lindex $best 0]} {
        set best [list $offset $source $cell]
      }
    }
  }
  lassign $best offset source cell
  [input_of $buffer] disconnect
  [input_of $buffer] connect $source
  $buffer swapMaster [$db findMaster $cell]
  puts [format "RAM %s: %s on %s, %.1f ps from the registers' mean" [$memory getName] $cell [$source getName] $offset]
}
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
save_stage 5_cts
