# ==============================================================================
# macros.tcl : SRAM placement, halos, keep-outs and channels
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] outline.tcl]

load_stage 1_floorplan 0

set geometry [outline_geometry]
set halo     $::env(HALO_UM)
set keepout  $::env(PIN_KEEPOUT_UM)
set block    [ord::get_db_block]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set report {}
dict for {role place} [dict get $geometry macros] {
    lassign $place x y orient
    set inst [role_macro $role]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]

    # The location is the origin, which a mirror moves off the lower-left
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    lappend report [format "%-8s %-34s %-4s %10.2f %10.2f  pins %s" $role [$inst getName] $orient \
        [microns [$box xMin]] [microns [$box yMin]] [pin_side $orient]]
}
write_report macros.rpt [join $report \n]

# ------------------------------------------------------------------------------
# Rows and keep-outs
# ------------------------------------------------------------------------------

# No rows under a macro or its halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep-out along each pin edge, so that the pins' nets can spread out
# before they meet the cells
foreach inst [all_macros] {
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $halo}]
    set x1 [expr {[microns [$box xMax]] + $halo}]
    if {[pin_side [$inst getOrient]] eq "north"} {
        set y0 [microns [$box yMax]]
        set y1 [expr {$y0 + $keepout}]
    } else {
        set y1 [microns [$box yMin]]
        set y0 [expr {$y1 - $keepout}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# Channels between macros of one row carry the vertical routes between the
# bands; only buffers may stand there.
set rows {{ring hist0 echo} {err hist1 state}}
foreach row $rows {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [[role_macro $west] getBBox]
        set east_box [[role_macro $east] getBBox]
        set x0 [expr {[microns [$west_box xMax]] + $halo}]
        set x1 [expr {[microns [$east_box xMin]] - $halo}]
        set y0 [microns [expr {max([$west_box yMin], [$east_box yMin])}]]
        set y1 [microns [expr {min([$west_box yMax], [$east_box yMax])}]]
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}

save_stage 2_macros
