# ==============================================================================
# final.tcl : final database, DEF for stream-out, extracted parasitics
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 12_eco 0

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        flow_fail "grid of $net: $message"
    }
}
if {[catch {check_placement -verbose} message]} {
    flow_fail "final placement is not legal: $message"
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Written ahead of extraction, so that they hold the wiring as the router
# left it (a database written after extract_parasitics failed the minimum-area
# rule on Metal2 to Metal4 in a trial)
write_def $::stage_dir/final.def
write_verilog $::stage_dir/final.v
save_stage final

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::stage_dir/final.spef
