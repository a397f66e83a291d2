# ==============================================================================
# fences.tcl : placement regions for the lane and centre bands
# ==============================================================================

# Band of a unit's register or macro, by its instance name
proc unit_band {name} {
    if {[string match u_lane0.* $name]} {
        return south
    } elseif {[string match u_lane1.* $name]} {
        return north
    }
    return centre
}

# Bands of the registers, macros and ports that a cell's logic reads, as a
# sorted list. Registers and macros are their own source.
proc source_bands {inst} {
    if {[dict exists $::sources $inst]} {
        return [dict get $::sources $inst]
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
        set bands [list [unit_band [$inst getName]]]
    } else {
        dict set ::sources $inst {}
        set bands {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getBTerms]]} {
                lappend bands centre
            }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend bands {*}[source_bands [$driver getInst]]
                }
            }
        }
        set bands [lsort -unique $bands]
    }
    dict set ::sources $inst $bands
    return $bands
}

# Band of each cell. A flat netlist keeps unit names on registers only. A
# gate whose logic reads the registers of one band only joins that band, so
# a lane's read multiplexers stay with the lane. A gate that reads several
# bands joins the band of the nearest register or macro input that it
# feeds, found breadth-first back from them. Gates that feed only ports go
# to the centre band. Cells held in place (macros, and the registers and
# tie cells at their pins) join no region.
proc cell_bands {} {
    set ::sources [dict create]
    set band {}
    set front {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[string match u_*.* $name]} {
            dict set band $inst [unit_band $name]
            lappend front $inst
        } elseif {[llength [source_bands $inst]] == 1} {
            dict set band $inst [lindex [source_bands $inst] 0]
        }
    }

    while {[llength $front]} {
        set next {}
        foreach inst $front {
            set side [dict get $band $inst]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    if {[dict exists $band $source]} continue
                    dict set band $source $side
                    lappend next $source
                }
            }
        }
        set front $next
    }

    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            dict unset band $inst
        } elseif {![dict exists $band $inst]} {
            dict set band $inst centre
        }
    }
    return $band
}

# Boxes of a band between two macro rows, in microns: the span between the
# lower row's highest top and the upper row's lowest bottom, with the space
# above each shorter macro below and under each shorter macro above
proc band_boxes {x0 x1 below above} {
    set bottom [tcl::mathfunc::max {*}[lmap m $below {lindex $m 3}]]
    set top [tcl::mathfunc::min {*}[lmap m $above {lindex $m 1}]]
    set boxes [list [list $x0 $bottom $x1 $top]]
    foreach m $below {
        lassign $m mx0 my0 mx1 my1
        if {$my1 < $bottom} {
            lappend boxes [list [expr {max($mx0, $x0)}] $my1 [expr {min($mx1, $x1)}] $bottom]
        }
    }
    foreach m $above {
        lassign $m mx0 my0 mx1 my1
        if {$my0 > $top} {
            lappend boxes [list [expr {max($mx0, $x0)}] $top [expr {min($mx1, $x1)}] $my0]
        }
    }
    return $boxes
}

# The gap between the two weight memories of an edge row faces the lane
# band beside it, from the core's edge (Y0 to Y1)
proc gap_box {row y0 y1} {
    lassign [lsort -real -index 0 $row] west east
    return [list [list [lindex $west 2] $y0 [lindex $east 0] $y1]]
}

# Boxes of the three bands of an outline's geometry. In the full outline
# lane 1's band and its edge row lie above the cut line.
proc fence_boxes {geometry} {
    lassign [dict get $geometry core] x0 y0 x1 y1
    foreach role [dict keys $::macro_roles] {
        lassign [dict get $geometry macros $role] mx my orient width height
        set box($role) [list $mx $my [expr {$mx + $width}] [expr {$my + $height}]]
    }
    set south_row [list $box(wgt0_i) $box(wgt0_q)]
    set lower_row [list $box(ring) $box(hist0) $box(echo)]
    set upper_row [list $box(err) $box(hist1) $box(state)]
    set north_row [list $box(wgt1_i) $box(wgt1_q)]
    return [list \
        south  [concat [band_boxes $x0 $x1 $south_row $lower_row] [gap_box $south_row $y0 [lindex $box(wgt0_i) 3]]] \
        centre [band_boxes $x0 $x1 $lower_row $upper_row] \
        north  [concat [band_boxes $x0 $x1 $upper_row $north_row] [gap_box $north_row [lindex $box(wgt1_i) 1] $y1]]]
}

# Boxes of the core that lie in no band and under no macro (the channels
# of the inner rows, the strips beside and behind the macros), on the
# grid of every box edge
proc outside_fences {geometry} {
    lassign [dict get $geometry core] x0 y0 x1 y1
    set taken [concat {*}[dict values [fence_boxes $geometry]]]
    foreach role [dict keys $::macro_roles] {
        lassign [dict get $geometry macros $role] mx my orient width height
        lappend taken [list $mx $my [expr {$mx + $width}] [expr {$my + $height}]]
    }
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach b $taken {
        lassign $b bx0 by0 bx1 by1
        lappend xs [expr {min(max($bx0, $x0), $x1)}] [expr {min(max($bx1, $x0), $x1)}]
        lappend ys [expr {min(max($by0, $y0), $y1)}] [expr {min(max($by1, $y0), $y1)}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set boxes {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys [expr {$j + 1}]]
        set run {}
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            set xa [lindex $xs $i]
            set xb [lindex $xs [expr {$i + 1}]]
            set cx [expr {($xa + $xb) / 2.0}]
            set cy [expr {($ya + $yb) / 2.0}]
            set covered 0
            foreach b $taken {
                lassign $b bx0 by0 bx1 by1
                if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} {
                    set covered 1
                    break
                }
            }
            if {!$covered && $xb - $xa > 0.01 && $yb - $ya > 0.01} {
                if {[llength $run] && abs([lindex $run 2] - $xa) < 1e-6} {
                    lset run 2 $xb
                } else {
                    if {[llength $run]} {
                        lappend boxes $run
                    }
                    set run [list $xa $ya $xb $yb]
                }
            }
        }
        if {[llength $run]} {
            lappend boxes $run
        }
    }
    return $boxes
}

# Regions for the three bands, with the density budget of each
proc create_fences {} {
    set boxes [fence_boxes [outline_geometry]]
    set block [ord::get_db_block]
    set bands [cell_bands]
    set report {}
    foreach side {south centre north} {
        set region [odb::dbRegion_create $block band_$side]
        $region setRegionType EXCLUSIVE
        foreach b [dict get $boxes $side] {
            lassign $b bx0 by0 bx1 by1
            if {$bx1 - $bx0 < 1 || $by1 - $by0 < 1} continue
            odb::dbBox_create $region [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
            lappend report [format "%-7s %10.2f %10.2f %10.2f %10.2f" $side $bx0 $by0 $bx1 $by1]
        }
        set group($side) [odb::dbGroup_create $region band_$side]
        set area($side) 0.0
        set count($side) 0
    }
    dict for {inst side} $bands {
        $group($side) addInst $inst
        set master [$inst getMaster]
        set area($side) [expr {$area($side) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count($side)
    }
    set allowance [expr {1.0 + $::env(REPAIR_ALLOWANCE_PCT) / 100.0}]
    lappend report [format "%-7s %8s %12s %12s %12s %12s" band cells "cells um2" "budget um2" "free um2" density]
    foreach row [density_budget] {
        lassign $row side budget free density
        lappend report [format "%-7s %8d %12.0f %12.0f %12.0f %12.3f" $side $count($side) $area($side) \
            $budget $free [expr {$density * $allowance}]]
    }
    write_report fences.rpt [join $report \n]
}

# The placer takes a region as the box around its boxes, and counts as
# fixed only the instances of the region's own group, so that without them
# the macros inside the box are free area to it: 4,735 cells stood over
# the macros after run R20's global placement (runs/r21_cells_over_macros.rst).
# Each macro joins the group of the band whose region box holds the largest
# part of it. The placer counts the whole macro against that region, also
# the part outside the box, and every blockage against every region: on
# ec_full band_centre's utilization reads 89% with its four macros and 70%
# without, and its target density goes up to 0.90 (trial E55). With only
# the macros that lie more than half inside a box, 306 cells stood over
# the others and placed slack came out -0.894 ns against E55's -0.072 ns
# (trial E56). On ec_cut the four macros take band_centre's utilization as
# the placer counts it to 122%, and the placer stops (GPL-0301). Where a
# band's cells, widened by PADDING sites a side, would fill more than
# MAX_UTILIZATION of its box less its macros and all blockages, its macros
# stay out of its group. The placer's own count is higher, since it adds
# an area for the pins: band_centre 0.892 against 0.794 here on ec_full,
# 1.220 against 1.075 on ec_cut.
proc macros_join_fences {padding max_utilization} {
    set block [ord::get_db_block]
    set blocked 0.0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        set blocked [expr {$blocked + [microns [expr {[$b xMax] - [$b xMin]}]] * [microns [expr {[$b yMax] - [$b yMin]}]]}]
    }
    set joining [dict create]
    foreach macro [all_macros] {
        set mb [$macro getBBox]
        set best ""
        set best_area 0
        foreach group [$block getGroups] {
            lassign [region_box [$group getRegion]] rx0 ry0 rx1 ry1
            set w [expr {min([$mb xMax], $rx1) - max([$mb xMin], $rx0)}]
            set h [expr {min([$mb yMax], $ry1) - max([$mb yMin], $ry0)}]
            if {$w > 0 && $h > 0 && double($w) * $h > $best_area} {
                set best_area [expr {double($w) * $h}]
                set best $group
            }
        }
        if {$best ne ""} {
            dict lappend joining [$best getName] $macro
        }
    }
    foreach group [$block getGroups] {
        set name [$group getName]
        if {![dict exists $joining $name]} continue
        lassign [region_box [$group getRegion]] rx0 ry0 rx1 ry1
        set free [expr {[microns [expr {$rx1 - $rx0}]] * [microns [expr {$ry1 - $ry0}]] - $blocked}]
        foreach macro [dict get $joining $name] {
            set mb [$macro getBBox]
            set free [expr {$free - [microns [expr {[$mb xMax] - [$mb xMin]}]] * [microns [expr {[$mb yMax] - [$mb yMin]}]]}]
        }
        set cells 0.0
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set width [expr {[microns [$master getWidth]] + 2 * $padding * $::site_width}]
            set cells [expr {$cells + $width * [microns [$master getHeight]]}]
        }
        set utilization [expr {$free > 0 ? $cells / $free : 1e9}]
        set names [lmap macro [dict get $joining $name] {$macro getName}]
        if {$utilization > $max_utilization} {
            puts [format "Macros left out of %s (utilization %.3f with them): %s" $name $utilization $names]
            dict unset joining $name
        } else {
            puts [format "Macros counted in %s (utilization %.3f): %s" $name $utilization $names]
        }
    }
    foreach macro [all_macros] {
        dict for {name macros} $joining {
            if {$macro in $macros} {
                [$block findGroup $name] addInst $macro
            }
        }
    }
}

# Blockages out of the database, as a list to restore them from
proc lift_blockages {} {
    set block [ord::get_db_block]
    set lifted {}
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        lappend lifted [list [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$blockage isSoft] [$blockage getMaxDensity]]
        odb::dbBlockage_destroy $blockage
    }
    puts "Blockages lifted for global placement: [llength $lifted]"
    return $lifted
}

proc restore_blockages {lifted} {
    set block [ord::get_db_block]
    foreach b $lifted {
        lassign $b x0 y0 x1 y1 soft density
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        if {$soft} {
            $blockage setSoft
        }
        if {$density > 0} {
            $blockage setMaxDensity $density
        }
    }
    if {[llength $lifted]} {
        puts "Blockages restored: [llength $lifted]"
    }
}

# Bounding box of a region's boxes, in database units
proc region_box {region} {
    set x0 {}
    foreach b [$region getBoundaries] {
        if {$x0 eq ""} {
            lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$b xMin])}]
            set y0 [expr {min($y0, [$b yMin])}]
            set x1 [expr {max($x1, [$b xMax])}]
            set y1 [expr {max($y1, [$b yMax])}]
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

# The regions guide global placement only. Repair and tree buffers join no
# group, and the legalizer would move them out of every region.
proc remove_fences {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}
