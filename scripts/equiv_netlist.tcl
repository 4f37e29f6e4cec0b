# netlist of a layout database for the equivalence check
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# The stitched chains drive the scan outputs, which the RTL ties low, so
# these ports are left out here and in the reference.
foreach bterm [$block getBTerms] {
  foreach pattern $::env(NETLIST_REMOVED_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      break
    }
  }
}

# Spare cells and their tie cells have no counterpart in the RTL, so they
# are removed. A cell is removed only if it is named and built as a spare
# of the definition, its outputs are open and its tie feeds nothing else,
# since removing a used cell could hide a difference.
set definition [exec python3 -c {
import json, sys
definition = json.load(open(sys.argv[1]))
print("tie", definition["tie"])
for cell in definition["levels"][sys.argv[2]]["cells"]:
    print(cell["kind"], cell["master"])
} $::env(NETLIST_SPARES) [$block getName]]
set spare_masters [concat {*}[split $definition \n]]
set kinds [join [dict keys $spare_masters] |]

proc refuse {message} {
  puts "SPARE REMOVAL FAIL $message"
  exit 1
}

set spares {}
set ties {}
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp "^spare_(\\w+)_($kinds)_\\d+\$" $name -> cluster kind]} {
    refuse "$name is named like a spare but fits no kind"
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
    refuse "$name is a [[$inst getMaster] getName], not a [dict get $spare_masters $kind]"
  }
  dict set clusters $cluster 1
  if {$kind eq "tie"} {
    lappend ties $inst
  } else {
    lappend spares $inst
  }
}

foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      refuse "[$inst getName] drives [$net getName]"
    }
  }
}
set tie_nets {}
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      refuse "[$inst getName] drives a port"
    }
    foreach load [$net getITerms] {
      set owner [[$load getInst] getName]
      if {![regexp "^spare_\\w+_($kinds)_\\d+\$" $owner]} {
        refuse "[$inst getName] ties $owner, which is no spare"
      }
    }
    lappend tie_nets $net
  }
}

# the cells removed must be exactly those of the committed list
set file [open $::env(NETLIST_SPARE_LIST)]
set listed {}
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line] || [string match instance,* $line]} continue
  lappend listed [lindex [split $line ,] 0]
}
close $file
set removed [lmap inst [concat $spares $ties] {$inst getName}]
if {[lsort $listed] ne [lsort $removed]} {
  refuse "[llength $removed] spare and tie cells found, [llength $listed] in $::env(NETLIST_SPARE_LIST), not the same"
}

# the layout marks them dont_touch, which forbids their removal
foreach net $tie_nets {
  $net setDoNotTouch 0
}
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
puts "spare removal: [llength $spares] spare cells, [llength $ties] tie cells and [llength $tie_nets] tie nets\
  of [dict size $clusters] clusters removed"

# cells without a signal pin, such as taps, have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
