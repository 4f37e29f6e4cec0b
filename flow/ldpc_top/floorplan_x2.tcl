source flow/ldpc_top/common.tcl
read_layouts
read_libraries

read_verilog $build/synth.v
link_design ldpc_top
read_sdc sdc/ldpc_top.sdc
set_top_rc

proc macros_of {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master named $pattern, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}

proc snap_down {value step} {
  expr {round(floor($value / $step + 1e-9)) * $step}
}

# outline
# The die is 2:1. The two engines stand in one row along the north edge,
# their ports facing south onto a channel, and the band south of the channel
# holds the RAMs upright with the top's logic between them. An edge gap, the
# band, the channel, one engine height and an edge gap set the height,
# rounded up to two rows. The rounding goes to the north gap.
set engine_master [[ord::get_db] findMaster ldpc_engine]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set halo 1.0
set band [expr {$ram_height + 2 * $halo}]
set channel 12.0
set edge_gap 5.0
set row 0.270
set die_height [snap [expr {$edge_gap + $band + $channel + $engine_height + $edge_gap}] [expr {2 * $row}]]
set die_width [expr {2 * $die_height}]
set core_margin [expr {4 * $row}]
puts [format "outline %.3f x %.3f um, engine %.3f x %.3f um, band %.3f um" \
  $die_width $die_height $engine_width $engine_height $band]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# engines
# Both stand in R0, u_engine0 west and u_engine1 east, with the channel
# between them and the strips beside them of equal width. The x positions
# lie on the M5 track pitch, so place_macro moves them no further.
# The engine grid's M7 straps reach 1 um beyond each engine and join every
# M8 strap that they cross. Where an M8 strap of the main grid straddles
# that edge, its vias from M5 meet those of the engine grid and break the
# cut spacing, so the engines, the channel and the band move down from the
# edge gap until both edges of the engine grid lie 0.3 um clear of the M8
# straps (1.6 um wide, centred every 2.7 um from 2.7 um above the core).
set track 0.048
set strap_first [expr {$core_margin + 2.7}]
set strap_pitch 2.7
set strap_half 0.8
set strap_clearance 0.3
proc strap_distance {y} {
  set phase [expr {fmod($y - $::strap_first, $::strap_pitch)}]
  expr {min($phase, $::strap_pitch - $phase) - $::strap_half}
}
set engine_low [expr {$edge_gap + $band + $channel}]
while {[strap_distance [expr {$engine_low - $halo}]] < $strap_clearance
       || [strap_distance [expr {$engine_low + $engine_height + $halo}]] < $strap_clearance} {
  set engine_low [expr {$engine_low - 0.005}]
  if {$engine_low < $edge_gap + $band + $channel - $strap_pitch} {
    error "no engine place within one strap pitch of the edge gap"
  }
}
set band_high [expr {$engine_low - $channel}]
set band_low [expr {$band_high - $band}]
set engine_west [snap_down [expr {($die_width - 2 * $engine_width - $channel) / 2}] $track]
set engine_east [snap_down [expr {$engine_west + $engine_width + $channel}] $track]
foreach name [macros_of ldpc_engine u_engine* 2] x [list $engine_west $engine_east] {
  place_macro -macro_name $name -orientation R0 -location [list $x $engine_low]
}

# RAMs
# Each RAM has its pins on its west edge in R0 and on its east edge in MY.
# Read data enter at the west end of the channel and are written into the
# staging RAMs in the band's west half, and the dispatcher reads them
# beside the middle of the die, under the load ports. The collector takes
# the unload buses at the middle and writes the output RAMs in the east
# half, which are read out toward the east end of the channel. Pairs of
# RAMs face each other across a logic column of 14 um, so every RAM's pins
# face logic, and the widest columns hold the dispatcher, the register
# block and the collector on either side of the middle.
set slot [expr {$ram_width + 2 * $halo}]
set pair_column 14.0
set edge_column 12.0
set ram_low [expr {$band_low + $halo}]
set middle [expr {$die_width / 2}]

# west half, west to east: column, S0 R0, S1 MY, column, S2 R0, S3 MY, column, S4 R0, dispatcher
set x [expr {$core_margin + $edge_column}]
set staging_places {}
foreach orientation {R0 MY} {
  lappend staging_places [list [expr {$x + $halo}] $orientation]
  set x [expr {$x + $slot}]
}
set x [expr {$x + $pair_column}]
foreach orientation {R0 MY} {
  lappend staging_places [list [expr {$x + $halo}] $orientation]
  set x [expr {$x + $slot}]
}
set x [expr {$x + $pair_column}]
lappend staging_places [list [expr {$x + $halo}] R0]
set dispatcher_column [expr {$middle - $x - $slot}]

foreach name [macros_of fakeram_256x64 *g_staging* 5] place $staging_places {
  lassign $place x orientation
  place_macro -macro_name $name -location [list [snap_down $x $track] $ram_low] -orientation $orientation
}

# east half, east to west: column, O3 MY, O2 R0, column, O1 MY, O0 R0, collector
set x [expr {$die_width - $core_margin - $edge_column}]
set output_places {}
foreach orientation {MY R0} {
  set x [expr {$x - $slot}]
  lappend output_places [list [expr {$x + $halo}] $orientation]
}
set x [expr {$x - $pair_column}]
foreach orientation {MY R0} {
  set x [expr {$x - $slot}]
  lappend output_places [list [expr {$x + $halo}] $orientation]
}
set collector_column [expr {$x - $middle}]

foreach name [lreverse [macros_of fakeram_256x64 *g_output* 4]] place $output_places {
  lassign $place x orientation
  place_macro -macro_name $name -location [list [snap_down $x $track] $ram_low] -orientation $orientation
}
puts [format "band %.2f to %.2f um, channel to %.2f um, dispatcher column %.2f um, collector column %.2f um" \
  $band_low $band_high $engine_low $dispatcher_column $collector_column]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
# Read data enter on the west edge and corrected data leave on the east
# edge, both at the mouth of the channel. The register port, reg_clk, its
# reset and scan sit on the south edge under the band's west half, beside
# the register block. core_clk enters on the south edge below the mean of
# the two engines' clock pins, which is the middle of the die, so the trunk
# that climbs from it to the channel reaches both engines and both halves
# of the band equally. core_rst_n sits beside it.
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set channel_low [expr {$band_high + 0.5}]
set channel_high [expr {$engine_low - 0.5}]
set_io_pin_constraint -pin_names [port_names {rd_*}] -region left:$channel_low-$channel_high
set_io_pin_constraint -pin_names [port_names {cd_*}] -region right:$channel_low-$channel_high
set_io_pin_constraint -pin_names [port_names {csr_* scan_* reg_clk reg_rst_n}] \
  -region bottom:[expr {2 * $core_margin}]-[expr {$middle - 8.0}]

set clock_x 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_engine"} {
    set box [[$inst findITerm core_clk] getBBox]
    set clock_x [expr {$clock_x + ([$box xMin] + [$box xMax]) / 4.0}]
  }
}
set clock_x [snap_down [ord::dbu_to_microns [expr {round($clock_x)}]] $track]
set_io_pin_constraint -pin_names core_rst_n -region bottom:[expr {$clock_x + 1.0}]-[expr {$clock_x + 4.0}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
puts [format "core_clk at x %.3f um, the middle at %.3f um" $clock_x $middle]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
