source flow/ldpc_top/common.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_libraries {slow fast}
read_flow_constraints

set block [ord::get_db_block]
set patch $::env(ECO_PATCH)

# patch lines
set taps {}
set new_nets {}
set connections {}
set file [open $patch]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    tap {
      if {[llength $words] != 3} { error "$patch:$number: tap takes a net and its driver" }
      dict set taps [lindex $words 1] [lindex $words 2]
    }
    net {
      if {[llength $words] != 2} { error "$patch:$number: net takes a name" }
      lappend new_nets [lindex $words 1]
    }
    connect {
      if {[llength $words] != 3} { error "$patch:$number: connect takes a cell pin and a net" }
      lappend connections [lrange $words 1 2]
    }
    default {
      error "$patch:$number: unknown line '$line'"
    }
  }
}
close $file

# The database escapes the brackets of bus bits in cell names, and the
# patch does not.
proc plain {name} {
  string map {\\\[ [ \\\] ]} $name
}

proc find_iterm {block path} {
  set split [string last / $path]
  set name [string range $path 0 [expr {$split - 1}]]
  set pin [string range $path [expr {$split + 1}] end]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "no cell $name in the layout" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "cell $name ([[$inst getMaster] getName]) has no pin $pin" }
  return $iterm
}

proc iterm_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Each tapped net must exist and be driven by the cell pin that the patch
# names, so that a rebuilt layout whose names moved stops here.
dict for {name driver} $taps {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "tapped net $name is not in the layout" }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [iterm_name $iterm]
    }
  }
  if {$drivers ne [list $driver]} {
    error "tapped net $name is driven by [join $drivers {, }], not $driver"
  }
  puts "tap $name from $driver, [llength [$net getITerms]] pins"
}

foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} { error "new net $name is already in the layout" }
  odb::dbNet_create $block $name
}

# Every pin moves to its new net. A spare's input leaves its tie net, and a
# spare's output has no net before. The nets that lose or gain a pin are
# routed again.
set touched {}
set losing {}
set held_nets {}
foreach connection $connections {
  lassign $connection path name
  set iterm [find_iterm $block $path]
  set inst [$iterm getInst]
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "$path: net $name is neither tapped nor new" }
  if {![dict exists $taps $name] && $name ni $new_nets} { error "$path: net $name is neither tapped nor new" }
  set old [$iterm getNet]
  # spares and their ties are dont_touch, and stay so once connected
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach held [list $old $net] {
    if {$held ne "NULL" && [$held isDoNotTouch]} {
      $held setDoNotTouch 0
      lappend held_nets $held
    }
  }
  if {$old ne "NULL"} {
    set old_name [$old getName]
    if {[string match spare_* [$inst getName]] && [$iterm isInputSignal] && ![string match spare_*_low_* $old_name]} {
      error "$path is on $old_name, not on its tie"
    }
    if {[string match spare_* [$inst getName]] && [$iterm isOutputSignal]} {
      error "spare output $path is already on $old_name"
    }
    $iterm disconnect
    dict set touched $old_name 1
    dict set losing $old_name 1
  } else {
    set old_name -
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set touched $name 1
  puts [format "connect %-40s %-24s (was %s)" $path $name $old_name]
}

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# no net may be left without a driver or without a load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set outputs 0
  set inputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr outputs } else { incr inputs }
  }
  incr inputs [llength [$net getBTerms]]
  if {$outputs != 1 || $inputs == 0} {
    error "net $name has $outputs drivers and $inputs loads after the patch"
  }
}

# A net that lost a pin loses its wires, and the route stage draws it again.
# A net that only gained pins keeps its wires, and the router adds the
# branches, so that its shapes on the masks above the change stay.
set report [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {[dict exists $losing $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $report "$name rerouted"
  } elseif {$wire ne "NULL"} {
    puts $report "$name extended"
  } else {
    puts $report "$name new"
  }
}
close $report
puts "[dict size $touched] nets touched, listed in $reports/eco_nets.txt"

save_stage eco_connect def
