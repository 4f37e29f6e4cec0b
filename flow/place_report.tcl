source flow/settings.tcl
source flow/common.tcl

open_stage 7_place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report $reports/place_timing.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
