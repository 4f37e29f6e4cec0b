# times in ps, loads in fF

source sdc/grade_1200.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "ldpc_top_x2.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set core_period 10000
    set reg_period 10000
} else {
    set core_period $grade_period
    set reg_period 4000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk reg_clk}]

# test mode
if {$mode eq "func"} {
    # scan_en is held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the RAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
# hold checks take the early derate, and a longer hold time is the safe side
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# read data on core_clk
# The functional budgets also stand in shift mode, where they are looser than needed.
set rd_inputs [get_ports {rd_valid rd_last rd_data[*]}]
set_input_delay {*}$core_outside -max 375 $rd_inputs
set_input_delay {*}$core_outside -min 0 $rd_inputs
set_output_delay {*}$core_outside -max 375 [get_ports rd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rd_ready]

# corrected data on core_clk
set cd_outputs [get_ports {cd_valid cd_last cd_data[*] cd_passes[*] cd_fail}]
set_output_delay {*}$core_outside -max 515 $cd_outputs
set_output_delay {*}$core_outside -min 0 $cd_outputs
set_input_delay {*}$core_outside -max 515 [get_ports cd_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cd_ready]

# register port on reg_clk
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 2000 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# scan
# Chains 7 to 0 belong to the two engines and 14 to 8 to the top, all on
# core_clk, and chain 15 is the top's reg_clk chain. Scan ports take a fifth
# of their clock's period, which is the tester's 2 ns at the 10 ns shift
# clock, and keep that share in functional mode.
set scan_share 0.2
set core_scan_budget [expr {$scan_share * $core_period}]
set reg_scan_budget [expr {$scan_share * $reg_period}]
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat scan_in\[ $chain \] }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[ $chain \] }]]
set reg_scan_inputs [get_ports {scan_in[15]}]
set reg_scan_outputs [get_ports {scan_out[15]}]

set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$reg_outside -max $reg_scan_budget $reg_scan_inputs
set_input_delay {*}$reg_outside -min 0 $reg_scan_inputs
set_output_delay {*}$reg_outside -max $reg_scan_budget $reg_scan_outputs
set_output_delay {*}$reg_outside -min 0 $reg_scan_outputs

if {$mode eq "shift"} {
    # scan_en reaches the flops and clock gates of both domains
    set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$reg_outside -max $reg_scan_budget [get_ports scan_en] -add_delay
    set_input_delay {*}$reg_outside -min 0 [get_ports scan_en] -add_delay
}

# crossings
# Every path between the clocks and from the asynchronous resets is listed
# below, each bounded by one core_clk period and without a hold check. A
# toggle or a level enters a two-stage synchronizer, and held data are
# loaded at least two receiving cycles after their toggle and stay until
# acknowledged, so the bound keeps each value settled a full core_clk
# period before the receiving domain can use it. The bound limits the wire,
# not the protocol, so it also stands in shift mode.
set crossing_bound $grade_period

# Each outside reset reaches only the reset synchronizer of its own domain.
# With the bound, that synchronizer sees the stated reset length of 16 core_clk
# or 4 reg_clk cycles to within one cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# reg_clk to core_clk
set config_toggle_capture [get_pins {u_core_crossing.u_config_toggle_sync.stage1*/D}]
set config_capture [get_pins {u_core_crossing.config_core*/D}]
set result_acknowledge_capture [get_pins {u_core_crossing.u_result_acknowledge_sync.stage1*/D}]
set reg_reset_capture [get_pins {u_resets.u_reg_reset_to_core.stage1*/D}]

# The configuration toggle announces held data and enters a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $config_toggle_capture
set_false_path -hold -from [get_clocks reg_clk] -to $config_toggle_capture

# The configuration is held in the register domain until it is acknowledged,
# and the core loads it only once the synchronized toggle has changed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $config_capture
set_false_path -hold -from [get_clocks reg_clk] -to $config_capture

# The result acknowledge is a toggle into a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $result_acknowledge_capture
set_false_path -hold -from [get_clocks reg_clk] -to $result_acknowledge_capture

# The synchronized register reset is a level into a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $reg_reset_capture
set_false_path -hold -from [get_clocks reg_clk] -to $reg_reset_capture

# core_clk to reg_clk
set result_toggle_capture [get_pins {u_reg_crossing.u_result_toggle_sync.stage1*/D}]
set result_capture [get_pins {u_reg_crossing.result_capture*/D}]
set config_acknowledge_capture [get_pins {u_reg_crossing.u_config_acknowledge_sync.stage1*/D}]
set core_reset_capture [get_pins {u_resets.u_core_reset_to_reg.stage1*/D}]
set idle_capture [get_pins {u_reg_crossing.u_idle_sync.stage1*/D}]

# The result toggle announces held data and enters a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $result_toggle_capture
set_false_path -hold -from [get_clocks core_clk] -to $result_toggle_capture

# The results of a delivered codeword are held in the core domain until they
# are acknowledged, and the register domain loads them only once the
# synchronized toggle has changed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $result_capture
set_false_path -hold -from [get_clocks core_clk] -to $result_capture

# The configuration acknowledge is a toggle into a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $config_acknowledge_capture
set_false_path -hold -from [get_clocks core_clk] -to $config_acknowledge_capture

# The synchronized core reset is a level into a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_capture
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_capture

# The engine idle flags for STATUS are levels, each with a synchronizer of
# its own, and are read one bit at a time.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $idle_capture
set_false_path -hold -from [get_clocks core_clk] -to $idle_capture
