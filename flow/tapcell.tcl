source flow/settings.tcl
source flow/common.tcl

open_stage 1_floorplan

# endcaps on every row piece, so that short rows beside macros get taps too
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $halo -halo_width_y $halo

save_stage 2_tapcell
