# the floorplan of a built engine without its cells: die, rows, tracks,
# ports and memory places, for a grade that keeps them
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
write_def $::env(OUTLINE_DEF)
