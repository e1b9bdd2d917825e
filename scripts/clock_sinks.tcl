# ============================================================================
# clock_sinks.tcl
# Clock arrivals and slews of one mode and corner
# ============================================================================

# Each record goes on one line of CHECK_OUT for clock_checks.py. Arrivals are
# in ps and count from the clock edge at the port, so they include the
# modelled outside driver.

source [file join [file dirname [info script]] timing_setup.tcl]

foreach name {CHECK_MODE CHECK_CLOCK_PORT CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        setup_fail "$name is not set"
    }
}
set clock_port [get_ports $::env(CHECK_CLOCK_PORT)]
if {[llength $clock_port] != 1} {
    setup_fail "no clock port $::env(CHECK_CLOCK_PORT)"
}

proc ps {value} {
    format %.2f $value
}

# Active edge of a register or macro clock pin, from its timing arcs
proc active_edge {pin} {
    set edge_name ""
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
            set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $edge_name
}

# True when the instance drives a clock, as a clock gate or divider does
proc drives_clock {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

set output [open $::env(CHECK_OUT) w]
puts $output [join [list run $::env(CHECK_MODE) $corner $::parasitics] \t]

set port_pin [sta::get_port_pin $clock_port]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {![drives_clock [$pin instance]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}

# Macro clock pins (clk, rclk and wclk), whether or not they have an output arc
set macros {}
foreach instance [get_cells *] {
    if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        continue
    }
    dict set macros [get_full_name $instance] 1
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

set edge_time {}
foreach clock [all_clocks] {
    dict set edge_time [get_name $clock] rise [sta::time_sta_ui [$clock time rise]]
    dict set edge_time [get_name $clock] fall [sta::time_sta_ui [$clock time fall]]
}

dict for {name pin} $sinks {
    set instance [$pin instance]
    set kind [expr {[dict exists $macros [get_full_name $instance]] ? "macro" : "flop"}]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set edge [active_edge $pin]
    if {[llength $clocks] != 1 || $edge eq ""} {
        puts $output [join [list sink $name $kind [join $clocks ,] - - - -] \t]
        continue
    }
    set clock [lindex $clocks 0]
    set early [expr {[get_property $pin arrival_min_$edge] - [dict get $edge_time $clock $edge]}]
    set late  [expr {[get_property $pin arrival_max_$edge] - [dict get $edge_time $clock $edge]}]
    puts $output [join [list sink $name $kind $clock $edge [ps $early] [ps $late] [ps [get_property $pin slew_max]]] \t]
}

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------

puts $output [join [list tree [get_full_name $clock_port] port [ps [get_property $port_pin slew_max]]] \t]
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        set cell [get_property [$pin instance] ref_name]
        puts $output [join [list tree [get_full_name $pin] $cell [ps [get_property $pin slew_max]]] \t]
    }
}

foreach limit $::clock_path_limits {
    puts $output [join [list limit clock_path $limit] \t]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# scan_en and test_mode reach every scan register and clock gate, so they
# have no port registers of their own.
set skipped [list [get_full_name $clock_port] scan_en test_mode]
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    if {$port_name in $skipped || $direction ni {input output}} {
        continue
    }
    set found {}
    if {$direction eq "input"} {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set instance [$pin instance]
            if {$instance eq "NULL"} {
                continue
            }
            foreach clock_pin [get_pins -of_objects $instance] {
                if {[dict exists $sinks [get_full_name $clock_pin]]} {
                    lappend found [get_full_name $clock_pin]
                }
            }
        }
    } else {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[dict exists $sinks [get_full_name $pin]]} {
                lappend found [get_full_name $pin]
            }
        }
    }
    if {![llength $found]} {
        puts $output [join [list port $port_name -] \t]
    }
    foreach pin [lsort -unique $found] {
        puts $output [join [list port $port_name $pin] \t]
    }
}

close $output
puts "clock_sinks: [dict size $sinks] sinks, mode $::env(CHECK_MODE), corner $corner, wrote $::env(CHECK_OUT)"
