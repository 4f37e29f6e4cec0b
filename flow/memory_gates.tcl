proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
}

proc clock_input_of {inst} {
  $inst findITerm CLK
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The registers that each macro pin is balanced against: those that capture
# the macro's read data (C2 for the decoding reads), and for a write clock
# those that launch its write data and address.
# a register's clock pin, or nothing for macros, clock gates and logic
proc register_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    return ""
  }
  set clock [$inst findITerm CLK]
  expr {$clock eq "NULL" ? "" : $clock}
}

# registers reached through logic from the macro's outputs, or for a write
# clock those that reach its inputs
proc partner_registers {pin} {
  set macro [$pin getInst]
  set backward [expr {[[$pin getMTerm] getName] eq "wclk"}]
  set nets {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} continue
    if {$backward ? [string match {w[ade]*_in*} $name] : [$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  set registers {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$backward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set clock [register_clock $inst]
      if {$clock ne ""} {
        if {[$clock getName] ni $registers} {
          lappend registers [$clock getName]
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
        if {$backward ? [$other isInputSignal] : [$other isOutputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  if {![llength $registers]} {
    error "no registers found beside [$pin getName]"
  }
  return $registers
}

proc partner_means {registers corners} {
  set means {}
  foreach corner $corners {
    set times [lmap pin $registers {clock_arrival $pin $corner}]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc arrival_offset {pin means} {
  set worst 0.0
  dict for {corner mean} $means {
    set worst [expr {max($worst, abs([clock_arrival [$pin getName] $corner] - $mean))}]
  }
  return $worst
}

# the memory clock gates on a net, each with the one macro clock pin it drives
proc memory_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[output_of $inst] getNet]
    set pins {}
    foreach sink [$gated getITerms] {
      if {[[[$sink getInst] getMaster] isBlock] && [$sink isInputSignal]} {
        lappend pins $sink
      }
    }
    if {![llength $pins]} continue
    if {[llength $pins] != 1 || [llength [$gated getITerms]] != 2} {
      error "[$inst getName] drives more than one macro clock pin"
    }
    dict set gates $inst [lindex $pins 0]
  }
  return $gates
}

# each macro pin's and gate's clock arrival against its partner registers
proc memory_gate_lines {gates partners corners} {
  set lines {}
  dict for {gate pin} $gates {
    set means [partner_means [dict get $partners $gate] $corners]
    set line [format "%-52s %-20s" [$pin getName] [[$gate getMaster] getName]]
    foreach corner $corners {
      set arrival [clock_arrival [$pin getName] $corner]
      set gate_arrival [clock_arrival [[clock_input_of $gate] getName] $corner]
      append line [format "  %s pin %6.1f gate %6.1f partners %6.1f (%+5.1f)" $corner $arrival $gate_arrival \
        [dict get $means $corner] [expr {$arrival - [dict get $means $corner]}]]
    }
    lappend lines $line
  }
  return $lines
}

# The first place for a gate beside its macro pin that no fixed cell
# holds: the row at the pin's height, then the rows above and below it in
# turn, each searched away from the macro for up to 2 um. The legalizer
# otherwise moves a gate that lands on a tap cell several rows off.
proc free_place {gate x y away} {
  set block [ord::get_db_block]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set reach [ord::microns_to_dbu 4.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {$inst eq $gate || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach - $width || [$box xMin] > $x + $reach + $width} continue
    if {[$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] + $height / 2 - $y)}] [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] \
      [$row getOrient]]
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 4]
  foreach row $rows {
    lassign $row distance row_y row_x_min row_x_max site orient
    set start [expr {$row_x_min + (($x - $row_x_min) / $site) * $site}]
    for {set step 0} {$step * $site <= [ord::microns_to_dbu 2.0]} {incr step} {
      set left [expr {$start + $away * $step * $site}]
      if {$left < $row_x_min || $left + $width > $row_x_max} break
      set clear 1
      foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$left < $x_max && $left + $width > $x_min && $row_y < $y_max && $row_y + $height > $y_min} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $left $row_y $orient]
      }
    }
  }
  error "no free place beside [$gate getName]"
}
