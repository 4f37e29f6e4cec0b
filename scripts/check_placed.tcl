# constraints of one mode, macros and supplies of a placed engine
source flow/settings.tcl
source flow/common.tcl

read_db $::env(CHECK_DB)
read_timing_libraries
set block [ord::get_db_block]
set faults 0

proc fault {text} {
  incr ::faults
  puts "FAIL $text"
}

# the first lines of a long report
proc head {text} {
  set lines [split [string trim $text] \n]
  set shown [join [lrange $lines 0 9] "\n  "]
  if {[llength $lines] > 10} {
    append shown "\n  ... [expr {[llength $lines] - 10}] more lines"
  }
  return $shown
}

# constraints
# A clean file reads without a message, so every line printed while it is
# read is a fault, such as a name that matches nothing.
set sdc $::env(CHECK_SDC)
with_output_to_variable messages {read_sdc $sdc}
if {[string trim $messages] ne ""} {
  fault "$sdc does not read cleanly:\n  [head $messages]"
}

# every endpoint timed, every register clocked, every port given a delay
with_output_to_variable setup {check_setup -verbose}
if {[string trim $setup] ne ""} {
  fault "$sdc leaves gaps:\n  [head $setup]"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fault "no macros found"
}

# boxes as lists of xmin ymin xmax ymax
proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# the box of a macro grown by its halo
proc keepout {inst} {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    return [list $x0 $y0 $x1 $y1]
  }
  list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]
}

# fixed, inside the core, not turned by 90 degrees, clear of rows and of
# every other macro and its halo
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
foreach inst $macros {
  set name [$inst getName]
  set body [box [$inst getBBox]]
  lassign $body x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fault "macro $name reaches outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault "macro $name has orientation [$inst getOrient]"
  }
  foreach row [$block getRows] {
    if {[overlap $body [box [$row getBBox]]]} {
      fault "macro $name covers row [$row getName]"
      break
    }
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $body [keepout $other]]} {
      fault "macro $name overlaps [$other getName] or its halo"
    }
  }
}

# standard cells legal and clear of the macros
if {[catch {check_placement -verbose} message]} {
  fault "placement is not legal: $message"
}

# supplies
# Every supply pin of every instance is on a supply net, and both nets
# reach every cell and macro pin through the grid.
set open {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  fault "[llength $open] supply pins on no supply net, such as [join [lrange $open 0 4] {, }]"
}
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  lappend supplies [$net getSigType]
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fault "supply net [$net getName] is not connected throughout: $message"
  }
}
if {"POWER" ni $supplies || "GROUND" ni $supplies} {
  fault "no power or no ground net"
}

if {$faults} {
  error "$faults faults in $::env(CHECK_DB) with $sdc"
}
puts "PASS $::env(CHECK_DB) with $sdc: [llength $macros] macros, $pins supply pins"
