# ==============================================================================
# shift.sdc : estuary_ec scan shift mode at 50 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_mode alone holds the clock gates open and bypasses the reset
# synchronizer. scan_en stays free, so that its paths to the flip-flops' scan
# enables are timed for setup and hold at the shift period.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Ports, against the mean clock arrival at the port registers
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every data port, 5.0 ns each way
set inputs [get_ports {rx_valid rx_i[*] rx_q[*] ref_valid ref_type[*] ref_i[*] ref_q[*] mon_ready scan_en scan_mode scan_in[*]}]
set outputs [all_outputs]
set_input_delay  {*}$outside -max 5.0 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 5.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous, so its delay counts from the pin and not from the
# tree's mean arrival, as in func mode
set_input_delay -clock clk 0.0 [get_ports rst_n]

# rst_n still reaches the synchronizer's first stage, and through the bypass
# it drives every register's reset, the enables that hold the reset term and
# the gates of ref_ready, out_valid and mon_valid directly. Its paths are
# bounded by the 20 ns shift period less the 5.0 ns budget that every port of
# this mode has outside the block.
set_max_delay -ignore_clock_latency 15.0 -from [get_ports rst_n]
# No hold or removal check: rst_n is held high through a shift (integration
# guide, section 7) and changes only with the clock stopped.
set_false_path -hold -from [get_ports rst_n]
