set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(ENGINE_BUILD)
set reports $build/reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build/7_place.def

save_image -resolution 0.1 -display_option {{Nets/*} false} $reports/placement.png
save_image -resolution 0.1 -display_option {{Nets/*} false} -display_option {{Heat Maps/Placement Density} true} $reports/placement_density.png

# This session routes the placement again for the picture alone; the
# congestion figures are those of the flow's own global route.
source $platform/openRoad/make_tracks.tcl
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
save_image -resolution 0.1 -display_option {{Nets/*} false} -display_option {{Heat Maps/Routing Congestion} true} $reports/congestion.png
