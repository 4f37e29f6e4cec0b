# ldpc_top timed flat, each engine copy by its own netlist and parasitics, in
# one mode at one corner a run

set mode $::env(FLAT_MODE)
if {$mode ni {func shift}} {
  error "flat timing cannot run: unknown mode $mode"
}
set corner $::env(FLAT_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set report $::env(FLAT_REPORT)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
if {[info exists ::env(FLAT_ENGINES)] && $::env(FLAT_ENGINES) ne ""} {
  set engines $::env(FLAT_ENGINES)
}

# inputs
set inputs {}
foreach level {ENGINE TOP} {
  foreach kind {NETLIST SPEF FIGURES} {
    set name FLAT_${level}_$kind
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "flat timing cannot run: $name is not set"
    }
    dict set inputs $level $kind $::env($name)
  }
}
if {![info exists ::env(FLAT_SDC)] || $::env(FLAT_SDC) eq ""} {
  error "flat timing cannot run: FLAT_SDC is not set"
}
set sdc $::env(FLAT_SDC)
set missing {}
foreach level {ENGINE TOP} {
  foreach kind {NETLIST SPEF FIGURES} {
    set path [dict get $inputs $level $kind]
    if {![file isfile $path]} {
      lappend missing $path
    }
  }
}
if {![file isfile $sdc]} {
  lappend missing $sdc
}
if {[llength $missing]} {
  error "flat timing cannot run: [join $missing {, }] [expr {[llength $missing] > 1 ? {do} : {does}}] not exist"
}

# each level's own worst setup and hold slack at this corner, in ps
proc own_slack {figures check} {
  global mode kit_corner
  set file [open $figures]
  set text [read $file]
  close $file
  set item "$check/$mode/$kit_corner"
  if {![regexp "\"name\":\\s*\"$item\",\\s*\"status\":\\s*\"\\w+\",\\s*\"text\":\\s*\"(-?\[0-9.eE+-\]+) ns" $text -> slack]} {
    error "flat timing cannot run: no $item slack in $figures"
  }
  expr {1000.0 * $slack}
}
set own {}
foreach level {ENGINE TOP} {
  foreach check {setup hold} {
    dict set own $level $check [own_slack [dict get $inputs $level FIGURES] $check]
  }
}

# layout views of the cells, for linking
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(FLAT_MACRO_LEFS) {
  read_lef $lef
}

# Timing views of the corner in the three flavours, then the memories'
# typical views. The kit holds a second, later FF view of the RVT SIMPLE
# cells, and the earlier one is read, as in sign-off.
define_corners $corner
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}

# both levels, linked flat
read_verilog [dict get $inputs ENGINE NETLIST]
read_verilog [dict get $inputs TOP NETLIST]
link_design -hier ldpc_top

# parasitics
foreach engine $engines {
  read_spef -path $engine [dict get $inputs ENGINE SPEF]
}
read_spef [dict get $inputs TOP SPEF]

# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read as after the clock tree, once the parasitics are in.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The engine's memories keep the derates of the engine's own constraints,
# which the top's constraints leave out because the top times each engine by
# its timing view.
set engine_memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $engine_memories
set_timing_derate -late -cell_delay 1.10 $engine_memories
set_timing_derate -early -cell_check 1.10 $engine_memories
set_timing_derate -late -cell_check 1.10 $engine_memories

# slack
set scene [sta::find_scene $corner]
set flat {}
foreach check {setup hold} side {max min} {
  dict set flat $check worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  dict set flat $check total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
}

# worst paths through an engine's ports
set boundary {}
foreach engine $engines {
  set ports [get_pins $engine/*]
  if {![llength $ports]} {
    error "flat timing cannot run: no ports of $engine"
  }
  lappend boundary {*}$ports
}
set crossing {}
foreach check {setup hold} side {max min} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -through $boundary -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "flat timing cannot run: no $check path crosses the engine boundary"
  }
  dict set crossing $check $worst
}

set lines [list "flat timing of ldpc_top, $mode, $corner corner ($kit_corner), slack in ps"]
foreach level {ENGINE TOP} {
  foreach kind {NETLIST SPEF FIGURES} {
    lappend lines [format "  %-6s %-8s %s" [string tolower $level] [string tolower $kind] [dict get $inputs $level $kind]]
  }
}
lappend lines [format "  %-6s %-8s %s" top sdc $sdc]
foreach clock {core_clk reg_clk} {
  lappend lines [format "  %-6s %-8s %.1f" $clock period [get_property [get_clocks $clock] period]]
}
lappend lines [format "%-6s %12s %12s %12s %12s" check "flat worst" "flat total" "engine own" "top own"]
foreach check {setup hold} {
  lappend lines [format "%-6s %12.1f %12.1f %12.1f %12.1f" $check [dict get $flat $check worst] [dict get $flat $check total] \
    [dict get $own ENGINE $check] [dict get $own TOP $check]]
}
foreach check {setup hold} {
  lassign [dict get $crossing $check] slack startpoint endpoint
  lappend lines [format "boundary %-6s %8.1f %s to %s" $check $slack $startpoint $endpoint]
}
set failed 0
foreach check {setup hold} {
  if {[dict get $flat $check worst] < 0} {
    lappend lines "FAIL flat $check slack [format %.1f [dict get $flat $check worst]] ps in $mode at the $corner corner"
    set failed 1
  }
}
lappend lines "FLAT TIMING [expr {$failed ? {FAIL} : {PASS}}] $mode $corner"

set file [open $report w]
puts $file [join $lines \n]
close $file
report_parasitic_annotation >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -through $boundary -fields {slew cap fanout} -digits 1 >> $report
puts [join $lines \n]

if {$failed} {
  error "flat timing fails in $mode at the $corner corner"
}
