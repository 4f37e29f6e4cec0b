# spare cells for metal-only changes
# Sourced by each level's spare stage after global placement, with the
# database, libraries and constraints loaded and spare_level set. Every
# cluster is dropped at its site and legalized with the rest by the next
# detailed placement. Gate inputs are tied low, outputs stay open, and
# the flops hang on their domain's clock net before the tree is built, so
# a later change needs no clock edit.

set block [ord::get_db_block]
set db [ord::get_db]

# The sites are judged on a legal placement, whose local density is the
# one that the floorplan check holds to its limit.
detailed_placement

# placed instances and register domains
set domains {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  foreach cell [all_registers -cells -clock $clock] {
    dict set domains [string map {\\ {}} [get_full_name $cell]] [get_name $clock]
  }
}
set placed_table $build/spare_placed.txt
set row_table $build/spare_rows.txt
set rows [open $row_table w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $rows [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]
}
close $rows
set master_table $build/spare_masters.txt
set masters [open $master_table w]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    puts $masters [format "%s %.5f" [$master getName] [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]
  }
}
close $masters
set table [open $placed_table w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER ENDCAP}} continue
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set domain [expr {[dict exists $domains $plain] ? [dict get $domains $plain] : "-"}]
  puts $table [format "%s %s %.3f %.3f %s %.4f" [string map {" " _} $name] [$master getName] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $domain \
    [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]]
}
close $table

# sites from the committed cluster definition
set plan $build/spare_plan.txt
exec python3 flow/spare_sites.py --definition flow/spares.json --level $spare_level \
  --netlist $build/synth.v --placed $placed_table --rows $row_table --masters $master_table --output $plan >@ stdout

set file [open $plan]
set lines [split [string trim [read $file]] \n]
close $file
lassign [lindex $lines 0] keyword tie_name tie_fanout
set tie_master [$db findMaster $tie_name]
if {$keyword ne "tie" || $tie_master eq "NULL"} {
  error "spare plan does not start with a known tie cell"
}

proc drop_at {inst x y} {
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set clusters {}
set spares {}
set inputs {}
foreach line [lrange $lines 1 end] {
  lassign $line keyword cluster name master_name x y clock
  set master [$db findMaster $master_name]
  if {$keyword ne "cell" || $master eq "NULL"} {
    error "spare plan line not understood: $line"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spare $name already exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  drop_at $inst $x $y
  lappend spares $inst
  dict set clusters $cluster [list $x $y]

  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      if {$clock eq "-"} {
        error "spare $name has a clock pin but no domain"
      }
      $iterm connect [[$block findBTerm $clock] getNet]
    } else {
      dict lappend inputs $cluster $iterm
    }
  }
}

# tie cells, each serving up to tie_fanout inputs of its cluster
set ties {}
set tie_nets {}
dict for {cluster pins} $inputs {
  lassign [dict get $clusters $cluster] x y
  set count [expr {([llength $pins] + $tie_fanout - 1) / $tie_fanout}]
  for {set index 0} {$index < $count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${cluster}_tie_$index]
    drop_at $tie $x $y
    set net [odb::dbNet_create $block ${cluster}_low_$index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $pins [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
    lappend tie_nets $net
  }
}

# kept through repair and the tree
global_connect
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spares: [dict size $clusters] clusters, [llength $spares] cells, [llength $ties] tie cells"

