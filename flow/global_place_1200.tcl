source flow/settings_1200.tcl
source flow/common.tcl

open_stage 4_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Synthesis ties all 64 write-mask pins of a register file to one tie cell,
# which repair would serve with a buffer at each pin. A tie cell for each
# pin takes less room (0.044 um2 against 0.073). These and a buffer at
# every port come before placement, so that the placer makes room for them.
repair_tie_fanout -separation 0.1
buffer_ports
global_connect

# The target leaves the local limit of 70% room for the placer's final
# overflow (5%), the repair at placement (3%) and the clock tree and hold
# buffers (5%): 0.70 / 1.05 / 1.03 / 1.05 = 0.62. The placer runs on to 5%
# overflow, not its usual 10%, because the cells still overlapping macros
# at the end go to the nearest rows, which are those of the narrow
# channels.
global_placement -timing_driven -density $place_density -overflow $place_overflow

save_stage 5_gpl
