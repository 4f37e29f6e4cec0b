set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ldpc_top"}]
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/ldpc_engine/ldpc_engine.lef"}]
set reports $build/reports
file mkdir $reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $engine_lef
read_def $build/4_place.def

# supply wires would hide the cells
save_image -resolution 0.25 -display_option {{Nets/*} false} $build/ldpc_top.png
save_image -resolution 0.25 -display_option {{Nets/*} false} \
  -display_option {{Heat Maps/Placement Density} true} $reports/placement_density.png

# This session routes the placement again for the picture alone, with the
# settings of the flow's global route, whose log holds the figures.
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3
global_route -allow_congestion
save_image -resolution 0.25 -display_option {{Nets/*} false} \
  -display_option {{Heat Maps/Routing Congestion} true} $reports/congestion.png
