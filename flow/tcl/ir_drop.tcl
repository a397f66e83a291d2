# ==============================================================================
# ir_drop.tcl : static drop estimate of the placed grid
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_place
estimate_parasitics -placement

# Vectorless estimate: every signal toggles in one cycle in five, clocks in
# every cycle. Propagated activity overstates the carry-save registers many
# times, so a global figure stands in until the workload gives activity.
# The block's supply pins on TopMetal1 are the sources, as the chip's
# TopMetal2 grid feeds them.
set_power_activity -global -activity 0.2
set lines {}
foreach {net volts} {VDD 1.08 VSS 0.0} {
    utl::teeStringBegin
    analyze_power_grid -net $net -corner slow -source_type STRAPS \
        -voltage_file $::reports/ir_$net.csv
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
        if {[regexp {Worstcase (voltage|IR drop)|Average|Percentage drop|Total power} $line]} {
            lappend lines "$net $line"
        }
    }
}
sta::redirect_string_begin
report_power -corner slow
lappend lines [sta::redirect_string_end]
write_report ir_drop.rpt [join $lines \n]
