# threshold voltage on the cd_ready cone
# The port budgets follow the routed estimate, as sign-off's do. The cells
# on cd_ready paths under the target go from RVT to LVT and then to SLVT,
# one at a time, and a cell keeps its flavour where the worst hold at the
# fast corner would fall under the repair's margin. The flavours share
# their footprints, so the global routes stand.

set vt_target 30.0
set vt_report [open $reports/6_groute_vt.rpt w]

proc cone_worst {} {
  set path [lindex [find_timing_paths -from [get_ports cd_ready] -sort_by_slack -scene slow] 0]
  sta::time_sta_ui [$path slack]
}

proc hold_worst {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]
}

# the cells on cd_ready paths under the target, clock gates aside
proc cone_cells {target} {
  set block [ord::get_db_block]
  set found {}
  foreach path [find_timing_paths -from [get_ports cd_ready] -sort_by_slack -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $target -scene slow] {
    foreach point [$path points] {
      set pin [$point pin]
      if {[$pin is_top_level_port]} continue
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {[string match ICG* [[$inst getMaster] getName]] || $inst in $found} continue
      lappend found $inst
    }
  }
  return $found
}

set db [ord::get_db]
set hold_floor $hold_margin
puts $vt_report [format "before: cd_ready setup %.1f ps at the slow corner, hold %.1f ps at the fast corner, %s" \
  [cone_worst] [hold_worst] [slvt_share]]
foreach {from to} {R L L SL} {
  set swapped 0
  foreach inst [cone_cells $vt_target] {
    set master [$inst getMaster]
    if {![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base]} continue
    set faster [$db findMaster ${base}_ASAP7_75t_$to]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    estimate_parasitics -global_routing
    if {[hold_worst] < $hold_floor} {
      $inst swapMaster $master
      estimate_parasitics -global_routing
      puts $vt_report "$from to $to: [$inst getName] kept, hold at the fast corner would fall under [format %.1f $hold_floor] ps"
      continue
    }
    puts $vt_report "$from to $to: [$inst getName] [$faster getName]"
    incr swapped
  }
  puts $vt_report [format "after %s to %s on %d cells: cd_ready setup %.1f ps, hold %.1f ps, %s" \
    $from $to $swapped [cone_worst] [hold_worst] [slvt_share]]
}
close $vt_report

report_stage_timing 6_groute {slow fast}
save_stage 6_groute
