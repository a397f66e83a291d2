# ==============================================================================
# global_repair.tcl : timing repair on the routes that go on to detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] repair_route.tcl]

# The route stage's diodes and jumpers come after its timing repair and
# move the routes of the nets they mend; on trial E13 they took ec_full
# from -0.786 to -1.351 ns. A repair in the same session after them stops
# with EST-0104 (inconsistent parasitics state), so it runs here, in a
# session of its own on the saved database.
load_stage 9_grt 0
set_routed_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [concat [env_list DONT_USE_CELLS] [env_list REPAIR_DONT_USE_CELLS]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_layer_adjustments
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Buffers may go in, but none is removed inside the router's incremental
# mode (GRT-0228, run R8)
begin_route_repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_NS) -skip_pin_swap -skip_buffer_removal \
    -sequence sizeup,swap,buffer
repair_timing -hold -hold_margin $::env(GRT_REPAIR_HOLD_MARGIN_NS)

# As after the tree (post_cts.tcl): detailed improvement after the
# legalization, and hold repair after it
set improve [expr {$::outline in $::env(GRT_REPAIR_IMPROVE)}]
if {$improve && ![fresh_route]} {
    detailed_placement
    improve_placement
    repair_timing -hold -hold_margin $::env(GRT_REPAIR_HOLD_MARGIN_NS)
}
finish_route_repair repair_congestion.rpt
if {$improve && [fresh_route]} {
    # Where the route after the repair already follows an improvement
    # (GRT_FRESH_IMPROVE), the hold repair follows it at once
    if {$::outline ni $::env(GRT_FRESH_IMPROVE)} {
        improve_placement
        route_again repair_congestion.rpt
    }
    estimate_parasitics -global_routing
    begin_route_repair
    repair_timing -hold -hold_margin $::env(GRT_REPAIR_HOLD_MARGIN_NS)
    finish_route_repair repair_congestion.rpt
}
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement after the repair on the final global routes is not legal: $message"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
write_report repair_timing.rpt [timing_summary]

save_stage 9_repair
