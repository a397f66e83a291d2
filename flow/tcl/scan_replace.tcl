# ==============================================================================
# scan_replace.tcl : flip-flops swapped for their scan twins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_pins 0

# The swap crashes on this kit once the power grid exists, so it runs here.
# Chains are stitched by location after global placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_scan_master $master]} {
        incr scan
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
write_report scan_replace.rpt "scan_flops $scan\nplain_flops [llength $plain]\n[join $plain \n]"
if {[llength $plain]} {
    flow_fail "[llength $plain] flip-flops have no scan twin"
}

save_stage 4_scan
