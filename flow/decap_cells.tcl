source flow/settings.tcl
source flow/common.tcl

open_stage 9_groute
source flow/decap.tcl
check_placement -verbose

save_stage 9_decap
