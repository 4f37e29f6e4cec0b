source flow/ldpc_top/common.tcl
source flow/ldpc_top/supply_pins.tcl

set corner $::env(VIEW_CORNER)
if {[engine_library $corner] eq ""} {
  error "no engine timing view for the $corner corner"
}
set ::clock_tree_built 1
read_db $build/final.odb
add_supply_pins
read_libraries [list $corner]

# The driving cells are left out of the flow's constraints, since the
# model would count the clock port's driver into every arc, and the chip
# adds its own.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_flow_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
read_spef $build/final.spef

write_timing_model -library_name ldpc_top_$corner -cell_name ldpc_top $build/ldpc_top_$corner.lib
