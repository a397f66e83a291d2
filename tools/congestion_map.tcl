# ==============================================================================
# congestion_map.tcl : global-route usage per gcell, for the congestion picture
# ==============================================================================
# Usage: ODB=build/ec_cut/7_grt.odb OUT=build/ec_cut/congestion.txt \
#            openroad -no_init -exit tools/congestion_map.tcl
#
# Writes one line per gcell, "x0 y0 x1 y1 horizontal vertical" in microns,
# where each figure is the usage over the capacity of the layers of that
# direction, and one "macro" line per macro. Gcells over macros are left out.

foreach name {ODB OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "congestion_map.tcl: set $name"
        exit 1
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts stderr "congestion_map.tcl: $::env(ODB) has no global-route grid"
    exit 1
}
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set tech [[ord::get_db] getTech]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]

# Signal layers by direction
set layers {horizontal {} vertical {}}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        dict lappend layers horizontal $layer
    } else {
        dict lappend layers vertical $layer
    }
}

# Gcells over a macro are left out: the macros block the lower layers
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
proc under_macro {x y} {
    foreach box $::macros {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set handle [open $::env(OUT) w]
set used 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
        set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
        if {[under_macro $x $y]} continue
        set figures {}
        foreach direction {horizontal vertical} {
            set capacity 0
            set usage 0
            foreach layer [dict get $layers $direction] {
                set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
                set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
            }
            if {$usage > 0} {
                incr used
            }
            lappend figures [expr {$capacity > 0 ? double($usage) / $capacity : ($usage > 0 ? 9.99 : 0.0)}]
        }
        puts $handle [format "gcell %.2f %.2f %.2f %.2f %.3f %.3f" \
            [expr {[lindex $xs $i] * $scale}] [expr {[lindex $ys $j] * $scale}] \
            [expr {[lindex $xs [expr {$i + 1}]] * $scale}] [expr {[lindex $ys [expr {$j + 1}]] * $scale}] \
            {*}$figures]
    }
}
foreach box $macros {
    puts $handle [format "macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}
puts $handle [format "die %.2f %.2f %.2f %.2f" [expr {[$die xMin] * $scale}] [expr {[$die yMin] * $scale}] \
    [expr {[$die xMax] * $scale}] [expr {[$die yMax] * $scale}]]
close $handle
if {!$used} {
    puts stderr "congestion_map.tcl: the grid holds no usage; the database was not globally routed"
    exit 1
}
