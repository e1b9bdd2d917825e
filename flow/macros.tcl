# ============================================================================
# macros.tcl
# Macro rows and lane channels
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ::core_xl [expr {[$core xMin] / double($dbu)}]
set ::core_yl [expr {[$core yMin] / double($dbu)}]
set ::core_xh [expr {[$core xMax] / double($dbu)}]
set ::core_yh [expr {[$core yMax] / double($dbu)}]
set ::site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macro queries
# ----------------------------------------------------------------------------

# Macros of one master under one instance path, ordered by the bank or lane
# index that the generate loop puts in the path.
proc find_macros_by_path { master_name path_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    if { ![string match $path_pattern [$inst getName]] } {
      continue
    }
    set path [string map {\\ {}} [$inst getName]]
    if { ![regexp {[\[_](\d+)[\]._]} $path -> index] } {
      utl::error FLW 901 "No index in macro path [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc signal_pin_count { inst } {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      incr count
    }
  }
  return $count
}

proc macro_width { inst } {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height { inst } {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set atlas_banks [find_macros_by_path fakeram7_256x32    *u_atlas*]
set map_macros  [find_macros_by_path fakeregfile_128x64 *lane*]
set prob_macros [find_macros_by_path fakeregfile_64x64  *lane*]

if { [llength $atlas_banks] != 8 || [llength $map_macros] != 8 || [llength $prob_macros] != 8 } {
  utl::error FLW 902 "Expected 8 atlas banks, 8 context maps and 8 probability tables,\
    found [llength $atlas_banks], [llength $map_macros] and [llength $prob_macros]"
}

# ----------------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------------

# Every signal pin of a macro lies on its west edge in R0, so a channel takes
# the pins of the two edges that face it. It gives each of them a track on
# the vertical signal layers above M2 at 70% use, plus the keep-out on both
# sides. The macros block only M1 to M4, so part of the fan-out leaves over
# them on M5 and M7 and the channel need not carry it all.
set track_use 0.7
set vertical_tracks 0.0
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL" } {
    continue
  }
  set level [$layer getRoutingLevel]
  if { $level <= 2 || $level > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } {
    continue
  }
  set vertical_tracks [expr {$vertical_tracks + $dbu / double([$layer getPitch])}]
}
set ::tracks_per_um [expr {$vertical_tracks * $track_use}]

proc channel_width { west_macro east_macro } {
  set pins [expr {[signal_pin_count $west_macro] + [signal_pin_count $east_macro]}]
  set width [expr {$pins / $::tracks_per_um + 2 * $::env(MACRO_ROWS_HALO_X)}]
  return [expr {ceil($width / $::site_width) * $::site_width}]
}

set lane_channel  [channel_width [lindex $map_macros 0] [lindex $prob_macros 0]]
set atlas_channel [channel_width [lindex $atlas_banks 0] [lindex $atlas_banks 1]]
utl::info FLW 903 [format "Channels: lane %.3f um, atlas %.3f um, %.1f vertical tracks per um" \
  $lane_channel $atlas_channel $::tracks_per_um]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Each pair of macros faces one channel: the west macro is mirrored so that its
# pins face east, and the east macro keeps R0 with its pins facing west. Pairs
# stand back to back, and the rows are packed against the east edge.
#
# A macro stands flush with the north or south core edge, moved inward by the
# least step that puts its M4 pins on M4 tracks.
set m4_tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set ::m4_origin [lindex [$m4_tracks getGridY] 0]
set ::m4_pitch  [expr {[lindex [$m4_tracks getGridY] 1] - $::m4_origin}]

proc pin_offset { inst } {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      set box [$mterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}

proc on_track_y { inst y_dbu direction } {
  set phase [expr {($y_dbu + [pin_offset $inst] - $::m4_origin) % $::m4_pitch}]
  if { $phase == 0 } {
    return $y_dbu
  }
  if { $direction eq "up" } {
    return [expr {$y_dbu + $::m4_pitch - $phase}]
  }
  return [expr {$y_dbu - $phase}]
}

proc place_pair { west_macro east_macro east_edge channel on_north } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set east_x [expr {$east_edge - [macro_width $east_macro]}]
  set west_x [expr {$east_x - $channel - [macro_width $west_macro]}]
  foreach {inst x orient} [list $west_macro $west_x MY $east_macro $east_x R0] {
    if { $on_north } {
      set y [on_track_y $inst [expr {round(($::core_yh - [macro_height $inst]) * $dbu)}] down]
    } else {
      set y [on_track_y $inst [expr {round($::core_yl * $dbu)}] up]
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y / double($dbu)}]] \
      -orientation $orient -exact
  }
  return $west_x
}

# Lanes 0 to 3 along the north edge and 4 to 7 along the south edge, lane 0
# and lane 4 nearest the atlas
set row_edge $::core_xh
for { set lane 3 } { $lane >= 0 } { incr lane -1 } {
  set south_lane [expr {$lane + 4}]
  place_pair [lindex $map_macros $lane] [lindex $prob_macros $lane] $row_edge $lane_channel 1
  set row_edge [place_pair [lindex $map_macros $south_lane] [lindex $prob_macros $south_lane] \
    $row_edge $lane_channel 0]
}
set lanes_west $row_edge

# Banks 0 to 3 hold one cube buffer along the north edge, 4 to 7 the other
# along the south edge.
for { set pair 1 } { $pair >= 0 } { incr pair -1 } {
  set north [expr {2 * $pair}]
  set south [expr {2 * $pair + 4}]
  place_pair [lindex $atlas_banks $north] [lindex $atlas_banks [expr {$north + 1}]] \
    $row_edge $atlas_channel 1
  set row_edge [place_pair [lindex $atlas_banks $south] [lindex $atlas_banks [expr {$south + 1}]] \
    $row_edge $atlas_channel 0]
}
set atlas_west $row_edge

set west_column [expr {$atlas_west - $::core_xl}]
utl::info FLW 904 [format "West column %.3f um, atlas from %.3f um, lanes from %.3f um" \
  $west_column $atlas_west $lanes_west]
if { $west_column < 15.0 } {
  utl::error FLW 905 "West column of $west_column um leaves no room for the front end"
}
