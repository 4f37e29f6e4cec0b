# worst slack of each port interface and at the engine pins, setup at the
# slow corner and hold at the fast one where the stage has loaded it
set scenes [lmap scene [sta::scenes] { $scene name }]
set engine_cells [get_cells -filter "ref_name == ldpc_engine"]
set interfaces [list \
  cd_ready [list -from [get_ports cd_ready]] \
  cd_outputs [list -to [get_ports {cd_valid cd_last cd_data[*] cd_passes[*] cd_fail}]] \
  rd_inputs [list -from [get_ports {rd_valid rd_last rd_data[*]}]] \
  rd_ready [list -to [get_ports rd_ready]] \
  csr [list -through [get_ports {csr_*}]] \
  scan [list -through [get_ports {scan_in[*] scan_out[*]}]] \
  engine_inputs [list -to [get_pins -of_objects $engine_cells -filter "direction == input"]] \
  engine_outputs [list -from [get_pins -of_objects $engine_cells -filter "direction == output"]]]

set lines [list [format "%-15s %-5s %-5s %8s  %s" interface check corner "slack" path]]
foreach {name selection} $interfaces {
  foreach check {setup hold} delay {max min} corner {slow fast} {
    if {$corner ni $scenes} continue
    set paths [find_timing_paths {*}$selection -path_delay $delay -sort_by_slack -group_path_count 1 -scene $corner]
    if {![llength $paths]} {
      error "no timed path for $name"
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {
      list [sta::time_sta_ui [$path slack]] "[get_full_name [$path startpoint]] -> [get_full_name [$path pin]]"
    }]] 0]
    lappend lines [format "%-15s %-5s %-5s %8.1f  %s" $name $check $corner {*}$worst]
  }
}
set report [open $reports/$::env(TOP_STAGE_NAME)_ports.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
