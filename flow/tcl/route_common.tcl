# ==============================================================================
# route_common.tcl : routing layers and reports shared by the route stages
# ==============================================================================

# Metal2 crowds at the cells' pins; lighter use of it shortens detailed routing
proc set_layer_adjustments {} {
    set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
    set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
    set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)
}

# Global route on the signal layers; writes the usage table to REPORT and
# returns the router's text
proc route_globally {congestion report} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_layer_adjustments
    pin_access
    utl::teeStringBegin
    global_route -allow_congestion -verbose -congestion_report_file $::reports/$congestion
    set text [utl::teeStringEnd]
    write_report $report [usage_table $text]
    return $text
}

# Usage table and wirelength from the router's own lines
proc usage_table {text} {
    set summary {}
    set keep 0
    foreach line [split $text \n] {
        if {[string match "*Layer*Resource*Demand*" $line]} {
            set keep 1
        }
        if {$keep} {
            lappend summary $line
        }
        if {$keep && [string match "Total*" $line]} {
            set keep 0
        }
    }
    if {![llength $summary]} {
        flow_fail "global route printed no congestion table"
    }
    if {[regexp -line {^\[INFO GRT-\d+\] Total wirelength: .*$} $text wirelength]} {
        lappend summary $wirelength
    }
    return [join $summary \n]
}

proc total_overflow {text} {
    set found ""
    foreach line [split $text \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> count]} {
            set found $count
        }
    }
    if {$found eq ""} {
        flow_fail "no total overflow in the global route's report"
    }
    return $found
}

# Worst slack and total negative slack, the worst endpoint of each corner
# and the worst paths: setup at the slow corner, hold at the fast one
proc timing_summary {} {
    sta::redirect_string_begin
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach corner {slow fast} {
        foreach side {max min} {
            puts "--- $corner $side"
            report_checks -corner $corner -path_delay $side -group_path_count 1 -format end -digits 3
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
    return [sta::redirect_string_end]
}

# Detailed route; returns the violations left after the router's last
# iteration, with their list in reports/NAME.rpt
proc route_in_detail {name} {
    utl::teeStringBegin
    detailed_route -output_drc $::reports/$name.rpt -verbose 1
    set text [utl::teeStringEnd]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
    if {![llength $counts]} {
        flow_fail "detailed route gave no count of violations"
    }
    return [lindex $counts end]
}

proc antenna_violations {report} {
    utl::teeStringBegin
    check_antennas -report_file $::reports/$report
    set text [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $text -> nets]} {
        flow_fail "check_antennas gave no count"
    }
    return $nets
}

# Detailed route, then up to two rounds of diodes where check_antennas
# finds a violation; the fill makes way for the diodes. Returns the rounds,
# the router's violations and the antenna nets; reports start with PREFIX.
proc route_with_antennas {prefix} {
    set round 1
    set violations [route_in_detail ${prefix}_drc_$round]
    set antennas [antenna_violations ${prefix}_antenna.rpt]
    while {$antennas > 0 && $round <= 2} {
        puts "Antenna violations on $antennas nets after round $round"
        remove_fillers
        repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN_PCT)
        filler_placement [env_list FILL_CELLS]
        global_connect
        incr round
        set violations [route_in_detail ${prefix}_drc_$round]
        set antennas [antenna_violations ${prefix}_antenna.rpt]
    }
    return [list $round $violations $antennas]
}
