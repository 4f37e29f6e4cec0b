source flow/ldpc_top/common.tcl
set ::clock_tree_built 1
read_db $build/6_decap.odb
read_libraries {slow fast}
read_flow_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set lowest [lindex [split $signal_layers -] 0]
set highest [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/7_route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $highest

# the router writes its report only where violations remain
if {[file exists $reports/7_route_drc.rpt] && [file size $reports/7_route_drc.rpt] > 0} {
  set report [open $reports/7_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  error "detailed routing left violations ($violations marked in 7_route_drc.rpt)"
}

if {[check_antennas -report_file $reports/7_route_antenna.rpt] > 0} {
  error "antenna violations after detailed routing"
}

save_stage 7_route
