# A stage of release 2.1's top, run as the grade's, with port budgets that
# follow the stage's parasitics.
source flow/port_reference.tcl
source flow/ldpc_top/grade_stage.tcl
