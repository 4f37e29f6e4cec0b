# decoupling capacitance in the free row space
# Sourced by each level's decap stage before detailed routing, with
# decap_first (instance patterns of the busiest logic), decap_macros (a
# master pattern) and decap_reach (um) set. Gaps within decap_reach of that logic or of a macro's supply pins are
# filled first, then every other gap. Each gap takes the largest decap
# cells that fit, in the flavour of its neighbour, and what is left of it
# (under four sites) goes to plain filler at the end.

set block [ord::get_db_block]
set db [ord::get_db]
set decap_sizes {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}

# the busiest logic, and the macros whose supply pins cross them from edge
# to edge, so that their sides are where the pins end
set hot_points {}
set hot_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match $decap_macros [$master getName]]} {
      set box [$inst getBBox]
      lappend hot_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  foreach pattern $decap_first {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend hot_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
if {![llength $hot_points]} {
  error "decap: no instance matches $decap_first"
}

# coarse bins of hot places, so that each gap looks only at its own bin
set reach [ord::microns_to_dbu $decap_reach]
set hot_bins {}
foreach point $hot_points {
  lassign $point x y
  dict set hot_bins [expr {$x / $reach}],[expr {$y / $reach}] 1
}
foreach box $hot_boxes {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $reach - 1}]} {$bx <= $x1 / $reach + 1} {incr bx} {
    for {set by [expr {$y0 / $reach - 1}]} {$by <= $y1 / $reach + 1} {incr by} {
      dict set hot_bins $bx,$by 1
    }
  }
}
proc is_hot {x y} {
  global reach hot_bins
  set bx [expr {$x / $reach}]
  set by [expr {$y / $reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[dict exists $hot_bins [expr {$bx + $dx}],[expr {$by + $dy}]]} {
        return 1
      }
    }
  }
  return 0
}

# cells of each row, by the bottom edge
set in_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  dict lappend in_row [$box yMin] [list [$box xMin] [$box xMax] [regsub {^.*_ASAP7_75t_} $name {}]]
}

# gaps, with the flavour of a neighbour
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set flavour ""
  set cells [expr {[dict exists $in_row $y] ? [dict get $in_row $y] : {}}]
  set pending {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell left right cell_flavour
    if {$right <= [$box xMin] || $left >= [$box xMax]} continue
    if {$left > $x} {
      lappend gaps [list $row $x $left [expr {$flavour ne "" ? $flavour : $cell_flavour}]]
    }
    set x [expr {max($x, $right)}]
    set flavour $cell_flavour
  }
  if {$x < [$box xMax]} {
    lappend gaps [list $row $x [$box xMax] [expr {$flavour ne "" ? $flavour : "R"}]]
  }
}

# hot gaps first, then the rest
set ordered {}
foreach gap $gaps {
  lassign $gap row left right
  set y [[$row getBBox] yMin]
  lappend ordered [list [expr {[is_hot [expr {($left + $right) / 2}] $y] ? 0 : 1}] $gap]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placed {}
set index 0
foreach entry [lsort -integer -index 0 $ordered] {
  lassign $entry class gap
  lassign $gap row left right flavour
  if {$flavour ni {R L SL}} {
    set flavour R
  }
  set y [[$row getBBox] yMin]
  set x $left
  foreach size $decap_sizes {
    set master [$db findMaster ${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "decap: no master ${size}_ASAP7_75t_$flavour"
    }
    set width [$master getWidth]
    while {$x + $width <= $right} {
      set inst [odb::dbInst_create $block $master DECAP_[incr index]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict incr placed "$class [$master getName]"
      set x [expr {$x + $width}]
    }
  }
}
global_connect

# count and area by place and size
set lines {}
set total_area 0.0
dict for {key count} [lsort -stride 2 -index 0 $placed] {
  lassign $key class master_name
  set master [$db findMaster $master_name]
  set area [expr {$count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set total_area [expr {$total_area + $area}]
  lappend lines [format "%-8s %-22s %7d %10.2f um2" [lindex {hot other} $class] $master_name $count $area]
}
lappend lines [format "decap cells %d, area %.2f um2, %d gaps" $index $total_area [llength $gaps]]
set report [open $reports/decap.rpt w]
puts $report [join $lines \n]
close $report
puts [lindex $lines end]
