source flow/ldpc_top/common.tcl

# OpenROAD reads the routed DEF here, in place of the router's database.
# The router's timer takes the RAMs for registers, so the port budgets
# would count from a RAM's clock pin, where sign-off counts from a
# register's.
read_layouts
read_def $build/final.def
foreach corner {slow typical fast} {
  if {[engine_library $corner] eq ""} {
    error "no engine timing view for the $corner corner"
  }
}
read_libraries {slow typical fast}
read_spef $build/final.spef

# With all three corners loaded, the budgets count from the register
# nearest the mean clock arrival at every corner. SIGNOFF_MODE selects
# the mode.
set ::clock_tree_built 1
read_sdc sdc/ldpc_top.sdc
write_sdc -no_timestamp -digits 3 $::env(VIEW_OUTPUT)

