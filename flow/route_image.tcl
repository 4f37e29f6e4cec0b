set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(ENGINE_BUILD)
set reports $build/reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build/final.def

save_image -resolution 0.05 $reports/routed.png
