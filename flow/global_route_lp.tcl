source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
open_stage 8_cts {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The floorplan is judged here: the route must close without overflow, and
# the router stops with an error where it does not.
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing

# The routed estimate reads hold a few picoseconds better than sign-off
# does on the extracted layout (3.6 ps on the engine's worst hold, record
# t21), so the hold repair keeps 16 ps to leave 10 ps at sign-off.
set hold_margin 16
puts "before repair\n[corner_slacks {slow fast}]"

# repair on the routed estimate, with the routes of changed nets updated
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

# The kit's technology LEF has no antenna rules, so both find nothing on
# this kit.
repair_antennas
if {[check_antennas -report_file $reports/antenna_groute.rpt] > 0} {
  error "antenna violations remain after repair"
}

check_placement -verbose
report_stage_timing 9_groute {slow fast}

save_stage 9_groute
write_guides $build/9_groute.guide
