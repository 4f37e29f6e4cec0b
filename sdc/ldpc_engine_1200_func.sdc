# times in ps, capacitance in fF

# core clock
source sdc/grade_1200.tcl
create_clock -name core_clk -period $grade_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan enable
# shift is a mode of its own, so scan_en is held low here and the scan-in
# pins and clock-gate test enables carry no functional path
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Every port but core_clk and scan_en meets a register next to its pin on
# both sides of the boundary, so each side gets half of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set half_period [expr {0.5 * $grade_period}]

# load port
set_input_delay {*}$outside -max $half_period [get_ports {ld_valid ld_data[*] ld_last}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_data[*] ld_last}]
set_output_delay {*}$outside -max $half_period [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# unload port
set_output_delay {*}$outside -max $half_period [get_ports {ul_valid ul_data[*] ul_last ul_passes[*] ul_fail}]
set_output_delay {*}$outside -min 0 [get_ports {ul_valid ul_data[*] ul_last ul_passes[*] ul_fail}]
set_input_delay {*}$outside -max $half_period [get_ports ul_ready]
set_input_delay {*}$outside -min 0 [get_ports ul_ready]

# configuration, status and reset
set_input_delay {*}$outside -max $half_period [get_ports {cfg_pass_limit[*] cfg_flip_target[*] cfg_first_threshold[*] cfg_threshold_floor[*] core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_pass_limit[*] cfg_flip_target[*] cfg_first_threshold[*] cfg_threshold_floor[*] core_rst_n}]
set_output_delay {*}$outside -max $half_period [get_ports st_idle]
set_output_delay {*}$outside -min 0 [get_ports st_idle]

# scan chains
set_input_delay {*}$outside -max $half_period [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they take 10% either way.
# Their setup and hold times grow in both cases, since a shorter hold
# time would help.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
