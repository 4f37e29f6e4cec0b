source flow/ldpc_top/common.tcl
set ::clock_tree_built 1
read_db $build/eco_route.odb
read_libraries {slow fast}
read_flow_constraints

# fill and decap stay as in release 1.1, and no cell moved
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final def
write_verilog -remove_cells $fill_cells $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# the new paths: into the flag, and into csr_rdata[2]'s port register
set report [open $reports/eco_paths.rpt w]
close $report
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -digits 1 -fields {slew cap fanout} \
      -to [get_pins {spare_registers_flop_0/D spare_registers_flop_0/SI}] >> $reports/eco_paths.rpt
    report_checks -path_delay $delay -scenes $corner -digits 1 -fields {slew cap fanout} \
      -to [get_pins {u_registers.csr_rdata\[2\]$_SDFF_PP0_/D u_registers.csr_rdata\[8\]$_SDFF_PP0_/SI}] >> $reports/eco_paths.rpt
  }
}

report_stage_timing final {slow fast}
