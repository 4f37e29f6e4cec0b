# The floorplan derives the outline from the engine's abstract. A grade
# keeps release 1.x's die and core, so any other outline stops the stage.
set die_box {0.0 0.0 423.36 211.68}
set core_box {1.08 1.08 422.28 210.6}

set block [ord::get_db_block]
proc box_microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
foreach name {die core} {
  foreach value [set $name] expected [set ${name}_box] {
    if {abs($value - $expected) > 1e-6} {
      file delete $build/1_floorplan.odb $build/1_floorplan.def
      error "the $name is [set $name], not release 1.x's [set ${name}_box] um"
    }
  }
}
puts "outline: die $die, core $core um, as in release 1.x"
