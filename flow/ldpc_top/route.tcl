set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ldpc_top"}]
read_db $build/4_place.odb
source flow/ldpc_top/views.tcl
read_flow_constraints

# global route
# Signals use M2 to M7, and M1 carries only the cells' own pins. The
# reductions leave room for the detailed router's vias on the lower layers.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3
file mkdir $build/reports
global_route -verbose -congestion_report_file $build/reports/5_route_congestion.rpt

write_db $build/5_route.odb
write_def $build/5_route.def
write_guides $build/5_route.guide
