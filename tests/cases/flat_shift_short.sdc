# the shift constraints with core_clk at 500 ps, under its own 2 ns scan budget
source sdc/ldpc_top.sdc
create_clock -name core_clk -period 500 [get_ports core_clk]
