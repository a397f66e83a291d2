# ==============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] fences.tcl]

load_stage 5_pdn
set_dont_use [concat [env_list DONT_USE_CELLS] [env_list REPAIR_DONT_USE_CELLS]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------------------
# Read registers at the macro pins
# ------------------------------------------------------------------------------

# A read leaves about 1.15 ns after the macro's clock-to-output, so each
# read-data register stands in front of its pin, beyond the keep-out, on
# one of two rows, and is held there through global placement.
proc place_read_registers {} {
    set keepout [dbu $::env(PIN_KEEPOUT_UM)]
    set row [dbu $::row_height]
    set core_x0 [[[ord::get_db_block] getCoreArea] xMin]
    set site [dbu $::site_width]
    set held {}
    foreach inst [all_macros] {
        set box [$inst getBBox]
        set north [expr {[pin_side [$inst getOrient]] eq "north"}]
        set index 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            foreach load [$net getITerms] {
                set flop [$load getInst]
                if {![$load isInputSignal] || ![is_scan_master [$flop getMaster]]} continue
                set offset [expr {$keepout + ($index % 2 + 1) * $row}]
                if {$north} {
                    set y [expr {[$box yMax] + $offset - $row}]
                } else {
                    set y [expr {[$box yMin] - $offset}]
                }
                set x [expr {$core_x0 + (($x - $core_x0) / $site) * $site}]
                $flop setLocation $x $y
                $flop setPlacementStatus FIRM
                lappend held $flop
                incr index
            }
        }
    }
    puts "Read registers placed at the macro pins: [llength $held]"
    return $held
}

set read_registers [place_read_registers]

# ------------------------------------------------------------------------------
# Tie cells of the macros' constant pins
# ------------------------------------------------------------------------------

# Each constant macro pin got its own tie cell, so some 150 short nets a
# macro would cross the keep-out. Neighbouring pins share a tie cell
# instead, four to a cell: with eight, the slew at the pins passed the
# macros' limit of 0.38 ns. Each tie cell stands in front of its pins, on
# the row beyond the read registers, and is held there through global
# placement: drawn into its unit's fence, it left its pins far behind.
proc share_macro_ties {} {
    set share 4
    set removed 0
    set held {}
    set keepout [dbu $::env(PIN_KEEPOUT_UM)]
    set row [dbu $::row_height]
    set core_x0 [[[ord::get_db_block] getCoreArea] xMin]
    set site [dbu $::site_width]
    foreach inst [all_macros] {
        set box [$inst getBBox]
        if {[pin_side [$inst getOrient]] eq "north"} {
            set tie_y [expr {[$box yMax] + $keepout + 2 * $row}]
        } else {
            set tie_y [expr {[$box yMin] - $keepout - 3 * $row}]
        }
        set pins {lo {} hi {}}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} continue
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$master getName] eq [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
                    dict lappend pins lo [list [lindex [$iterm getAvgXY] 1] $iterm]
                } elseif {[$master getName] eq [lindex $::env(TIEHI_CELL_AND_PORT) 0]} {
                    dict lappend pins hi [list [lindex [$iterm getAvgXY] 1] $iterm]
                }
            }
        }
        foreach level {lo hi} {
            set sorted [lsort -integer -index 0 [dict get $pins $level]]
            for {set first 0} {$first < [llength $sorted]} {incr first $share} {
                set group [lrange $sorted $first [expr {$first + $share - 1}]]
                set shared [[lindex $group 0 1] getNet]
                set sum_x 0
                foreach item $group {
                    incr sum_x [lindex [[lindex $item 1] getAvgXY] 1]
                }
                set x [expr {$sum_x / [llength $group]}]
                set x [expr {$core_x0 + (($x - $core_x0) / $site) * $site}]
                foreach iterm [$shared getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set tie [$iterm getInst]
                        $tie setLocation $x $tie_y
                        $tie setPlacementStatus FIRM
                        lappend held $tie
                    }
                }
                foreach item [lrange $group 1 end] {
                    set iterm [lindex $item 1]
                    set net [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $shared
                    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
                        odb::dbNet_destroy $net
                        incr removed
                    }
                }
            }
        }
    }
    puts "Tie cells removed at the macros: $removed"
    return $held
}

set macro_ties [share_macro_ties]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Timing-driven placement stays off on this kit while scan flip-flops are
# in the netlist; setup is repaired once the clock tree is built.
#
# The target density bounds the density at which each unit is packed. At
# the densest band's budget over both outlines (0.886) the lanes' product
# logic routed at 0.87 in 20 um bins, and the detailed route's violations
# gathered there (run R16). The target is therefore PLACE_DENSITY, or this
# outline's densest band plus a margin where its budget needs more.
# Padding reserves the allowance beside each cell for the repair buffers
# and resized cells that come later; it is taken off again before
# legalization.
set allowance [expr {$::env(REPAIR_ALLOWANCE_PCT) / 100.0}]
set densest 0.0
foreach row [density_budget] {
    set densest [expr {max($densest, [lindex $row 3] * (1.0 + $allowance))}]
}
set density [expr {min(0.95, max($::env(PLACE_DENSITY), $densest + $::env(PLACE_DENSITY_MARGIN)))}]
set cell_width 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set cell_width [expr {$cell_width + [microns [[$inst getMaster] getWidth]]}]
    incr cell_count
}
set padding [expr {max(0, round($allowance * $cell_width / $cell_count / $::site_width / 2.0))}]
puts [format "Placement density %.3f (densest band %.3f), padding %d sites a side" $density $densest $padding]

set arguments [list -density $density -pad_left $padding -pad_right $padding]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend arguments -routability_driven
    if {$::env(GPL_ROUTABILITY_USE_GRT)} {
        # The placer's congestion from the global router, on the route
        # stage's layers and adjustments, in place of its own estimate
        source [file join [file dirname [info script]] route_common.tcl]
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        set_layer_adjustments
        lappend arguments -routability_use_grt
    }
}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend arguments -timing_driven
}
# Each unit stays in its band, so that only the nets between units cross
# the macro rows. Without the fences the placer spread the transform and
# the sequencer over all three bands (run R8), and their routes detoured
# through the channels.
create_fences
# The placer counts every blockage against every region's capacity. On
# the outlines named in PLACE_LIFT_BLOCKAGES the keep-outs and channels
# leave the database while global placement runs, so that each band's
# macros count in its region. Only the channels return: restored, the
# keep-outs made legalization push their cells into rows packed full
# along the macros' pin edges (trial E61).
set lifted {}
if {$::outline in $::env(PLACE_LIFT_BLOCKAGES)} {
    set lifted [lift_blockages]
}
macros_join_fences $padding $::env(PLACE_REGION_UTILIZATION)
global_placement {*}$arguments
restore_blockages [lsearch -all -inline -index 4 $lifted 1]
set cell_band [dict create]
foreach group [[ord::get_db_block] getGroups] {
    regsub {^band_} [$group getName] {} side
    foreach inst [$group getInsts] {
        dict set cell_band [$inst getName] $side
    }
}
remove_fences

# ------------------------------------------------------------------------------
# Cells over the macros (PLACE_CELLS_OFF_MACROS, trial E54)
# ------------------------------------------------------------------------------

# Where a band's macros stay out of its group (macros_join_fences), the
# placer takes the macros inside the region's box as free area and leaves
# cells over them: 4,735 in R20, before the macros counted, about 900 over
# each weight memory, which legalization packed in front of the pins,
# where R20's detailed route stalled (runs/r21_cells_over_macros.rst).
# With the macros counted, 3 cells stand over them on ec_full (run R22),
# and 1,041 on ec_cut, whose centre macros stay out. With
# PLACE_CELLS_OFF_MACROS at 1, each such cell goes to the nearest point of
# its own band, an incremental pass without the regions, in which the
# macros count, spreads them, with blockages over what no band covers (the
# inner rows' channels among it: filled in trial E44, they made the global
# route detour), every cell that the pass left outside its band goes back
# to the nearest point of it (trial E52: cells crossed u_err), and the
# cells are legalized inside the fences (trial E53: the cells moved back
# took free rows beyond the macros).
proc move_into_band {inst} {
    if {![dict exists $::cell_band [$inst getName]]} {
        return
    }
    set side [dict get $::cell_band [$inst getName]]
    set box [$inst getBBox]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set w [microns [$box getDX]]
    set h [microns [$box getDY]]
    set best ""
    foreach b [dict get $::band_boxes $side] {
        lassign $b bx0 by0 bx1 by1
        if {$bx1 - $bx0 < $w || $by1 - $by0 < $h} continue
        set nx [expr {min(max($x, $bx0), $bx1 - $w)}]
        set ny [expr {min(max($y, $by0), $by1 - $h)}]
        set d [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $nx $ny]
        }
    }
    if {$best ne ""} {
        $inst setLocation [dbu [lindex $best 1]] [dbu [lindex $best 2]]
    }
}

# Cells whose centre lies over a macro; with MOVE, each goes into its band
proc cells_over_macros {move} {
    set boxes [lmap macro [all_macros] {$macro getBBox}]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach macro $boxes {
            if {$x >= [$macro xMin] && $x < [$macro xMax] && $y >= [$macro yMin] && $y < [$macro yMax]} {
                if {$move} {
                    move_into_band $inst
                }
                incr count
                break
            }
        }
    }
    return $count
}

set band_boxes [fence_boxes [outline_geometry]]
set over [cells_over_macros $::env(PLACE_CELLS_OFF_MACROS)]
puts "Cells over the macros after global placement: $over"
if {$over && $::env(PLACE_CELLS_OFF_MACROS)} {
    set blockages [lmap b [outside_fences [outline_geometry]] {create_blockage -region $b}]
    # The incremental mode runs only with an unplaced cell: one fill cell,
    # removed again after the pass
    set marker [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_fill_1] spread_marker]
    global_placement -incremental -density $density -pad_left $padding -pad_right $padding
    odb::dbInst_destroy $marker
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    puts "Cells over the macros after the incremental pass: [cells_over_macros 0]"
    set outside 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        if {![dict exists $::cell_band [$inst getName]]} continue
        set boxes [dict get $band_boxes [dict get $::cell_band [$inst getName]]]
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set inside 0
        foreach b $boxes {
            lassign $b bx0 by0 bx1 by1
            if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            move_into_band $inst
            incr outside
        }
    }
    puts "Cells moved back into their band: $outside"
    create_fences
    detailed_placement
    remove_fences
}

# No repair buffer behind the weight memories, between them and the core's
# edge: its nets would go round the memory, which blocks Metal1 to Metal4.
# The fences keep the units out of these strips; as blockages they would
# count against every region's capacity.
lassign [dict get [outline_geometry] core] core_x0 core_y0 core_x1 core_y1
foreach role {wgt0_i wgt0_q wgt1_i wgt1_q} {
    set box [[role_macro $role] getBBox]
    set x0 [expr {[microns [$box xMin]] - $::env(HALO_UM)}]
    set x1 [expr {[microns [$box xMax]] + $::env(HALO_UM)}]
    if {[pin_side [[role_macro $role] getOrient]] eq "north"} {
        create_blockage -region [list $x0 $core_y0 $x1 [microns [$box yMin]]]
    } else {
        create_blockage -region [list $x0 [microns [$box yMax]] $x1 $core_y1]
    }
}
foreach inst [concat $read_registers $macro_ties] {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Scan chains and port buffers
# ------------------------------------------------------------------------------

stitch_scan_chains

# A buffer at each port that switches
buffer_ports

# ------------------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------------------

# Second pass on legal positions: legalization moves buffers out of the
# keep-outs and halos where the first pass may put them
foreach pass {first second} {
    estimate_parasitics -placement
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH_UM) \
        -slew_margin $::env(REPAIR_MARGIN_PCT) -cap_margin $::env(REPAIR_MARGIN_PCT)
    detailed_placement
}
optimize_mirroring

# Setup repair on legal positions, ahead of the clock tree
estimate_parasitics -placement
repair_setup placement
detailed_placement

# Supplies of the new buffers
global_connect
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement is not legal: $message"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

sta::redirect_string_begin
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
write_report place_timing.rpt [sta::redirect_string_end]

save_stage 6_place
