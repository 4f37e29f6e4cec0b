# STATUS bit 2 (failure_seen) on the routed top of release 1.1, as a change of
# connections to spare cells of the registers cluster and of cluster c16
# beside it
#
# tap NET DRIVER/PIN     an existing net, confirmed by its driver
# net NET                a new net
# connect CELL/PIN NET   a pin moved to NET from the net that it is on

# existing nets
tap _01812_ u_reg_crossing.result_valid$_SDFF_PP0_/QN
tap net1849 rebuffer1849/Y
tap _03133_ _06195_/Y
tap net436 rebuffer436/Y
tap _03156_ _06218_/Y
tap _00008_ u_registers.csr_rdata[7]$_SDFF_PP0_/QN
tap net1755 rebuffer1755/Y

# new nets
net failure_event
net failure_seen_n
net failure_seen
net failure_hold_n
net failure_seen_next
net csr_rdata_2_term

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

# csr_rdata[2] next = release 1.1's next value | status_read & failure_seen,
# where release 1.1's next value is _06219_ = ~(_03155_ & _03156_): the
# term _03156_ is masked while a STATUS read sees the flag
# (_03133_ is ~status_read)
connect spare_c16_mux2_0/A1 _03156_
connect spare_c16_mux2_0/A2 _03133_
connect spare_c16_mux2_0/B1 _03156_
connect spare_c16_mux2_0/B2 failure_seen_n
connect spare_c16_mux2_0/Y csr_rdata_2_term
connect _06219_/B csr_rdata_2_term

# scan: the flag joins the reg_clk chain between csr_rdata[7] and csr_rdata[8]
connect spare_registers_flop_0/SE net1755
connect spare_registers_flop_0/SI _00008_
connect u_registers.csr_rdata[8]$_SDFF_PP0_/SI failure_seen_n
