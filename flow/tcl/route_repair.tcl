# ==============================================================================
# route_repair.tcl : antenna diodes, global route, repair on its parasitics
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] route_common.tcl]
source [file join [file dirname [info script]] repair_route.tcl]

load_stage 8_cts 0
set_routed_parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [concat [env_list DONT_USE_CELLS] [env_list REPAIR_DONT_USE_CELLS]]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Antenna diodes at the macros
# ------------------------------------------------------------------------------

# The kit's deck counts a macro pin's gate without the driver that only a
# higher metal joins, so each macro input and each gate that a macro drives
# gets a diode beside it. Tie nets stay short and clock pins keep their
# tree, so both are left alone.
proc driven_by_tie {net} {
    set ties [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $ties} {
            return 1
        }
    }
    return 0
}

proc add_diode {net x y} {
    set block [ord::get_db_block]
    set name antenna_macro_[incr ::diode_count]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ANTENNA_CELL)] $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set ::diode_count 0
set keepout [dbu $::env(PIN_KEEPOUT_UM)]
set row [dbu $::row_height]
foreach macro [all_macros] {
    set box [$macro getBBox]
    set north [expr {[pin_side [$macro getOrient]] eq "north"}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            if {[driven_by_tie $net]} continue
            lassign [$iterm getAvgXY] found x y
            if {$north} {
                add_diode $net $x [expr {[$box yMax] + $keepout}]
            } else {
                add_diode $net $x [expr {[$box yMin] - $keepout - $row}]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "Antenna diodes at the macros: $::diode_count"
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement with the antenna diodes is not legal: $message"
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set text [route_globally route_congestion.rpt route_global.rpt]

# Detours around a congested route would mislead the repair
set overflow [total_overflow $text]
set ::route_overflow $overflow
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
    flow_fail "global route has $overflow overflows, more than $::env(GRT_OVERFLOW_LIMIT)"
}

estimate_parasitics -global_routing
write_report route_before_repair.rpt [timing_summary]

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

begin_route_repair
repair_design -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)
finish_route_repair

estimate_parasitics -global_routing
begin_route_repair
# Sizing, swaps and cloning only. The buffering move strings buffers into
# chains; removing buffers inside the router's incremental mode stopped it
# (GRT-0228 and GRT-0229, usage 65535, and a crash in removeNet; run R8).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_NS) -skip_pin_swap -skip_buffer_removal \
    -sequence sizeup,swap,clone
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_NS)
finish_route_repair

# Legalizing the cells that the timing repair enlarged moved others by up to
# 126 um in run R18, and the nets that they left long went over the slew
# limit by up to 2.1 ns (u_frame's clearing count into u_ring; -5.653 ns at
# u_frame.ring_clearing), with no electrical repair after them
estimate_parasitics -global_routing
begin_route_repair
repair_design -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)
finish_route_repair route_congestion_repaired.rpt

# ------------------------------------------------------------------------------
# Antennas on the global routes
# ------------------------------------------------------------------------------

# The diodes and jumpers move the routes of the nets they mend; the timing
# repair on the routes that result follows in global_repair.tcl

# On ec_cut the incremental route after the diodes stopped with GRT-0232
# on seven gcells of lane 1's band, one track over each (run R24's first
# route stage); the detailed route takes such overflow
set congestion [expr {$::outline in $::env(ANTENNA_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN_PCT) {*}$congestion
global_connect
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement after global-route repair is not legal: $message"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
write_report route_timing.rpt [timing_summary]

save_stage 9_grt
