# ============================================================================
# cts_finish.tcl
# Branch balance, macro clock buffers and timing repair
# ============================================================================

if {[env_var_equals CTS_SNAPSHOTS 1]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival_ps {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc slew_ps {pin_name} {
  get_property [get_pins $pin_name] slew_max_rise
}

# Mean late arrival at the registers of one clock, macros left out (ps)
proc register_mean {clock_name} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne $clock_name || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set ::register_spread $clock_name early [tcl::mathfunc::min {*}$arrivals]
  dict set ::register_spread $clock_name late [tcl::mathfunc::max {*}$arrivals]
  puts [format "cts_finish: %-7s %5d registers, %.1f to %.1f ps, mean %.1f ps" $clock_name \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  return $mean
}

# Mean arrival of the clk registers less that of the axi_clk registers, late
# at SS and early at FF (ps). Both corners are loaded, so the late arrival is
# the slow corner's and the early one the fast corner's.
proc balance_gaps {} {
  set sums {clk {0 0 0} axi_clk {0 0 0}}
  foreach pin [sta::all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ni {clk axi_clk} || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lassign [dict get $sums $clocks] count late early
    dict set sums $clocks [list [incr count] [expr {$late + [get_property $pin arrival_max_rise]}] \
      [expr {$early + [get_property $pin arrival_min_rise]}]]
  }
  lassign [dict get $sums clk] core_count core_late core_early
  lassign [dict get $sums axi_clk] axi_count axi_late axi_early
  list [expr {$core_late / $core_count - $axi_late / $axi_count}] \
    [expr {$core_early / $core_count - $axi_early / $axi_count}]
}

# ----------------------------------------------------------------------------
# Trunk repeaters
# ----------------------------------------------------------------------------

# The tree builder starts its H-tree at the middle of the registers, about
# 150 um from the root buffer at the port, and drives that wire from the root
# alone. Repeaters split each long run from the root into segments of at most
# CLOCK_TRUNK_SEGMENT, so that the slew stays within the clock-pin limit.
set root [$block findInst clkbuf_root]

# The builder's clock net repair may have put a weak wire buffer on the run
# from the root (a BUFx6f, SLVT, in the probe of the macro clock gates). It
# is taken out, so that the repeaters below drive the whole run.
set wire_buffers {}
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match wire* [[$iterm getInst] getName]]} {
    lappend wire_buffers [[$iterm getInst] getName]
  }
}
if {[llength $wire_buffers]} {
  remove_buffers {*}$wire_buffers
  puts "cts_finish: wire buffers taken off the root net: $wire_buffers"
}
lassign [[$root findITerm Y] getAvgXY] found root_x root_y
set trunk_count 0
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found load_x load_y
  set length [expr {(abs($load_x - $root_x) + abs($load_y - $root_y)) / double($dbu)}]
  set repeaters [expr {int(ceil($length / $::env(CLOCK_TRUNK_SEGMENT))) - 1}]
  set load_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  for {set k $repeaters} {$k >= 1} {incr k -1} {
    set share [expr {double($k) / ($repeaters + 1)}]
    set location [list [expr {($root_x + ($load_x - $root_x) * $share) / double($dbu)}] \
      [expr {($root_y + ($load_y - $root_y) * $share) / double($dbu)}]]
    insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -load_pins [get_pins $load_pin] \
      -location $location -buffer_name clkbuf_trunk_$trunk_count -net_name clknet_trunk_$trunk_count
    set load_pin [get_full_name [lindex [get_cells clkbuf_trunk_${trunk_count}*] 0]]/A
    incr trunk_count
  }
}
puts "cts_finish: $trunk_count trunk repeaters"

# Propagated clocks
# The constraints are read again with the tree built, so that clocks are
# propagated and the port budgets count from the registers' mean arrival.
# Every arrival below is the late one at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# AXI tree
# ----------------------------------------------------------------------------

# The AXI registers are split into AXI_GROUPS groups by location (k-means on
# Manhattan distance), and each group gets one buffer at its centre. The gate
# and the AXI root buffer abut at the groups' median, so that the root net
# spans only the register groups and its fanout does not follow their spread.
set gate [$block findInst u_divider.u_clock_gate.u_icg]
set axi_gate_net [[$gate findITerm GCLK] getNet]

set axi_points {}
foreach entry $::axi_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  lappend axi_points [list $iterm $x $y]
}

# Starting centres spread evenly along x
set group_count [expr {min($::env(AXI_GROUPS), [llength $axi_points])}]
set by_x [lsort -integer -index 1 $axi_points]
set centres {}
for {set g 0} {$g < $group_count} {incr g} {
  set point [lindex $by_x [expr {int(($g + 0.5) * [llength $by_x] / $group_count)}]]
  lappend centres [lrange $point 1 2]
}

for {set iteration 0} {$iteration < 40} {incr iteration} {
  set members [lrepeat $group_count {}]
  foreach point $axi_points {
    lassign $point iterm x y
    set nearest 0
    set nearest_distance 1e18
    for {set g 0} {$g < $group_count} {incr g} {
      lassign [lindex $centres $g] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $g
      }
    }
    lset members $nearest end+1 $point
  }
  set moved_centres {}
  foreach group $members centre $centres {
    if {[llength $group] == 0} {
      lappend moved_centres $centre
      continue
    }
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    lappend moved_centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  if {$moved_centres eq $centres} {
    break
  }
  set centres $moved_centres
}

source $::env(FLOW_DIR)/sites.tcl

# Gate and root buffer
# Both are fixed on the first free sites at the median of the group centres,
# the gate on the left, so that the legalizer moves other cells and never
# parts the pair.
proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}


set axi_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(AXI_ROOT_BUFFER)] clkbuf_axi_root]
set gate_width [[$gate getMaster] getWidth]
set pair_width [expr {$gate_width + [[$axi_root getMaster] getWidth]}]
lassign [free_site [median [lmap centre $centres {lindex $centre 0}]] \
  [median [lmap centre $centres {lindex $centre 1}]] $pair_width] pair_x pair_y pair_orient
$gate setPlacementStatus PLACED
$gate setOrient $pair_orient
$gate setLocation $pair_x $pair_y
$gate setPlacementStatus FIRM
$axi_root setOrient $pair_orient
$axi_root setLocation [expr {$pair_x + $gate_width}] $pair_y
$axi_root setPlacementStatus FIRM

set axi_root_net [odb::dbNet_create $block clknet_axi_root]
$axi_root_net setSigType CLOCK
[$axi_root findITerm A] connect $axi_gate_net
[$axi_root findITerm Y] connect $axi_root_net

# Group buffers
set g 0
foreach group $members centre $centres {
  if {[llength $group] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(AXI_GROUP_BUFFER)] clkbuf_axi_group_$g]
  set net [odb::dbNet_create $block clknet_axi_group_$g]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $axi_root_net
  [$buffer findITerm Y] connect $net
  foreach point $group {
    [lindex $point 0] connect $net
  }
  $buffer setLocation {*}[lmap value $centre {expr {int($value)}}]
  $buffer setPlacementStatus PLACED
  puts [format "cts_finish: AXI group %d, %3d registers at (%.1f, %.1f) um" $g [llength $group] \
    [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
  incr g
}
puts [format "cts_finish: divider gate and AXI root at (%.1f, %.1f) um, %d groups" \
  [expr {$pair_x / double($dbu)}] [expr {$pair_y / double($dbu)}] $g]

# Balance buffers
# The gate's clock taps the trunk's last net at its pin nearest the gate,
# the trunk repeater's output included. The first balance buffer stands at
# the tap, and the others are spaced evenly on the line to the gate, at most
# AXI_BALANCE_SEGMENT apart. Common path pessimism removal ends at the
# repeater's output whichever pin is tapped, so the trunk's wire gives the
# AXI branch no credit. Tapped at the far end, that wire and 108 um back to
# the gate made the branch 31 ps late at SS once the first H-tree net was
# split (tree-step estimate on run signoff_9's placement).
set feed_net [[[$block findInst clkbuf_root] findITerm Y] getNet]
while {1} {
  set next ""
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_trunk* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  set feed_net $next
}

lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
set tap_distance 1e18
foreach iterm [$feed_net getITerms] {
  if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $tap_distance} {
      set tap_distance $distance
      set feed_x $x
      set feed_y $y
    }
  }
}
set ::axi_feed [list $feed_net $feed_x $feed_y $gate_x $gate_y]
set feed_length [expr {$tap_distance / double($dbu)}]
set ::balance_least [expr {max(1, int(ceil($feed_length / $::env(AXI_BALANCE_SEGMENT))))}]
puts [format "cts_finish: AXI feed taps %s at (%.1f, %.1f) um, %.1f um from the gate" [$feed_net getName] \
  [expr {$feed_x / double($dbu)}] [expr {$feed_y / double($dbu)}] $feed_length]

proc set_balance {count} {
  set block [ord::get_db_block]
  lassign $::axi_feed feed_net feed_x feed_y gate_x gate_y
  set gate_clock [[$block findInst u_divider.u_clock_gate.u_icg] findITerm CLK]
  set old_nets {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_divider_* [$inst getName]]} {
      lappend old_nets [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    }
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }
  if {[$gate_clock getNet] ne "NULL"} {
    $gate_clock disconnect
  }

  set input_net $feed_net
  for {set k 1} {$k <= $count} {incr k} {
    set share [expr {double($k - 1) / $count}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(AXI_BALANCE_BUFFER)] clkbuf_divider_$k]
    set net [odb::dbNet_create $block clknet_divider_$k]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($feed_x + ($gate_x - $feed_x) * $share)}] \
      [expr {int($feed_y + ($gate_y - $feed_y) * $share)}]
    $buffer setPlacementStatus PLACED
    set input_net $net
  }
  $gate_clock connect $input_net
  set ::balance_count $count
  estimate_parasitics -placement
  set gaps [balance_gaps]
  puts [format "cts_finish: %2d balance buffers, AXI mean %.1f ps (SS) and %.1f ps (FF) ahead of clk" $count {*}$gaps]
  return $gaps
}

proc balance_cost {gaps} {
  tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]
}

set_balance $::balance_least
global_connect

# ----------------------------------------------------------------------------
# Slew repair of the tree nets
# ----------------------------------------------------------------------------

# The tree builder sizes its nets to the buffer's Liberty slew limit, not to
# the SDC's clock-path limit of 60 ps, and the last nets of its H-tree string
# up to 15 cluster buffers over long wires. A tree net with a load pin slower
# than CLOCK_NET_SLEW gets a copy of its driver beside it, fed from the same
# net, and the loads are split between the two by location, so that each
# drives half the load over half the area. The net above sees one more input
# at the same place, and no path gains a buffer level. (A copy placed in the
# middle of its half lengthened the net above it, whose slew then rose to up
# to 187 ps in the placement estimate of probe cts15, runs/cts_probes.rst.)
# Up to four rounds. The slew is judged with the platform's clock wire
# figures, which are more pessimistic than the flow's (M5): with them the
# placement estimate of run signoff_1 had 272 tree pins over 60 ps, and the
# routed layout 270. The flow's figures are restored after each round.

# Input pins on a net, with their locations (dbu)
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

# The tree buffer that drives a net, or NULL
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf_* [$inst getName]]} {
        return $inst
      }
    }
  }
  return NULL
}

# A tree net may be split where its driver and the driver above it are tree
# buffers. The root buffer and trunk repeaters stay on their line from the
# port, and a macro buffer drives only its own macro's pins. The AXI tree and
# its feed are never split, because a copy would load the AXI root net.
proc splittable {net} {
  set driver [tree_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set parent [tree_driver [[$driver findITerm A] getNet]]
  if {$parent eq "NULL"} {
    return 0
  }
  foreach name [list [$driver getName] [$parent getName]] {
    if {$name eq "clkbuf_root" || [string match clkbuf_trunk* $name] || [string match clkbuf_macro* $name] ||
        [string match clkbuf_axi* $name] || [string match clkbuf_divider* $name]} {
      return 0
    }
  }
  return 1
}

proc centre {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc split_net {net index} {
  set block [ord::get_db_block]
  set driver [tree_driver $net]
  set loads [net_loads $net]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set moved [lrange $sorted $half end]

  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
  set copy_net [odb::dbNet_create $block clknet_split_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
}

set ::split_count 0
proc split_slow_nets {label} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set slow {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || ![splittable $net]} {
        continue
      }
      set loads [net_loads $net]
      if {[llength $loads] < 2} {
        continue
      }
      set worst [tcl::mathfunc::max {*}[lmap load $loads {
        set iterm [lindex $load 0]
        slew_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }]]
      if {$worst > $::env(CLOCK_NET_SLEW)} {
        lappend slow $net
      }
    }
    foreach net $slow {
      split_net $net $::split_count
      incr ::split_count
    }
    global_connect
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    puts "cts_finish: $label round $round split [llength $slow] tree nets over $::env(CLOCK_NET_SLEW) ps"
    if {[llength $slow] == 0} {
      break
    }
  }
}

split_slow_nets tree
register_mean clk
register_mean axi_clk

# ----------------------------------------------------------------------------
# Candidate tree nets for the macro buffers
# ----------------------------------------------------------------------------

set flop_mean [register_mean clk]

# Macro pins are clocked early, which gives their input hold and their read
# paths margin, but stay within the registers' own spread, so that they add
# nothing to the skew.
set macro_target [expr {$flop_mean - $::env(MACRO_CLOCK_LEAD)}]
set macro_window [list [dict get $::register_spread clk early] [dict get $::register_spread clk late]]

# Nets of the clk tree driven by a tree buffer, each with the location (um),
# late arrival and slew (ps) of every pin on it. A macro buffer's input joins
# the net beside its nearest pin, so that the tree above sees only a short
# stub, and never where the slew is over MACRO_CLOCK_SLEW already.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set driver $pin_name
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [arrival_ps $pin_name] [slew_ps $pin_name]
  }
  if {$driver eq "" || [string match clkbuf_divider* $driver]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins $driver] clocks] {get_name $clock}]
  if {$clocks ne "clk"} {
    continue
  }
  dict set candidates [$net getName] $points
}
puts "cts_finish: [dict size $candidates] clk tree nets can take a macro buffer"

# Nearest pin of a candidate net to a point: its distance (um), arrival and
# slew (ps)
proc nearest_pin {points x y} {
  set best_distance 1e9
  set best_arrival 0
  set best_slew 0
  foreach {px py arrival slew} $points {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_arrival $arrival
      set best_slew $slew
    }
  }
  list $best_distance $best_arrival $best_slew
}

# Nearest pin of a candidate net to a point: its distance and location (um)
proc nearest_point {points x y} {
  set best [list 1e9 $x $y]
  foreach {px py arrival slew} $points {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# Tree net that brings the macro pin nearest its target, among those that
# pass within reach of the point. The arrival is predicted from the nearest
# pin's and the delay of the buffers behind it, and each micron of new wire
# costs 0.2 ps more, so that a near net wins a tie. A pin whose slew is over
# MACRO_CLOCK_SLEW costs 500 ps more, so that it is taken only where no
# other net is within reach.
proc choose_net {candidates x y delay target reach window} {
  set best_net ""
  set best_cost 1e9
  dict for {name points} $candidates {
    lassign [nearest_pin $points $x $y] distance arrival slew
    if {$distance > $reach} {
      continue
    }
    set predicted [expr {$arrival + $delay}]
    set cost [expr {abs($predicted - $target) + 0.2 * $distance}]
    if {$predicted < [lindex $window 0] || $predicted > [lindex $window 1]} {
      set cost [expr {$cost + 1000}]
    }
    if {$slew > $::env(MACRO_CLOCK_SLEW)} {
      set cost [expr {$cost + 500}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net $name
    }
  }
  return $best_net
}

# Distance from a point to the nearest candidate net (um)
proc nearest_net_distance {candidates x y} {
  tcl::mathfunc::min {*}[lmap {name points} $candidates {lindex [nearest_pin $points $x $y] 0}]
}

# ----------------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------------

# Each gated pin gets one buffer just outside the macro edge that holds the
# pin, beside the pin. Its gate stands at the end of that edge nearest the
# middle of the core, where gate_place.tcl held it, so that the tree's wire
# to the gate stays short, and drives the run along the macro to the
# buffer. With the buffer at that end too, its run to the pin read up to
# 87.8 ps of slew at SS once routed (run signoff_13).
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set inset [expr {2 * $dbu}]
set macro_gates {}
foreach entry $::macro_gates {
  lassign $entry gate_name inst_name pin_name
  dict lappend macro_gates $inst_name [list $gate_name $pin_name]
}

set buffers {}
set index 0
set pin_index 0
dict for {inst_name gates} $macro_gates {
  set macro [$block findInst $inst_name]
  set outline [$macro getBBox]
  set xs {}
  set ys {}
  set gate_names {}
  foreach entry $gates {
    lassign $entry gate_name pin_name
    set gate [$block findInst $gate_name]
    set iterm [$macro findITerm $pin_name]
    set gated_net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] clkbuf_macro_$pin_index]
    set net [odb::dbNet_create $block clknet_macro_$pin_index]
    $net setSigType CLOCK
    $gated_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $gated_net

    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($pin_x - [$outline xMin]) < abs($pin_x - [$outline xMax])} {
      set buffer_x [expr {[$outline xMin] - 2 * $dbu}]
      set gate_x [expr {[$outline xMin] - 5 * $dbu}]
    } else {
      set buffer_x [expr {[$outline xMax] + 1 * $dbu}]
      set gate_x [expr {[$outline xMax] + 3 * $dbu}]
    }
    if {([$outline yMin] + [$outline yMax]) / 2 > $core_middle} {
      set home_y [expr {[$outline yMin] + $inset}]
    } else {
      set home_y [expr {[$outline yMax] - $inset}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $home_y
    $gate setPlacementStatus PLACED
    lappend xs $gate_x
    lappend ys $home_y
    lappend gate_names $gate_name
    incr pin_index
  }

  # Each macro also gets a tap buffer, which can stand at a tree net and
  # drive the wire to its gates, so that the tree drives no long stub and
  # no gate drives a long wire. The north row's clock pins sit at the far
  # end of their macros from the logic, out of reach of the tree, and a gate
  # adds about 45 ps at SS, so a macro near the tree may also do better
  # behind a tap buffer at an earlier net than on a leaf net within reach.
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_TAP_BUFFER)] clkbuf_macro_tap_$index]
  set stub [odb::dbNet_create $block clknet_macro_tap_$index]
  $stub setSigType CLOCK
  [$tap findITerm Y] connect $stub
  $tap setPlacementStatus PLACED
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  # Starting estimates of the delay from the tree pin to the macro pins,
  # direct and through the tap buffer (ps)
  dict set buffers $index [list $inst_name $gate_names $x $y 72.0 105.0]
  incr index
}
global_connect

# Mean late arrival of a macro's clock pins (ps)
proc macro_arrival {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set arrivals {}
  foreach name $::macro_pin_names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend arrivals [arrival_ps $inst_name/$name]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set ::macro_pin_names [lsort -unique [lmap entry $::macro_gates {lindex $entry 2}]]

# Cost of a macro's best net in one mode, as choose_net weighs it
proc choice_cost {candidates x y delay target reach window} {
  set net_name [choose_net $candidates $x $y $delay $target $reach $window]
  if {$net_name eq ""} {
    return [list "" 1e9]
  }
  lassign [nearest_pin [dict get $candidates $net_name] $x $y] distance arrival slew
  set predicted [expr {$arrival + $delay}]
  set cost [expr {abs($predicted - $target) + 0.2 * $distance}]
  if {$predicted < [lindex $window 0] || $predicted > [lindex $window 1]} {
    set cost [expr {$cost + 1000}]
  }
  list $net_name $cost
}

# Each round chooses a net and a mode for every macro, direct within
# MACRO_CLOCK_REACH or through the tap buffer up to MACRO_CLOCK_TAP_REACH
# further than the nearest net, then measures the delay of the mode used
# for the next round. The last round takes the best choice that each macro
# has had.
set best {}
for {set round 1} {$round <= 4} {incr round} {
  set chosen {}
  dict for {index record} $buffers {
    lassign $record inst_name gate_names x y direct_delay tap_delay
    if {$round < 4} {
      lassign [choice_cost $candidates $x $y $direct_delay $macro_target $::env(MACRO_CLOCK_REACH) $macro_window] \
        direct_net direct_cost
      set tap_reach [expr {min([nearest_net_distance $candidates $x $y] + $::env(MACRO_CLOCK_TAP_REACH),
                               $::env(MACRO_CLOCK_TAP_WIRE))}]
      lassign [choice_cost $candidates $x $y $tap_delay $macro_target $tap_reach $macro_window] tap_net tap_cost
      set tapped [expr {$tap_cost < $direct_cost}]
      set net_name [expr {$tapped ? $tap_net : $direct_net}]
    } else {
      lassign [lrange [dict get $best $index] 1 2] net_name tapped
    }
    set net [$block findNet $net_name]
    set tap [$block findInst clkbuf_macro_tap_$index]
    set tap_input [$tap findITerm A]
    if {[$tap_input getNet] ne "NULL"} {
      $tap_input disconnect
    }
    set gate_net [expr {$tapped ? [[$tap findITerm Y] getNet] : $net}]
    foreach gate_name $gate_names {
      set input [[$block findInst $gate_name] findITerm CLK]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $gate_net
    }
    if {$tapped} {
      $tap_input connect $net
      lassign [nearest_point [dict get $candidates $net_name] $x $y] distance tap_x tap_y
      $tap setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
      set first clkbuf_macro_tap_$index/A
    } else {
      set first [lindex $gate_names 0]/CLK
    }
    dict set chosen $index [list $net_name $first $tapped]
  }
  estimate_parasitics -placement

  set errors {}
  dict for {index record} $buffers {
    lassign $record inst_name gate_names x y direct_delay tap_delay
    lassign [dict get $chosen $index] net_name first tapped
    set distance [lindex [nearest_pin [dict get $candidates $net_name] $x $y] 0]
    set input_arrival [arrival_ps $first]
    set pin_arrival [macro_arrival $inst_name]
    set error [expr {$pin_arrival - $macro_target}]
    lappend errors $error
    set score [expr {abs($error) + ($pin_arrival < [lindex $macro_window 0] || $pin_arrival > [lindex $macro_window 1] ? 1000 : 0)}]
    if {![dict exists $best $index] || $score < [lindex [dict get $best $index] 0]} {
      dict set best $index [list $score $net_name $tapped]
    }
    set delay [expr {$pin_arrival - $input_arrival}]
    if {$tapped} {
      set tap_delay $delay
    } else {
      set direct_delay $delay
    }
    dict set buffers $index [list $inst_name $gate_names $x $y $direct_delay $tap_delay]
    puts [format "cts_finish: round %d %-56s %-6s %-26s %5.1f um %6.1f ps, tree pin to macro pins %5.1f ps" \
      $round $inst_name [expr {$tapped ? "tap" : "direct"}] $net_name $distance $pin_arrival $delay]
  }
  puts [format "cts_finish: round %d macro pins %.1f to %.1f ps from target %.1f ps" \
    $round [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $macro_target]
}

# Tap buffers left unused
set unused 0
dict for {index record} $buffers {
  set tap [$block findInst clkbuf_macro_tap_$index]
  if {[[$tap findITerm A] getNet] eq "NULL"} {
    set stub [[$tap findITerm Y] getNet]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $stub
    incr unused
  }
}
puts "cts_finish: [expr {[dict size $buffers] - $unused}] macros behind a tap buffer, $unused direct"
estimate_parasitics -placement

# The macro gates' clock inputs load the tree nets that they join.
split_slow_nets macro

# ----------------------------------------------------------------------------
# First H-tree net
# ----------------------------------------------------------------------------

# The builder's first H-tree buffer stands where the trunk ends and drives
# the level-1 buffers of both halves of the register area 35 um away, and
# the split rounds hang their copies beside them. In run signoff_9 that net
# carried 16 loads in two clusters at the ends of its wires, and its loads
# read up to 80.1 ps at SS, bound by the wire's resistance. Each cluster on
# either side of the driver now gets a buffer of its own at its centre, so
# that the long wires end in one input each.
proc first_tree_net {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set driver [tree_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
        ![string match {clkbuf_[0-9]*} [$driver getName]]} {
      continue
    }
    set parent [tree_driver [[$driver findITerm A] getNet]]
    if {$parent ne "NULL" && [string match clkbuf_trunk* [$parent getName]]} {
      return $net
    }
  }
  error "cts_finish: no H-tree net below the trunk"
}

set first_net [first_tree_net]
set first_driver [tree_driver $first_net]
lassign [[$first_driver findITerm Y] getAvgXY] found driver_x driver_y
set sides {}
foreach load [net_loads $first_net] {
  dict lappend sides [expr {[lindex $load 1] < $driver_x ? "west" : "east"}] $load
}
dict for {side loads} $sides {
  lassign [centre $loads] cx cy
  set reach [expr {(abs($cx - $driver_x) + abs($cy - $driver_y)) / double($dbu)}]
  if {$reach < $::env(CLOCK_CLUSTER_REACH)} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clkbuf_first_$side]
  set net [odb::dbNet_create $block clknet_first_$side]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $first_net
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts_finish: %s drives %d %s loads through clkbuf_first_%s, %.1f um away" \
    [$first_net getName] [llength $loads] $side $side $reach]
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# AXI balance
# ----------------------------------------------------------------------------

# The AXI registers' mean arrival is brought to the clk registers', late at
# SS and early at FF, by adding balance buffers while the AXI side is early
# and removing them while it is late. The count that leaves the smaller of
# the two gaps' larger magnitude is kept.
set gaps [set_balance $::balance_count]
set cost [balance_cost $gaps]
set direction [expr {[lindex $gaps 0] > 0 ? 1 : -1}]
foreach direction [list $direction [expr {-$direction}]] {
  set start $::balance_count
  set next [expr {$start + $direction}]
  while {$next >= $::balance_least && $next <= $::env(AXI_BALANCE_LIMIT)} {
    set next_gaps [set_balance $next]
    if {[balance_cost $next_gaps] >= $cost} {
      break
    }
    set gaps $next_gaps
    set cost [balance_cost $gaps]
    incr next $direction
  }
  set best [expr {$next - $direction}]
  if {$::balance_count != $best} {
    set gaps [set_balance $best]
  }
  if {$best != $start} {
    break
  }
}
global_connect
puts [format "cts_finish: %d balance buffers ahead of the divider gate (at least %d), AXI mean %.1f ps (SS) and %.1f ps (FF) ahead of clk" \
  $::balance_count $::balance_least {*}$gaps]

# Legal sites for the new buffers
detailed_placement
estimate_parasitics -placement

# AXI tree slew
# Worst load pin slew of the gate's net, the root net and the group nets, at
# SS, with the platform's clock wire figures and then the flow's
proc axi_slews {} {
  set block [ord::get_db_block]
  set gate_net [[[$block findInst u_divider.u_clock_gate.u_icg] findITerm GCLK] getNet]
  set root_net [[[$block findInst clkbuf_axi_root] findITerm Y] getNet]
  set group_nets [lmap inst [$block getInsts] {
    if {![string match clkbuf_axi_group_* [$inst getName]]} continue
    [$inst findITerm Y] getNet
  }]
  set result {}
  foreach nets [list [list $gate_net] [list $root_net] $group_nets] {
    set worst 0
    foreach net $nets {
      foreach load [net_loads $net] {
        set iterm [lindex $load 0]
        set worst [expr {max($worst, [slew_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"])}]
      }
    }
    lappend result $worst
  }
  return $result
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
lassign [axi_slews] gate_slew root_slew group_slew
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
lassign [axi_slews] gate_flow root_flow group_flow
puts [format "cts_finish: AXI slew at SS, gate net %.1f / %.1f, root net %.1f / %.1f, group nets %.1f / %.1f ps (platform / flow wires), root fanout %d" \
  $gate_slew $gate_flow $root_slew $root_flow $group_slew $group_flow \
  [llength [net_loads [[[$block findInst clkbuf_axi_root] findITerm Y] getNet]]]]
if {max($gate_slew, $root_slew, $gate_flow, $root_flow) > $::env(CLOCK_PIN_SLEW)} {
  error "cts_finish: the divider gate's or the AXI root's net is over $::env(CLOCK_PIN_SLEW) ps at SS"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the finished tree
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
register_mean clk
register_mean axi_clk

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The tree step's repair must leave every data net within Liberty's limits
source $::env(FLOW_DIR)/electrical.tcl
if {[check_electrical tree] > 0} {
  error "cts_finish: data nets break slew, capacitance or fanout limits after timing repair"
}
