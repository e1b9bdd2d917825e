# ============================================================================
# scan_flush.tcl
# Verilog netlist of a placed database
# ============================================================================

read_db $::env(SCAN_ODB)

# Taps, fillers and decaps have no signal pins and no simulation model
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signal_pins
    }
  }
  if { $signal_pins == 0 && [lsearch -exact $physical_only [$master getName]] < 0 } {
    lappend physical_only [$master getName]
  }
}
puts "Physical-only cells left out: $physical_only"

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
