# ==============================================================================
# utilization.tcl : area and utilization of both outlines
# ==============================================================================

proc fail {message} {
    puts "FAIL utilization: $message"
    exit 1
}

foreach name {FULL_DB CUT_DB REPORT UTILIZATION_FULL UTILIZATION_CUT UTILIZATION_TOLERANCE HALO_UM} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}

proc load {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        fail "$file holds no design"
    }
    return [$chip getBlock]
}

# Area of a box in um2, clipped to another box
proc clipped_area {box clip} {
    lassign $box x0 y0 x1 y1
    lassign $clip cx0 cy0 cx1 cy1
    set width [expr {min($x1, $cx1) - max($x0, $cx0)}]
    set height [expr {min($y1, $cy1) - max($y0, $cy0)}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    return [expr {$width * $height}]
}

proc box_microns {block box} {
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    return [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
                 [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

# ------------------------------------------------------------------------------
# Areas of one outline
# ------------------------------------------------------------------------------

# Standard-cell area counts every placed cell, buffers and tie cells included,
# and leaves out fill. The free area is the core less the macros themselves,
# without their halos, which are only reported.
proc measure {block} {
    set die [box_microns $block [$block getDieArea]]
    set core [box_microns $block [$block getCoreArea]]
    lassign $die dx0 dy0 dx1 dy1
    lassign $core cx0 cy0 cx1 cy1
    set halo $::env(HALO_UM)

    set cell_area 0.0
    set cells 0
    set fill 0
    set unplaced 0
    set macro_area 0.0
    set halo_area 0.0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [box_microns $block [$inst getBBox]]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + [clipped_area $box $core]}]
            lassign $box x0 y0 x1 y1
            set grown [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
            set halo_area [expr {$halo_area + [clipped_area $grown $core]}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]]} {
            incr fill
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [microns_of $block [$master getWidth]] * [microns_of $block [$master getHeight]]}]
    }

    set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    set free [expr {$core_area - $macro_area}]
    return [dict create \
        die_width [expr {$dx1 - $dx0}] die_height [expr {$dy1 - $dy0}] \
        die_area [expr {($dx1 - $dx0) * ($dy1 - $dy0)}] core_area $core_area \
        macros $macros macro_area $macro_area halo_area $halo_area \
        cells $cells cell_area $cell_area fill $fill unplaced $unplaced \
        utilization [expr {$free > 0 ? $cell_area / $free : 0.0}]]
}

proc microns_of {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Both outlines
# ------------------------------------------------------------------------------

set tolerance $::env(UTILIZATION_TOLERANCE)
set failures {}
set lines {}
lappend lines [format "%-8s %-48s %9s %9s %8s %8s %8s %8s %8s %6s %6s" \
    outline database "die_w_um" "die_h_um" "die_mm2" "core_mm2" "macro" "halo" "cells" "util" target]
lappend lines [format "%-8s %-48s %9s %9s %8s %8s %8s %8s %8s %6s %6s" \
    "" "" "" "" "" "" "mm2" "mm2" "mm2" "%" "%"]

foreach {outline file target} [list ec_full $::env(FULL_DB) $::env(UTILIZATION_FULL) \
                                    ec_cut $::env(CUT_DB) $::env(UTILIZATION_CUT)] {
    set figures [measure [load $file]]
    dict with figures {
        lappend lines [format "%-8s %-48s %9.2f %9.2f %8.4f %8.4f %8.4f %8.4f %8.4f %6.1f %6.1f" \
            $outline $file $die_width $die_height [expr {$die_area / 1e6}] [expr {$core_area / 1e6}] \
            [expr {$macro_area / 1e6}] [expr {$halo_area / 1e6}] [expr {$cell_area / 1e6}] \
            [expr {100.0 * $utilization}] [expr {100.0 * $target}]]
        lappend lines [format "%-8s %d placed cells, %d fill cells left out, %d macros" $outline $cells $fill $macros]
        if {$unplaced} {
            lappend failures "$outline has $unplaced cells that are not placed"
        }
        if {$cells == 0} {
            lappend failures "$outline has no placed cells"
        }
        if {abs($utilization - $target) > $tolerance} {
            lappend failures [format "%s utilization %.1f%% is not within %.1f points of %.1f%%" \
                $outline [expr {100.0 * $utilization}] [expr {100.0 * $tolerance}] [expr {100.0 * $target}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

file mkdir [file dirname $::env(REPORT)]
set handle [open $::env(REPORT) w]
puts $handle [join [concat $lines $failures] \n]
close $handle
puts [join [concat $lines $failures] \n]
if {[llength $failures]} {
    fail "[llength $failures] of the checks above failed"
}
puts [format "PASS utilization: both outlines within %.1f points of their targets" [expr {100.0 * $tolerance}]]
