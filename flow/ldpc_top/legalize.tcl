source flow/ldpc_top/common.tcl
read_db $build/4_spares.odb
read_libraries
read_flow_constraints

# electrical repair and legal placement
# Every port gets a buffer of its own, the scan ports of the top's chains too,
# which is why this follows the stitching.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $build/4_place.odb
write_def $build/4_place.def
