# a copy of a placed engine with one fault, for the placed check
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]

switch $::env(FAULT) {
  macro_overlap {
    # the first macro moved onto the second
    $first setPlacementStatus PLACED
    $first setLocation [[$second getBBox] xMin] [[$second getBBox] yMin]
    $first setPlacementStatus LOCKED
  }
  macro_outside {
    # the first macro moved past the east edge of the core
    set core [$block getCoreArea]
    $first setPlacementStatus PLACED
    $first setLocation [expr {[$core xMax] - [[$first getBBox] getDX] / 2}] [[$first getBBox] yMin]
    $first setPlacementStatus LOCKED
  }
  supply_open {
    # one standard cell cut from its power net
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
          $iterm disconnect
          break
        }
      }
      break
    }
  }
  rail_open {
    # one standard cell moved half a row up, off its rails
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + [[$inst getMaster] getHeight] / 2}]
      break
    }
  }
  spare_used {
    # an input of a logic cell moved onto a spare inverter's output, as a
    # metal-only change would do it
    set spare {}
    set load {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {$spare eq {} && [string match spare_*_inverter_* $name]} {
        set spare $inst
      }
      if {$load ne {} || [string match spare_* $name] || [[$inst getMaster] getType] ne "CORE"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          set load $iterm
          break
        }
      }
    }
    if {$spare eq {}} {
      error "no spare inverter in $::env(FAULT_DB)"
    }
    $spare setDoNotTouch 0
    set net [odb::dbNet_create $block spare_used]
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $load disconnect
    $load connect $net
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_OUTPUT)
