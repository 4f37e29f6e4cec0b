source flow/settings.tcl
source flow/common.tcl

set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_db $build/final.odb
read_corner_libraries [list $corner]

# The driving cells come out of the constraints, since the model would
# count the clock port's driver into every arc, and the top adds its own.
set source [open $::env(ENGINE_SDC)]
set text [read $source]
close $source
file mkdir $build/views
set sdc $build/views/ldpc_engine_${corner}.sdc
set copy [open $sdc w]
puts $copy [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}] \n]
close $copy
read_constraints $sdc
read_spef $build/final.spef

write_timing_model -library_name ldpc_engine_$corner -cell_name ldpc_engine $build/ldpc_engine_$corner.lib
