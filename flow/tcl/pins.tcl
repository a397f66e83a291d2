# ==============================================================================
# pins.tcl : ports placed by edge at computed positions
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] outline.tcl]

load_stage 2_macros 0

set geometry   [outline_geometry]
set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical   $::env(PIN_LAYER_VERTICAL)
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1

# Ports of a pattern in bus order
proc ports_of {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        flow_fail "no port matches $pattern"
    }
    return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}

# Even spread of names from one coordinate to another, centred on tracks
proc spread {names from to grid} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set places {}
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        lappend places $name [expr {round($position / $grid) * $grid}]
        incr index
    }
    return $places
}

proc place_on_edge {edge places layer} {
    global die_x0 die_y0 die_x1 die_y1
    if {$edge in {west east}} {
        set size {1.0 0.4}
    } else {
        set size {0.4 1.0}
    }
    foreach {name position} $places {
        switch $edge {
            west  { set location [list [expr {$die_x0 + 0.5}] $position] }
            east  { set location [list [expr {$die_x1 - 0.5}] $position] }
            south { set location [list $position [expr {$die_y0 + 0.5}]] }
            north { set location [list $position [expr {$die_y1 - 0.5}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# ------------------------------------------------------------------------------
# West and east: the centre band, where framing and the output registers sit
# ------------------------------------------------------------------------------

lassign [dict get $geometry centre] band_y0 band_y1
set band_y0 [expr {$band_y0 + $::env(PIN_KEEPOUT_UM)}]
set band_y1 [expr {$band_y1 - $::env(PIN_KEEPOUT_UM)}]

# Reference nearest u_ring, which bounds the band from the south
set west [concat [ports_of ref_*] [ports_of rx_*]]
place_on_edge west [spread $west $band_y0 $band_y1 0.42] $horizontal

set east [ports_of out_*]
place_on_edge east [spread $east $band_y0 $band_y1 0.42] $horizontal

# ------------------------------------------------------------------------------
# South: between lane 0's weight memories
# ------------------------------------------------------------------------------

# Each chain starts and ends at one pair of pins; clock and reset in the middle
set south {}
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains / 2} {
        lappend south scan_en scan_mode clk rst_n
    }
    lappend south scan_in\[$chain\] scan_out\[$chain\]
}
foreach name [concat [ports_of scan_*] [ports_of clk] [ports_of rst_n]] {
    if {$name ni $south} {
        flow_fail "south port $name has no place"
    }
}

lassign [dict get $geometry macros wgt0_i] x y orient width
set gap_x0 [expr {$x + $width}]
lassign [dict get $geometry macros wgt0_q] gap_x1
set middle [expr {($gap_x0 + $gap_x1) / 2}]
set half [expr {[llength $south] * $::env(SOUTH_PIN_PITCH_UM) / 2.0}]
place_on_edge south [spread $south [expr {$middle - $half}] [expr {$middle + $half}] 0.48] $vertical

# ------------------------------------------------------------------------------
# North: between lane 1's weight memories, on this outline's north edge
# ------------------------------------------------------------------------------

# The same x in both outlines, so the order holds on the cut edge
set north [concat [ports_of mon_ready] [ports_of mon_valid] [ports_of mon_data*]]
lassign [dict get $geometry macros wgt1_i] x y orient width
set gap_x0 [expr {$x + $width}]
lassign [dict get $geometry macros wgt1_q] gap_x1
set middle [expr {($gap_x0 + $gap_x1) / 2}]
set half [expr {[llength $north] * $::env(NORTH_PIN_PITCH_UM) / 2.0}]
place_on_edge north [spread $north [expr {$middle - $half}] [expr {$middle + $half}] 0.48] $vertical

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set report {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} {
        flow_fail "port [$bterm getName] is not placed"
    }
    set box [lindex [$pin getBoxes] 0]
    lappend report [format "%-14s %-8s %10.3f %10.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
write_report pins.rpt [join $report \n]

save_stage 3_pins
