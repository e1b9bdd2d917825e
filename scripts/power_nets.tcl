# ============================================================================
# power_nets.tcl
# Signal nets and physical-only cells for the power table
# ============================================================================

# Run in openroad with POWER_ODB and POWER_NETS set. A first line counts the
# instances, and a "physical" line names each instance whose master has no
# signal pin (fill, tap, decap). Then comes one line a net: name, signal
# type, then instance, pin and direction of every terminal (a port has the
# instance ".").

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_NETS).partial w]
puts $out "instances\t[llength [$block getInsts]]"

# Physical-only instances
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        puts $out [join [list physical [$inst getName] [$master getName]] \t]
    }
}

# Signal nets
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set fields [list [$net getName] $type]
    foreach bterm [$net getBTerms] {
        lappend fields . [$bterm getName] [$bterm getIoType]
    }
    foreach iterm [$net getITerms] {
        lappend fields [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]
    }
    puts $out [join $fields \t]
}

close $out
file rename -force $::env(POWER_NETS).partial $::env(POWER_NETS)
