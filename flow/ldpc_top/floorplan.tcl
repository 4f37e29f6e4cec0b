source flow/ldpc_top/common.tcl
read_layouts
read_libraries

read_verilog $build/synth.v
link_design ldpc_top
read_sdc sdc/ldpc_top.sdc
set_top_rc

# instances of one master whose names match a pattern, in name order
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
# The die is 2:1. Two engine heights, the central channel and an edge gap
# above and below set its height, and the west and east strips share the width
# that the two engines and three channels leave.
set engine_master [[ord::get_db] findMaster ldpc_engine]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set channel 12.0
set edge_gap 5.0
set row 0.270
set die_height [snap [expr {2 * $engine_height + $channel + 2 * $edge_gap}] [expr {2 * $row}]]
set die_width [expr {2 * $die_height}]
set strip_width [expr {($die_width - 2 * $engine_width - 3 * $channel) / 2}]
set core_margin [expr {4 * $row}]
puts [format "outline %.3f x %.3f um, engine %.3f x %.3f um, strips %.3f um" \
  $die_width $die_height $engine_width $engine_height $strip_width]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# engines
# All four open onto the central channel. The northern pair stands in R0 with
# its ports on the south edge, and the southern pair is mirrored about x. The x
# positions lie on the M5 track pitch, so place_macro moves them no further and
# the channels keep their width.
set track 0.048
set engine_west [snap_down [expr {$strip_width + $channel}] $track]
set engine_east [snap_down [expr {$engine_west + $engine_width + $channel}] $track]
set engine_south $edge_gap
set engine_north [expr {$edge_gap + $engine_height + $channel}]
set engine_places {
  u_engine0 {west north R0}
  u_engine1 {west south MX}
  u_engine2 {east north R0}
  u_engine3 {east south MX}
}
foreach name [macros_of ldpc_engine u_engine* 4] {
  lassign [dict get $engine_places $name] side level orientation
  place_macro -macro_name $name -orientation $orientation \
    -location [list [set engine_$side] [set engine_$level]]
}

# staging and output RAMs
# Each RAM has its pins on one long edge, which faces the logic of its strip.
# The west strip has a column beside the engines (R0, pins west) with two RAMs
# north and two south of the channel's mouth, and one RAM on the die edge
# (MY, pins east) in the upper north place, so that the edge south of it is
# free for the read-data pins and the register port. The east strip has its
# column beside the engines (MY, pins east) and its logic along the die edge.
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set halo 1.0
set mouth_low [expr {$engine_south + $engine_height}]
set mouth_high $engine_north
set north_low [expr {$mouth_high + $halo}]
set north_high [expr {$north_low + $ram_height + 2 * $halo}]
set south_high [expr {$mouth_low - $halo - $ram_height}]
set south_low [expr {$south_high - $ram_height - 2 * $halo}]
set west_inner [expr {$strip_width - $ram_width}]
set west_outer $core_margin
set east_inner [expr {$engine_east + $engine_width + $channel}]

set staging_places [list \
  [list $west_inner $north_low R0] \
  [list $west_inner $north_high R0] \
  [list $west_inner $south_high R0] \
  [list $west_inner $south_low R0] \
  [list $west_outer $north_high MY]]
foreach name [macros_of fakeram_256x64 *g_staging* 5] place $staging_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set output_places [list \
  [list $east_inner $north_low MY] \
  [list $east_inner $north_high MY] \
  [list $east_inner $south_high MY] \
  [list $east_inner $south_low MY]]
foreach name [macros_of fakeram_256x64 *g_output* 4] place $output_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
# Read data enter on the west edge and corrected data leave on the east edge,
# both at the mouth of the central channel. The register port, reg_clk, its
# reset and scan sit on the south edge under the west strip, beside the
# register block. core_clk enters at the middle of the south edge, below the
# channel between the engines, with core_rst_n beside it.
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set middle [expr {$die_height / 2}]
set pin_span 28.0
set_io_pin_constraint -pin_names [port_names {rd_*}] \
  -region left:[expr {$middle - $pin_span}]-[expr {$middle + $pin_span}]
set_io_pin_constraint -pin_names [port_names {cd_*}] \
  -region right:[expr {$middle - $pin_span}]-[expr {$middle + $pin_span}]
set_io_pin_constraint -pin_names [port_names {csr_* scan_* reg_clk reg_rst_n}] \
  -region bottom:[expr {2 * $core_margin}]-$west_inner
set_io_pin_constraint -pin_names core_rst_n \
  -region bottom:[expr {$die_width / 2 + 1.0}]-[expr {$die_width / 2 + 4.0}]

place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
