set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(ENGINE_BUILD)
set reports $build/reports
file mkdir $reports
set design ldpc_engine

# Cell views of a corner (SS, TT or FF) in the three flavours. The kit
# holds a second, later FF view of the RVT SIMPLE cells; the earlier one is
# read, as in sign-off.
proc corner_libraries {corner} {
  global platform
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
  return $files
}

# The kit's memory views do not mark their cells as macros, so the router
# would count the memories' clock pins among the registers whose mean clock
# arrival the port budgets count from, where sign-off knows them as macros
# by their layout. Each session reads a copy that marks them.
proc macro_library {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\mis_macro_cell\s*:} $text]} {
    if {![regsub {(\n\s*cell\s*\(\s*"?\w+"?\s*\)\s*\{)} $text "\\1\n    is_macro_cell : true;" text]} {
      error "$path holds no cell"
    }
  }
  file mkdir $::build/macros
  set copy $::build/macros/[file tail $path]
  set file [open $copy.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.[pid] $copy
  return $copy
}

# slow corner of the three flavours, then the macros
proc read_timing_libraries {} {
  foreach lib [corner_libraries SS] {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty [macro_library $lib]
  }
  set_dont_use $::dont_use
}

# Several corners, each with the macros' typical views, which the
# constraints derate.
set corner_views {slow SS typical TT fast FF}
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries [dict get $::corner_views $corner]] {
      read_liberty -corner $corner $lib
    }
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner [macro_library $lib]
    }
  }
  set_dont_use $::dont_use
}

# The flow leaves scan_en free, unlike the functional mode, so that repair
# also sees the scan-enable tree and the shift paths.
proc read_constraints {{sdc ""}} {
  global platform
  if {$sdc eq ""} {
    set sdc $::env(ENGINE_SDC)
  }
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max [expr {0.5 * [get_property [get_clocks core_clk] period]}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Stages after the clock tree time both the slow and the fast corner.
proc open_stage {name {corners {}}} {
  global build
  read_db $build/$name.odb
  if {[llength $corners]} {
    read_corner_libraries $corners
  } else {
    read_timing_libraries
  }
  read_constraints
}

# worst and total negative slack of each corner, in ps
proc corner_slacks {corners} {
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      lappend lines [format "%-5s %-5s worst %7.1f total %9.1f" $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  join $lines \n
}

# Rising clock arrival at a pin, midway between early and late.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Clock arrivals at the registers' and the memories' clock pins of each
# corner, against the registers' mean, in ps.
proc clock_arrivals {corners} {
  set registers {}
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[$master isBlock]} {
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
          lappend memories [$iterm getName]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        lappend registers [$iterm getName]
      }
    }
  }
  set lines {}
  foreach corner $corners {
    set times [lmap pin $registers {clock_arrival $pin $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-5s %d registers: mean %.1f, %.1f to %.1f, spread %.1f" $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    set offsets [lmap pin $memories {expr {[clock_arrival $pin $corner] - $mean}}]
    lappend lines [format "%-5s %d memory clock pins: %.1f to %.1f from the registers' mean" $corner [llength $memories] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    lappend lines [format "%-5s port budgets from a mean of %.2f" $corner [mean_clock_arrival core_clk $corner]]
  }
  join $lines \n
}

# slacks, the worst paths and the clock tree of each corner
proc report_stage_timing {stage corners} {
  global reports
  set report [open $reports/${stage}_timing.rpt w]
  puts $report [corner_slacks $corners]
  close $report
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $reports/${stage}_timing.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $reports/${stage}_timing.rpt
  }
  set report [open $reports/${stage}_clock.rpt w]
  puts $report [clock_arrivals $corners]
  close $report
  foreach corner $corners {
    report_clock_skew -scenes $corner -digits 1 >> $reports/${stage}_clock.rpt
    report_clock_latency -scenes $corner -digits 1 >> $reports/${stage}_clock.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_electrical.rpt
  report_design_area > $reports/${stage}_area.rpt
  set report [open $reports/${stage}_area.rpt a]
  puts $report [slvt_share]
  close $report
  puts [corner_slacks $corners]
  puts [slvt_share]
}

# SLVT share of the logic cells: no macros, taps or fill
proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $all}]
  if {$share > $::max_slvt_share} {
    error [format "%d of %d logic cells are SLVT (%.1f%%), over the limit of %.0f%%" $slvt $all [expr {100 * $share}] [expr {100 * $::max_slvt_share}]]
  }
  format "%d of %d logic cells SLVT (%.1f%%)" $slvt $all [expr {100 * $share}]
}

proc save_stage {name {def ""}} {
  global build
  write_db $build/$name.odb
  if {$def ne ""} {
    write_def $build/$name.def
  }
}
