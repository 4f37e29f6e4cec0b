# clock arrival at every memory macro's clock pin against its partner
# registers, on a routed level with its hardened blocks in place, in one mode
# at one corner a run

source flow/memory_gates.tcl

proc fail {message} {
  error "macro arrivals cannot run: $message"
}

set mode $::env(ARRIVAL_MODE)
set corner $::env(ARRIVAL_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
  fail "unknown corner $corner"
}
set kit_corner [dict get {slow SS fast FF} $corner]
set report $::env(ARRIVAL_REPORT)

# inputs
foreach name {ARRIVAL_DESIGN ARRIVAL_NETLIST ARRIVAL_SPEF ARRIVAL_SDC ARRIVAL_MACRO_LIBS ARRIVAL_MACRO_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design $::env(ARRIVAL_DESIGN)
set block_module ""
if {[info exists ::env(ARRIVAL_BLOCK)] && $::env(ARRIVAL_BLOCK) ne ""} {
  set block_module $::env(ARRIVAL_BLOCK)
  foreach name {ARRIVAL_BLOCK_NETLIST ARRIVAL_BLOCK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}
set files [list $::env(ARRIVAL_NETLIST) $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC) {*}$::env(ARRIVAL_MACRO_LIBS) {*}$::env(ARRIVAL_MACRO_LEFS)]
if {$block_module ne ""} {
  lappend files $::env(ARRIVAL_BLOCK_NETLIST) $::env(ARRIVAL_BLOCK_SPEF)
}
set missing {}
foreach path $files {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  fail "[join $missing {, }] [expr {[llength $missing] > 1 ? {do} : {does}}] not exist"
}

# layout views of the cells, for linking
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(ARRIVAL_MACRO_LEFS) {
  read_lef $lef
}

# The kit holds a second, later FF view of the RVT SIMPLE cells, and the
# earlier one is read, as in sign-off.
define_corners $corner
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(ARRIVAL_MACRO_LIBS) {
  read_liberty $lib
}

# netlists, linked flat, and each block instance's parasitics under its path
if {$block_module ne ""} {
  read_verilog $::env(ARRIVAL_BLOCK_NETLIST)
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design -hier $design
# The block instances are those that the level's netlist names, since
# linking gives each copy a module of its own.
set blocks {}
if {$block_module ne ""} {
  set file [open $::env(ARRIVAL_NETLIST)]
  set text [read $file]
  close $file
  foreach {match instance} [regexp -all -inline -line "^\\s*$block_module\\s+(\\S+)\\s*\\(" $text] {
    lappend blocks $instance
  }
  set blocks [lsort -dictionary $blocks]
  if {![llength $blocks]} {
    fail "$::env(ARRIVAL_NETLIST) holds no instance of $block_module"
  }
  foreach instance $blocks {
    if {![llength [get_cells -quiet $instance]] || ![get_property [get_cells $instance] is_hierarchical]} {
      fail "$block_module instance $instance is not linked"
    }
    read_spef -path $instance $::env(ARRIVAL_BLOCK_SPEF)
  }
}
read_spef $::env(ARRIVAL_SPEF)

# Only drivers without loads (the adders' unused carries, unused input
# ports) may lack parasitics, so a file cut short fails here.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    fail "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    fail "$name drives [get_full_name $net] without parasitics"
  }
}

# The constraints are read as after the clock tree, as in flat timing.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# rising arrival at a clock pin, midway between early and late, in ps, and
# its clock
proc rising_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp {\((\w+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    fail "no rising clock arrival at $pin"
  }
  list [expr {($early + $late) / 2.0}] $clock
}

proc clock_arrival {pin corner} {
  lindex [rising_arrival $pin] 0
}

# every clock pin of the macros, as their views mark them
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq "" || ![get_property $pin is_clock]} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "macro clock pin [$iterm getName] is not connected"
    }
    dict set macro_pins [$iterm getName] $iterm
  }
}
if {![dict size $macro_pins]} {
  fail "$design has no memory macro clock pins"
}

# A pin's group is the block instance it lies in, or the level itself.
set lines [list "macro arrivals of $design, $mode, $corner corner ($kit_corner), ps"]
lappend lines [format "  %-8s %s" netlist $::env(ARRIVAL_NETLIST)]
lappend lines [format "  %-8s %s" spef $::env(ARRIVAL_SPEF)]
if {$block_module ne ""} {
  lappend lines [format "  %-8s %s %s" block $block_module $::env(ARRIVAL_BLOCK_NETLIST)]
  lappend lines [format "  %-8s %s" spef $::env(ARRIVAL_BLOCK_SPEF)]
}
lappend lines [format "  %-8s %s" sdc $::env(ARRIVAL_SDC)]
lappend lines "blocks [llength $blocks] [join $blocks]"
lappend lines [format "%-7s %-12s %-56s %-18s %8s %8s %8s %8s %s" columns group name master clock arrival partners offset count]
set count 0
foreach name [lsort -dictionary [dict keys $macro_pins]] {
  set iterm [dict get $macro_pins $name]
  lassign [rising_arrival $name] arrival clock
  set group $design
  foreach instance $blocks {
    if {[string first $instance/ $name] == 0} {
      set group $instance
    }
  }
  set partners [partner_registers $iterm]
  set mean [dict get [partner_means $partners [list $corner]] $corner]
  lappend lines [format "pin     %-12s %-56s %-18s %8s %8.1f %8.1f %+8.1f %d" $group $name \
    [[[$iterm getInst] getMaster] getName] $clock $arrival $mean [expr {$arrival - $mean}] [llength $partners]]
  incr count
}
lappend lines "MACRO ARRIVALS $count pins $mode $corner"

set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
