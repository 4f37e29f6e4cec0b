source flow/settings.tcl
source flow/common.tcl

read_db $build/final.odb

# Every layer that the engine uses is blocked over the whole die, pins
# aside, so the top routes over it on M7 and above alone.
write_abstract_lef -bloat_occupied_layers $build/ldpc_engine.lef
