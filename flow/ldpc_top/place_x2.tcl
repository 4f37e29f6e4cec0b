source flow/ldpc_top/common.tcl
read_db $build/3_scan.odb
read_libraries
read_flow_constraints

# placement regions
# The result side of the core crossing takes delivered from the collector in
# the cycle of the last cd_ beat, whose cd_ready arrives 515 ps into the cycle,
# so it stays in the east edge column beside the output RAMs, at the mouth of
# the channel. Its other side crosses to the register block under the bound
# of the crossing.
set block [ord::get_db_block]
set die [$block getDieArea]
set ram_edge [$die xMin]
set mouth_low [$die yMin]
set mouth_high [$die yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match *g_output* [$inst getName]]} {
    set ram_edge [expr {max($ram_edge, [$box xMax])}]
    set mouth_low [expr {max($mouth_low, [$box yMax])}]
  } elseif {[[$inst getMaster] getName] eq "ldpc_engine"} {
    set mouth_high [expr {min($mouth_high, [$box yMin])}]
  }
}
set margin [ord::microns_to_dbu 20.0]
set result_side [odb::dbRegion_create $block result_side]
odb::dbBox_create $result_side [expr {$ram_edge + [ord::microns_to_dbu 1.0]}] [expr {$mouth_low - $margin}] \
  [expr {[$die xMax] - [ord::microns_to_dbu 1.08]}] [expr {$mouth_high + $margin}]
set result_group [odb::dbGroup_create $result_side result_side]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_core_crossing.result_*} [$inst getName]]
      || [string match {u_core_crossing.u_result_acknowledge_sync.*} [$inst getName]]} {
    $result_group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no instance of the result side of the core crossing"
}
puts "result side: $members instances"

# global placement
global_placement -density 0.60 -timing_driven -routability_driven

# scan chains
# The top's flops are chained by clock domain in the order of a serpentine
# over 20 um columns of the die, west to east. The core_clk flops are cut into
# seven chains of equal length on scan_in and scan_out 14:8, the reg_clk flops
# form one chain on 15. A synchronizer's second stage follows its first, so no
# chain ends on a first stage and a first stage feeds nothing but its second.
set column 20.0

proc serpentine {insts column} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $x] / $column)}]
    set height [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $height $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc second_stages_after_first {insts} {
  set by_name {}
  foreach inst $insts {
    dict set by_name [regsub {\$.*$} [$inst getName] ""] $inst
  }
  set seconds {}
  foreach inst $insts {
    set name [regsub {\$.*$} [$inst getName] ""]
    if {[string match *stage1* $name] && [dict exists $by_name [string map {stage1 stage2} $name]]} {
      dict set seconds $inst [dict get $by_name [string map {stage1 stage2} $name]]
    }
  }
  set moved [dict values $seconds]
  set order {}
  foreach inst $insts {
    if {$inst in $moved} continue
    lappend order $inst
    if {[dict exists $seconds $inst]} {
      lappend order [dict get $seconds $inst]
    }
  }
  return $order
}

proc output_net {inst block} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc stitch {insts index block} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [output_net $inst $block]
  }

  # the port's buffer, tied low by synthesis, now repeats the chain's end,
  # and the tie cell with any buffers that fed only this port goes
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] has no port buffer"
  }
  set input [[$driver getInst] findITerm A]
  set unused [$input getNet]
  $input disconnect
  $input connect $net
  while {[llength [$unused getBTerms]] == 0 && [llength [$unused getITerms]] == 1
         && [driver_of $unused] ne ""} {
    set cell [[driver_of $unused] getInst]
    set inputs [lmap iterm [$cell getITerms] { if {[$iterm isInputSignal]} { $iterm getNet } else { continue } }]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $unused
    if {[llength $inputs] != 1} break
    set unused [lindex $inputs 0]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc domain_flops {clock block} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  second_stages_after_first [serpentine $found $::column]
}

set core_flops [domain_flops core_clk $block]
set reg_flops [domain_flops reg_clk $block]
set chain_limit 1000
set core_chains 7
set core_length [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
if {$core_length > $chain_limit || [llength $reg_flops] > $chain_limit} {
  error "a chain is over $chain_limit flops: core $core_length, reg [llength $reg_flops]"
}

set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set left [expr {[llength $core_flops] - $start}]
  set length [expr {int(ceil(double($left) / ($core_chains - $chain)))}]
  set end [expr {$start + $length - 1}]
  if {[string match *stage1* [[lindex $core_flops $end] getName]]} {
    incr end
  }
  stitch [lrange $core_flops $start $end] [expr {8 + $chain}] $block
  puts "scan chain [expr {8 + $chain}]: [expr {$end - $start + 1}] core_clk flops"
  set start [expr {$end + 1}]
}
stitch $reg_flops 15 $block
puts "scan chain 15: [llength $reg_flops] reg_clk flops"

write_db $build/4_gpl.odb
