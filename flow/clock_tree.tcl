source flow/settings.tcl
source flow/common.tcl

open_stage 7_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# The tree builder puts the memories on a tree of their own, which reaches
# them well before the registers and costs hold buffers at every memory
# input. Their clock pins leave the clock net for the build and join the
# register tree after it.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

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

# Each memory gets a buffer of its own, which keeps its 25 fF clock pins off
# the tree's nets. The buffer stands beside the pins, or halfway to the
# driver of its source, a net of the ungated tree that the clock reaches at
# least 20 ps before the registers' mean, driven by one of the nearest such
# tree cells. Of these sources, places and sizes, the one is kept whose
# clock arrives nearest the registers' mean at both corners. The port net
# is no source, since its weak driver would slow the whole tree.
set ::clock_tree_built 1
proc offset {pins means} {
  set worst 0.0
  dict for {corner mean} $means {
    foreach iterm $pins {
      set worst [expr {max($worst, abs([clock_arrival [$iterm getName] $corner] - $mean))}]
    }
  }
  return $worst
}

proc register_means {} {
  estimate_parasitics -placement
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival core_clk $corner]
  }
  return $means
}

set means [register_means]
set memories {}
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(($halo + 0.5) * $dbu)}]
dict for {memory pins} $memories {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]

  set by_distance {}
  foreach driver $tree {
    if {[clock_arrival [[output_of $driver] getName] slow] > [dict get $means slow] - 20} continue
    lassign [centre [$driver getBBox]] driver_x driver_y
    lappend by_distance [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $driver]
  }
  set nearest [lmap entry [lrange [lsort -integer -index 0 $by_distance] 0 5] {lindex $entry 1}]

  set name [string map {. _ \\ {} [ _ ] _} [$memory getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clock_buffer_$name]
  set net [odb::dbNet_create $block clock_net_$name]
  $net setSigType CLOCK
  [output_of $buffer] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set box [$memory getBBox]
  if {$x <= [$box xMin] + 1} {
    set x [expr {[$box xMin] - $margin - [[$buffer getMaster] getWidth]}]
  } elseif {$x >= [$box xMax] - 1} {
    set x [expr {[$box xMax] + $margin}]
  }
  $buffer setPlacementStatus PLACED

  set best {}
  foreach driver $nearest {
    set source [[output_of $driver] getNet]
    lassign [centre [$driver getBBox]] driver_x driver_y
    foreach place [list [list $x $y] [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]] {
      $buffer setLocation {*}$place
      foreach cell $memory_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        [input_of $buffer] disconnect
        [input_of $buffer] connect $source
        estimate_parasitics -placement
        set off [offset $pins $means]
        if {![llength $best] || $off < [lindex $best 0]} {
          set best [list $off $source $cell $place]
        }
      }
    }
  }
  lassign $best off source cell place
  $buffer setLocation {*}$place
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  [input_of $buffer] disconnect
  [input_of $buffer] connect $source
  puts [format "memory %s: %s on %s, %.1f ps from the registers' mean clock" [$memory getName] $cell [$source getName] $off]
  set means [register_means]
}
detailed_placement

# Port budgets now count from the mean register clock arrival.
read_constraints
estimate_parasitics -placement

puts "before repair\n[corner_slacks {slow fast}]"

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 8_cts {slow fast}

save_stage 8_cts
