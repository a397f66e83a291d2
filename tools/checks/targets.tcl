# ==============================================================================
# targets.tcl : outline, macro, grid and clock gating targets
# ==============================================================================

proc fail {message} {
    puts "FAIL targets: $message"
    exit 1
}

foreach name {FULL_DB CUT_DB REPORT CUT_FRACTION} {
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
    if {[$db getChip] eq "NULL"} {
        fail "$file holds no design"
    }
    return [[$db getChip] getBlock]
}

set full [load $::env(FULL_DB)]
set cut [load $::env(CUT_DB)]
set unit [expr {double([$full getDbUnitsPerMicron])}]
set failures {}
set lines {}

proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
    }
}

# ------------------------------------------------------------------------------
# Outline: the cut die is the full die less at least its top share, in rows
# ------------------------------------------------------------------------------

set full_die [$full getDieArea]
set cut_die [$cut getDieArea]
set row [lindex [$full getRows] 0]
if {$row eq ""} {
    fail "ec_full has no rows"
}
set row_height [[$row getSite] getHeight]
set full_height [expr {[$full_die yMax] - [$full_die yMin]}]
set cut_height [expr {[$cut_die yMax] - [$cut_die yMin]}]
set removed [expr {$full_height - $cut_height}]
set wanted [expr {$::env(CUT_FRACTION) * $full_height}]

check {[$full_die xMin] == [$cut_die xMin] && [$full_die xMax] == [$cut_die xMax] && [$full_die yMin] == [$cut_die yMin]} \
    "the cut die does not share the full die's width and lower edge"
check {$removed >= $wanted} \
    [format "the cut outline loses %.2f um of height, less than %.0f%% (%.2f um)" \
        [expr {$removed / $unit}] [expr {100 * $::env(CUT_FRACTION)}] [expr {$wanted / $unit}]]
check {$removed % $row_height == 0 && $removed - $wanted < $row_height} \
    [format "the cut outline loses %.2f um of height, not the fewest whole rows above %.2f um" \
        [expr {$removed / $unit}] [expr {$wanted / $unit}]]
lappend lines [format "outline          full %.2f x %.2f um, cut %.2f x %.2f um, %.2f um (%.2f%%, %.0f rows) of the height removed" \
    [expr {([$full_die xMax] - [$full_die xMin]) / $unit}] [expr {$full_height / $unit}] \
    [expr {([$cut_die xMax] - [$cut_die xMin]) / $unit}] [expr {$cut_height / $unit}] \
    [expr {$removed / $unit}] [expr {100.0 * $removed / $full_height}] [expr {double($removed) / $row_height}]]

# ------------------------------------------------------------------------------
# Macros: the specification's memories, inside each outline
# ------------------------------------------------------------------------------

# Ring and four weight memories, two histories, echo, error and state
set planned {
    RM_IHPSG13_2P_256x32_c2_bm_bist 5
    RM_IHPSG13_1P_256x32_c2_bm_bist 2
    RM_IHPSG13_1P_64x64_c2_bm_bist  3
}

proc macros_of {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        dict set found [$inst getName] [list [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $found
}

# The macros may stand apart in the two outlines, since each has lane bands
# of its own. The cut outline must hold all ten, so that none stands in the
# strip that the next stepping's decoder takes.
set outside 0
foreach {outline block} [list ec_full $full ec_cut $cut] {
    set macros [macros_of $block]
    set die [$block getDieArea]
    set counts {}
    dict for {name place} $macros {
        lassign $place master x0 y0 x1 y1
        dict incr counts $master
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            incr outside
            lappend failures [format "%s: macro %s (%.2f to %.2f um in y) is not inside the die (%.2f to %.2f um)" \
                $outline $name [expr {$y0 / $unit}] [expr {$y1 / $unit}] \
                [expr {[$die yMin] / $unit}] [expr {[$die yMax] / $unit}]]
        }
    }
    foreach {master count} $planned {
        set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        check {$have == $count} "$outline has $have $master, the specification $count"
    }
    check {[dict size $macros] == 10} "$outline has [dict size $macros] macros, the specification 10"
    set names($outline) [lsort [dict keys $macros]]
}
check {$names(ec_full) eq $names(ec_cut)} "the outlines hold different macro instances"
lappend lines [format "macros           %d in ec_full, %d in ec_cut, %d outside their outline" \
    [llength $names(ec_full)] [llength $names(ec_cut)] $outside]

# ------------------------------------------------------------------------------
# Grid: straps on Metal5 and TopMetal1, nothing on TopMetal2
# ------------------------------------------------------------------------------

foreach {outline block} [list ec_full $full ec_cut $cut] {
    foreach net {VDD VSS} {
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            lappend failures "$outline has no net $net"
            continue
        }
        set layers {}
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                dict incr layers [[$box getTechLayer] getName]
            }
        }
        check {[dict exists $layers Metal5] && [dict exists $layers TopMetal1]} \
            "$outline $net has no straps on both Metal5 and TopMetal1"
        check {![dict exists $layers TopMetal2]} "$outline $net has wires on TopMetal2"
        lappend lines [format "grid             %-7s %s on %s" $outline $net [lsort [dict keys $layers]]]
    }
}

# ------------------------------------------------------------------------------
# Clock gating: test enables from scan_mode, registers behind gates
# ------------------------------------------------------------------------------

proc is_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# The port that drives a net through buffers, or an empty string
proc source_port {net} {
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

foreach {outline block} [list ec_full $full ec_cut $cut] {
    set gates 0
    set loose {}
    foreach inst [$block getInsts] {
        if {![is_gate [$inst getMaster]]} continue
        incr gates
        set enable [[$inst findITerm SCE] getNet]
        if {[source_port $enable] ne "scan_mode"} {
            lappend loose [$inst getName]
        }
    }
    check {$gates > 0} "$outline has no clock gates"
    check {![llength $loose]} "$outline: the test enable of [llength $loose] clock gates does not come from scan_mode, [lrange $loose 0 4]"

    # Registers on the tree, and those behind a gate
    set clock [[$block findBTerm clk] getNet]
    set queue [list [list $clock 0]]
    set seen {}
    set registers 0
    set gated 0
    while {[llength $queue]} {
        lassign [lindex $queue 0] net behind
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential] && ![is_gate $master]} {
                incr registers
                incr gated $behind
                continue
            }
            set next [expr {$behind || [is_gate $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next]
                }
            }
        }
    }
    check {$registers > 0} "$outline: the clock reaches no register"
    lappend lines [format "clock gating     %-7s %d gates, test enables from scan_mode, %d of %d registers (%.1f%%) behind a gate" \
        $outline $gates $gated $registers [expr {$registers ? 100.0 * $gated / $registers : 0}]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set text [join [concat [list "databases        $::env(FULL_DB), $::env(CUT_DB)"] $lines $failures] \n]
file mkdir [file dirname $::env(REPORT)]
set handle [open $::env(REPORT) w]
puts $handle $text
close $handle
puts $text
if {[llength $failures]} {
    fail "[llength $failures] of the checks above failed"
}
puts "PASS targets: outline, macros, grid layers and clock gating as specified"
