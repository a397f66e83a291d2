# ==============================================================================
# handoff_timing.tcl : Liberty model of one mode at one corner
# ==============================================================================

# One corner a session: with several loaded, the fast model takes the slow
# corner's delays and hides its hold misses.

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set mode   $::env(MODE)
set views  $::env(VIEW_DIR)
set name   estuary_ec_${mode}_$corner

# ------------------------------------------------------------------------------
# Kit views of the corner
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_list MACRO_LEFS] {
    read_lef $lef
}
switch $corner {
    slow    { set libraries [concat $::env(LIB_SLOW) [env_list MACRO_LIBS_SLOW]] }
    typical { set libraries [concat $::env(LIB_TYP) [env_list MACRO_LIBS_TYP]] }
    fast    { set libraries [concat $::env(LIB_FAST) [env_list MACRO_LIBS_FAST]] }
    default { flow_fail "unknown corner $corner" }
}
foreach lib $libraries {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Routed block
# ------------------------------------------------------------------------------

read_db $::stage_dir/final.odb
read_spef $views/estuary_ec_$corner.spef

# FLOW_SDC is the sign-off SDC without set_driving_cell here, because
# write_timing_model adds the clock port's driver to every arc
set sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name $name -cell_name estuary_ec $views/$name.lib.part

set handle [open $views/$name.lib.part]
set text [read $handle]
close $handle
set handle [open $views/$name.lib w]
puts $handle "/* $name.lib : timing model of $::outline, written by make handoff (flow/tcl/handoff_timing.tcl) */"
puts -nonewline $handle $text
close $handle
file delete $views/$name.lib.part

# ------------------------------------------------------------------------------
# Integration constraints
# ------------------------------------------------------------------------------

# The constraints as the timer holds them, with each port delay moved from
# its register clock pin to the clk pin. The pin's arrival is taken as the
# timer takes it there: late for an input's -max and an output's -min, early
# for the others.
proc clock_arrival {name side} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        flow_fail "no pin $name for a port delay's reference"
    }
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        flow_fail "$name has no clock arrival"
    }
    return $arrival
}

set written $views/$name.written.sdc
write_sdc -no_timestamp -digits 4 $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle
file delete $written

set moved 0
set output {}
lappend output "# ${mode}_${corner}_integration.sdc : estuary_ec ports seen from the clk pin, $::outline, written by make handoff"
lappend output "# (flow/tcl/handoff_timing.tcl); port delays count from the clock edge at the clk pin"
set pattern {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
foreach line $lines {
    if {[string match current_design* $line]} continue
    if {[regexp $pattern $line -> command value before pin after]} {
        if {[regexp { -(min|max) } " $before" -> side]} {
            set sides [list $side]
        } else {
            set sides {max min}
        }
        foreach side $sides {
            set late [expr {($side eq "max") == ($command eq "set_input_delay")}]
            set arrival [clock_arrival $pin [expr {$late ? "max" : "min"}]]
            set shifted [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            set options [expr {[llength $sides] == 1 ? $before : "$before-$side "}]
            lappend output [format "%s %.4f %s%s" $command $shifted $options $after]
        }
        incr moved
        continue
    } elseif {[string match *-reference_pin* $line]} {
        flow_fail "unparsed port delay in the written constraints: $line"
    }
    lappend output $line
}
if {$moved == 0} {
    flow_fail "no port delay with a reference pin in the written constraints"
}
set integration $views/${mode}_${corner}_integration.sdc
set handle [open $integration w]
puts $handle [join $output \n]
close $handle

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

sta::redirect_string_begin
puts "mode $mode, corner $corner, parasitics estuary_ec_$corner.spef, constraints [file tail $sdc]"
puts [format "mean clock arrival at the registers %.3f ns, %d port delays moved to the clk pin" [mean_clock_arrival clk] $moved]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_report handoff_${mode}_${corner}.rpt [sta::redirect_string_end]
