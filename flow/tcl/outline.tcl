# ==============================================================================
# outline.tcl : die, core and macro rows of both outlines
# ==============================================================================

# Both outlines come from the same figures, so every macro and every west,
# east and south pin has one absolute position in both.

source [file join [file dirname [info script]] fences.tcl]

set ::site_width 0.48
set ::row_height 3.78

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        flow_fail "macro master $name is not loaded"
    }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# The ten macros by role: master pattern, instance pattern
set ::macro_roles {
    wgt0_i  {RM_IHPSG13_2P_256x32* *u_lane0*u_wgt_i*}
    wgt0_q  {RM_IHPSG13_2P_256x32* *u_lane0*u_wgt_q*}
    hist0   {RM_IHPSG13_1P_256x32* *u_lane0*u_hist*}
    ring    {RM_IHPSG13_2P_256x32* *u_ring*}
    echo    {RM_IHPSG13_1P_64x64*  *u_echo*}
    err     {RM_IHPSG13_1P_64x64*  *u_err*}
    state   {RM_IHPSG13_1P_64x64*  *u_state*}
    hist1   {RM_IHPSG13_1P_256x32* *u_lane1*u_hist*}
    wgt1_i  {RM_IHPSG13_2P_256x32* *u_lane1*u_wgt_i*}
    wgt1_q  {RM_IHPSG13_2P_256x32* *u_lane1*u_wgt_q*}
}

proc role_macro {role} {
    return [find_macro {*}[dict get $::macro_roles $role]]
}

proc role_size {role} {
    return [master_size [[[role_macro $role] getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Density budget
# ------------------------------------------------------------------------------

# Standard-cell area of each band's units, after scan, as the placed
# netlist will hold it. Computed once from the netlist and kept on the
# block, so that every later stage sizes the bands from the same figures.
proc band_cell_areas {} {
    set block [ord::get_db_block]
    set areas {}
    foreach side {south centre north} {
        set property [odb::dbDoubleProperty_find $block band_cells_$side]
        if {$property eq "NULL"} break
        dict set areas $side [$property getValue]
    }
    if {[dict size $areas] == 3} {
        return $areas
    }

    # A plain flip-flop grows to its scan twin at the scan stage
    set library [ord::get_db]
    set areas [dict create south 0.0 centre 0.0 north 0.0]
    dict for {inst side} [cell_bands] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set twin [$library findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
        if {[$master isSequential] && $twin ne "NULL" && ![is_scan_master $master]} {
            set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        }
        dict set areas $side [expr {[dict get $areas $side] + $area}]
    }
    foreach side {south centre north} {
        odb::dbDoubleProperty_create $block band_cells_$side [dict get $areas $side]
    }
    return $areas
}

# Area of BOX left free by BLOCKERS, boxes in microns that do not overlap
proc free_area {box blockers} {
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach blocker $blockers {
        lassign $blocker bx0 by0 bx1 by1
        set width [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set height [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area - $width * $height}]
        }
    }
    return $area
}

# Area that a placed macro takes from the cells: its halo, the keep-out
# along its pin edge, and for a macro of an edge row the strip behind it
proc macro_blocker {x y orient width height core} {
    lassign $core cx0 cy0 cx1 cy1
    set halo $::env(HALO_UM)
    set keepout [expr {max($halo, $::env(PIN_KEEPOUT_UM))}]
    set x0 [expr {$x - $halo}]
    set x1 [expr {$x + $width + $halo}]
    if {[pin_side $orient] eq "north"} {
        set y0 [expr {$y - $halo}]
        set y1 [expr {$y + $height + $keepout}]
        if {$y0 - $cy0 < $::env(EDGE_ROWS_UM) + $halo + 1} {
            set y0 $cy0
        }
    } else {
        set y0 [expr {$y - $keepout}]
        set y1 [expr {$y + $height + $halo}]
        if {$cy1 - $y1 < $::env(EDGE_ROWS_UM) + $halo + 1} {
            set y1 $cy1
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

# Returns a dict of an outline in microns: die and core boxes, the cut
# line, each macro's lower-left corner and orientation, the two lines that
# split the core into the lane and centre bands, and the span of the
# centre band that both outlines share.
proc outline_geometry {{outline ""}} {
    if {$outline eq ""} {
        set outline $::outline
    }
    set edge    $::env(EDGE_ROWS_UM)
    set channel $::env(EDGE_CHANNEL_UM)
    set margin_x [expr {ceil($::env(CORE_MARGIN_UM) / $::site_width) * $::site_width}]
    set margin   [expr {ceil($::env(CORE_MARGIN_UM) / $::row_height) * $::row_height}]

    # Sizes
    foreach role [dict keys $::macro_roles] {
        lassign [role_size $role] width($role) height($role)
    }
    set macro_area 0.0
    foreach role [dict keys $::macro_roles] {
        set macro_area [expr {$macro_area + $width($role) * $height($role)}]
    }

    # Width: a lane's edge row of three memories and its two channels
    set row_edge [expr {$width(wgt0_i) + $channel + $width(hist0) + $channel + $width(wgt0_q)}]
    set core_width [expr {ceil(($row_edge + 2 * $edge) / $::site_width) * $::site_width}]

    # Height: the full outline at its utilization
    set free_area [expr {$::env(OUTLINE_CELL_AREA_UM2) / $::env(UTILIZATION_FULL)}]
    set core_height [expr {($macro_area + $free_area) / $core_width}]
    set core_height [expr {ceil($core_height / $::row_height) * $::row_height}]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin}]

    # Cut line: the top share of the full die height, in whole rows
    set cut [expr {round($::env(CUT_FRACTION) * $die_height / $::row_height) * $::row_height}]
    set cut_die_height [expr {$die_height - $cut}]
    set cut_core_top [expr {$margin + $core_height - $cut}]
    if {$outline eq "ec_cut"} {
        set height_of_die $cut_die_height
    } else {
        set height_of_die $die_height
    }
    set core_top [expr {$height_of_die - $margin}]
    set core [list $margin_x $margin [expr {$margin_x + $core_width}] $core_top]

    # Edge rows: each lane's three memories at its edge of this outline,
    # pins toward its band, the history between the weights
    set x0 [expr {$margin_x + $edge}]
    set x1 [expr {$margin_x + $core_width - $edge}]
    set middle_x [expr {$x0 + $width(wgt0_i) + $channel}]
    set y_south [expr {$margin + $edge}]
    set y_north [expr {$core_top - $edge - $height(wgt1_i)}]
    set place(wgt0_i) [list $x0 $y_south MX]
    set place(hist0)  [list $middle_x [expr {$y_south + $height(wgt0_i) - $height(hist0)}] MX]
    set place(wgt0_q) [list [expr {$x1 - $width(wgt0_q)}] $y_south MX]
    set place(wgt1_i) [list $x0 $y_north R0]
    set place(hist1)  [list $middle_x $y_north R0]
    set place(wgt1_q) [list [expr {$x1 - $width(wgt1_q)}] $y_north R0]

    # Inner rows: u_ring and u_echo at the ends of the lower row, pins up,
    # u_err and u_state at the ends of the upper row, pins down. Lanes and
    # centre meet through the opening between them. Each row stands where
    # its lane's band gets the block's average density (band_heights).
    lassign [band_heights $core $x0 $x1 [array get width] [array get height] [array get place]] lower_top upper
    set place(ring)  [list $x0 [expr {$lower_top - $height(ring)}] MX]
    set place(echo)  [list [expr {$x1 - $width(echo)}] [expr {$lower_top - $height(echo)}] MX]
    set place(err)   [list $x0 $upper R0]
    set place(state) [list [expr {$x1 - $width(state)}] $upper R0]
    set split_south [expr {$lower_top - max($height(ring), $height(echo)) / 2.0}]
    set split_north [expr {$upper + max($height(err), $height(state)) / 2.0}]

    set macros {}
    foreach role [dict keys $::macro_roles] {
        lassign $place($role) x y orient
        set x [expr {$margin_x + round(($x - $margin_x) / $::site_width) * $::site_width}]
        set y [expr {$margin + round(($y - $margin) / $::row_height) * $::row_height}]
        dict set macros $role [list $x $y $orient $width($role) $height($role)]
    }

    # West and east pins: the centre band of both outlines
    set centre [list $lower_top $upper]
    if {$outline ne "ec_cut"} {
        lassign [dict get [outline_geometry ec_cut] centre] cut_bottom cut_top
        set centre [list [expr {max($lower_top, $cut_bottom)}] [expr {min($upper, $cut_top)}]]
    }

    return [dict create \
        die [list 0 0 $die_width $height_of_die] \
        core $core \
        full_die [list 0 0 $die_width $die_height] \
        cut_die [list 0 0 $die_width $cut_die_height] \
        cut_line $cut_core_top \
        macro_area $macro_area \
        centre $centre \
        splits [list $split_south $split_north] \
        macros $macros]
}

# Band boxes of an outline: each lane band from its edge of the core to the
# middle of its inner row, the centre band between. The strips behind the
# edge rows' memories are left out, and so are the edge rows beside them.
proc band_boxes {core splits macros} {
    lassign $core cx0 cy0 cx1 cy1
    lassign $splits split_south split_north
    set edge $::env(EDGE_ROWS_UM)
    foreach side {south north} roles {{wgt0_i hist0 wgt0_q} {wgt1_i hist1 wgt1_q}} {
        set xs {}
        set row_y0 $cy1
        set row_y1 $cy0
        foreach role $roles {
            lassign [dict get $macros $role] x y orient width height
            lappend xs [list $x [expr {$x + $width}]]
            set row_y0 [expr {min($row_y0, $y)}]
            set row_y1 [expr {max($row_y1, $y + $height)}]
        }
        set gaps {}
        foreach west [lrange $xs 0 end-1] east [lrange $xs 1 end] {
            lappend gaps [list [lindex $west 1] [lindex $east 0]]
        }
        if {$side eq "south"} {
            set boxes($side) [list [list $cx0 $row_y1 $cx1 $split_south]]
            foreach gap $gaps {
                lappend boxes($side) [list [lindex $gap 0] $cy0 [lindex $gap 1] $row_y1]
            }
        } else {
            set boxes($side) [list [list $cx0 $split_north $cx1 $row_y0]]
            foreach gap $gaps {
                lappend boxes($side) [list [lindex $gap 0] $row_y0 [lindex $gap 1] $cy1]
            }
        }
    }
    set boxes(centre) [list [list $cx0 $split_south $cx1 $split_north]]
    return [list south $boxes(south) centre $boxes(centre) north $boxes(north)]
}

# Free area of each band for a trial position of the inner rows
proc band_free_areas {core x0 x1 widths heights places lower_top upper} {
    array set width $widths
    array set height $heights
    array set place $places
    set place(ring)  [list $x0 [expr {$lower_top - $height(ring)}] MX]
    set place(echo)  [list [expr {$x1 - $width(echo)}] [expr {$lower_top - $height(echo)}] MX]
    set place(err)   [list $x0 $upper R0]
    set place(state) [list [expr {$x1 - $width(state)}] $upper R0]
    set macros {}
    set blockers {}
    foreach role [array names place] {
        lassign $place($role) x y orient
        dict set macros $role [list $x $y $orient $width($role) $height($role)]
        lappend blockers [macro_blocker $x $y $orient $width($role) $height($role) $core]
    }
    set splits [list [expr {$lower_top - max($height(ring), $height(echo)) / 2.0}] \
                     [expr {$upper + max($height(err), $height(state)) / 2.0}]]
    set areas {}
    dict for {side boxes} [band_boxes $core $splits $macros] {
        set area 0.0
        foreach box $boxes {
            set area [expr {$area + [free_area $box $blockers]}]
        }
        dict set areas $side $area
    }
    return $areas
}

# Inner row positions (top of the lower row, bottom of the upper row) at
# which each lane band's density, with the repair allowance, equals the
# block's average, found by bisection on the free area of the band
proc band_heights {core x0 x1 widths heights places} {
    array set height $heights
    array set place $places
    set cells [band_cell_areas]
    set total_cells [expr {[dict get $cells south] + [dict get $cells centre] + [dict get $cells north]}]
    set lowest [expr {[lindex $place(wgt0_i) 1] + $height(wgt0_i) + $::env(PIN_KEEPOUT_UM) + $height(ring) + 20}]
    set highest [expr {[lindex $place(wgt1_i) 1] - $::env(PIN_KEEPOUT_UM) - $height(err) - 20}]
    set middle [expr {($lowest + $highest) / 2.0}]
    set areas [band_free_areas $core $x0 $x1 $widths $heights $places $lowest $highest]
    set total_free [expr {[dict get $areas south] + [dict get $areas centre] + [dict get $areas north]}]
    set density [expr {$total_cells / $total_free}]

    # Lower row first, with the upper row out of the way, then the upper row
    set lo $lowest
    set hi $middle
    for {set step 0} {$step < 40} {incr step} {
        set trial [expr {($lo + $hi) / 2.0}]
        set areas [band_free_areas $core $x0 $x1 $widths $heights $places $trial $highest]
        if {[dict get $cells south] / [dict get $areas south] > $density} {
            set lo $trial
        } else {
            set hi $trial
        }
    }
    set lower_top [expr {round($hi / $::row_height) * $::row_height}]
    set lo $middle
    set hi $highest
    for {set step 0} {$step < 40} {incr step} {
        set trial [expr {($lo + $hi) / 2.0}]
        set areas [band_free_areas $core $x0 $x1 $widths $heights $places $lower_top $trial]
        if {[dict get $cells north] / [dict get $areas north] > $density} {
            set hi $trial
        } else {
            set lo $trial
        }
    }
    set upper [expr {round($lo / $::row_height) * $::row_height}]
    if {$upper - $lower_top < 2 * $::env(PIN_KEEPOUT_UM) + 100} {
        flow_fail "no room for the centre band: [format %.1f [expr {$upper - $lower_top}]] um"
    }
    return [list $lower_top $upper]
}

# Density budget of an outline: band, cell area, free area, density
proc density_budget {} {
    set geometry [outline_geometry]
    set core [dict get $geometry core]
    set blockers {}
    dict for {role place} [dict get $geometry macros] {
        lappend blockers [macro_blocker {*}$place $core]
    }
    set cells [band_cell_areas]
    set rows {}
    dict for {side boxes} [band_boxes $core [dict get $geometry splits] [dict get $geometry macros]] {
        set area 0.0
        foreach box $boxes {
            set area [expr {$area + [free_area $box $blockers]}]
        }
        lappend rows [list $side [dict get $cells $side] $area [expr {[dict get $cells $side] / $area}]]
    }
    return $rows
}

# Pin side of a placed macro: the LEF has every signal pin on its bottom edge
proc pin_side {orient} {
    if {$orient in {MX R180}} {
        return north
    }
    return south
}
