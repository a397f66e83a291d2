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

# Capacitance of the signal layers for estimates on global routes. The
# platform's values (setRC.tcl) underestimate the long nets of this block:
# on ec_full of run R12, nets of more than 20 fF at global route carried
# 17 to 23% more once routed and extracted, and nets of 5 to 20 fF 9% less
# (tools/spef_compare.py). Sign-off's slow corner adds 12% to the
# extraction and its fast corner takes 12% off, so the slow corner gets
# 1.2 x 1.12 and the fast corner, where hold paths run on short nets,
# 0.91 x 0.88. Resistance stays the platform's, which is above the
# extraction's on nets of more than 100 fF.
proc set_routed_parasitics {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $file]
    close $file
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set pattern "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)\\s*$"
        if {![regexp -line $pattern $text -> resistance capacitance]} {
            flow_fail "setRC.tcl gives no resistance and capacitance for $layer"
        }
        foreach corner {slow fast} {
            set scale $::env(GRT_CAP_SCALE_[string toupper $corner])
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
    }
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
