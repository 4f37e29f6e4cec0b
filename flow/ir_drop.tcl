source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_db $build/final.odb
read_corner_libraries {typical}
read_constraints
read_spef $build/final.spef

# The activity is the timer's vectorless default, which sign-off replaces by
# the workload's, so this drop is an estimate.
report_power -scene typical > $reports/ir_power.rpt

# The grid is fed only where the top's M7 straps cross the M6 supply pins.
set supply [dict create VDD $ir_supply_volts VSS 0.0]
set points [exec python3 scripts/engine_feed_points.py $build/ldpc_engine.lef --format csv 2>@ stderr]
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
