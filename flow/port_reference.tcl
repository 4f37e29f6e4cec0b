# The constraints pick the register that port budgets count from when they
# are read, and the stages read them before their parasitics, so the picks
# are re-made after each estimate_parasitics and read_spef. Sign-off reads
# one corner a session, so with two corners loaded each side counts from its
# own corner's register: -max from the slow one, -min from the fast one.
namespace eval port_reference {
  variable setup_corner slow
  variable hold_corner fast

  # the command that last read the constraints, and the registers that the
  # port delays count from: {clock {max pin min pin}}
  variable reader ""
  variable references {}
  variable picks {}
  variable seen {}
  variable rereads 0
  variable seconds 0.0
}

# the register nearest the mean at one corner, ranked as the helper ranks
proc port_reference::nearest {clock corner} {
  variable picks
  if {![dict exists $picks $clock]} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
      error "port_reference: the constraints have not sourced the mean-arrival helper"
    }
    dict set picks $clock {}
    dict for {name pins} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $pins]
      set ranked {}
      dict for {pin time} $pins {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
      }
      dict set picks $clock $name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    }
  }
  if {![dict exists $picks $clock $corner]} {
    error "port_reference: no register latency of $clock at the $corner corner"
  }
  dict get $picks $clock $corner
}

proc port_reference::scene_names {} {
  lmap scene [sta::scenes] { $scene name }
}

# the registers that each side counts from, or {} where one corner is loaded
proc port_reference::sides {clock} {
  variable setup_corner
  variable hold_corner
  set names [scene_names]
  if {[llength $names] < 2} {
    return {}
  }
  foreach corner [list $setup_corner $hold_corner] {
    if {$corner ni $names} {
      error "port_reference: the session has corners $names, without $corner"
    }
  }
  list max [nearest $clock $setup_corner] min [nearest $clock $hold_corner]
}

# the port list among the words of a port delay
proc port_reference::ports_word {words} {
  set positional {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-clock -reference_pin}} {
      incr i
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      lappend positional $word
    }
  }
  lrange $positional end end
}

# A port delay with -reference_pin, split by side where two corners are
# loaded. A delay from another reference pin replaces the port's earlier
# ones, so the second side of a port goes in with -add_delay.
proc port_reference::delay {command words} {
  variable references
  variable seen
  set at [lsearch -exact $words -reference_pin]
  set clock_at [lsearch -exact $words -clock]
  if {$at < 0 || $clock_at < 0} {
    return [uplevel 2 [list $command {*}$words]]
  }
  set clock [lindex $words $clock_at+1]
  set sides [sides $clock]
  if {![llength $sides]} {
    set pin [get_full_name [lindex $words $at+1]]
    dict set references $clock [list max $pin min $pin]
    return [uplevel 2 [list $command {*}$words]]
  }

  set asked [expr {"-max" in $words ? "max" : ("-min" in $words ? "min" : "both")}]
  set words [lreplace $words $at $at+1]
  set names {}
  foreach object [lindex [ports_word $words] 0] {
    lappend names [expr {[catch {get_full_name $object} name] ? $object : $name}]
  }
  set bare [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
  foreach side {max min} other {min max} {
    if {$asked ne "both" && $asked ne $side} continue
    set pin [dict get $sides $side]
    dict set references $clock $side [get_full_name $pin]
    set call [linsert $bare 0 -$side -reference_pin $pin]
    if {"-add_delay" ni $call && [dict get $sides $other] ne $pin} {
      foreach name $names {
        if {[dict exists $seen $clock,$name,$other]} {
          set call [linsert $call 0 -add_delay]
          break
        }
      }
    }
    uplevel 2 [list $command {*}$call]
    foreach name $names {
      dict set seen $clock,$name,$side 1
    }
  }
}

# constraints read again where a register pick has changed
proc port_reference::refresh {} {
  variable references
  variable reader
  variable picks
  variable rereads
  variable seconds
  if {$reader eq "" || ![dict size $references]} {
    return
  }
  set start [clock milliseconds]
  set picks {}
  set changed {}
  dict for {clock sides} $references {
    set now [sides $clock]
    if {![llength $now]} {
      set now [list max [lindex [at_mean_arrival $clock] end]]
      lappend now min [lindex $now 1]
    }
    foreach side {max min} {
      if {[get_full_name [dict get $now $side]] ne [dict get $sides $side]} {
        lappend changed $clock
        break
      }
    }
  }
  if {[llength $changed]} {
    foreach clock [dict keys $references] {
      unset_input_delay -clock $clock [all_inputs]
      unset_output_delay -clock $clock [all_outputs]
    }
    # The constraints set the derates after picking the engine's register,
    # so they go first, as in a session that reads the constraints once.
    unset_timing_derate
    set references {}
    uplevel #0 $reader
    incr rereads
    dict for {clock sides} $references {
      puts "port budgets of $clock count from [dict get $sides max] (max) and [dict get $sides min] (min), read again"
    }
  }
  set seconds [expr {$seconds + ([clock milliseconds] - $start) / 1000.0}]
}

# read_sdc remembers the command that called it, so that the stage's own
# additions to the constraints are made again too
rename read_sdc port_reference::read_sdc
proc read_sdc {args} {
  set port_reference::picks {}
  set port_reference::seen {}
  set port_reference::references {}
  set port_reference::reader [expr {[info level] > 1 ? [info level -1] : [list read_sdc {*}$args]}]
  uplevel 1 [list port_reference::read_sdc {*}$args]
}

rename set_input_delay port_reference::set_input_delay
proc set_input_delay {args} {
  port_reference::delay port_reference::set_input_delay $args
}

rename set_output_delay port_reference::set_output_delay
proc set_output_delay {args} {
  port_reference::delay port_reference::set_output_delay $args
}

rename estimate_parasitics port_reference::estimate_parasitics
proc estimate_parasitics {args} {
  uplevel 1 [list port_reference::estimate_parasitics {*}$args]
  port_reference::refresh
}

rename read_spef port_reference::read_spef
proc read_spef {args} {
  uplevel 1 [list port_reference::read_spef {*}$args]
  port_reference::refresh
}
