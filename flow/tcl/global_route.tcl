# ==============================================================================
# global_route.tcl : global route, congestion and timing after placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_place

source [file join [file dirname [info script]] route_common.tcl]

route_globally congestion.rpt global_route.rpt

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
