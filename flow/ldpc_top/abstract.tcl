source flow/ldpc_top/common.tcl
source flow/ldpc_top/supply_pins.tcl
read_db $build/final.odb
add_supply_pins

# Every layer that the top uses is blocked over the whole outline, pins
# aside, which covers M1 to M9.
write_abstract_lef -bloat_occupied_layers $build/ldpc_top.lef
