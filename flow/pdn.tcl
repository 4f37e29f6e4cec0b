source flow/settings.tcl
source flow/common.tcl

open_stage 2_tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 along the rows, a mesh of M5 and M6 above them. The
# M6 straps are the block's supply pins, which the top crosses with its
# vertical M7 straps at most 20 um apart. For about 100 mA an engine, a
# strap of 0.288 um every 5.4 um a net drops about 3 mV (0.4%) between two
# such joints, and an M2 rail about 1 mV between M5 straps 5.4 um apart.
# The M5 straps also feed the memories' M4 supply pins, and a register file,
# 8.4 um wide, met only one strap of a net at a pitch of 5.4 um and dropped
# 16 mV (2.4%) there. At 2.7 um each memory meets at least three.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' M4 supply straps meet the M5 straps that cross them
define_pdn_grid -name macros -macro -default -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
