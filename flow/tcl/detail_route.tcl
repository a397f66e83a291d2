# ==============================================================================
# detail_route.tcl : fill, detailed route and antenna repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 9_grt 0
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

# Returns the violations left after the router's last iteration
proc route {round} {
    utl::teeStringBegin
    detailed_route -output_drc $::reports/route_drc_$round.rpt -verbose 1
    set text [utl::teeStringEnd]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
    if {![llength $counts]} {
        flow_fail "detailed route gave no count of violations"
    }
    return [lindex $counts end]
}

proc antenna_violations {} {
    utl::teeStringBegin
    check_antennas -report_file $::reports/antenna.rpt
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> nets]} {
        flow_fail "check_antennas gave no count"
    }
    return $nets
}

set violations [route 1]

# The diode cells need free sites, so the fill makes way for them
set round 1
set antennas [antenna_violations]
while {$antennas > 0 && $round <= 2} {
    puts "Antenna violations on $antennas nets after round $round"
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
    filler_placement [env_list FILL_CELLS]
    global_connect
    incr round
    set violations [route $round]
    set antennas [antenna_violations]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_report route_detail.rpt [join [list \
    "routing_rounds      $round" \
    "drc_violations      $violations" \
    "antenna_nets        $antennas"] \n]

save_stage 10_drt
