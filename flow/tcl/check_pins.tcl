# ==============================================================================
# check_pins.tcl : pin positions of the two outlines compared
# ==============================================================================

# West, east and south pins keep their absolute positions in the cut
# outline; north pins keep their order along its north edge. With FULL_LEF
# and CUT_LEF set, the abstracts are held to the same rule and to their own
# databases.

proc fail {message} {
    puts "PIN CHECK FAIL: $message"
    exit 1
}

proc load {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

proc die_of {block} {
    set die [$block getDieArea]
    return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

# name -> {layer x0 y0 x1 y1} in database units
proc pins_of {block} {
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $boxes] != 1} {
            fail "port [$bterm getName] has [llength $boxes] pin shapes"
        }
        dict set pins [$bterm getName] [lindex $boxes 0]
    }
    return $pins
}

# Signal pins and outline of a LEF abstract: {die pins}, as pins_of gives them
proc lef_pins {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle

    set units ""
    set size ""
    set pins {}
    set shapes {}
    set pin ""
    set use SIGNAL
    set layer ""
    foreach line [split $text \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {[regexp {^DATABASE MICRONS (\d+)} $line -> units]} continue
        if {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+)} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
            set use SIGNAL
            set shapes {}
        } elseif {$pin ne "" && [regexp {^USE (\w+)} $line -> use]} {
        } elseif {$pin ne "" && [regexp {^LAYER (\S+)} $line -> layer]} {
        } elseif {$pin ne "" && [regexp {^RECT } $line]} {
            if {![regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;$} $line -> x0 y0 x1 y1]} {
                fail "$file: unparsed line: $line"
            }
            lappend shapes [list $layer $x0 $y0 $x1 $y1]
        } elseif {$pin ne "" && [regexp {^(POLYGON|VIA) } $line]} {
            fail "$file: pin $pin has a shape other than a rectangle"
        } elseif {$pin ne "" && $line eq "END $pin"} {
            if {$use ni {POWER GROUND}} {
                if {[llength $shapes] != 1} {
                    fail "$file: pin $pin has [llength $shapes] shapes"
                }
                dict set pins $pin [lindex $shapes 0]
            }
            set pin ""
        }
    }
    if {$units eq "" || $size eq "" || ![dict size $pins]} {
        fail "$file has no units, no size or no signal pins"
    }

    set scaled {}
    dict for {name shape} $pins {
        set values [lmap value [lrange $shape 1 end] {expr {round($value * $units)}}]
        dict set scaled $name [list [lindex $shape 0] {*}$values]
    }
    lassign $size width height
    return [list [list 0 0 [expr {round($width * $units)}] [expr {round($height * $units)}]] $scaled]
}

proc edge_of {die shape} {
    lassign $shape layer x0 y0 x1 y1
    lassign $die left bottom right top
    if {$x0 == $left} { return west }
    if {$x1 == $right} { return east }
    if {$y0 == $bottom} { return south }
    if {$y1 == $top} { return north }
    return none
}

# Differences between the outlines' pins, as a list of messages
proc compare_outlines {view full_die full_pins cut_die cut_pins} {
    if {[lsort [dict keys $full_pins]] ne [lsort [dict keys $cut_pins]]} {
        return [list "$view: the outlines have different ports"]
    }
    set failures {}
    set north_full {}
    set north_cut {}
    set counts {west 0 east 0 south 0 north 0}
    dict for {name shape} $full_pins {
        set other [dict get $cut_pins $name]
        set edge [edge_of $full_die $shape]
        set cut_edge [edge_of $cut_die $other]
        if {$edge ne $cut_edge} {
            lappend failures "$view: $name is on the $edge edge of ec_full and the $cut_edge edge of ec_cut"
            continue
        }
        dict incr counts $edge
        switch $edge {
            none {
                lappend failures "$view: $name is on no edge"
            }
            north {
                lappend north_full [list [lindex $shape 1] $name]
                lappend north_cut [list [lindex $other 1] $name]
                if {[lindex $shape 0] ne [lindex $other 0]} {
                    lappend failures "$view: north pin $name changes layer"
                }
            }
            default {
                if {$shape ne $other} {
                    lappend failures "$view: $name moves: $shape in ec_full, $other in ec_cut"
                }
            }
        }
    }
    set order_full [lmap item [lsort -integer -index 0 $north_full] {lindex $item 1}]
    set order_cut [lmap item [lsort -integer -index 0 $north_cut] {lindex $item 1}]
    if {$order_full ne $order_cut} {
        lappend failures "$view: north pins change order"
    }
    puts "$view: ports by edge: $counts, [llength $order_full] north pins"
    return $failures
}

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

set full [load $::env(FULL_DB)]
set cut [load $::env(CUT_DB)]
set databases [dict create ec_full [list [die_of $full] [pins_of $full]] ec_cut [list [die_of $cut] [pins_of $cut]]]
set failures [compare_outlines databases {*}[dict get $databases ec_full] {*}[dict get $databases ec_cut]]
set checked "databases"

# ------------------------------------------------------------------------------
# Abstracts
# ------------------------------------------------------------------------------

# Each LEF's pins must equal its database's, counted from the die's corner
if {[info exists ::env(FULL_LEF)] || [info exists ::env(CUT_LEF)]} {
    set abstracts {}
    foreach outline {ec_full ec_cut} variable {FULL_LEF CUT_LEF} {
        if {![info exists ::env($variable)]} {
            fail "$variable is not set"
        }
        set abstract [lef_pins $::env($variable)]
        dict set abstracts $outline $abstract
        lassign [dict get $databases $outline] die pins
        lassign $die left bottom right top
        lassign $abstract lef_die lef_shapes
        if {[lindex $lef_die 2] != $right - $left || [lindex $lef_die 3] != $top - $bottom} {
            lappend failures "$outline: the LEF's size [lrange $lef_die 2 3] differs from the die's"
        }
        if {[lsort [dict keys $pins]] ne [lsort [dict keys $lef_shapes]]} {
            lappend failures "$outline: the LEF and the database have different signal pins"
            continue
        }
        dict for {name shape} $pins {
            lassign $shape layer x0 y0 x1 y1
            set placed [list $layer [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 - $left}] [expr {$y1 - $bottom}]]
            set written [dict get $lef_shapes $name]
            if {$written ne $placed} {
                lappend failures "$outline: $name in the LEF is not where the layout puts it: $written against $placed"
            }
        }
    }
    lappend failures {*}[compare_outlines abstracts {*}[dict get $abstracts ec_full] {*}[dict get $abstracts ec_cut]]
    set checked "databases and LEF abstracts"
}

if {[llength $failures]} {
    puts [join $failures \n]
    fail "[llength $failures] pin differences"
}
puts "PIN CHECK PASS: $checked: west, east and south pins unchanged, north pins in the same order"
