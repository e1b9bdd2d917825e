# ============================================================================
# pins.tcl
# Port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Horizontal edges take M5 and vertical edges M4, on every second track
set ::edge_layer(west)  M4
set ::edge_layer(east)  M4
set ::edge_layer(south) M5
set ::pin_length 0.240
set ::track_step 2

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spreads the ports evenly over the interval from low to high (microns) along
# one edge, each on a track of the edge's layer, in the order given.
proc place_on_edge { edge names low high } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $::edge_layer($edge)]
  set grid  [$block findTrackGrid $layer]
  if { $edge eq "south" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set usable {}
  foreach track $tracks {
    if { $track >= $low * $dbu && $track <= $high * $dbu } {
      lappend usable $track
    }
  }
  set count [llength $names]
  set slots [expr {[llength $usable] / $::track_step}]
  if { $count > $slots } {
    utl::error FLW 911 "$count ports do not fit the $edge edge from $low to $high um ($slots slots)"
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  for { set i 0 } { $i < $count } { incr i } {
    set slot [expr {$count == 1 ? $slots / 2 : ($i * ($slots - 1)) / ($count - 1)}]
    set track [expr {[lindex $usable [expr {$slot * $::track_step}]] / double($dbu)}]
    set half [expr {$::pin_length / 2.0}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu) + $half}] $track] ; set size [list $::pin_length $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $half}] $track] ; set size [list $::pin_length $width] }
      south { set location [list $track [expr {[$die yMin] / double($dbu) + $half}]] ; set size [list $width $::pin_length] }
    }
    place_pin -pin_name [lindex $names $i] -layer $::edge_layer($edge) -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

proc macro_boxes { } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Edge intervals
# ----------------------------------------------------------------------------

set corner_gap 1.0
set die_xl [expr {[$die xMin] / double($dbu)}]
set die_xh [expr {[$die xMax] / double($dbu)}]
set die_yl [expr {[$die yMin] / double($dbu)}]
set die_yh [expr {[$die yMax] / double($dbu)}]
set middle [expr {($die_yl + $die_yh) / 2.0}]

# South pins stay west of the first macro on that edge, and east pins between
# the two macro rows, so that no port is walled in behind a macro.
set south_end $die_xh
set east_low  $die_yl
set east_high $die_yh
set core_xh [expr {[$core xMax] / double($dbu)}]
foreach box [macro_boxes] {
  set xl [expr {[$box xMin] / double($dbu)}]
  set xh [expr {[$box xMax] / double($dbu)}]
  set yl [expr {[$box yMin] / double($dbu)}]
  set yh [expr {[$box yMax] / double($dbu)}]
  set at_east [expr {$xh > $core_xh - 1.0}]
  if { $yl + $yh < 2 * $middle } {
    set south_end [expr {min($south_end, $xl - $::env(MACRO_ROWS_HALO_X))}]
    if { $at_east } {
      set east_low [expr {max($east_low, $yh + $::env(MACRO_ROWS_HALO_Y))}]
    }
  } elseif { $at_east } {
    set east_high [expr {min($east_high, $yl - $::env(MACRO_ROWS_HALO_Y))}]
  }
}

# ----------------------------------------------------------------------------
# West edge: bitstream above the middle, nodes below
# ----------------------------------------------------------------------------

place_on_edge west [ports_matching {bs_tvalid bs_tready bs_tlast bs_tkeep* bs_tdata*}] \
  [expr {$middle + $corner_gap}] [expr {$die_yh - $corner_gap}]
place_on_edge west [ports_matching {node_valid node_ready node_data*}] \
  [expr {$die_yl + $corner_gap}] [expr {$middle - $corner_gap}]

# ----------------------------------------------------------------------------
# East edge: occupancy between the lane rows
# ----------------------------------------------------------------------------

place_on_edge east [ports_matching {occ_valid occ_ready occ_data*}] $east_low $east_high

# ----------------------------------------------------------------------------
# South edge: clock at the corner, then resets, test and AXI4-Lite
# ----------------------------------------------------------------------------

set south_ports [ports_matching {clk axi_phase rst_n axil_rst_n scan_en test_mode scan_in* scan_out* axil_*}]
place_on_edge south $south_ports [expr {$die_xl + $corner_gap}] $south_end

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 912 "Port [$bterm getName] has no edge"
  }
}
