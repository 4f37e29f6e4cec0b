foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# The constraints must read without a single message and define clocks.
set sdc $::env(CHECK_SDC)
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [string trim [sta::redirect_string_end]]
if {$failed} {
  append messages "\n$error"
}
if {$messages ne ""} {
  puts $messages
  puts "FAIL $sdc does not read cleanly"
  exit 1
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  puts "FAIL $sdc defines no clock"
  exit 1
}
puts "PASS $sdc reads cleanly, clocks $clocks"
