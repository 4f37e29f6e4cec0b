# STATUS bit 2 (failure_seen) on the routed top of release 1.1, as a change of
# connections to spare cells of the registers cluster and cluster c16
#
# tap NET DRIVER/PIN     an existing net, confirmed by its driver
# net NET                a new net
# connect CELL/PIN NET   a pin moved to NET from the net that it is on

# existing nets
tap _01812_ u_reg_crossing.result_valid$_SDFF_PP0_/QN
tap net1849 rebuffer1849/Y
tap _03132_ _06194_/Y
tap _03133_ _06195_/Y
tap net436 rebuffer436/Y
tap _03157_ _06219_/Y
tap _00009_ u_registers.csr_rdata[8]$_SDFF_PP0_/QN
tap net1755 rebuffer1755/Y

# new nets
net failure_event
net failure_seen_n
net failure_seen
net failure_hold_n
net failure_seen_next
net csr_rdata_2_next

# failure_event = result_valid & result_fail
# (_01812_ is ~result_valid, net1849 is ~result_fail)
connect spare_c16_nor2_0/A _01812_
connect spare_c16_nor2_0/B net1849
connect spare_c16_nor2_0/Y failure_event

# the flag register, in the source polarity: QN is ~failure_seen
connect spare_registers_flop_0/D failure_seen_next
connect spare_registers_flop_0/QN failure_seen_n
connect spare_registers_inverter_0/A failure_seen_n
connect spare_registers_inverter_0/Y failure_seen

# failure_hold_n = ~(failure_seen & ~status_read | failure_event)
# (_03133_ is ~status_read)
connect spare_registers_aoi21_0/A1 failure_seen
connect spare_registers_aoi21_0/A2 _03133_
connect spare_registers_aoi21_0/B failure_event
connect spare_registers_aoi21_0/Y failure_hold_n

# failure_seen_next = ~reg_reset & ~failure_hold_n
# (net436 is reg_reset)
connect spare_registers_nor2_0/A net436
connect spare_registers_nor2_0/B failure_hold_n
connect spare_registers_nor2_0/Y failure_seen_next

# csr_rdata[2] next = release 1.1's next value | status_read & failure_seen
# (_03157_ is the next value of release 1.1, _03132_ is status_read)
connect spare_registers_mux2_0/A1 _03157_
connect spare_registers_mux2_0/A2 _03157_
connect spare_registers_mux2_0/B1 _03132_
connect spare_registers_mux2_0/B2 failure_seen
connect spare_registers_mux2_0/Y csr_rdata_2_next
connect u_registers.csr_rdata[2]$_SDFF_PP0_/D csr_rdata_2_next

# scan: the flag joins the reg_clk chain between csr_rdata[8] and csr_rdata[5]
connect spare_registers_flop_0/SE net1755
connect spare_registers_flop_0/SI _00009_
connect u_registers.csr_rdata[5]$_SDFF_PP0_/SI failure_seen_n
