# ==============================================================================
# check_pins.tcl : pin positions of the two outlines compared
# ==============================================================================

# West, east and south pins keep their absolute positions in the cut
# outline; north pins keep their order along its north edge.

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

proc edge_of {block shape} {
    lassign $shape layer x0 y0 x1 y1
    set die [$block getDieArea]
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return none
}

set full [load $::env(FULL_DB)]
set cut [load $::env(CUT_DB)]
set full_pins [pins_of $full]
set cut_pins [pins_of $cut]

if {[lsort [dict keys $full_pins]] ne [lsort [dict keys $cut_pins]]} {
    fail "the outlines have different ports"
}

set failures {}
set north_full {}
set north_cut {}
set counts {west 0 east 0 south 0 north 0}
dict for {name shape} $full_pins {
    set other [dict get $cut_pins $name]
    set edge [edge_of $full $shape]
    set cut_edge [edge_of $cut $other]
    if {$edge ne $cut_edge} {
        lappend failures "$name is on the $edge edge of ec_full and the $cut_edge edge of ec_cut"
        continue
    }
    dict incr counts $edge
    switch $edge {
        none {
            lappend failures "$name is on no edge"
        }
        north {
            lappend north_full [list [lindex $shape 1] $name]
            lappend north_cut [list [lindex $other 1] $name]
            if {[lindex $shape 0] ne [lindex $other 0]} {
                lappend failures "north pin $name changes layer"
            }
        }
        default {
            if {$shape ne $other} {
                lappend failures "$name moves: $shape in ec_full, $other in ec_cut"
            }
        }
    }
}

set order_full [lmap item [lsort -integer -index 0 $north_full] {lindex $item 1}]
set order_cut [lmap item [lsort -integer -index 0 $north_cut] {lindex $item 1}]
if {$order_full ne $order_cut} {
    lappend failures "north pins change order"
}

puts "ports by edge: $counts"
if {[llength $failures]} {
    puts [join $failures \n]
    fail "[llength $failures] pin differences"
}
puts "PIN CHECK PASS: west, east and south pins unchanged, [llength $order_full] north pins in the same order"
