source flow/ldpc_top/common.tcl
read_db $build/4_gpl.odb
read_libraries
read_flow_constraints

set spare_level ldpc_top
source flow/spares.tcl

write_db $build/4_spares.odb
