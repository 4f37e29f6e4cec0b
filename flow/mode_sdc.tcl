source flow/settings.tcl
source flow/common.tcl

# OpenROAD reads the routed DEF here, in place of the router's database.
# The router's timer takes the memories for registers, so the port budgets
# would count from a memory's clock pin, where sign-off counts from a
# register's.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build/final.def
read_corner_libraries {slow typical fast}
read_spef $build/final.spef

# With all three corners loaded, the budgets count from the register
# nearest the mean clock arrival at every corner.
set ::clock_tree_built 1
read_sdc sdc/ldpc_engine_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp -digits 3 $::env(VIEW_OUTPUT)

