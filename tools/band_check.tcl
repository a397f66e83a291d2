# ==============================================================================
# band_check.tcl : cells that stand outside their band at a stage
# ==============================================================================
# Usage: make tcl SCRIPT=tools/band_check.tcl STAGE=6_place [OUTLINE=ec_cut]
#
# Takes each cell's band as the fences give it (cell_bands on the power
# grid stage's database) and counts, by band, the cells of STAGE whose
# centre lies in none of their band's fence boxes; prints the first three
# of each band. A report, not a check.

source flow/tcl/setup.tcl
source flow/tcl/outline.tcl
source flow/tcl/fences.tcl
if {![info exists ::env(STAGE)]} {
    flow_fail "band_check.tcl needs STAGE"
}
load_stage 5_pdn 0
set names [dict create]
dict for {inst side} [cell_bands] {
    dict set names [$inst getName] $side
}
set boxes [fence_boxes [outline_geometry]]
set staged [odb::dbDatabase_create]
odb::read_db $staged $::stage_dir/$::env(STAGE).odb
set block [[$staged getChip] getBlock]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set count [dict create south 0 centre 0 north 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names $name]} continue
    set side [dict get $names $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) * $scale / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) * $scale / 2.0}]
    set inside 0
    foreach b [dict get $boxes $side] {
        lassign $b x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        dict incr count $side
        if {[dict get $count $side] <= 3} {
            puts [format "outside: %-40s %-7s %9.2f %9.2f" $name $side $x $y]
        }
    }
}
puts "cells outside their band at $::env(STAGE): $count"
