# worst setup slack into the memory gates' enables at the slow corner, at
# one stage: placed with the gates' lead, after the tree, at global route
# or routed
source flow/ldpc_top/common.tcl
set stage $::env(GATE_STAGE)
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_db $build/$stage.odb
read_libraries
read_flow_constraints
set_case_analysis 0 [get_ports scan_en]
if {$stage eq "final"} {
  read_spef $build/final.spef
} elseif {$stage eq "6_groute"} {
  read_guides $build/6_groute.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set enables [get_pins -hierarchical *u_clock_gate/ENA]
if {[llength $enables] != 9} {
  error "$stage: expected 9 memory gate enables, found [llength $enables]"
}
set path [lindex [find_timing_paths -to $enables -path_delay max -group_path_count 1 -sort_by_slack] 0]
set line [format "%-10s %+9.1f  %s -> %s" $stage [sta::time_sta_ui [$path slack]] \
  [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
puts $line
set report [open $reports/${stage}_gate_enables.rpt w]
puts $report $line
close $report
