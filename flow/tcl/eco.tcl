# ==============================================================================
# eco.tcl : repair on extracted parasitics, then incremental route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] detail_common.tcl]

load_stage 10_drt 0

# At 0 the routed layout goes on unchanged, so that a layout whose repair
# has not converged can still be signed off as routed
if {!$::env(ECO_REPAIR)} {
    puts "Repair on the routed layout is off (ECO_REPAIR = 0)"
    write_report eco.rpt "repair off"
    save_stage 11_eco
    exit
}
set_dont_use [concat [env_list DONT_USE_CELLS] [env_list REPAIR_DONT_USE_CELLS]]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The extraction is nominal, as the rules give one model; sign-off's slow
# and fast corners take about 11% more and less, so the margins of this
# stage are wider than those of the earlier ones
foreach corner {slow fast} {
    read_spef -corner $corner $::stage_dir/10_drt.spef
}
write_report eco_before.rpt [timing_summary]

# ------------------------------------------------------------------------------
# Pins of every net before the repair
# ------------------------------------------------------------------------------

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

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
}
set before [net_pins]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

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
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) \
    -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)
# No buffer is removed inside incremental routing (GRT-0228, run R8)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -skip_pin_swap -skip_buffer_removal \
    -sequence sizeup,swap,clone,buffer
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_NS)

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

set changed 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "Nets to route again: $changed"
global_route -end_incremental -congestion_report_file $::reports/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------

filler_placement [env_list FILL_CELLS]
global_connect
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement with fill after the routed repair is not legal: $message"
}
set_thread_count $::env(DRT_THREADS)
lassign [route_with_antennas eco] round violations antennas

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_report eco.rpt [join [list \
    "nets_rerouted       $changed" \
    "routing_rounds      $round" \
    "drc_violations      $violations" \
    "antenna_nets        $antennas"] \n]

save_stage 11_eco
