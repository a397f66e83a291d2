# ==============================================================================
# global_route.tcl : global route, congestion and timing after placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_place

# Metal2 crowds at the cells' pins; lighter use of it shortens detailed routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

pin_access
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::reports/congestion.rpt
set text [utl::teeStringEnd]

# Usage table and overflow
set summary {}
set keep 0
foreach line [split $text \n] {
    if {[string match "*Layer*Resource*" $line]} {
        set keep 1
    }
    if {$keep} {
        lappend summary $line
    }
    if {$keep && [string match "Total*" $line]} {
        set keep 0
    }
}
regexp -line {^\[INFO GRT-\d+\] Total wirelength: .*$} $text wirelength
lappend summary [expr {[info exists wirelength] ? $wirelength : "no wirelength reported"}]
write_report global_route.rpt [join $summary \n]

# Timing on the routes' parasitics
estimate_parasitics -global_routing
sta::redirect_string_begin
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
write_report global_route_timing.rpt [sta::redirect_string_end]

write_guides $::stage_dir/7_grt.guide
save_stage 7_grt
