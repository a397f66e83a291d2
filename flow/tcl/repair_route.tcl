# ==============================================================================
# repair_route.tcl : the global route around a repair on global routes
# ==============================================================================

# A repair runs inside the router's incremental mode, which reroutes the
# nets that it changes, and the cells that it moved or added are then
# legalized. On outlines not listed in GRT_FRESH_ROUTE the legalization
# comes first and the incremental mode then reroutes what it moved. On
# those listed, the incremental mode ends before the legalization and the
# whole design is routed again after it: on ec_cut of run R27 the
# incremental route after the route stage's timing repair, whose
# legalization had moved cells by up to 196 um, had not ended after 105
# minutes, where the first global route of the same database took 3.
# There a repair also runs outside the incremental mode while the routes
# hold overflow, or their overflow is not known: on ec_cut of run R29 the
# electrical repair inside it on a route with 220 overflows had not
# finished its first pass after 24 minutes. On the outlines also listed in
# GRT_FRESH_IMPROVE detailed improvement follows the legalization and
# swaps the cells that it moved far back towards their nets before the
# route: on ec_cut of run R29 the legalizations moved cells by up to
# 204 um, and the routes after them kept 220 to 576 overflows.
set ::route_overflow -1

proc fresh_route {} {
    return [expr {$::outline in $::env(GRT_FRESH_ROUTE)}]
}

proc begin_route_repair {} {
    set ::route_incremental [expr {![fresh_route] || $::route_overflow == 0}]
    if {$::route_incremental} {
        global_route -start_incremental
    }
}

proc finish_route_repair {{congestion ""}} {
    if {[fresh_route]} {
        if {$::route_incremental} {
            global_route -end_incremental
        }
        detailed_placement
        if {$::outline in $::env(GRT_FRESH_IMPROVE)} {
            improve_placement
        }
        route_again $congestion
    } else {
        detailed_placement
        global_route -end_incremental {*}[congestion_option $congestion]
    }
}

# The whole design routed again, within GRT_FRESH_OVERFLOW_LIMIT
proc route_again {{congestion ""}} {
    utl::teeStringBegin
    global_route -allow_congestion -verbose {*}[congestion_option $congestion]
    set overflow [total_overflow [utl::teeStringEnd]]
    puts "Global route after a repair: $overflow overflows"
    set ::route_overflow $overflow
    if {$overflow > $::env(GRT_FRESH_OVERFLOW_LIMIT)} {
        flow_fail "global route after a repair has $overflow overflows, more than $::env(GRT_FRESH_OVERFLOW_LIMIT)"
    }
}

proc congestion_option {congestion} {
    return [expr {$congestion eq "" ? {} : [list -congestion_report_file $::reports/$congestion]}]
}
