set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/ldpc_top"}]
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/ldpc_engine/ldpc_engine.lef"}]
set reports $build/reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $engine_lef
read_def $build/final.def

# The supply wires and the fill would hide the signal wiring.
set options {}
foreach control {{Instances/Physical/*} {Nets/Power} {Nets/Ground}} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.1 {*}$options $reports/routed.png
save_image -width 800 {*}$options $reports/routed_small.png
