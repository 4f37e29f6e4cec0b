# the functional constraints with the status output left untimed
source sdc/ldpc_engine_func.sdc
unset_output_delay -clock core_clk [get_ports st_idle]
