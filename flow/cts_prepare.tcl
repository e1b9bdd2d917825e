# ============================================================================
# cts_prepare.tcl
# Macro clock gates off the tree before clock tree synthesis
# ============================================================================

# Macro clock gates
# Every macro clock pin has a clock gate of its own. The gates leave the
# clock net here, so that the tree builder gives them no macro tree, and are
# hung on the register tree after it is built, each followed by one buffer
# beside its macro pin (cts_finish.tcl). A gate driving a 25 fF pin alone
# would break the clock pin slew limit.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_gates {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend ::macro_gates [list [[$driver getInst] getName] [$inst getName] [[$iterm getMTerm] getName]]
  }
}
if {[llength $::macro_gates] != $::env(MACRO_CLOCK_PINS)} {
  error "cts_prepare: [llength $::macro_gates] macro clock gates found, $::env(MACRO_CLOCK_PINS) expected"
}

set gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
foreach entry $::macro_gates {
  set gate [$block findInst [lindex $entry 0]]
  if {[[$gate findITerm CLK] getNet] ne $clock_net} {
    error "cts_prepare: [lindex $entry 0] is not clocked from [$clock_net getName]"
  }
  $gate swapMaster $gate_master
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
}
puts "cts_prepare: [llength $::macro_gates] macro clock gates $::env(MACRO_GATE_CELL) taken off [$clock_net getName]"

# Root buffer
# A strong buffer beside the port drives the tree, so that the port's
# outside driver sees a short net. Without it the port drove the wire to the
# tree's first branch point (35 fF, 95 ps at SS).
set port_pin [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [$port_pin getBBox]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clkbuf_root]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm Y] connect $root_net
set core [$block getCoreArea]
$root_buffer setLocation [expr {max([$port_box xMin], [$core xMin])}] [$core yMin]
$root_buffer setPlacementStatus PLACED
global_connect

# Divider gate
# The gate is sized up here, and its clock input and its registers leave the
# tree until cts_finish.tcl builds the AXI branch from a fixed number of
# groups. The builder's H-tree gave the AXI root a fanout that followed the
# spread of the registers (8 in run signoff_3, 24 in run signoff_4).
set divider_gate [$block findInst u_divider.u_clock_gate.u_icg]
if {$divider_gate eq "NULL"} {
  error "cts_prepare: no divider clock gate"
}
$divider_gate swapMaster [[ord::get_db] findMaster $::env(AXI_GATE_CELL)]
$divider_gate setPlacementStatus FIRM
[$divider_gate findITerm CLK] disconnect

set axi_net [[$divider_gate findITerm GCLK] getNet]
set ::axi_clock_pins {}
foreach iterm [$axi_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ::axi_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach entry $::axi_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "cts_prepare: divider gate $::env(AXI_GATE_CELL), [llength $::axi_clock_pins] clock pins taken off [$axi_net getName]"
