# ============================================================================
# scan_replace.tcl
# Swap of every functional flop for its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# Loads reached from a net through buffers and inverters only
proc loads_through_buffers { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set outputs {}
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] } {
        lappend outputs $other
      }
    }
    set inputs 0
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] } {
        incr inputs
      }
    }
    if { $inputs == 1 && [llength $outputs] == 1 } {
      set next [[lindex $outputs 0] getNet]
      if { $next ne "NULL" } {
        lappend loads {*}[loads_through_buffers $next]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc flops_fed_by { net } {
  set flops {}
  foreach iterm [loads_through_buffers $net] {
    if { [[$iterm getMTerm] getName] eq "D" } {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

# Each reset port feeds the D pin of a first stage, whose output feeds the D
# pin of the second. Both stay plain flops so that shifting never moves a
# reset through the domain.
set synchronizers {}
foreach port $::env(RESET_PORTS) {
  set first [flops_fed_by [[$block findBTerm $port] getNet]]
  set second {}
  foreach flop $first {
    lappend second {*}[flops_fed_by [[$flop findITerm QN] getNet]]
  }
  if { [llength $first] == 0 || [llength $second] == 0 } {
    utl::error FLW 921 "No two-stage synchronizer found behind $port"
  }
  lappend synchronizers {*}$first {*}$second
  utl::info FLW 922 "Reset synchronizer on $port: [llength $first] + [llength $second] flops"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFHx* has the same D to QN function as DFFHQNx*, so the netlist keeps its
# sense and SE and SI are left open for the stitch after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix] } {
    if { [[$inst getMaster] isCore] && [[$inst getMaster] isSequential]
         && ![string match ICG* $master_name]
         && ![string match SDFH* $master_name] } {
      utl::error FLW 923 "Flop [$inst getName] of type $master_name has no scan twin"
    }
    continue
  }
  if { [lsearch -exact $synchronizers $inst] >= 0 } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if { $scan_master eq "NULL" } {
    utl::error FLW 924 "No SDFHx${drive}_$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
utl::info FLW 925 "Scan flops: $swapped, synchronizer flops left plain: [llength $synchronizers]"
