# ============================================================================
# gate_slacks.tcl
# Clock gate enable slacks and arrivals, one corner
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]

foreach name {CHECK_OUT CHECK_GATES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        setup_fail "$name is not set"
    }
}

proc value {pin property} {
    set number [get_property $pin $property]
    if {$number eq "" || ![string is double -strict $number] || abs($number) > 1e6} {
        setup_fail "no $property at [get_full_name $pin]"
    }
    format %.1f $number
}

# Gates
# The enable's setup and hold slacks come from the gate's clock gating
# checks. The gated pin is the macro clock pin, or the AXI root for the
# divider, at the end of the gate's buffer.
set output [open $::env(CHECK_OUT) w]
puts $output [join {gate cell clock_arrival enable_setup enable_hold gated_pin gated_arrival} \t]
set count 0
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
        [get_cells -filter "ref_name =~ ICG*" *]] {
    set name [get_full_name $cell]
    set clock_pin [get_pins $name/CLK]
    set enable_pin [get_pins $name/ENA]
    set gated [[[sta::sta_to_db_inst $cell] findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            set buffer_net [[[$iterm getInst] findITerm Y] getNet]
            foreach load [$buffer_net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                    lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    if {[llength $sinks] == 1} {
        set sink [lindex $sinks 0]
        set sink_arrival [value [get_pins $sink] arrival_max_rise]
    } else {
        set sink -
        set sink_arrival -
    }
    puts $output [join [list $name [get_property $cell ref_name] [value $clock_pin arrival_max_rise] \
        [value $enable_pin slack_max] [value $enable_pin slack_min] $sink $sink_arrival] \t]
    incr count
}
close $output
if {$count != $::env(CHECK_GATES)} {
    setup_fail "$count clock gates, $::env(CHECK_GATES) expected"
}
puts "gate_slacks: $count clock gates, corner $corner, wrote $::env(CHECK_OUT)"
