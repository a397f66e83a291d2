# ==============================================================================
# post_cts.tcl : constraints read again on the built tree, then repair
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# On the outlines in CTS_BALANCE the registers' clock arrivals are drawn
# towards their mean before the repair, as the routed repair does
# (clock_balance.tcl). On ec_cut of run R27 the tree left u_step's 550
# registers behind u_gate_step early and the path from request_spectrum to
# u_step.partial_x_0 lost 1.1 ns of its period to skew, which no repair of
# its data path can win back on packed rows.
if {$::outline in $::env(CTS_BALANCE)} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    write_report clock_balance.rpt [join [balance_register_clocks] \n]
    estimate_parasitics -placement
}

repair_setup placement -setup_margin $::env(SETUP_SLACK_MARGIN_NS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_NS)
detailed_placement

# Where the rows are packed, legalization takes a resized or new cell to
# the nearest free site, up to 185 um away, and a repaired path comes out
# slower than before (ec_cut, trial E65: -0.244 ns repaired, -2.510 ns
# legal). Detailed improvement swaps such cells back towards their nets;
# hold is repaired again on the result.
if {$::outline in $::env(CTS_IMPROVE)} {
    improve_placement
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_NS)
    detailed_placement
}
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement after the clock tree is not legal: $message"
}
estimate_parasitics -placement

sta::redirect_string_begin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
write_report cts_timing.rpt [sta::redirect_string_end]
