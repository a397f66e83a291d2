# ==============================================================================
# channel_nets.tcl : nets through each channel of the inner macro rows
# ==============================================================================
# Usage: ODB=build/ec_cut/7_grt.odb openroad -no_init -exit tools/channel_nets.tcl
#
# A report for sizing the channels, not a check. A channel is the gap
# between two neighbouring macros of an inner row, over the span of the
# shorter one. A net counts where one of its global-route guides on a
# vertical layer crosses the channel's middle line. Tracks are the vertical
# tracks of Metal2 and Metal4 over the channel's width, each layer less its
# global-route adjustment (GRT_ADJUST_METAL2, GRT_ADJUST_UPPER), and less
# the tracks under supply straps.

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts stderr "channel_nets.tcl: set ODB to a database with global-route guides"
    exit 1
}
foreach name {GRT_ADJUST_METAL2 GRT_ADJUST_UPPER} {
    if {![info exists ::env($name)]} {
        puts stderr "channel_nets.tcl: set $name"
        exit 1
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Macros of the inner rows: those whose pins face the centre band, in rows
# by their vertical span
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set channels {}
foreach a $macros {
    set box_a [$a getBBox]
    set best ""
    foreach b $macros {
        set box_b [$b getBBox]
        if {[$box_b xMin] <= [$box_a xMax]} continue
        set low [expr {max([$box_a yMin], [$box_b yMin])}]
        set high [expr {min([$box_a yMax], [$box_b yMax])}]
        if {$high <= $low} continue
        if {$best eq "" || [$box_b xMin] < [lindex $best 1]} {
            set best [list [$b getName] [$box_b xMin] $low $high]
        }
    }
    if {$best ne ""} {
        lassign $best name x1 low high
        lappend channels [list [$a getName] $name [$box_a xMax] $x1 [expr {($low + $high) / 2}]]
    }
}
if {![llength $channels]} {
    puts stderr "channel_nets.tcl: no channel between macros"
    exit 1
}

# Supply straps on the vertical layers
proc strap_width {x0 x1 layer} {
    set covered 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
                if {$overlap > 0 && [$box getDY] > [$box getDX]} {
                    incr covered $overlap
                }
            }
        }
    }
    return $covered
}

set guided 0
puts [format "%-28s %-28s %9s %6s %7s" west east "width um" nets tracks]
foreach channel $channels {
    lassign $channel west east x0 x1 y
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach guide [$net getGuides] {
            incr guided
            set layer [[$guide getLayer] getName]
            if {$layer ni {Metal2 Metal4}} continue
            set box [$guide getBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] <= $y && [$box yMax] >= $y} {
                incr crossing
                break
            }
        }
    }
    set tracks 0
    foreach layer {Metal2 Metal4} adjust [list $::env(GRT_ADJUST_METAL2) $::env(GRT_ADJUST_UPPER)] {
        set pitch [[$tech findLayer $layer] getPitchX]
        set free [expr {($x1 - $x0) - [strap_width $x0 $x1 $layer]}]
        set tracks [expr {$tracks + int(floor($free / double($pitch)) * (1.0 - $adjust))}]
    }
    puts [format "%-28s %-28s %9.1f %6d %7d" $west $east [expr {double($x1 - $x0) / $dbu}] $crossing $tracks]
}
if {!$guided} {
    puts stderr "channel_nets.tcl: the database holds no global-route guides"
    exit 1
}
