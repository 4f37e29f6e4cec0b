# times in ps

source sdc/ldpc_engine_func.sdc

# memory clock gates
# While the clocks are ideal, each memory gate's clock pin gets the lead
# that the tree will give it ahead of its macro pin (the gate's delay into
# the 25 fF pin at the slow corner, which does not change with the period),
# so that the enables are judged with it from placement on. The macro pins
# behind a gate are set back to the registers' ideal clock. The built tree
# gives the lead itself.
set memory_gate_lead 70
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set memory_gates [get_pins -quiet -hierarchical {*u_clock_gate/CLK *u_read_gate/CLK *u_write_gate/CLK}]
    set memory_clock_pins [get_pins -quiet -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk}]
    set_clock_latency [expr {-$memory_gate_lead}] $memory_gates
    set_clock_latency 0 $memory_clock_pins
}
