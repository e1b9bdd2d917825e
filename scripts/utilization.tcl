# ============================================================================
# utilization.tcl
# Core utilization of the floorplan
# ============================================================================

# Run in openroad with CHECK_ODB, CHECK_TARGET_PCT, CHECK_TOLERANCE_PCT and
# CHECK_REPORT set.

proc check_fail {message} {
    puts stderr "FAIL utilization: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_TARGET_PCT CHECK_TOLERANCE_PCT CHECK_REPORT} {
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
# Areas
# ----------------------------------------------------------------------------

# Cells, taps and macros count against the core, as in sign-off's figure.
# Fill and decap cells do not.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$core_area == 0.0 || $cell_area == 0.0} {
    check_fail "the database has no core area or no standard cells"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set low  [expr {$::env(CHECK_TARGET_PCT) - $::env(CHECK_TOLERANCE_PCT)}]
set high [expr {$::env(CHECK_TARGET_PCT) + $::env(CHECK_TOLERANCE_PCT)}]
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
set lines [list \
    "Core utilization of [file tail $::env(CHECK_ODB)], target $::env(CHECK_TARGET_PCT)% within $::env(CHECK_TOLERANCE_PCT) points" \
    "" \
    [format "core     %10.2f um2  (%.3f x %.3f um)" $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
    [format "cells    %10.2f um2" $cell_area] \
    [format "macros   %10.2f um2" $macro_area] \
    "" \
    [format "utilization %.2f%%  %s" $utilization $verdict]]

file mkdir [file dirname $::env(CHECK_REPORT)]
set output [open $::env(CHECK_REPORT) w]
puts $output [join $lines \n]
close $output

puts [format "core_utilization_pct %.2f target %s %s" $utilization $::env(CHECK_TARGET_PCT) $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
