# ============================================================================
# report_paths.tcl
# Placed timing at SS and the worst path of each unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set odb_file [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "$::env(RESULTS_DIR)/3_5_place_dp.odb"}]
load_design [file tail $odb_file] 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_paths_by_unit.rpt w]
proc say { text } {
  puts $text
  puts $::report $text
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Path ends live only until the next search, so every figure is taken from
# one search before the next starts.
proc worst_slack { scene min_max } {
  set path_ends [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1 -sort_by_slack]
  return [[lindex $path_ends 0] slack]
}

proc negative_slacks { scene min_max } {
  set slacks {}
  foreach path_end [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    lappend slacks [$path_end slack]
  }
  return $slacks
}

foreach {label scene min_max} {setup slow max hold fast min} {
  set worst_value [worst_slack $scene $min_max]
  set slacks [negative_slacks $scene $min_max]
  say [format "%-5s at %-4s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $label $scene \
    [expr {1e12 * $worst_value}] [expr {1e12 * [tcl::mathop::+ 0 {*}$slacks]}] [llength $slacks]]
}

# ----------------------------------------------------------------------------
# Worst path by unit
# ----------------------------------------------------------------------------

# A unit is the first level of the instance path, or the port for paths that
# start or end outside.
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] < 0 } {
    return port
  }
  return [lindex [split $name ./] 0]
}

proc logic_depth { path } {
  set cells {}
  foreach pin [$path pins] {
    if { [get_property $pin direction] eq "output" && ![$pin is_top_level_port] } {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [expr {max([llength [lsort -unique $cells]] - 1, 0)}]
}

# A path lists its pins from the endpoint back to the clock source, so the
# startpoint is the first pin after the ideal clock port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Every endpoint within 100 ps of failing, in the time unit of the libraries
set path_ends [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -slack_max 100]
set worst [dict create]
set failing [dict create]
set near [dict create]
foreach path_end $path_ends {
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  while { [llength $pins] > 2 && [get_full_name [lindex $pins 0]] in $clock_ports } {
    set pins [lrange $pins 1 end]
  }
  set unit [unit_of [lindex $pins end]]
  dict incr near $unit
  if { ![dict exists $failing $unit] } {
    dict set failing $unit 0
  }
  if { [$path_end slack] < 0 } {
    dict incr failing $unit
  }
  if { ![dict exists $worst $unit] } {
    dict set worst $unit [list [$path_end slack] [get_full_name [lindex $pins 0]] \
      [get_full_name [lindex $pins end]] [logic_depth $path]]
  }
}

say ""
say [format "%-12s %9s %8s %8s %6s  %s" unit "slack/ps" "< 0 ps" "< 100 ps" depth "start -> end"]
dict for {unit entry} $worst {
  lassign $entry slack start end depth
  say [format "%-12s %9.1f %8d %8d %6d  %s -> %s" $unit [expr {1e12 * $slack}] \
    [dict get $failing $unit] [dict get $near $unit] $depth $start $end]
}
close $report
