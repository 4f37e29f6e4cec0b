source flow/ldpc_top/common.tcl
set ::clock_tree_built 1
read_db $build/5_cts.odb
read_libraries {slow fast}
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The reductions leave room for the detailed router's vias on the lower
# layers.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3
global_route -verbose -congestion_report_file $reports/6_groute_congestion.rpt

estimate_parasitics -global_routing

# The routed estimate reads hold about 5.6 ps better than sign-off does on
# the extracted layout (record t21), so the hold repair here keeps 16 ps to
# leave 10 ps at sign-off. The threshold-voltage hook keeps the same floor.
set hold_margin 16
puts "before repair\n[corner_slacks {slow fast}]"

# repair on the routed estimate, with the routes of changed nets updated
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_congestion.rpt
estimate_parasitics -global_routing

# The kit's technology LEF has no antenna rules, so both find nothing on
# this kit.
repair_antennas
if {[check_antennas -report_file $reports/6_groute_antenna.rpt] > 0} {
  error "antenna violations remain after repair"
}

check_placement -verbose
report_stage_timing 6_groute {slow fast}

save_stage 6_groute
write_guides $build/6_groute.guide
