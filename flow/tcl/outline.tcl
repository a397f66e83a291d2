# ==============================================================================
# outline.tcl : die, core and macro rows of both outlines
# ==============================================================================

# Both outlines come from the same figures, so the south macro row and every
# west, east and south pin have one absolute position in both. The rows above
# the south row follow each outline's lane bands.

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

# Density budget of an outline: band, cell area, free area, density
proc density_budget {{outline ""}} {
    set geometry [outline_geometry $outline]
    set core [dict get $geometry core]
    set blockers {}
    dict for {role place} [dict get $geometry macros] {
        lappend blockers [macro_blocker {*}$place $core]
    }
    set cells [band_cell_areas]
    set rows {}
    dict for {side boxes} [fence_boxes $geometry] {
        set area 0.0
        foreach box $boxes {
            set area [expr {$area + [free_area $box $blockers]}]
        }
        lappend rows [list $side [dict get $cells $side] $area [expr {[dict get $cells $side] / $area}]]
    }
    return $rows
}

# Returns a dict of an outline in microns: die and core boxes, the cut
# line, each macro's lower-left corner and orientation, and the span of
# the centre band that both outlines share (this outline's own with SHARED
# 0), where the west and east pins stand.
proc outline_geometry {{outline ""} {shared 1}} {
    if {$outline eq ""} {
        set outline $::outline
    }
    set edge    $::env(EDGE_ROWS_UM)
    set channel $::env(CHANNEL_UM)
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

    # Width: the widest row, with its channels and the edge rows
    set row_south [expr {$width(wgt0_i) + $channel + $width(wgt0_q)}]
    set row_lower [expr {$width(ring) + $channel + $width(echo) + $channel + $width(hist0)}]
    set row_upper [expr {$width(err) + $channel + $width(state) + $channel + $width(hist1)}]
    set widest [tcl::mathfunc::max $row_south $row_lower $row_upper]
    set core_width [expr {ceil(($widest + 2 * $edge) / $::site_width) * $::site_width}]

    # Height: the full outline at its utilization
    set free_area [expr {$::env(OUTLINE_CELL_AREA_UM2) / $::env(UTILIZATION_FULL)}]
    set core_height [expr {($macro_area + $free_area) / $core_width}]
    set core_height [expr {ceil($core_height / $::row_height) * $::row_height}]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin}]

    # Cut line: the fewest whole rows that remove at least the top share of
    # the full die height
    set cut_rows [expr {int(ceil($::env(CUT_FRACTION) * $die_height / $::row_height - 1e-6))}]
    set cut [expr {$cut_rows * $::row_height}]
    set cut_die_height [expr {$die_height - $cut}]
    set cut_core_top [expr {$margin + $core_height - $cut}]

    # Rows of macros, south to north
    set x0 [expr {$margin_x + $edge}]
    set x1 [expr {$margin_x + $core_width - $edge}]
    set y_south [expr {$margin + $edge}]
    if {$outline eq "ec_cut"} {
        set lane_band $::env(LANE_BAND_CUT_UM)
    } else {
        set lane_band $::env(LANE_BAND_FULL_UM)
    }
    set y_lower [expr {$y_south + $height(wgt0_i) + $lane_band}]
    set y_lower_top [expr {$y_lower + max($height(ring), $height(echo), $height(hist0))}]
    # Lane 1's edge row at this outline's north edge: the full outline
    # uses its whole height, and its centre band takes the strip that the
    # cut removes
    if {$outline eq "ec_cut"} {
        set core_top $cut_core_top
    } else {
        set core_top [expr {$margin + $core_height}]
    }
    set y_north_top [expr {$core_top - $edge}]
    set y_north [expr {$y_north_top - $height(wgt1_i)}]
    set y_upper_top [expr {$y_north - $lane_band}]
    set y_upper [expr {$y_upper_top - max($height(err), $height(state), $height(hist1))}]
    set y_centre [expr {$y_lower_top - $height(echo) + $height(ring)}]
    if {$y_upper - $y_centre < 2 * $::env(PIN_KEEPOUT_UM)} {
        flow_fail "no room for the centre band: [format %.1f [expr {$y_upper - $y_centre}]] um"
    }

    # Lane 0 at the south edge, pins up. Its history sits above the gap
    # between them with its pins down, so the lane's logic lies between the
    # three memories beside the south pins.
    set middle_x0 [expr {$x0 + $width(ring) + $channel}]
    set place(wgt0_i) [list $x0 $y_south MX]
    set place(wgt0_q) [list [expr {$x1 - $width(wgt0_q)}] $y_south MX]
    set place(hist0)  [list $middle_x0 $y_lower R0]

    # Rows bounding the centre band, pins toward it, u_ring at the west end
    set east_x0 [expr {$middle_x0 + max($width(hist0), $width(hist1)) + $channel}]
    # u_ring stands level with u_echo, so that lane 0's band is as tall
    # under it as under u_echo. Level with the row's top, it left a band
    # 90 um tall between it and u_lane0.u_wgt_i, whose routes overflowed
    # (run E6).
    set place(ring)  [list $x0 [expr {$y_lower_top - $height(echo)}] MX]
    set place(echo)  [list $east_x0 [expr {$y_lower_top - $height(echo)}] MX]
    # The upper row is the widest. With its channels at the full width,
    # u_state ended at the east edge row, and the routes between lane 1's
    # band and the center band east of the channel crossed it, where the
    # router has no vertical capacity (run E9). Narrower channels leave an
    # east channel like the lower row's beside u_echo.
    set upper [expr {$::env(UPPER_CHANNEL_UM)}]
    set drop [expr {round($::env(UPPER_ROW_DROP_UM) / $::row_height) * $::row_height}]
    set place(err)   [list $x0 [expr {$y_upper - $drop}] R0]
    set place(state) [list [expr {$x0 + $width(err) + $upper + $width(hist1) + $upper}] [expr {$y_upper - $drop}] R0]

    # Lane 1 mirrored below the cut line
    set place(hist1)  [list [expr {$x0 + $width(err) + $upper}] [expr {$y_upper_top - $height(hist1)}] MX]
    set place(wgt1_i) [list $x0 $y_north R0]
    set place(wgt1_q) [list [expr {$x1 - $width(wgt1_q)}] $y_north R0]

    set macros {}
    foreach role [dict keys $::macro_roles] {
        lassign $place($role) x y orient
        set x [expr {$margin_x + round(($x - $margin_x) / $::site_width) * $::site_width}]
        set y [expr {$margin + round(($y - $margin) / $::row_height) * $::row_height}]
        dict set macros $role [list $x $y $orient $width($role) $height($role)]
    }

    if {$outline eq "ec_cut"} {
        set height_of_die $cut_die_height
    } else {
        set height_of_die $die_height
    }
    set top_of_core [expr {$height_of_die - $margin}]

    # West and east pins: a span of the centre band that both outlines
    # share, since their lane bands differ in height. It is frozen with the
    # hand-off views (PIN_SPAN_UM), so that a change to one outline's bands
    # moves no pin of the other.
    set centre [list $y_centre [expr {$y_upper - $drop}]]
    if {$shared} {
        lassign $::env(PIN_SPAN_UM) span_y0 span_y1
        if {$span_y0 < [lindex $centre 0] - 0.01 || $span_y1 > [lindex $centre 1] + 0.01} {
            flow_fail [format "pin span %.2f to %.2f um leaves the centre band of %s (%.2f to %.2f um)" \
                $span_y0 $span_y1 $outline {*}$centre]
        }
        set centre [list $span_y0 $span_y1]
    }

    return [dict create \
        die [list 0 0 $die_width $height_of_die] \
        core [list $margin_x $margin [expr {$margin_x + $core_width}] $top_of_core] \
        full_die [list 0 0 $die_width $die_height] \
        cut_die [list 0 0 $die_width $cut_die_height] \
        cut_line $cut_core_top \
        macro_area $macro_area \
        centre $centre \
        macros $macros]
}

# Pin side of a placed macro: the LEF has every signal pin on its bottom edge
proc pin_side {orient} {
    if {$orient in {MX R180}} {
        return north
    }
    return south
}
