# ============================================================================
# place_check.tcl
# Constraint, macro and supply checks of the placed design
# ============================================================================

set odb_file [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set failures {}

proc fail { item text } {
  lappend ::failures "$item: $text"
  puts "FAIL $item: $text"
}

source $::env(SCRIPTS_DIR)/util.tcl
read_db $odb_file
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The project SDC is read as written, not the flow's copy, because write_sdc
# drops any object that a query did not find. Every message counts: a name
# that matches nothing, a wrong direction or a missing clock.
sta::redirect_string_begin
set sdc_error [catch { read_sdc $::env(SDC_FILE) } sdc_message]
set sdc_report [sta::redirect_string_end]
if { $sdc_error } {
  fail sdc "read_sdc stopped: $sdc_message"
}
foreach line [split $sdc_report "\n"] {
  if { [string trim $line] ne "" } {
    fail sdc $line
  }
}

# check_setup also lists the first stage of each reset synchronizer, whose
# only path starts at an unclocked reset port and is bound by set_max_delay.
# An endpoint counts as constrained when some path to it has a check or a
# path delay exception.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  set item [string trim $line]
  if { $item eq "" || [string match "Warning: There are * unconstrained endpoints." $item] } {
    continue
  }
  if { [regexp {^\S+/\S+$} $item] && [llength [get_pins -quiet $item]] == 1 } {
    set bound 0
    foreach path_end [find_timing_paths -to [get_pins $item] -path_delay max] {
      if { ![$path_end is_unconstrained] } {
        set bound 1
      }
    }
    if { $bound } {
      puts "note: $item is bound by a path delay exception"
      continue
    }
  }
  fail constrained $item
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 24 } {
  fail macros "[llength $macros] macros, expected 24"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macros "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail macros "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other eq $inst } {
      break
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $open_supplies > 10 } {
  fail supply "$open_supplies supply pins are open in all"
}
# The cells are not yet legal after global placement, so only the grid and
# the macros are traced, and the cells are judged by their pins above.
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    fail supply "check_power_grid on $net_name: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { [llength $failures] > 0 } {
  puts "place_check: FAIL ([llength $failures] findings) on $odb_file"
  exit 1
}
puts "place_check: PASS on $odb_file"
