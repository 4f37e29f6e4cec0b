source flow/ldpc_top/common.tcl
set stage 4_place
read_db $build/$stage.odb
read_libraries
read_sdc sdc/ldpc_top.sdc
set_top_rc

# slow corner, ideal clocks, wires estimated from the placement
estimate_parasitics -placement
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set report $reports/${stage}_timing_$mode.rpt
set engine_view [expr {[file exists $engine_lib] ? "engine view $engine_lib" : "no engine timing view, so paths at the engine pins are not timed"}]
puts $engine_view
set out [open $report w]
puts $out "$stage, mode $mode, slow corner, ideal clocks, $engine_view"
close $out
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap input_pins} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
