# clock arrivals and port arcs of the routed ldpc_top at one corner, with
# the engines as their timing views (top) or as their netlists (flat), and
# the port arcs of the routed ldpc_engine alone (engine)

set session $::env(FIGURES_SESSION)
set corner $::env(FIGURES_CORNER)
set handoff $::env(FIGURES_HANDOFF)
set output $::env(FIGURES_OUTPUT)
if {$session ni {top flat engine}} {
  error "unknown session $session"
}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

set inputs [list $handoff/ldpc_engine/ldpc_engine.v $handoff/ldpc_engine/ldpc_engine_$corner.spef]
if {$session ne "engine"} {
  lappend inputs $handoff/ldpc_top/ldpc_top.v $handoff/ldpc_top/ldpc_top_$corner.spef $handoff/ldpc_top/ldpc_top_func.sdc
}
if {$session eq "top"} {
  set inputs [list {*}[lrange $inputs 2 end] $handoff/ldpc_engine/ldpc_engine.lef $handoff/ldpc_engine/ldpc_engine_$corner.lib]
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
}

# layouts, for linking
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set memories [dict get {top {fakeram_256x64} flat {fakeram_256x64 fakeregfile_64x64} engine {fakeram_256x64 fakeregfile_64x64}} $session]
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
if {$session eq "top"} {
  read_lef $handoff/ldpc_engine/ldpc_engine.lef
}

# The kit holds a second, later FF view of the RVT SIMPLE cells, and the
# earlier one is read, as in sign-off.
define_corners $corner
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_*.lib*]] 0]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}
if {$session eq "top"} {
  read_liberty $handoff/ldpc_engine/ldpc_engine_$corner.lib
}

# netlists and parasitics
set engines {}
if {$session eq "top"} {
  read_verilog $handoff/ldpc_top/ldpc_top.v
  link_design ldpc_top
} elseif {$session eq "flat"} {
  read_verilog $handoff/ldpc_engine/ldpc_engine.v
  read_verilog $handoff/ldpc_top/ldpc_top.v
  link_design -hier ldpc_top
} else {
  read_verilog $handoff/ldpc_engine/ldpc_engine.v
  link_design ldpc_engine
  read_spef $handoff/ldpc_engine/ldpc_engine_$corner.spef
}
# the engines are the top netlist's instances of ldpc_engine
if {$session ne "engine"} {
  set file [open $handoff/ldpc_top/ldpc_top.v]
  foreach {match name} [regexp -all -inline -line {^\s*ldpc_engine\s+(\S+)\s*\(} [read $file]] {
    lappend engines $name
  }
  close $file
  set engines [lsort $engines]
  if {![llength $engines]} {
    error "ldpc_top places no ldpc_engine"
  }
}
if {$session eq "flat"} {
  foreach engine $engines {
    read_spef -path $engine $handoff/ldpc_engine/ldpc_engine_$corner.spef
  }
}
if {$session ne "engine"} {
  read_spef $handoff/ldpc_top/ldpc_top_$corner.spef
}

# Only drivers of open outputs (the adders' unused carries) may lack
# parasitics, since a driver left out by a path mismatch would time as ideal.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]]} {
    error "$name drives [get_full_name $net] without parasitics"
  }
}

# Each arc is timed from an ideal edge at the clock pin with every other
# input at zero delay and zero slew, and no uncertainty, as a timing model
# states it. The memories keep their 10% derates, and the 5% OCV derate is
# applied in a second pass.
create_clock -name core_clk -period 937 [get_ports core_clk]
if {$session ne "engine"} {
  create_clock -name reg_clk -period 4000 [get_ports reg_clk]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 0 [all_inputs]
set_load 10 [all_outputs]
set memory_cells [get_lib_cells [lmap memory $memories {string cat */ $memory}]]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells
set_timing_derate -early -cell_check 1.10 $memory_cells
set_timing_derate -late -cell_check 1.10 $memory_cells

# Port groups: the scan groups are timed with scan_en free, the others
# with it low. An input group's setup and hold arcs and an output group's
# latest and earliest clock to output are each timed at the group's worst
# port.
if {$session eq "engine"} {
  set groups {
    ld_in core_clk {ld_valid ld_last ld_data[*]}
    ld_out core_clk {ld_ready}
    ul_in core_clk {ul_ready}
    ul_out core_clk {ul_valid ul_last ul_data[*] ul_passes[*] ul_fail}
    cfg_in core_clk {cfg_pass_limit[*] cfg_flip_target[*] cfg_first_threshold[*] cfg_threshold_floor[*]}
    status_out core_clk {st_idle}
    core_reset_in core_clk {core_rst_n}
  }
  set scan_groups {
    scan_in core_clk {scan_in[*]}
    scan_out core_clk {scan_out[*]}
    scan_en_in core_clk {scan_en}
  }
} else {
  set groups {
    rd_in core_clk {rd_valid rd_last rd_data[*]}
    rd_out core_clk {rd_ready}
    cd_in core_clk {cd_ready}
    cd_out core_clk {cd_valid cd_last cd_data[*] cd_passes[*] cd_fail}
    csr_in reg_clk {csr_req csr_we csr_addr[*] csr_wdata[*]}
    csr_out reg_clk {csr_ack csr_rdata[*]}
    core_reset_in core_clk {core_rst_n}
    reg_reset_in reg_clk {reg_rst_n}
  }
  # the last chain is the top's reg_clk chain
  set reg_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
  set core_scan_inputs {}
  set core_scan_outputs {}
  for {set chain 0} {$chain < $reg_chain} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
  set scan_groups [list \
    scan_in core_clk $core_scan_inputs \
    scan_in_reg reg_clk "scan_in\[$reg_chain\]" \
    scan_out core_clk $core_scan_outputs \
    scan_out_reg reg_clk "scan_out\[$reg_chain\]" \
    scan_en_in core_clk {scan_en} \
    scan_en_in_reg reg_clk {scan_en}]
}
foreach {group clock names} [concat $groups $scan_groups] {
  set ports [get_ports $names]
  if {[string match *_in* $group]} {
    set_input_delay 0 -clock $clock $ports -add_delay
  } else {
    set_output_delay 0 -clock $clock $ports -add_delay
  }
}

# The clocks have no common period, so scan_en is timed against the
# registers of each clock alone, as the flow's constraints do.
if {$session ne "engine"} {
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
}

set lines [list "session $session corner $corner"]

# clock arrivals, in ps: early and late, and midway between them
proc arrivals {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc arrival {pin clock} {
  lassign [arrivals $pin $clock] early late
  expr {($early + $late) / 2.0}
}

proc summary {times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "count %d mean %.1f min %.1f max %.1f" [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# The clock tree's sinks are the flops, as in sign-off. Memories, clock
# gates and the engines' clock pins are left out, and the memories and the
# engines' own flops are given apart.
proc sinks {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell eq "ldpc_engine"} continue
    set inside [regexp {^(u_engine\d)/} [get_full_name $pin] -> engine]
    if {$cell in $::memories} {
      if {$inside} {
        dict lappend found $engine/memories $pin
      } else {
        dict lappend found memories $pin
      }
    } elseif {$inside} {
      dict lappend found $engine/registers $pin
    } else {
      dict lappend found registers $pin
    }
  }
  return $found
}

if {$session ne "engine"} {
  foreach clock {core_clk reg_clk} {
    dict set sink_pins $clock [sinks $clock]
    dict for {kind pins} [dict get $sink_pins $clock] {
      lappend lines "latency nominal $clock $kind [summary [lmap pin $pins {arrival $pin $clock}]]"
    }
  }
  # Flat, the engine's clock pin is hierarchical and reads the arrival at
  # its first buffer's input.
  foreach engine $engines {
    set pin [get_pins $engine/core_clk]
    lassign [arrivals $pin core_clk] early late
    lappend lines [format "latency nominal core_clk %s/core_clk arrival %.1f early %.1f late %.1f slew %.1f" $engine \
      [expr {($early + $late) / 2.0}] $early $late [get_property $pin slew_max]]
  }

  # An engine view's clock tree paths run from the earliest early arrival
  # to the latest late one over all the engine's clock sinks, its memories'
  # clock pins included, so the flat figures are taken the same way.
  if {$session eq "flat"} {
    foreach engine $engines {
      set pins {}
      foreach kind [list $engine/registers $engine/memories] {
        if {![dict exists $sink_pins core_clk $kind]} {
          error "no $kind clock sinks of core_clk"
        }
        lappend pins {*}[dict get $sink_pins core_clk $kind]
      }
      set early {}
      set late {}
      foreach pin $pins {
        lassign [arrivals $pin core_clk] first last
        lappend early $first
        lappend late $last
      }
      lappend lines [format "latency span core_clk %s early %.1f late %.1f" $engine \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }

  # The budgets of the hand-off constraints count from one register's clock
  # pin for each clock.
  set file [open $handoff/ldpc_top/ldpc_top_func.sdc]
  set text [read $file]
  close $file
  set pattern {set_input_delay \S+ -clock \[get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  foreach clock {core_clk reg_clk} {
    if {![regexp [string map [list CLOCK $clock] $pattern] $text -> reference]} {
      error "the hand-off constraints give $clock no reference pin"
    }
    lappend lines [format "reference %s %s arrival %.1f" $clock $reference [arrival [get_pins $reference] $clock]]
  }
}

# arcs, in ps, against an input or output delay of 0: the setup of an input
# and the latest clock to output of an output are the period less the setup
# slack, the hold of an input is the hold slack negated, and the earliest
# clock to output is the hold slack
proc arcs {lines pass groups} {
  foreach {group clock names} $groups {
    set period [get_property [get_clocks $clock] period]
    set ports [get_ports $names]
    set input [string match *_in* $group]
    foreach side {max min} {
      if {$input} {
        set paths [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $side -group_path_count 1]
      } else {
        set paths [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay $side -group_path_count 1]
      }
      if {![llength $paths]} {
        error "no timed $side path at the $group ports"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set port [get_full_name [get_property $path [expr {$input ? "startpoint" : "endpoint"}]]]
      if {$side eq "max"} {
        set value [expr {$period - $slack}]
      } else {
        set value [expr {$input ? -$slack : $slack}]
      }
      lappend lines [format "arc %s %s %s %.1f %s" $pass $group $side $value $port]
    }
  }
  return $lines
}
set scan_enable [get_ports scan_en]
set lines [arcs $lines nominal $groups]
unset_case_analysis $scan_enable
set lines [arcs $lines nominal $scan_groups]
set_case_analysis 0 $scan_enable

# on-chip variation, under the memories' own derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set lines [arcs $lines derated $groups]
unset_case_analysis $scan_enable
set lines [arcs $lines derated $scan_groups]

# the earliest and the latest arrival at the flops, derated
foreach clock [expr {$session eq "engine" ? {} : {core_clk reg_clk}}] {
  dict for {kind pins} [dict get $sink_pins $clock] {
    if {$kind eq "memories"} continue
    set early {}
    set late {}
    foreach pin $pins {
      lassign [arrivals $pin $clock] first last
      lappend early $first
      lappend late $last
    }
    lappend lines [format "latency derated %s %s early %.1f late %.1f" $clock $kind \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}

set file [open $output w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
