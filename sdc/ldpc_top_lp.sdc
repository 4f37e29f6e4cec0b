# times in ps

source sdc/ldpc_top.sdc

# memory clock gates
# As in the engine: the gates' lead while the clocks are ideal, and the
# macro pins behind them at the registers' ideal clock.
set memory_gate_lead 70
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set memory_gates [get_pins -quiet -hierarchical {*u_clock_gate/CLK}]
    set memory_clock_pins [get_pins -quiet -hierarchical {*u_macro/clk}]
    set_clock_latency [expr {-$memory_gate_lead}] $memory_gates
    set_clock_latency 0 $memory_clock_pins
}
