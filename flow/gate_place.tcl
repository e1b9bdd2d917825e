# ============================================================================
# gate_place.tcl
# Macro clock gates fixed beside the logic before placement
# ============================================================================

# A gate placed freely sits at its macro's clock pin, and the north row's
# pins lie at the far end of their macros from the logic. The gate then
# pulls its enable register out of the logic, and that register alone
# stretched the region that the clock tree spans by 16 um. Each gate is
# therefore fixed at the end of its macro's pin edge nearest the middle of
# the core until the clock tree step places it again.
source $::env(FLOW_DIR)/sites.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set inset [expr {2 * $dbu}]

set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate [$driver getInst]
    set width [[$gate getMaster] getWidth]

    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs($pin_x - [$outline xMin]) < abs($pin_x - [$outline xMax])} {
      set x [expr {[$outline xMin] - $width}]
    } else {
      set x [$outline xMax]
    }
    if {([$outline yMin] + [$outline yMax]) / 2 > $core_middle} {
      set y [expr {[$outline yMin] + $inset}]
    } else {
      set y [expr {[$outline yMax] - $inset}]
    }

    lassign [free_site $x $y $width] site_x site_y orient
    $gate setOrient $orient
    $gate setLocation $site_x $site_y
    $gate setPlacementStatus FIRM
    incr count
  }
}
if {$count != $::env(MACRO_CLOCK_PINS)} {
  error "gate_place: $count macro clock gates placed, $::env(MACRO_CLOCK_PINS) expected"
}
puts "gate_place: $count macro clock gates fixed beside their macros"
