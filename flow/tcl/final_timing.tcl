# ==============================================================================
# final_timing.tcl : routed timing of one mode at one corner
# ==============================================================================

# One corner a session, as sign-off reads it: with both loaded, a clock's
# latency would mix them.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set mode   $::env(MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_list MACRO_LEFS] {
    read_lef $lef
}
if {$corner eq "slow"} {
    read_liberty $::env(LIB_SLOW)
    set libraries [env_list MACRO_LIBS_SLOW]
} else {
    read_liberty $::env(LIB_FAST)
    set libraries [env_list MACRO_LIBS_FAST]
}
foreach lib $libraries {
    read_liberty $lib
}
read_db $::stage_dir/final.odb
read_spef $::stage_dir/final.spef

set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc [file normalize constraints/$mode.sdc]} message]
set text [utl::teeStringEnd]
if {$failed} {
    flow_fail "constraints/$mode.sdc: $message"
}
if {[regexp -line {^\[(WARNING|ERROR) (STA|ORD)-\d+\].*$} $text line]} {
    flow_fail "constraints/$mode.sdc: $line"
}

sta::redirect_string_begin
puts "mode $mode, corner $corner, parasitics from final.spef"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
write_report timing_${mode}_${corner}.rpt [sta::redirect_string_end]
