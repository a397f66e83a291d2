# ==============================================================================
# bad_database.tcl : copy of a database with one planted fault
# ==============================================================================

proc fail {message} {
    puts "FAIL bad_database: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
    return $::env($name)
}

set input [setting DATABASE]
if {![file exists $input]} {
    fail "missing $input"
}
set db [odb::dbDatabase_create]
odb::read_db $db $input
set block [[$db getChip] getBlock]
set unit [$block getDbUnitsPerMicron]

# The one shape of a port: layer and box
proc shape_of {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        fail "port $name has more than one pin shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    return [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc place_shape {bterm layer x0 y0 x1 y1} {
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
}

switch [setting CHANGE] {
    move_pin {
        set name [setting PINS]
        lassign [shape_of $name] bterm layer x0 y0 x1 y1
        set offset [expr {round([setting OFFSET_UM] * $unit)}]
        set die [$block getDieArea]
        if {$x0 == [$die xMin] || $x1 == [$die xMax]} {
            place_shape $bterm $layer $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]
        } else {
            place_shape $bterm $layer [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1
        }
        puts "port $name moved by $::env(OFFSET_UM) um"
    }
    swap_pins {
        lassign [setting PINS] first_name second_name
        lassign [shape_of $first_name] first first_layer ax0 ay0 ax1 ay1
        lassign [shape_of $second_name] second second_layer bx0 by0 bx1 by1
        place_shape $first $second_layer $bx0 $by0 $bx1 $by1
        place_shape $second $first_layer $ax0 $ay0 $ax1 $ay1
        puts "ports $first_name and $second_name exchanged"
    }
    move_macro {
        set inst [$block findInst [setting MACRO]]
        if {$inst eq "NULL"} {
            fail "no instance $::env(MACRO)"
        }
        lassign [setting OFFSET_UM] offset_x offset_y
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + round($offset_x * $unit)}] [expr {$y + round($offset_y * $unit)}]
        $inst setPlacementStatus $status
        puts "macro $::env(MACRO) moved by $offset_x um in x and $offset_y um in y"
    }
    raise_die {
        set die [$block getDieArea]
        set top [expr {[$die yMax] + round([setting OFFSET_UM] * $unit)}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $top]
        puts "die top edge raised by $::env(OFFSET_UM) um"
    }
    remove_macro {
        set inst [$block findInst [setting MACRO]]
        if {$inst eq "NULL"} {
            fail "no instance $::env(MACRO)"
        }
        odb::dbInst_destroy $inst
        puts "macro $::env(MACRO) removed"
    }
    gate_enable {
        set gate ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                set gate $inst
                break
            }
        }
        if {$gate eq ""} {
            fail "no clock gate"
        }
        set enable [$gate findITerm SCE]
        $enable disconnect
        $enable connect [[$block findBTerm scan_en] getNet]
        puts "clock gate [$gate getName] takes its test enable from scan_en"
    }
    drop_layer {
        set net [$block findNet [setting NET]]
        if {$net eq "NULL"} {
            fail "no net $::env(NET)"
        }
        set dropped 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq [setting LAYER]} {
                    odb::dbSBox_destroy $box
                    incr dropped
                }
            }
        }
        if {!$dropped} {
            fail "$::env(NET) has no wires on $::env(LAYER)"
        }
        puts "$dropped wires of $::env(NET) on $::env(LAYER) removed"
    }
    default {
        fail "unknown change $::env(CHANGE)"
    }
}

file mkdir [file dirname [setting OUTPUT]]
odb::write_db $db $::env(OUTPUT)
