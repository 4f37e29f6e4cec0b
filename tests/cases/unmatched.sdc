# the functional constraints and a port that the engine lacks
source sdc/ldpc_engine_func.sdc
set_input_delay 100 -clock core_clk [get_ports ld_parity]
