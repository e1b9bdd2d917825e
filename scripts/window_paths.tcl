# ============================================================================
# window_paths.tcl
# Worst window and lane macro paths, one corner
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

if {![info exists ::env(CHECK_OUT)] || $::env(CHECK_OUT) eq ""} {
    setup_fail "CHECK_OUT is not set"
}

# Setup at the slow corner, hold at the fast one
set check [expr {$corner eq "FF" ? "min" : "max"}]

proc worst {pins} {
    upvar check check
    set best ""
    set best_slack 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_$check]
        if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        if {$slack < $best_slack} {
            set best $pin
            set best_slack $slack
        }
    }
    return [list $best $best_slack]
}

proc startpoint {pin} {
    upvar check check
    set path [lindex [find_timing_paths -to $pin -path_delay $check -group_path_count 1] 0]
    if {$path eq ""} {
        return -
    }
    return [get_full_name [get_property $path startpoint]]
}

proc driver_insts {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    return $drivers
}

# Groups
# Lane macro pins by table and pin kind, the lane macros' clock gate
# enables, and the window registers that the read and write decisions load.
set groups {}
foreach {table master} {map fakeregfile_128x64 probability fakeregfile_64x64} {
    set macros [get_cells -filter "ref_name == $master" *]
    if {[llength $macros] != 8} {
        setup_fail "[llength $macros] cells of $master, 8 expected"
    }
    foreach {kind pattern} {"read address" raddr_in* "read enable" ren_in "write address" waddr_in*
                            "write enable" wen_in "write data" wdata_in* "write mask" wmask_in*} {
        set pins {}
        foreach macro $macros {
            foreach pin [get_pins -quiet [get_full_name $macro]/$pattern] {
                lappend pins $pin
            }
        }
        lappend groups "$table $kind" $pins
    }
    set enables {}
    foreach macro $macros {
        foreach clock_pin [get_pins -quiet [get_full_name $macro]/*clk] {
            set net [[sta::sta_to_db_pin $clock_pin] getNet]
            foreach buffer [driver_insts $net] {
                foreach gate [driver_insts [[$buffer findITerm A] getNet]] {
                    if {[string match ICG* [[$gate getMaster] getName]]} {
                        lappend enables [get_pins "[$gate getName]/ENA"]
                    }
                }
            }
        }
    }
    if {[llength $enables] != 16} {
        setup_fail "[llength $enables] gate enables found for $master, 16 expected"
    }
    lappend groups "$table gate enables" $enables
}
foreach {name patterns} {"held write" u_window.*held_write* "held row and field" {u_window.*held_row* u_window.*held_field*}
                         "held entry" u_window.*held_entry* "map data not loaded" u_window.*map_flight_patched*
                         "probability in flight" u_window.*prob_flight\[* "word held" u_window.*word_held*
                         "slot words" u_window.*.word\[* "slot entries" u_window.*.entry\[* "staged words" u_window.*staged_word*} {
    set pins {}
    foreach register [get_cells -quiet $patterns] {
        if {[regexp {^(DFF|SDF)} [get_property $register ref_name]]} {
            lappend pins [get_pins [get_full_name $register]/D]
        }
    }
    lappend groups "register $name" $pins
}

# Report
set output [open $::env(CHECK_OUT) w]
puts $output [join {group pins worst_slack_ps endpoint startpoint} \t]
foreach {name pins} $groups {
    if {[llength $pins] == 0} {
        puts $output [join [list $name 0 - - -] \t]
        continue
    }
    lassign [worst $pins] pin slack
    if {$pin eq ""} {
        setup_fail "no $check slack in group $name"
    }
    puts $output [join [list $name [llength $pins] [format %.1f $slack] [get_full_name $pin] [startpoint $pin]] \t]
}
close $output
puts "window_paths: [expr {[llength $groups] / 2}] groups, corner $corner, $check slack, wrote $::env(CHECK_OUT)"
