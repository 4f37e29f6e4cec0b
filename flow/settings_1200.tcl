source flow/settings.tcl

# placement
# The grade's netlist, with more LVT and SLVT cells sized for 833 ps,
# packed one 10 um window to 72.5% at the target of release 1.x, over the
# local limit of 70%.
set place_density 0.60
