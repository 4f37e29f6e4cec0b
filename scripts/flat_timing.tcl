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

# A driver is excluded only when nothing loads it: it has no net, or its net
# reaches no leaf input pin and no output port of ldpc_top. Such a net holds
# the driver alone and has no wire in the layout, so the extraction writes no
# net for it (the spare cells' open outputs, the adders' unused outputs and
# the unused input ports). Any other driver without parasitics fails the run.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set found {}
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set found $section $count
    dict set unannotated $section {}
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq "" || [string match "* *" $name]} {
    error "flat timing cannot run: cannot read the annotation report line '$line'"
  }
  dict lappend unannotated $section $name
}
foreach section {unannotated {partially unannotated}} {
  if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $unannotated $section]]} {
    error "flat timing cannot run: the annotation report does not list its $section drivers"
  }
}

proc level_of {name} {
  global engines
  foreach engine $engines {
    if {[string first $engine/ $name] == 0} {
      return $engine
    }
  }
  return top
}

proc count_driver {level kind} {
  global drivers
  dict set drivers $level $kind [expr {[dict get $drivers $level $kind] + 1}]
}

# every leaf pin and port on the flat net, across the hierarchy
proc flat_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc is_load {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "output"}]
  }
  expr {[get_property $pin direction] eq "input"}
}

set drivers {}
foreach level [concat top $engines] {
  dict set drivers $level {open 0 unloaded 0 loaded 0}
}
set loaded {}
foreach name [dict get $unannotated unannotated] {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    error "flat timing cannot run: cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    count_driver [level_of $name] open
    continue
  }
  set loads 0
  foreach pin [flat_pins $net] {
    incr loads [is_load $pin]
  }
  if {$loads} {
    count_driver [level_of $name] loaded
    lappend loaded "$name drives [get_full_name $net]"
  } else {
    count_driver [level_of $name] unloaded
  }
}
foreach name [dict get $unannotated {partially unannotated}] {
  count_driver [level_of $name] loaded
  lappend loaded "$name has loads outside its parasitics"
}

# An engine port net is split between the two files, and a driver whose
# other half is missing still counts as annotated. Every engine port that
# joins cells on both sides must therefore be a connection of a net in the
# top's file and a port of a net in the engine's.
proc spef_connections {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set names {}
  foreach {match index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    dict set names *$index $name
  }
  set connections {}
  foreach {match kind object} [regexp -all -inline -line {^\*([IP]) (\S+) [IOB]} $text] {
    if {$kind eq "I"} {
      set object [string map {: /} $object]
    }
    set head [lindex [split $object /] 0]
    if {[dict exists $names $head]} {
      set object [dict get $names $head][string range $object [string length $head] end]
    }
    dict set connections $object 1
  }
  return $connections
}

set top_connections [spef_connections [dict get $inputs TOP SPEF]]
set engine_connections [spef_connections [dict get $inputs ENGINE SPEF]]
set boundary_count 0
foreach engine $engines {
  foreach port_pin [get_pins $engine/*] {
    set inside 0
    set outside 0
    set net [get_nets -quiet -of_objects $port_pin]
    if {$net ne ""} {
      foreach pin [flat_pins $net] {
        if {[string first $engine/ [get_full_name $pin]] == 0} {
          incr inside
        } else {
          incr outside
        }
      }
    }
    if {!$inside || !$outside} continue
    incr boundary_count
    set name [get_full_name $port_pin]
    if {![dict exists $top_connections $name]} {
      count_driver $engine loaded
      lappend loaded "$name has no net in the top's parasitics"
    }
    if {![dict exists $engine_connections [string range $name [string length $engine/] end]]} {
      count_driver $engine loaded
      lappend loaded "$name has no net in the engine's parasitics"
    }
  }
}

set lines [list "flat timing of ldpc_top, $mode, $corner corner ($kit_corner), slack in ps"]
foreach level {ENGINE TOP} {
  foreach kind {NETLIST SPEF FIGURES} {
    lappend lines [format "  %-6s %-8s %s" [string tolower $level] [string tolower $kind] [dict get $inputs $level $kind]]
  }
}
lappend lines [format "  %-6s %-8s %s" top sdc $sdc]
lappend lines [format "%-11s %-10s %8s %8s %8s" unannotated level "no net" "no load" loaded]
set total 0
dict for {level counts} $drivers {
  lappend lines [format "unannotated %-10s %8d %8d %8d" $level {*}[dict values $counts]]
  incr total [expr {[dict get $counts open] + [dict get $counts unloaded]}]
}
lappend lines "boundary $boundary_count engine ports joining cells on both sides"
lappend lines "excluded $total drivers without parasitics that load nothing (no net, or a net without a leaf input pin or output port)"
if {[llength $loaded]} {
  lappend lines "FAIL [llength $loaded] nets with a load lack parasitics in $mode at the $corner corner, first [lindex $loaded 0]"
  lappend lines "FLAT TIMING FAIL $mode $corner"
  set file [open $report w]
  puts $file [join [concat $lines $loaded] \n]
  close $file
  puts [join $lines \n]
  error "flat timing fails in $mode at the $corner corner: [llength $loaded] nets with a load lack parasitics"
}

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
report_parasitic_annotation -report_unannotated >> $report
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
