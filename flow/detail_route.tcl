source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
open_stage 9_decap {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

set lowest [lindex [split $signal_layers -] 0]
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $lowest -top_routing_layer $max_signal_layer

# the router writes its report only where violations remain
if {[file size $reports/route_drc.rpt] > 0} {
  set report [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  error "detailed routing left violations ($violations marked in route_drc.rpt)"
}

if {[check_antennas -report_file $reports/antenna_route.rpt] > 0} {
  error "antenna violations after detailed routing"
}

save_stage 10_route
