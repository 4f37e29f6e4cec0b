# The grid has no pins of its own, and the chip joins the block on its M9
# straps, so each net's M9 straps become its pin for the views. The
# terminals exist in the session only.
proc add_supply_pins {} {
  set block [ord::get_db_block]
  set m9 [[ord::get_db_tech] findLayer M9]
  foreach name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $type
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {!$straps} {
      error "$name has no M9 strap"
    }
    $bpin setPlacementStatus FIRM
    puts "$name: $straps M9 straps"
  }
}
