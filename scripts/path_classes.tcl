# worst setup slack of each path class of the specification's speed grades at the slow
# corner, and the worst hold slack at the fast one, on one stage's database
source flow/settings.tcl
source flow/common.tcl

set stage $::env(CLASS_STAGE)
set corners {slow fast}
set ::clock_tree_built 0
if {$stage in {5_gpl 7_place}} {
  open_stage $stage $corners
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  open_stage $stage $corners
  if {$stage eq "final"} {
    foreach corner $corners {
      read_spef -corner $corner $build/final.spef
    }
  } elseif {$stage in {9_groute 9_decap}} {
    read_guides $build/9_groute.guide
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# functional mode, as in sign-off
set_case_analysis 0 [get_ports scan_en]

# classes by their endpoints
set classes {
  "C0 read addresses"           {u_sequencer.u_address.* u_load.u_address.* u_unload.u_address.* u_column.c*_row_block*}
  "C1 shifts"                   {u_column.c2_shift*}
  "C1 bank multiplexer"         {u_banks.c2_received* u_banks.c2_decision*}
  "C2 forward rotations"        {u_column.c3_aligned*}
  "C3 aligned syndrome words"   {u_column.c4_aligned*}
  "C4 population counts"        {u_histogram.c5_partial*}
  "C4 reverse rotations"        {u_column.c5_syndrome*}
  "C5 zero flags"               {u_column.zero_flag* u_column.all_zero*}
  "C5 population counts"        {u_histogram.c6_total*}
  "C6 pass counts"              {u_histogram.count*}
  "C7 threshold"                {u_histogram.threshold*}
  "load and unload states"      {u_load.* u_unload.*}
}

# the memory clock gates' enables, where the netlist has them
if {[info exists ::env(CLASS_MEMORY_GATES)]} {
  dict set classes "memory gate enables" {*.u_clock_gate *.u_read_gate *.u_write_gate}
}

proc class_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach inst [get_cells -quiet $pattern] {
      if {![[sta::sta_to_db_master [$inst liberty_cell]] isSequential]} continue
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc worst_path {to corner side} {
  set paths [find_timing_paths -to $to -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]
}

# clock pin of the register behind a path's start or end, if any
proc clock_pin {pin} {
  if {[llength [get_ports -quiet $pin]]} {
    return ""
  }
  set inst [get_cells -of_objects [get_pins $pin]]
  set clock [get_pins -quiet [get_full_name $inst]/CLK]
  expr {[llength $clock] ? [get_full_name $clock] : ""}
}

# Once the tree is built, the launch and capture clock arrivals of each
# worst path show the skew it meets.
set report [open $reports/${stage}_classes.rpt w]
puts $report [format "%-28s %9s %8s %8s  %s" class "slow (ps)" launch capture "worst endpoint"]
dict for {name patterns} $classes {
  set pins [class_pins $patterns]
  if {![llength $pins]} {
    error "class $name matches no register"
  }
  lassign [worst_path $pins slow max] slack start endpoint
  if {$slack eq ""} {
    error "class $name has no timed path"
  }
  set arrivals {}
  foreach pin [list [clock_pin $start] [clock_pin $endpoint]] {
    lappend arrivals [expr {$pin ne "" && $::clock_tree_built ? [format %.1f [clock_arrival $pin slow]] : "-"}]
  }
  puts $report [format "%-28s %+9.1f %8s %8s  %s" $name $slack {*}$arrivals $endpoint]
}
foreach {corner side label} {slow max "worst setup, slow" fast min "worst hold, fast"} {
  set path [lindex [find_timing_paths -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "%-28s %+9.1f  %s" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]]]
}
close $report
puts [read [open $reports/${stage}_classes.rpt]]
