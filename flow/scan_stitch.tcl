source flow/settings.tcl
source flow/common.tcl

open_stage 5_gpl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$length > $max_chain_length} {
  error "$count scan flops need chains of $length, over $max_chain_length"
}

# Each chain takes a vertical strip of the die, by x. It climbs the west
# half of its strip in bands of ten rows, snaking, and comes down the east
# half, so that both of its ends lie near the south edge and its ports.
set band [expr {round(10 * 0.27 * $dbu)}]
proc snake {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $flop]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}
}

set by_x [lsort -index 1 -integer $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] [snake [lrange $strip $half end] $band 0]]
  set order [lmap flop $order {lindex $flop 0}]

  # Flops behind one clock gate follow each other, so that the shift path
  # crosses from one gated branch to another once a group, not at every
  # flop, and needs no hold buffers for the skew between the branches.
  if {[info exists stitch_group]} {
    set members [dict create]
    foreach inst $order {
      if {[regexp $stitch_group [string map {\\ {}} [$inst getName]] -> group]} {
        dict lappend members $group $inst
      }
    }
    set grouped {}
    foreach inst $order {
      if {![regexp $stitch_group [string map {\\ {}} [$inst getName]] -> group]} {
        lappend grouped $inst
      } elseif {[dict exists $members $group]} {
        lappend grouped {*}[dict get $members $group]
        dict unset members $group
      }
    }
    set order $grouped
  }

  # A synchronizer's first stage may be metastable, so it never drives the
  # scan output; such a flop moves to the head of its chain.
  set last [expr {[llength $order] - 1}]
  for {set moved 0} {$moved < $last && [string match $synchronizer_first_stage [[lindex $order end] getName]]} {incr moved} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  if {[string match $synchronizer_first_stage [[lindex $order end] getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  lappend chains $order
}

# Each scan port gets a buffer of its own beside its pin, as every other
# port got one before placement.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc buffer_at {port name} {
  global block port_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 540}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
}

# SDFHx has only QN, so the chain inverts at every flop
set chain 0
foreach order $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [buffer_at $port "scan_in_buffer_$chain"]
  [pin_of $buffer INPUT] connect [$port getNet]
  set input [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [pin_of $buffer OUTPUT] connect $input
  foreach inst $order {
    [$inst findITerm SI] connect $input
    set input [[$inst findITerm QN] getNet]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $input
    }
  }

  # The scan output port leaves its tie cell, and the port buffer behind it,
  # for a buffer after the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  while {$tied ne "NULL"} {
    set left [$tied getITerms]
    if {[llength $left] > 1} break
    set next "NULL"
    if {[llength $left] == 1} {
      set driver [[lindex $left 0] getInst]
      set name [[$driver getMaster] getName]
      if {![string match TIE* $name] && ![string match BUF* $name]} break
      if {[string match BUF* $name]} {
        set next [[pin_of $driver INPUT] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
    set tied $next
  }
  set buffer [buffer_at $port "scan_out_buffer_$chain"]
  [pin_of $buffer INPUT] connect $input
  set output [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [pin_of $buffer OUTPUT] connect $output
  $port connect $output
  puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}
global_connect

save_stage 6_stitch
