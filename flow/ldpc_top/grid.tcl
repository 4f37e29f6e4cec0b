source flow/ldpc_top/common.tcl
read_db $build/1_floorplan.odb
read_libraries

# taps
# Rows stop 1 um short of every macro, the halo of the floorplan.
tapcell -distance 25 -halo_width_x 1 -halo_width_y 1 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell rows and the main grid
# Rails on M1 and M2 rise to vertical M5 straps, which reach the main grid
# of horizontal M8 and vertical M9 straps. M6 and M7 stay free for signals
# outside the engines. Each via stack from M5 to M8 is kept four cuts tall,
# since a taller one closes more of the M6 tracks that the central channel
# needs for its buses and breaks the width limit of M6. The M5 straps
# stand twice as dense as M8 and M9 for that reason, so that the many
# small stacks keep the static drop at the cells low.
# M8 and M9 carry a strap of each net every 5.4 um, which leaves 1.1 um
# between neighbouring straps, where wide metal needs 1.0 um. Each engine
# draws about 61 mW on 141 by 95 um, and with straps every 10.8 um the
# estimated drop at its joints was 1.1% of the supply, over the top's share.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 5.4 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines
# The engine's supply pins run horizontally on M6, parallel to M8, so
# vertical M7 straps at a 10.08 um pitch for each net cross every pin of
# their net and join it to the M8 straps above.
define_pdn_grid -name engine -macro -cells ldpc_engine -voltage_domains CORE \
  -starts_with POWER -halo {1 1 1 1}
add_pdn_stripe -grid engine -layer M7 -width 0.544 -pitch 10.08 -offset 2.52
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8} -cut_pitch 0.078

# RAMs
# Their supply pins run horizontally on M4, which the rows' grid does not
# join. Straps at the rows' pitch cross every pin and rise to each M8 strap
# over the RAM, in stacks four cuts tall as in the rows.
define_pdn_grid -name ram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -starts_with POWER -halo {1 1 1 1}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -pitch 2.7 -offset 0.675
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen

write_db $build/2_grid.odb
write_def $build/2_grid.def
