# ============================================================================
# power_nets.tcl
# Signal net connectivity for the power table
# ============================================================================

# Run in openroad with POWER_ODB and POWER_NETS set. A first line counts the
# instances, then one line a net: name, signal type, then instance, pin and
# direction of every terminal (a port has the instance ".").

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_NETS).partial w]
puts $out "instances\t[llength [$block getInsts]]"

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
