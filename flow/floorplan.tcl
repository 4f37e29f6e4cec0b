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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# first number in an instance name, which the RTL gives as bank or layer
proc name_index {inst} {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "no bank or layer number in [$inst getName]"
  }
  return $index
}

# memory macros by query
set received {}
set decision {}
set syndrome {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[string match $received_pattern $name]} {
    lappend received [list [name_index $inst] $inst]
  } elseif {[string match $decision_pattern $name]} {
    lappend decision [list [name_index $inst] $inst]
  } elseif {[string match $syndrome_pattern $name]} {
    lappend syndrome [list [name_index $inst] $inst]
  } else {
    error "macro $name is neither a codeword bank nor a syndrome memory"
  }
}
set received [lmap entry [lsort -integer -index 0 $received] {lindex $entry 1}]
set decision [lmap entry [lsort -integer -index 0 $decision] {lindex $entry 1}]
set syndrome [lmap entry [lsort -integer -index 0 $syndrome] {lindex $entry 1}]
if {[llength $received] != 5 || [llength $decision] != 5 || [llength $syndrome] != 4} {
  error "expected 5 received, 5 decision and 4 syndrome macros, found [llength $received], [llength $decision] and [llength $syndrome]"
}

# cell area after the scan swap, the port buffers and the taps
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [master_area $master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set area [master_area [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]]
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}
set ports [llength [$block getBTerms]]
set port_buffer_area [expr {($ports - 1) * [master_area [$db findMaster BUFx2_ASAP7_75t_R]]}]
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_R]]

# A channel is wide enough for its pair's escapes, which leave through its
# open ends on the vertical layers M3 and M5, and for the cells that must
# stand at the pins: those wired to them, a tie cell for each constant pin
# and five hold buffers on every timed input. A cell that several pairs
# reach counts a share in each. The registers behind these cells stand at
# the channel's open ends.
set vertical_tracks_per_um [expr {1.0 / 0.036 + 1.0 / 0.048}]
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc pair_cells {macros} {
  set cells {}
  set ties 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[tied $net]} {
        incr ties
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[[$cell getMaster] isBlock]} continue
        if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
          lappend cells $cell
        }
      }
    }
  }
  list [lsort -unique $cells] $ties
}

set ram_pairs {}
foreach rx $received dec $decision {
  lappend ram_pairs [list $rx $dec]
}
set rf_pairs {}
foreach {first second} $syndrome {
  lappend rf_pairs [list $first $second]
}
set reach {}
foreach pair [concat $ram_pairs $rf_pairs] {
  lassign [pair_cells $pair] cells ties
  dict set pair_found $pair [list $cells $ties]
  foreach cell $cells {
    dict incr reach $cell
  }
}

proc channel_width {pair open_ends} {
  global vertical_tracks_per_um escape_share hold_buffers_per_input channel_density halo db pair_found reach
  set nets {}
  set inputs 0
  set height [microns [[[lindex $pair 0] getMaster] getHeight]]
  foreach inst $pair {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      lappend nets [$net getName]
      if {[$iterm isInputSignal] && ![tied $net]} {
        incr inputs
      }
    }
  }
  lassign [dict get $pair_found $pair] cells ties
  set cell_area [expr {$ties * [master_area [$db findMaster TIEHIx1_ASAP7_75t_R]]}]
  foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + [master_area $master] / [dict get $reach $cell]}]
  }
  set escapes [llength [lsort -unique $nets]]
  set routing [expr {$escapes / ($open_ends * $vertical_tracks_per_um * $escape_share)}]
  set buffers [expr {$inputs * $hold_buffers_per_input * [master_area [$db findMaster BUFx2_ASAP7_75t_R]]}]
  set room [expr {($cell_area + $buffers) / ($height * $channel_density) + 2 * $halo}]
  set width [expr {max($routing, $room)}]
  return [list [expr {ceil($width / 0.048) * 0.048}] $escapes $routing $inputs $cell_area $room]
}

set ram_width [microns [[[lindex $received 0] getMaster] getWidth]]
set ram_height [microns [[[lindex $received 0] getMaster] getHeight]]
set rf_width [microns [[[lindex $syndrome 0] getMaster] getWidth]]
set rf_height [microns [[[lindex $syndrome 0] getMaster] getHeight]]

set pair_channel {}
foreach pair $ram_pairs {
  lassign [channel_width $pair 1] width escapes routing inputs area room
  lappend pair_channel $width
  puts [format "pair %s / %s: %d escapes (%.2f um), %d timed inputs, own cells %.1f um2 (%.2f um), channel %.3f um" \
    [[lindex $pair 0] getName] [[lindex $pair 1] getName] $escapes $routing $inputs $area $room $width]
}
set rf_channel {}
set rf_escapes 0
foreach pair $rf_pairs {
  lassign [channel_width $pair 2] width escapes routing inputs area room
  lappend rf_channel $width
  set rf_escapes [expr {max($rf_escapes, $escapes)}]
  puts [format "pair %s / %s: %d escapes (%.2f um), %d timed inputs, own cells %.1f um2 (%.2f um), channel %.3f um" \
    [[lindex $pair 0] getName] [[lindex $pair 1] getName] $escapes $routing $inputs $area $room $width]
}

# Half of a register-file pair's escapes leave its channel northwards and
# turn along a band over the group on the horizontal layers M4 and M6.
set horizontal_tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set rf_band [expr {$rf_escapes / 2.0 / ($horizontal_tracks_per_um * $escape_share) + 2 * $halo}]

# Pairs go in bank order round the core: south-west, the three along the
# north edge, south-east. The register files sit as one group in the
# middle, above the ports, below that band. Macros sit on the 48 nm grid of
# M4 and M5, so that their M4 pins lie on tracks.
proc on_grid {value direction} {
  expr {$direction eq "up" ? ceil($value / 0.048 - 1e-6) * 0.048 : floor($value / 0.048 + 1e-6) * 0.048}
}

proc arrangement {width height} {
  global received decision syndrome pair_channel rf_channel ram_width ram_height rf_width rf_height halo rf_band core_x core_y
  set pair_width {}
  foreach channel $pair_channel {
    lappend pair_width [expr {2 * $ram_width + $channel}]
  }
  set left [on_grid $core_x up]
  set bottom [on_grid $core_y up]
  set right [expr {$core_x + $width}]
  set north_y [on_grid [expr {$core_y + $height - $ram_height}] down]
  set west_end [expr {$left + [lindex $pair_width 1]}]
  set east_start [on_grid [expr {$right - [lindex $pair_width 3]}] down]
  set slots [list \
    [list $left $bottom] \
    [list $left $north_y] \
    [list [on_grid [expr {($west_end + $east_start - [lindex $pair_width 2]) / 2}] down] $north_y] \
    [list $east_start $north_y] \
    [list [on_grid [expr {$right - [lindex $pair_width 4]}] down] $bottom]]
  set places {}
  foreach rx $received dec $decision slot $slots channel $pair_channel {
    lassign $slot x y
    lappend places [list $rx $x $y MY $ram_width $ram_height]
    lappend places [list $dec [expr {$x + $ram_width + $channel}] $y R0 $ram_width $ram_height]
  }

  set group_width [expr {4 * $rf_width + [lindex $rf_channel 0] + [lindex $rf_channel 1] + $halo}]
  set x [on_grid [expr {$core_x + $width / 2.0 - $group_width / 2.0}] down]
  set y [on_grid [expr {$north_y - $rf_band - $rf_height}] down]
  foreach {first second} $syndrome channel $rf_channel {
    lappend places [list $first $x $y MY $rf_width $rf_height]
    lappend places [list $second [expr {$x + $rf_width + $channel}] $y R0 $rf_width $rf_height]
    set x [expr {$x + 2 * $rf_width + $channel + $halo}]
  }
  return $places
}

# area of the union of the macros and their halos inside the core
proc blocked_area {places width height} {
  global halo core_x core_y
  set boxes {}
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach place $places {
    lassign $place inst x y orient w h
    set x [expr {$x - $core_x}]
    set y [expr {$y - $core_y}]
    set box [list [expr {max(0, $x - $halo)}] [expr {max(0, $y - $halo)}] \
                 [expr {min($width, $x + $w + $halo)}] [expr {min($height, $y + $h + $halo)}]]
    lappend boxes $box
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# The rows stop 0.432 um (eight sites) and 0.54 um (two rows) short of the
# die edge, so that no rail reaches it and the supply pins are the M6
# straps alone.
set core_x 0.432
set core_y 0.54

# outline: the placeable area takes the cells at the target utilization,
# at the widest aspect, so that the ports have the longest edge
set height 90.0
set width [expr {$max_aspect * $height}]
for {set round 0} {$round < 20} {incr round} {
  set rows [expr {$height / 0.27}]
  set taps [expr {$rows * (4 + $width / $tap_distance)}]
  set needed [expr {$cell_area * $placement_growth * $routing_growth + $port_buffer_area + $taps * $tap_area}]
  set free [expr {$needed / $utilization}]
  set blocked [blocked_area [arrangement $width $height] $width $height]
  set height [expr {ceil(sqrt(($free + $blocked) / $max_aspect) / 0.27) * 0.27}]
  set width [expr {round(($free + $blocked) / $height / 0.054) * 0.054}]
}
set places [arrangement $width $height]
set die_width [expr {$width + 2 * $core_x}]
set die_height [expr {$height + 2 * $core_y}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, cells %d, cell area %.1f um2 after the scan swap, port buffers %.1f, taps %.1f" \
  $width $height $die_width $die_height [expr {$die_width / $die_height}] $cell_count $cell_area $port_buffer_area [expr {$taps * $tap_area}]]

# the pairs and the group must clear each other
set west_gap [expr {[lindex $places 4 1] - [lindex $places 3 1] - $ram_width}]
set east_gap [expr {[lindex $places 6 1] - [lindex $places 5 1] - $ram_width}]
set group_left [lindex $places 10 1]
set group_right [expr {[lindex $places 13 1] + $rf_width}]
if {min($west_gap, $east_gap) < 2 * $halo} {
  error "the three north pairs do not fit in $width um"
}
if {$group_left < [lindex $places 1 1] + $ram_width + 2 * $halo || $group_right > [lindex $places 8 1] - 2 * $halo} {
  error "the register-file group does not fit between the south corner pairs"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros, with their halos. A halo is also a placement blockage, since the
# global placer sees only the macro itself as taken and would leave cells in
# the halo for legalization to push into the channels.
set margin [expr {round($halo * $dbu)}]
foreach place $places {
  lassign $place inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $margin $margin $margin $margin
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# Ports all on the south edge: the load, configuration, status and scan
# ports in the west half of the gap between the corner pairs, the unload
# port in the east half, and the clock in the middle.
set port_west [expr {[lindex $places 1 1] + $ram_width + $halo}]
set port_east [expr {[lindex $places 8 1] - $halo}]
set middle [expr {$die_width / 2.0}]
set west_order {scan_out scan_in scan_en core_rst_n cfg_pass_limit cfg_flip_target cfg_first_threshold cfg_threshold_floor st_idle ld_ready ld_valid ld_last ld_data}
set east_order {ul_data ul_last ul_valid ul_passes ul_fail ul_ready}

proc ports_of {bus} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend found [list 0 $name]
    } elseif {[regexp "^${bus}\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend found [list $bit $name]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

proc place_side {order from to} {
  global pin_layer min_pin_pitch
  set names {}
  foreach bus $order {
    lappend names {*}[ports_of $bus]
  }
  set pitch [expr {floor(($to - $from) / [llength $names] / 0.048) * 0.048}]
  if {$pitch < $min_pin_pitch} {
    error "[llength $names] pins do not fit between $from and $to um"
  }
  set x [expr {$from + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $names
}

set placed [place_side $west_order $port_west [expr {$middle - 1.0}]]
lappend placed {*}[place_side $east_order [expr {$middle + 1.0}] $port_east]
place_pin -pin_name core_clk -layer $pin_layer -location [list $middle 0] -force_to_die_boundary
lappend placed core_clk
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] belongs to no interface of the floorplan"
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# placeable area left by the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
puts [format "rows %.1f um2, expected utilization %.1f%%" $row_area [expr {100.0 * $needed / $row_area}]]

save_stage 1_floorplan
