# ============================================================================
# slvt_share.tcl
# Share of standard cells in the SLVT flavour
# ============================================================================

# Run in openroad with CHECK_ODB, CHECK_LIMIT_PCT and CHECK_REPORT set.

proc check_fail {message} {
    puts stderr "FAIL slvt_share: $message"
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

# ----------------------------------------------------------------------------
# Cells by flavour
# ----------------------------------------------------------------------------

# ASAP7 names end in _R, _L or _SL for RVT, LVT and SLVT. Fill, decap and tap
# cells are left out, because they carry no logic.
set counts [dict create RVT 0 LVT 0 SLVT 0]
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        continue
    }
    switch -regexp -matchvar match -- [$master getName] {
        {_ASAP7_75t_R$}  { dict incr counts RVT }
        {_ASAP7_75t_L$}  { dict incr counts LVT }
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        default          { check_fail "cell [$instance getName] has master [$master getName] of no known flavour" }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    check_fail "the database has no standard cells"
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set verdict [expr {$share <= $::env(CHECK_LIMIT_PCT) ? "PASS" : "FAIL"}]
set lines [list "Cell flavours in [file tail $::env(CHECK_ODB)], SLVT limit $::env(CHECK_LIMIT_PCT)% of cells" ""]
dict for {flavour count} $counts {
    lappend lines [format "%-6s %8d  %6.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
lappend lines [format "%-6s %8d" total $total] "" [format "SLVT share %.2f%%  %s" $share $verdict]

file mkdir [file dirname $::env(CHECK_REPORT)]
set output [open $::env(CHECK_REPORT) w]
puts $output [join $lines \n]
close $output

puts [format "slvt_cell_pct %.2f limit %s %s" $share $::env(CHECK_LIMIT_PCT) $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
