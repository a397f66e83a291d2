# ==============================================================================
# func.sdc : estuary_ec functional mode at 138.24 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 7.233 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan shift off, clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Receive samples, west
set receive [get_ports {rx_valid rx_i[*] rx_q[*]}]
set_input_delay {*}$outside -max 2.9 $receive
set_input_delay {*}$outside -min 0.0 $receive

# Transmit reference, west
set reference [get_ports {ref_valid ref_type[*] ref_i[*] ref_q[*]}]
set_input_delay  {*}$outside -max 3.6 $reference
set_input_delay  {*}$outside -min 0.0 $reference
set_output_delay {*}$outside -max 3.6 [get_ports ref_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ref_ready]

# Cancelled samples, east
set cancelled [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay {*}$outside -max 2.9 $cancelled
set_output_delay {*}$outside -min 0.0 $cancelled

# Monitor stream, north
set monitor [get_ports {mon_valid mon_data[*]}]
set_input_delay  {*}$outside -max 3.9 [get_ports mon_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports mon_ready]
set_output_delay {*}$outside -max 3.9 $monitor
set_output_delay {*}$outside -min 0.0 $monitor

# Scan, south
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -max 5.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous, so its delay counts from the pin and not from the
# tree's mean arrival: with the mean's reference pin, the bound below also
# held that pin's 4.59 ns of clock latency, and run R17 missed recovery at
# u_reset_sync.rst_n_meta by 0.544 ns on a path of 0.75 ns from the pin.
set_input_delay -clock clk 0.0 [get_ports rst_n]

# rst_n has no timing relation to clk and reaches only the data pin of the
# synchronizer's first stage, which has no asynchronous clear. Assertion and
# release both reach the logic two edges later. The path keeps a bound of
# 5.0 ns, under one period, so that the first stage sees a change at the pin
# within a cycle.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_n]
# No hold check: rst_n is unrelated to clk, and the first stage takes a change
# near an edge on that edge or the next
set_false_path -hold -from [get_ports rst_n]
