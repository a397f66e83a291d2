# ==============================================================================
# detail_route.tcl : fill, detailed route and antenna repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] detail_common.tcl]

load_stage 9_repair 0
set_thread_count $::env(DRT_THREADS)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill goes in before routing, where it routes clean; no decap cells
filler_placement [env_list FILL_CELLS]
global_connect
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement with fill is not legal: $message"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Signals up to Metal5, Metal1 at the cells' pins; TopMetal1 and TopMetal2
# carry only supplies
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

lassign [route_with_antennas route] round violations antennas

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_report route_detail.rpt [join [list \
    "routing_rounds      $round" \
    "drc_violations      $violations" \
    "antenna_nets        $antennas"] \n]

save_stage 10_drt
