# ============================================================================
# port_drivers.tcl
# Output port drivers placed beside their pins
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

# Outputs driven by a tie cell are constant and have no timing arc in the
# Liberty models, so they are left where they are.
set drivers {}
set constants {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [set output [$net getFirstOutput]] eq "NULL"} {
    error "port_drivers: output [$bterm getName] has no driver"
  }
  set driver [$output getInst]
  if {[string match TIE* [[$driver getMaster] getName]]} {
    lappend constants [$bterm getName]
    continue
  }
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    error "port_drivers: [$bterm getName] shares its net with other loads"
  }
  lappend drivers [list $bterm $driver $net]
}

# ----------------------------------------------------------------------------
# Size and location
# ----------------------------------------------------------------------------

# PORT_OUTPUT_BUFFER drives the top's 5 fF faster than port buffering's
# BUFx2, for half a femtofarad more on the input. Each driver starts at its
# pin, pulled inside the core.
set master [[ord::get_db] findMaster $::env(PORT_OUTPUT_BUFFER)]
foreach entry $drivers {
  lassign $entry bterm driver net
  if {[[$driver getMaster] getName] ne [$master getName]} {
    replace_cell [$driver getName] $::env(PORT_OUTPUT_BUFFER)
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

# Legal sites nearest the pins. The drivers are then held FIRM, because the
# wirelength pass of detailed placement would pull them back towards their
# inputs, and their port nets are held from repair.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach entry $drivers {
  lassign $entry bterm driver net
  $driver setPlacementStatus FIRM
  set_dont_touch [get_nets [$net getName]]
}

# ----------------------------------------------------------------------------
# Long input nets
# ----------------------------------------------------------------------------

# The drivers are held from repair only after their input nets are buffered,
# because the resizer stops (RSZ-3006) where a net it splits has a held
# load. Held, they keep buffer removal in timing repair from handing a port
# to a cell far inside.
estimate_parasitics -placement
repair_design_helper
foreach entry $drivers {
  set driver [lindex $entry 1]
  if {[[$driver getMaster] getName] ne $::env(PORT_OUTPUT_BUFFER)} {
    error "port_drivers: repair resized [$driver getName] to [[$driver getMaster] getName]"
  }
  set_dont_touch [get_cells [$driver getName]]
}

set dbu [$block getDbUnitsPerMicron]
set farthest 0.0
set farthest_port ""
foreach entry $drivers {
  lassign $entry bterm driver net
  lassign [[$driver findITerm Y] getAvgXY] found x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port [$bterm getName]
  }
}
puts [format "port_drivers: %d outputs on %s, farthest %.2f um (%s), %d constant outputs left in place" \
  [llength $drivers] $::env(PORT_OUTPUT_BUFFER) $farthest $farthest_port [llength $constants]]
