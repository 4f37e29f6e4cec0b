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

# The activity is the timer's vectorless default, which sign-off replaces by
# the workload's, and each engine draws the power of its own sign-off run,
# which its timing view does not hold. This drop is therefore an estimate.
set engine_power_mw 61.0
report_power -scene typical > $reports/ir_power.rpt
foreach inst [get_cells -filter "ref_name == ldpc_engine"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$engine_power_mw / 1000.0}] -corner typical
}

# sources on the M9 straps under the bumps
set supply [dict create VDD $ir_supply_volts VSS 0.0]
set points [exec python3 scripts/top_bump_points.py $build/final.def --format csv 2>@ stderr]
file mkdir $build/ir
dict for {net volts} $supply {
  set sources [open $build/ir/$net.vsrc w]
  foreach line [split $points \n] {
    lassign [split $line ,] name x y
    if {$name eq $net} {
      puts $sources "$x,$y,$ir_source_size,$volts"
    }
  }
  close $sources
}

set report [open $reports/ir_drop.rpt w]
set over {}
dict for {net volts} $supply {
  analyze_power_grid -net $net -corner typical -vsrc $build/ir/$net.vsrc -voltage_file $build/ir/$net.voltage.csv
  set worst 0.0
  set pins [open $build/ir/$net.voltage.csv]
  gets $pins
  while {[gets $pins line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set worst [expr {max($worst, abs($voltage - $volts))}]
  }
  close $pins
  set share [expr {100 * $worst / $ir_supply_volts}]
  puts $report [format "%s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * $worst}] $share $ir_supply_volts]
  if {$share > $ir_limit_pct} {
    lappend over $net
  }
}
close $report
if {[llength $over]} {
  error "the static drop on [join $over { and }] is over $ir_limit_pct% of the supply"
}
