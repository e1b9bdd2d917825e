# ============================================================================
# ocd_engine.shift.sdc
# Scan shift mode constraints
# ============================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The kit's 60 ps clock-pin slew limit is judged at the typical corner. It is
# set here for every corner, so that the tree is built to meet it at SS.
set_max_transition 60 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Every scan register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# test_mode is left free, although the tester holds it at 1. OpenSTA passes no
# clock edge through an integrated clock gate whose test enable is constant 1,
# which would leave every gated register and the whole AXI domain untimed.

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]
set shift_budget 5000

set shift_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {rst_n axil_rst_n}} {
        lappend shift_inputs $port
    }
}
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_input_delay {*}$scan_outside -max $shift_budget $shift_inputs

set shift_outputs [all_outputs]
set_output_delay {*}$scan_outside -min 0 $shift_outputs
set_output_delay {*}$scan_outside -max $shift_budget $shift_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asynchronous to the clock and reaches only the first register
# of its synchronizer. Bound its delay to one core period, as in functional
# mode, and drop its hold check, which has no meaning for an input that can
# change at any time.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
