source flow/ldpc_top/common.tcl
set ::clock_tree_built 1
read_db $build/final.odb
read_libraries {typical}
read_sdc sdc/ldpc_top.sdc
read_spef $build/final.spef

# The drop is solved with the kit's resistance a square and a cut, which the
# timing's wire values must not replace. The kit gives M8 and M9 none, so
# they take that of M7.
set tech [ord::get_db_tech]
set upper [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $upper
}

# top cells
# Each of the top's own cells draws its power on the workload, as the top's
# sign-off run on this layout gives it, with the configuration's macro_mw
# added. A run of another layout fails here on its instance count,
# names or masters. Cells that draw nothing there, fill and taps, keep the
# timer's power, which is none.
set top_power [expr {[info exists ::env(TOP_POWER)] ? $::env(TOP_POWER) : "build/signoff/ldpc_top/power/instances.tsv"}]
set top_config [expr {[info exists ::env(TOP_POWER_CONFIG)] ? $::env(TOP_POWER_CONFIG) : "signoff/ldpc_top.power.toml"}]
set listed [exec python3 scripts/macro_power.py instances $top_power --config $top_config 2>@ stderr]
set block [ord::get_db_block]
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
set top_watts 0.0
set run_count -1
foreach line [split $listed \n] {
  set fields [split $line \t]
  if {[llength $fields] == 2 && [lindex $fields 0] eq "instances"} {
    set run_count [lindex $fields 1]
    continue
  }
  if {[llength $fields] != 3} {
    error "cannot read the line '$line' of the power of $top_power"
  }
  lassign $fields name cell watts
  if {![dict exists $names $name]} {
    error "$top_power gives power to $name, which this layout does not hold"
  }
  set inst [dict get $names $name]
  if {[[$inst getMaster] getName] ne $cell} {
    error "$name is a [[$inst getMaster] getName] here and a $cell in $top_power"
  }
  if {$cell eq "ldpc_engine"} {
    error "$top_power and the configuration give $name power of its own, which this estimate draws at the joints"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner typical
  set top_watts [expr {$top_watts + $watts}]
}
if {$run_count != [dict size $names]} {
  error "$top_power counts $run_count instances, and this layout holds [dict size $names]"
}
puts [format "top cells: %.3f mW from %s" [expr {1000 * $top_watts}] $top_power]

# engines
# Each engine draws its current at its joints, where the M7 straps cross its
# M6 supply pins, as much at each as the engine's own drop analysis, fed
# there, gives it. A load cell with an M6 pin stands at each joint, and the
# engine's supply pins stay as plain wires. Taken as one cell, the engine
# can draw its current at the middle of each pin, and the drop along M6
# to the next joints, which the engine's analysis holds, then counts twice.
set engine_ir [expr {[info exists ::env(ENGINE_IR)] ? $::env(ENGINE_IR) : "build/signoff/ldpc_engine/ir"}]
set joints [exec python3 scripts/engine_joint_currents.py $engine_lef $engine_ir 2>@ stderr]
set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : $build}]
file mkdir $out/ir $out/reports

# bad input
# A case file raises the current of one column of one engine's joints, so
# that the check can be seen to fail on a grid that the layout does not have.
set case {}
if {[info exists ::env(JOINT_CASE)] && $::env(JOINT_CASE) ne ""} {
  set file [open $::env(JOINT_CASE)]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2 || [lindex $line 0] ni {engine net column factor}} {
      error "cannot read the line '$line' of $::env(JOINT_CASE)"
    }
    dict set case {*}$line
  }
  close $file
  foreach key {engine net column factor} {
    if {![dict exists $case $key]} {
      error "$::env(JOINT_CASE) gives no $key"
    }
  }
  if {![string is double -strict [dict get $case column]] || ![string is double -strict [dict get $case factor]]} {
    error "$::env(JOINT_CASE) gives a column or factor that is not a number"
  }
  dict set case raised 0
}
set m6 [$tech findLayer M6]
set size [expr {[$m6 getWidth] / double([$block getDbUnitsPerMicron])}]
set loads [open $out/ir/joint_loads.lef w]
puts $loads "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net use} {VDD POWER VSS GROUND} {
  puts $loads "MACRO joint_load_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
  puts $loads "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 $size $size ;\n    END\n  END $net"
  puts $loads "END joint_load_$net"
}
puts $loads "END LIBRARY"
close $loads
read_lef $out/ir/joint_loads.lef

# a point of the engine's frame in the top's
proc engine_point {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] }
    MX { list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}] }
    MY { list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}] }
    R180 { list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}] }
    default { error "[$inst getName] stands in [$inst getOrient], which this estimate does not map" }
  }
}

set dbu [$block getDbUnitsPerMicron]
set half [expr {round($size * $dbu / 2.0)}]
set engines [lmap inst [get_cells -filter "ref_name == ldpc_engine"] { $block findInst [get_full_name $inst] }]
if {![llength $engines]} {
  error "the top holds no engine"
}
set engine_power 0.0
foreach inst $engines {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set iterm [$inst findITerm $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        lassign [engine_point $inst [$shape xMin] [$shape yMin]] x0 y0
        lassign [engine_point $inst [$shape xMax] [$shape yMax]] x1 y1
        odb::dbSBox_create $wire [$shape getTechLayer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
      }
    }
    $iterm disconnect
  }
  set count 0
  foreach line [split $joints \n] {
    lassign [split $line ,] net_name x y amps
    if {[llength $case] && [$inst getName] eq [dict get $case engine] && $net_name eq [dict get $case net]
        && abs($x - [dict get $case column]) < 0.005} {
      set amps [expr {$amps * [dict get $case factor]}]
      dict incr case raised
    }
    lassign [engine_point $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] x y
    set load [odb::dbInst_create $block [[ord::get_db] findMaster joint_load_$net_name] "[$inst getName]_joint_[incr count]"]
    $load setLocation [expr {$x - $half}] [expr {$y - $half}]
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect [$block findNet $net_name]
    set watts [expr {$amps * $ir_supply_volts}]
    set_pdnsim_inst_power -inst [$load getName] -power $watts -corner typical
    if {$net_name eq "VDD"} {
      set engine_power [expr {$engine_power + $watts}]
    }
  }
}
puts [format "%d engines, %.1f mW each at their joints" [llength $engines] [expr {1000 * $engine_power / [llength $engines]}]]

if {[llength $case]} {
  if {![dict get $case raised]} {
    error "$::env(JOINT_CASE) names no joint of this layout"
  }
  puts "bad input $::env(JOINT_CASE): [dict get $case raised] joints raised"
}

# sources on the M9 straps under the bumps
set supply [dict create VDD $ir_supply_volts VSS 0.0]
set points [exec python3 scripts/top_bump_points.py $build/final.def --format csv 2>@ stderr]
dict for {net volts} $supply {
  set sources [open $out/ir/$net.vsrc w]
  foreach line [split $points \n] {
    lassign [split $line ,] name x y
    if {$name eq $net} {
      puts $sources "$x,$y,$ir_source_size,$volts"
    }
  }
  close $sources
}

# largest distance from the supply in a table of pin voltages, and where
proc worst_drop {path volts {pattern {}}} {
  set pins [open $path]
  if {[gets $pins] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $pins
    error "$path is not a table of pin voltages"
  }
  set worst -1.0
  set where ""
  while {[gets $pins line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
      close $pins
      error "cannot read the line '$line' of $path"
    }
    lassign $fields inst pin layer x y voltage
    if {$pattern ne "" && ![regexp $pattern $inst]} continue
    if {abs($voltage - $volts) > $worst} {
      set worst [expr {abs($voltage - $volts)}]
      set where "$inst at ($x, $y)"
    }
  }
  close $pins
  if {$worst < 0} {
    error "$path holds no pin [expr {$pattern eq "" ? "" : "matching $pattern "}]to judge"
  }
  list $worst $where
}

# limits
# The top's share comes from the release's limits file. Each joint also
# carries the engine's own worst drop on its rail, read from the run that
# gives the joints their currents, and the two together must keep within
# the rail's whole budget.
set top_limits [expr {[info exists ::env(TOP_LIMITS)] ? $::env(TOP_LIMITS) : "signoff/ldpc_top.limits.toml"}]
lassign [exec python3 scripts/levels_budget.py share $top_limits 2>@ stderr] top_share budget
set names [lmap inst $engines { $inst getName }]
set joint_pattern "^([join $names |])_joint_\[0-9\]+\$"

set report [open $out/reports/ir_drop.rpt w]
puts $report "top's share $top_share% from $top_limits, engine drop from $engine_ir"
if {[llength $case]} {
  puts $report [format "bad input %s: %d %s joints of %s at x %s um, currents times %s" $::env(JOINT_CASE) \
    [dict get $case raised] [dict get $case net] [dict get $case engine] [dict get $case column] [dict get $case factor]]
}
set over {}
dict for {net volts} $supply {
  analyze_power_grid -net $net -corner typical -vsrc $out/ir/$net.vsrc -voltage_file $out/ir/$net.voltage.csv

  lassign [worst_drop $out/ir/$net.voltage.csv $volts] worst where
  set share [expr {100 * $worst / $ir_supply_volts}]
  puts $report [format "%s worst drop %.2f mV, %.2f%% of %.2f V (at most %s%%), %s" \
    $net [expr {1000 * $worst}] $share $ir_supply_volts $top_share $where]
  if {$share > $top_share} {
    lappend over [format "%s drop of %.2f%% is over the top's share of %s%%" $net $share $top_share]
  }

  set log [open $engine_ir/$net.log]
  set text [read $log]
  close $log
  if {![regexp -line {^Supply voltage\s*:\s*(\S+) V} $text -> engine_volts] || abs($engine_volts - $volts) > 1e-3} {
    error "$engine_ir/$net.log does not hold $net at $volts V"
  }
  lassign [worst_drop $engine_ir/$net.voltage.csv $volts] engine_worst engine_where
  lassign [worst_drop $out/ir/$net.voltage.csv $volts $joint_pattern] joint joint_where
  set engine_share [expr {100 * $engine_worst / $ir_supply_volts}]
  set joint_share [expr {100 * $joint / $ir_supply_volts}]
  set sum [expr {$joint_share + $engine_share}]
  puts $report [format "%s worst joint %.2f mV, %.2f%%, %s, with the engine's %.2f mV, %.2f%%, %s, %.2f%% in all (at most %s%%)" \
    $net [expr {1000 * $joint}] $joint_share $joint_where [expr {1000 * $engine_worst}] $engine_share $engine_where $sum $budget]
  if {$sum > $budget} {
    lappend over [format "%s joint %s with the engine's drop reaches %.2f%%, over %s%%" $net [lindex $joint_where 0] $sum $budget]
  }
}
foreach line $over {
  puts $report "FAIL $line"
}
close $report
if {[llength $over]} {
  error "static drop: [join $over {, and }]"
}
