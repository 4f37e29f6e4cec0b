# clock arrival of each macro pin and its gate against the registers that
# the pin is balanced with, on one stage's database after the tree
source flow/settings.tcl
source flow/common.tcl
source flow/memory_gates.tcl

set stage $::env(GATE_STAGE)
set corners {slow fast}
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

set block [ord::get_db_block]
set gates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set gates [dict merge $gates [memory_gates $net]]
}
if {![dict size $gates]} {
  error "no memory clock gates in $stage"
}
set partners {}
dict for {gate pin} $gates {
  dict set partners $gate [partner_registers $pin]
}
set report [open $reports/${stage}_memory_gates.rpt w]
puts $report [join [memory_gate_lines $gates $partners $corners] \n]
close $report
puts [read [open $reports/${stage}_memory_gates.rpt]]
