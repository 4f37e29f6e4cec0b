# views, settings and reports shared by the stages of the top
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ldpc_top"}]
set reports $build/reports
file mkdir $reports
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/ldpc_engine/ldpc_engine.lef"}]
set engine_lib [expr {[info exists ::env(ENGINE_LIB)] ? $::env(ENGINE_LIB) : "build/ldpc_engine/ldpc_engine_slow.lib"}]

# the layouts, read by the floorplan; later stages find them in the database
proc read_layouts {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram_256x64.lef
  read_lef $::engine_lef
}

# Cell views of a corner in the three flavours. The kit holds a second,
# later FF view of the RVT SIMPLE cells; the earlier one is read, as in
# sign-off.
set cell_corners {slow SS typical TT fast FF}
proc cell_libraries {corner} {
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set pattern $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_[dict get $::cell_corners $corner]_nldm_*.lib*
      lappend files [lindex [lsort [glob $pattern]] 0]
    }
  }
  return $files
}

# The engine has a view for each corner, written beside the slow one.
# Without it the engine's pins carry no arcs, so paths into and out of the
# engines are left untimed and every report says so.
proc engine_library {corner} {
  set path [regsub {_slow\.lib$} $::engine_lib "_$corner.lib"]
  if {![file exists $path]} {
    puts "NOTE no engine timing view at $path, so paths at the engine pins are not timed"
    return ""
  }
  return $path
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

# Stages up to placement time the slow corner alone, later ones the slow
# and the fast corner. The RAM has a typical view only, which the
# constraints derate.
proc read_libraries {{corners slow}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [macro_library $::platform/lib/NLDM/fakeram_256x64.lib]
    set engine [engine_library $corner]
    if {$engine ne ""} {
      read_liberty -corner $corner $engine
    }
  }
}

# as in synthesis: only flops with a scan twin, no latches, and none of the
# weak xp cells, whose pins are hard to reach
set dont_use {*xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*}

# The flow leaves scan_en free, unlike the functional mode, so that repair
# also sees the scan-enable tree and the shift paths. Once the tree is
# built, the constraints are read again, and the port budgets then count
# from the mean clock arrival at the registers.
proc read_flow_constraints {} {
  read_sdc sdc/ldpc_top.sdc
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  set add {}
  foreach clock {core_clk reg_clk} {
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget $scan_enable {*}$add
    set_input_delay {*}$outside -min 0 $scan_enable -add_delay
    set add -add_delay
  }
  # Under the functional periods the clocks have no common period, so the
  # enable is timed against each clock's own registers alone.
  set_false_path -from [get_clocks reg_clk] -through $scan_enable -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -through $scan_enable -to [get_clocks reg_clk]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_top_rc
  set_dont_use $::dont_use
}

# The platform gives M8 and M9, which carry the main grid, no resistance, so
# they take the values of the extraction rules. Clock wires are estimated
# as M5 wires, on which the tree runs, and not by the platform's mean clock
# wire, which has over twice the resistance.
proc set_top_rc {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# layers
# Signals and clocks route on M2 to M7, and M1 carries only the cells' own
# pins. M8 and M9 hold the main grid.
set signal_layers M2-M7
set clock_layers M4-M7

# fill
# Fill follows the flavour of its neighbours, so each flavour has its own.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# static drop, estimated at the typical corner's supply, each source point
# a square about as wide as an M9 strap
set ir_supply_volts 0.7
set ir_source_size 1.6

# timing repair, in ps
set setup_margin 10
set hold_margin 20
set max_slvt_share 0.32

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

# rising clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner {clock core_clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Clock arrivals of each corner: the registers of each clock, and the
# engines' and the RAMs' clock pins against the core_clk registers' mean.
proc clock_arrivals {corners} {
  set lines {}
  foreach corner $corners {
    foreach clock {core_clk reg_clk} {
      set times {}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend times [clock_arrival [get_full_name $pin] $corner $clock]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend lines [format "%-5s %s, %d registers: mean %.1f, %.1f to %.1f, spread %.1f" \
        $corner $clock [llength $times] $mean $low $high [expr {$high - $low}]]
      lappend lines [format "%-5s %s port budgets from a mean of %.2f" $corner $clock [mean_clock_arrival $clock $corner]]
      dict set means $clock $mean
    }
    set mean [dict get $means core_clk]
    foreach inst [get_cells -filter "ref_name == ldpc_engine"] {
      set pin [get_full_name $inst]/core_clk
      set slew [get_property [get_pins $pin] slew_max]
      set at [clock_arrival $pin $corner]
      set inside [internal_latency $corner $slew]
      lappend lines [format "%-5s %s: pin %.1f, registers %.1f with the view's %.1f, %+.1f from the mean" \
        $corner [get_full_name $inst] $at [expr {$at + $inside}] $inside [expr {$at + $inside - $mean}]]
    }
    set offsets {}
    foreach inst [get_cells -filter "ref_name == fakeram_256x64"] {
      lappend offsets [expr {[clock_arrival [get_full_name $inst]/clk $corner] - $mean}]
    }
    lappend lines [format "%-5s %d RAM clock pins: %.1f to %.1f from the mean" $corner [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  join $lines \n
}

# The engine's clock tree delay, midway between the shortest and the
# longest path of its view, at the slew at its clock pin, in ps.
proc internal_latency {corner slew} {
  set file [open [engine_library $corner]]
  set text [read $file]
  close $file
  set total 0.0
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "the engine's $corner view has no ${kind}_clock_tree_path"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "the engine's $corner view has no table $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && [lindex $index $i+1] < $slew} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    set total [expr {$total + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {$total / 2.0}
}

# SLVT share of the logic cells: no macros, taps or fill
proc slvt_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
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

# slacks, the worst paths, the clock trees, limits and area of a stage
proc report_stage_timing {stage corners} {
  set base $::reports/$stage
  set report [open ${base}_timing.rpt w]
  puts $report [corner_slacks $corners]
  close $report
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> ${base}_timing.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> ${base}_timing.rpt
  }
  set report [open ${base}_clock.rpt w]
  puts $report [clock_arrivals $corners]
  close $report
  foreach corner $corners {
    report_clock_skew -scenes $corner -digits 1 >> ${base}_clock.rpt
    report_clock_skew -scenes $corner -digits 1 -include_internal_latency >> ${base}_clock.rpt
    report_clock_latency -scenes $corner -digits 1 >> ${base}_clock.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > ${base}_electrical.rpt
  report_design_area > ${base}_area.rpt
  set report [open ${base}_area.rpt a]
  puts $report [slvt_share]
  close $report
  puts [corner_slacks $corners]
  puts [slvt_share]
}

proc save_stage {name {def ""}} {
  write_db $::build/$name.odb
  if {$def ne ""} {
    write_def $::build/$name.def
  }
}
