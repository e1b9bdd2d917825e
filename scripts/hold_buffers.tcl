# ============================================================================
# hold_buffers.tcl
# Hold-buffer share of cell area, by macro input
# ============================================================================

# Run in openroad with CHECK_ODB, CHECK_LIMIT_PCT and CHECK_REPORT set.

proc check_fail {message} {
    puts stderr "FAIL hold_buffers: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_LIMIT_PCT CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "$name is not set"
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    check_fail "missing $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold<number>. Fill, decap and tap cells are
# left out of the cell area, as sign-off does.
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {instance} {
    set master [$instance getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set cell_area 0.0
set hold_area 0.0
set hold_buffers {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        continue
    }
    set area [area_um2 $instance]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$instance getName]]} {
        dict set hold_buffers [$instance getName] $area
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cell_area == 0.0} {
    check_fail "the database has no standard cells"
}
set share [expr {100.0 * $hold_area / $cell_area}]

# ----------------------------------------------------------------------------
# Hold buffers by macro input
# ----------------------------------------------------------------------------

# Each macro input is traced back through the chain of hold buffers that
# drives it. A group is one input bus of one macro.
set groups {}
set attributed {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    foreach iterm [$instance getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"
            || "CLOCK" in [list [[$iterm getMTerm] getSigType] [$net getSigType]]} {
            continue
        }
        set bus [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] ""]
        set group "[$instance getName]/$bus"
        set pins [expr {[dict exists $groups $group pins] ? [dict get $groups $group pins] : 0}]
        dict set groups $group pins [incr pins]
        while {[set driver [$net getFirstOutput]] ne "NULL"} {
            set buffer [$driver getInst]
            set name [$buffer getName]
            if {![dict exists $hold_buffers $name]} {
                break
            }
            if {![dict exists $groups $group buffers $name]} {
                dict set groups $group buffers $name 1
                dict set attributed $name 1
            }
            set net ""
            foreach input [$buffer getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
            if {$net in {"" NULL}} {
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set verdict [expr {$share < $::env(CHECK_LIMIT_PCT) ? "PASS" : "FAIL"}]
set lines [list \
    "Hold buffers in [file tail $::env(CHECK_ODB)], limit under $::env(CHECK_LIMIT_PCT)% of cell area" \
    "" \
    [format "cell area      %10.2f um2" $cell_area] \
    [format "hold buffers   %10d      %10.2f um2  %5.2f%%  %s" [dict size $hold_buffers] $hold_area $share $verdict] \
    [format "at macro pins  %10d" [dict size $attributed]] \
    "" \
    [format "%-48s %6s %8s %10s %7s" "Macro input" "Pins" "Buffers" "Area um2" "Share"]]
dict for {group entry} [lsort -stride 2 -index 0 $groups] {
    set count 0
    set area 0.0
    if {[dict exists $entry buffers]} {
        foreach name [dict keys [dict get $entry buffers]] {
            incr count
            set area [expr {$area + [dict get $hold_buffers $name]}]
        }
    }
    lappend lines [format "%-48s %6d %8d %10.2f %6.2f%%" $group [dict get $entry pins] $count $area \
        [expr {100.0 * $area / $cell_area}]]
}

file mkdir [file dirname $::env(CHECK_REPORT)]
set output [open $::env(CHECK_REPORT) w]
puts $output [join $lines \n]
close $output

puts [format "hold_buffer_area_pct %.2f limit %s %s" $share $::env(CHECK_LIMIT_PCT) $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
