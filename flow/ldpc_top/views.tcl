# layout and slow-corner timing views of the top and its macros
set platform $::env(FLOW_HOME)/platforms/asap7
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/ldpc_engine/ldpc_engine.lef"}]
set engine_lib [expr {[info exists ::env(ENGINE_LIB)] ? $::env(ENGINE_LIB) : "build/ldpc_engine/ldpc_engine_slow.lib"}]

if {[llength [[ord::get_db] getTechs]] == 0} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $engine_lef
}

foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Without the engine's timing view its pins carry no arcs, so paths into and
# out of the engines are left untimed and every report says so.
if {[file exists $engine_lib]} {
  read_liberty $engine_lib
} else {
  puts "NOTE no engine timing view at $engine_lib, so paths at the engine pins are not timed"
}

# The flow leaves scan_en free, unlike the functional mode, so that repair
# also sees the scan-enable tree and the shift paths.
proc read_flow_constraints {} {
  read_sdc sdc/ldpc_top.sdc
  unset_case_analysis [get_ports scan_en]
  foreach clock {core_clk reg_clk} {
    set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
    set_input_delay -clock $clock -max $budget [get_ports scan_en] -add_delay
    set_input_delay -clock $clock -min 0 [get_ports scan_en] -add_delay
  }
  set_top_rc
}

# The platform gives M8 and M9, which carry the main grid, no resistance, so
# they take the values of the extraction rules.
proc set_top_rc {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
