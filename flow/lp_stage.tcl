# A stage of release 2.1's engine, with port budgets that follow the
# stage's parasitics.
source flow/port_reference.tcl
source $::env(ENGINE_STAGE_SCRIPT)
