source flow/ldpc_top/common.tcl
read_db $build/6_groute.odb
read_libraries
read_flow_constraints

# The dispatcher and the collector switch most at this level, and the RAMs'
# supply pins end at their sides.
set decap_first {u_dispatcher.* u_collector.*}
set decap_macros fakeram*
set decap_reach 4.0
source flow/decap.tcl
check_placement -verbose

save_stage 6_decap
