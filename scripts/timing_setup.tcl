# ============================================================================
# timing_setup.tcl
# Layout timing of one mode at one corner
# ============================================================================

# Sourced by clock_sinks.tcl, with the CHECK variables set by checks.mk.
# The macros have one typical view, which serves every corner.

proc setup_fail {message} {
    puts stderr "FAIL $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_SDC CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        setup_fail "$name is not set"
    }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

suppress_message STA 1212
suppress_message ORD 2056

# One corner per run, because OpenSTA mixes corners in the latency of a
# generated clock when several are loaded.
set libraries {}
foreach threshold {RVT LVT SLVT} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                              SEQ 220123.lib SIMPLE 211120.lib.gz} {
        lappend libraries \
            $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_$release
    }
}
set macro_cells [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : ""}]
foreach macro $macro_cells {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        setup_fail "missing $library"
    }
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

if {![file exists $::env(CHECK_ODB)]} {
    setup_fail "missing $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)

# Record every clock-path slew limit as the SDC sets it.
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_path_limits $word
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    if {![file exists $sdc]} {
        setup_fail "missing $sdc"
    }
    read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The SPEF is read after the SDC, because a port load that is set later is
# timed wrongly until the SPEF is read again.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    if {![file exists $spef]} {
        setup_fail "missing $spef"
    }
    read_spef $spef
    set ::parasitics "extracted ([file tail $spef])"
} elseif {$routed} {
    setup_fail "a routed database needs its SPEF in CHECK_SPEF"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set ::parasitics "estimated from placement"
}

set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
