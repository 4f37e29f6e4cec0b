# settings come from the environment, set by the Makefile
set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set reports $::env(SYNTH_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

set_thread_count $::env(THREADS)

# slow-corner libraries, standard cells first for the units
set flavours {RVT LVT SLVT}
foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# layout views, for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Only rising-edge flops with a scan twin (DFFHQNx1 to x3) stay, so that the
# scan swap after the floorplan finds a twin for each. Latches, asynchronous
# flops and scan flops are barred, as are the weak xp cells, for pin access.
set_dont_use {*xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDFH* SDFL*}

# registers stay as written, with the polarity of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A hardened block without its views yet is read from its RTL as a black box.
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top {*}$boxes $::env(SYNTH_RTL)
link_design $top

# the clock-gate cells are kept even where an enable is constant
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# inner stages beside the netlist, which guide the equivalence checker
set stages [file dirname $output]/stages
file delete -force $stages
synthesize -stages $stages

report_design_area > $reports/synth_area.rpt
report_cell_usage > $reports/synth_cells.rpt
report_wns > $reports/synth_timing.rpt
report_tns >> $reports/synth_timing.rpt
report_checks -path_count 10 -digits 1 >> $reports/synth_timing.rpt
write_netlist $output
