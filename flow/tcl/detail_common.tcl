# ==============================================================================
# detail_common.tcl : detailed route and antenna rounds shared by the
# detailed route stage and the repair on the routed layout
# ==============================================================================

# Detailed route; returns the violations left after the router's last
# iteration, with their list in reports/NAME.rpt. The iterations are
# capped: on ec_cut of run R12 two shorts on Metal3 stayed from the 30th
# iteration on, and each later iteration took 20 to 46 minutes.
proc route_once {name} {
    utl::teeStringBegin
    detailed_route -output_drc $::reports/$name.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
    set text [utl::teeStringEnd]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $text]
    if {![llength $counts]} {
        flow_fail "detailed route gave no count of violations"
    }
    return [lindex $counts end]
}

# Signal nets named as sources of the violations in a router's report
proc violating_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        foreach source $sources {
            regsub {^net:} $source {} name
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    close $file
    return $nets
}

# Detailed route; where violations are left, the wires of the nets they
# name are taken out and routed again from their guides, up to
# DRT_REROUTE_ROUNDS times
proc route_in_detail {name} {
    set violations [route_once $name]
    set round 0
    while {$violations > 0 && $round < $::env(DRT_REROUTE_ROUNDS)} {
        incr round
        set nets [violating_nets $::reports/$name.rpt]
        if {![llength $nets]} {
            puts "No signal net named in $name.rpt: its $violations violations stay"
            break
        }
        puts "Violations left: $violations; routing [llength $nets] nets again: [lmap n $nets {$n getName}]"
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        set name ${name}_again$round
        set violations [route_once $name]
    }
    return $violations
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

# Detailed route, then up to DRT_ANTENNA_ROUNDS rounds of diodes where
# check_antennas finds a violation; the fill makes way for the diodes.
# Returns the rounds, the router's violations and the antenna nets;
# reports start with PREFIX.
proc route_with_antennas {prefix} {
    set round 1
    set violations [route_in_detail ${prefix}_drc_$round]
    set antennas [antenna_violations ${prefix}_antenna.rpt]
    while {$antennas > 0 && $round <= $::env(DRT_ANTENNA_ROUNDS)} {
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
