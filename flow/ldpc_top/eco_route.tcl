source flow/ldpc_top/common.tcl
set ::clock_tree_built 1
read_db $build/eco_connect.odb
read_libraries {slow fast}
read_flow_constraints

# The change is routed on M2 to M5 alone, so that V5 and every mask above it
# stay as in release 1.1. The global route keeps it there, with M5 for the
# longer upright runs. The detailed
# router is given every signal layer, since it counts the old wires above
# its highest layer as faults, and it follows the global route. The
# incremental router takes only the nets whose pins changed, and leaves
# every other wire where it is.
set eco_layers M2-M5
set_routing_layers -signal $eco_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M5 0.3
global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $reports/eco_congestion.rpt

set lowest [lindex [split $signal_layers -] 0]
set highest [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest

if {[file exists $reports/eco_route_drc.rpt] && [file size $reports/eco_route_drc.rpt] > 0} {
  error "the change's routing left violations (eco_route_drc.rpt)"
}
if {[check_antennas -report_file $reports/eco_route_antenna.rpt] > 0} {
  error "antenna violations after the change's routing"
}

save_stage eco_route def
