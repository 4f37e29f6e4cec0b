source flow/settings.tcl
source flow/common.tcl

open_stage 6_spares
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# slew, load and fan-out repair, which also builds the scan-enable tree
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_place def
