# each word of the load and unload buffers has a clock gate of its own
set stitch_group {^(u_(?:load|unload)\.g_entry\[[0-9]+\])\.}
source flow/scan_stitch.tcl
