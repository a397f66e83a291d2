# ==============================================================================
# eco.tcl : bounded repair on the routed layout, incremental route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] detail_common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# One round: the routed stage ECO_IN, with its extraction ECO_IN.spef, goes
# to the stage ECO_OUT, whose name also heads the round's reports. make
# runs two rounds, 10_drt to 11_eco and 11_eco to 12_eco.
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
load_stage $stage_in 0

# At 0 the routed layout goes on unchanged, so that a layout whose repair
# has not converged can still be signed off as routed
if {!$::env(ECO_REPAIR)} {
    puts "Repair on the routed layout is off (ECO_REPAIR = 0)"
    write_report $stage_out.rpt "repair off"
    save_stage $stage_out
    exit
}
set start [clock seconds]
set_dont_use [concat [env_list DONT_USE_CELLS] [env_list REPAIR_DONT_USE_CELLS]]
set ::clock_tree_built 1
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of one corner
proc corner_slack {corner side} {
    set worst 0.0
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
    }
    return [format "%8.3f %10.3f %6d" $worst $total $count]
}

proc limit_violations {corner check} {
    sta::redirect_string_begin
    report_check_types -scenes $corner -violators -no_line_splits -$check
    return [regexp -all -line {VIOLATED\)?\s*$} [sta::redirect_string_end]]
}

# Pins over a limit at one corner
proc limit_pins {corner check} {
    sta::redirect_string_begin
    report_check_types -scenes $corner -violators -no_line_splits -$check
    set pins {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^\s*(\S+)\s.*VIOLATED\)?\s*$} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# The driver of a pin's net goes to the next drive strength of its cell
# that the flow may use, until its pins meet their limits; a driver with no
# stronger cell gets a buffer of ECO_DESIGN_BUFFER before all its loads
proc strengthen_driver {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "Electrical: $name is no pin, left"
        return
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} return
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} {
            set driver $candidate
        }
    }
    if {$driver eq ""} {
        puts "Electrical: the net of $name has no driving pin, left"
        return
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set dont_use [concat [env_list DONT_USE_CELLS] [env_list REPAIR_DONT_USE_CELLS]]
    set from [[$inst getMaster] getName]
    while {[regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> base size]} {
        set stronger ""
        foreach next {2 4 8 16} {
            if {$next <= $size} continue
            set master [[ord::get_db] findMaster ${base}_$next]
            if {$master ne "NULL" && "${base}_$next" ni $dont_use} {
                set stronger ${base}_$next
                break
            }
        }
        if {$stronger eq ""} break
        replace_cell [$inst getName] $stronger
        if {![pin_over_limit $driver] && ![pin_over_limit $pin]} break
    }
    set to [[$inst getMaster] getName]
    if {$to ne $from} {
        puts "Electrical: [get_full_name $driver] $from -> $to"
    }
    if {![pin_over_limit $driver] && ![pin_over_limit $pin]} return
    set loads {}
    foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] ne "output"} {
            lappend loads $candidate
        }
    }
    set box [$inst getBBox]
    insert_buffer -buffer_cell $::env(ECO_DESIGN_BUFFER) -load_pins $loads \
        -location [list [microns [$box xMin]] [microns [$box yMin]]] \
        -buffer_name eco_drive -net_name eco_drive_net
    puts "Electrical: a buffer for the [llength $loads] loads of [get_full_name $driver] ($to)"
}

# 1 where a pin is over its slew or capacitance limit at either corner
proc pin_over_limit {pin} {
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -scenes $corner -violators -no_line_splits -max_slew -max_capacitance
        set text [sta::redirect_string_end]
        if {[string first "[get_full_name $pin] " $text] >= 0} {
            return 1
        }
    }
    return 0
}

proc eco_figures {} {
    set lines [list [format "%-22s %8s %10s %6s" check wns tns count]]
    foreach {name corner side} {setup_slow slow max hold_fast fast min hold_slow slow min} {
        lappend lines [format "%-22s %s" $name [corner_slack $corner $side]]
    }
    foreach corner {slow fast} {
        foreach check {max_slew max_capacitance max_fanout} {
            lappend lines [format "%-22s %26d" ${check}_$corner [limit_violations $corner $check]]
        }
    }
    return [join $lines \n]
}

# Pins of every signal net, with the master, place and orientation of
# each instance on it
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                               [$inst getOrient] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

proc changed_instances {masters} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
            incr changed
        }
    }
    return $changed
}

# ------------------------------------------------------------------------------
# Parasitics of each corner
# ------------------------------------------------------------------------------

# The rules give one nominal model. Sign-off scales its capacitance by 1.12
# at the slow corner and 0.88 at the fast one, which the SPEF's unit of
# capacitance carries here too. With no estimate set, the resizer times
# the nets it makes without wire (EST-0027), since an estimate made
# before read_spef stops it with EST-0104 (inconsistent parasitics state).
set file [open $::stage_dir/$stage_in.spef]
set nominal [read $file]
close $file
foreach corner {slow fast} {
    set scale $::env(ECO_CAP_SCALE_[string toupper $corner])
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
        flow_fail "$stage_in.spef gives no capacitance unit of 1 PF"
    }
    set file [open $::stage_dir/${stage_out}_$corner.spef w]
    puts -nonewline $file $text
    close $file
    read_spef -corner $corner $::stage_dir/${stage_out}_$corner.spef
}
unset nominal text

# The constraints come after the parasitics, as in sign-off: the port
# budgets count from the register whose clock arrives nearest the mean
# (at_mean_arrival), which the routed parasitics choose. Read before them,
# they took another register on R22's layout, and the hold from rx_valid
# to u_frame.first_valid read +0.03 ns here against -0.008 ns at sign-off.
read_constraints
set_propagated_clock [all_clocks]

set figures_before [eco_figures]
write_report ${stage_out}_before.rpt "$figures_before\n\n[timing_summary]"
set antennas_before [antenna_violations ${stage_out}_antenna_before.rpt]

# ------------------------------------------------------------------------------
# Layout before the repair
# ------------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
}
set before [net_pins]

remove_fillers

# The tree's nets carry the builder's non-default rule. The incremental
# route turned it off for some of them and then stopped in its maze router
# with GRT-0183 (heap underflow) on the nets of the new buffers (run R12):
# the rule is taken off every net first. Their wires are kept, and the
# sign-off decks check the spacing they were drawn with.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Non-default rules taken off: $ndr_nets nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_layer_adjustments
global_route -start_incremental

# ------------------------------------------------------------------------------
# Registers' clock arrivals
# ------------------------------------------------------------------------------

# Ahead of the other repairs, so that they time the clocks as changed
# (clock_balance.tcl)
set clock_lines [balance_register_clocks]
set clock_cells [changed_instances $masters]

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

# No wire-length limit: the routed wires are what they are, and in run R12
# the limit alone buffered 75 nets that met every check
set design_pins 0
foreach corner {slow fast} {
    foreach check {max_slew max_capacitance max_fanout} {
        set design_pins [expr {max($design_pins, [limit_violations $corner $check])}]
    }
}
if {$design_pins > $::env(ECO_DESIGN_PINS)} {
    puts "Electrical repair skipped: $design_pins pins over a limit, more than ECO_DESIGN_PINS"
} else {
    repair_design -slew_margin $::env(ECO_DESIGN_MARGIN_PCT) -cap_margin $::env(ECO_DESIGN_MARGIN_PCT)
    # The resizer times the routed nets without their wire (EST-0027, see
    # above), so it passes drivers that the extraction puts over a limit:
    # on R22's layout a flip-flop at 346 fF, a hold delay cell at 305 fF
    # and the driver of u_ring's A_MEN and A_REN at a slew of 0.646 ns.
    # Each such driver is sized up, and one with no stronger cell gets a
    # buffer for its loads.
    foreach corner {slow fast} {
        foreach check {max_capacitance max_slew} {
            foreach pin [limit_pins $corner $check] {
                strengthen_driver $pin
            }
        }
    }
}
set design_cells [expr {[changed_instances $masters] - $clock_cells}]

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# The worst ECO_SETUP_ENDPOINTS endpoints, sizing first, one change a pass.
# ECO_SETUP_CELLS caps the resizer's iterations, not its changes: at 60 it
# resized 45 cells on R12's ec_full, and at 20 it resized 16.
set setup_endpoints [sta::endpoint_violation_count max]
if {$setup_endpoints > 0} {
    set percent [expr {min(100.0, 100.0 * $::env(ECO_SETUP_ENDPOINTS) / $setup_endpoints)}]
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -sequence $::env(ECO_SETUP_SEQUENCE) \
        -repair_tns $percent -max_iterations $::env(ECO_SETUP_CELLS) -max_repairs_per_pass 1 \
        -skip_pin_swap -skip_buffer_removal -skip_last_gasp
}
set setup_cells [expr {[changed_instances $masters] - $clock_cells - $design_cells}]

# ------------------------------------------------------------------------------
# Hold, a delay cell before each failing endpoint
# ------------------------------------------------------------------------------

# Each endpoint that misses the margin at either corner gets the smallest
# cell of ECO_HOLD_CELLS that mends it, placed at its own instance. An
# endpoint with less setup slack than ECO_HOLD_SETUP_MARGIN_NS gets none,
# and a larger cell is taken only while that margin holds. No buffer is
# removed again, because removal inside the incremental route stops it
# (GRT-0228, run R8).
set hold_margin $::env(ECO_HOLD_MARGIN_NS)
set setup_floor $::env(ECO_HOLD_SETUP_MARGIN_NS)
set hold_cells [env_list ECO_HOLD_CELLS]
set hold_buffers 0
set hold_left 0
set hold_setup_short 0
# Path ends go stale once the netlist changes, so their pins are taken first
set pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -sort_by_slack \
                      -group_path_count $::env(ECO_HOLD_ENDPOINTS) -endpoint_path_count 1] {
    lappend pins [get_property $path_end endpoint]
}
foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_margin} continue
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $setup_floor} {
        puts "Hold at [get_full_name $pin] left: slack [format %.3f $slack]"
        incr hold_left
        continue
    }
    # At the pin, not at the instance's origin: at a memory's corner, up to
    # 785 um from its data pin, the delay cell's wire put the pin over its
    # slew limit (u_state.u_macro A_DIN[23], 0.765 ns against 0.595, on
    # R22's layout)
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set buffer [get_full_name [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
        -location [list [microns $x] [microns $y]] \
        -buffer_name eco_hold -net_name eco_hold_net]]
    incr hold_buffers
    set chosen [lindex $hold_cells 0]
    foreach cell [lrange $hold_cells 1 end] {
        if {[get_property $pin slack_min] >= $hold_margin} break
        replace_cell $buffer $cell
        if {[get_property $pin slack_max] < $setup_floor} {
            replace_cell $buffer $chosen
            break
        }
        set chosen $cell
    }
    if {[get_property $pin slack_max] < $setup_floor} {
        incr hold_setup_short
    }
    if {[get_property $pin slack_min] < $hold_margin} {
        incr hold_left
    }
}
puts "Hold: $hold_buffers delay cells, $hold_left endpoints under the margin, $hold_setup_short short of setup margin"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only new and resized cells move, so that the other nets keep their wires
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $inst]} continue
    if {[dict get $masters $inst] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement after the routed repair is not legal: $message"
}
set figures_repaired [eco_figures]
write_report ${stage_out}_repaired.rpt $figures_repaired

# ------------------------------------------------------------------------------
# Incremental global route
# ------------------------------------------------------------------------------

set touched {}
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend touched [$block findNet $name]
}
puts "Nets to route again: [llength $touched]"
if {[llength $touched] > $::env(ECO_MAX_NETS)} {
    flow_fail "the repair touched [llength $touched] nets, more than ECO_MAX_NETS ($::env(ECO_MAX_NETS))"
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::reports/${stage_out}_congestion.rpt

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------

filler_placement [env_list FILL_CELLS]
global_connect
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement with fill after the routed repair is not legal: $message"
}
set_thread_count $::env(DRT_THREADS)

# A round that changed no net keeps the routed wires as they are
set access_round 0
if {![llength $touched]} {
    puts "No net changed: the detailed route is skipped"
    lassign [list 0 "none (no net changed)" $antennas_before] round violations antennas
} else {
    # The router can stop in pin access with DRT-1231 on a pin of a net that
    # the repair did not touch. That net's wires are taken out too and the
    # route runs again, up to ECO_ACCESS_ROUNDS times.
    # route_once keeps the router's text in a tee, which the error leaves open
    while {[catch {route_with_antennas $stage_out} result]} {
        if {[catch {utl::teeStringEnd} text]} {
            set text ""
        }
        set access_nets {}
        foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $text] {
            foreach token [regexp -all -inline {\S+/\S+} $line] {
                set slash [string last / $token]
                set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
                if {$inst eq "NULL"} continue
                set iterm [$inst findITerm [string trimright [string range $token [expr {$slash + 1}] end] ".,;:()"]]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend access_nets [$iterm getNet]
                }
            }
        }
        if {![llength $access_nets] || $access_round >= $::env(ECO_ACCESS_ROUNDS)} {
            flow_fail "detailed route after the routed repair: $result"
        }
        incr access_round
        set access_nets [lsort -unique $access_nets]
        puts "DRT-1231 on [llength $access_nets] nets: their wires are taken out and the route runs again"
        foreach net $access_nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    lassign $result round violations antennas
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_report $stage_out.rpt [join [list \
    "before the repair, on the extraction of $stage_in scaled for each corner" \
    $figures_before \
    [format "%-22s %26d" antenna_nets $antennas_before] \
    "" \
    "after the repair and legalization, before routing" \
    $figures_repaired \
    "" \
    {*}[lmap line $clock_lines {string cat "clock_balance       " $line}] \
    "cells_clock         $clock_cells" \
    "cells_electrical    $design_cells" \
    "cells_setup         $setup_cells" \
    "hold_delay_cells    $hold_buffers" \
    "hold_endpoints_left $hold_left" \
    "hold_setup_short    $hold_setup_short" \
    "nets_rerouted       [llength $touched]" \
    "access_rounds       $access_round" \
    "routing_rounds      $round" \
    "drc_violations      $violations" \
    "antenna_nets        $antennas" \
    "minutes             [expr {([clock seconds] - $start) / 60}]"] \n]

save_stage $stage_out
