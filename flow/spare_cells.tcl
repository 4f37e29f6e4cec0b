source flow/settings.tcl
source flow/common.tcl

open_stage 6_stitch

set spare_level ldpc_engine
source flow/spares.tcl

save_stage 6_spares
