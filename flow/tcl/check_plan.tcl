# ==============================================================================
# check_plan.tcl : placed design against the floorplan and scan plan
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] outline.tcl]

read_kit
read_db $::stage_dir/6_place.odb

set block    [ord::get_db_block]
set geometry [outline_geometry]
set failures {}
set lines    {}

proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
    }
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Loads of a net, looking through buffers
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set next [[$cell findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads_of $next]
            }
        } else {
            lappend found [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list bterm $bterm]
    }
    return $found
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
foreach index {0 1 2 3} {
    check {abs([lindex $die $index] - [lindex [dict get $geometry die] $index]) < 0.01} \
        "die $die differs from the plan [dict get $geometry die]"
}

set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend cells $inst
}
lassign $core cx0 cy0 cx1 cy1
set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [dict get $geometry macro_area]}]
set utilization [expr {$cell_area / $free}]
if {$::outline eq "ec_cut"} {
    set target $::env(UTILIZATION_CUT)
} else {
    set target $::env(UTILIZATION_FULL)
}
check {abs($utilization - $target) <= $::env(UTILIZATION_TOLERANCE)} \
    [format "utilization %.3f is not within %.2f of %.2f" $utilization $::env(UTILIZATION_TOLERANCE) $target]
lappend lines [format "utilization        %.3f (target %.2f, cells %.0f um2, free %.0f um2)" $utilization $target $cell_area $free]

# ------------------------------------------------------------------------------
# Macros: planned place, orientation toward their logic, inside the core
# ------------------------------------------------------------------------------

dict for {role place} [dict get $geometry macros] {
    lassign $place x y orient
    set inst [role_macro $role]
    lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
    check {abs($mx0 - $x) < 0.01 && abs($my0 - $y) < 0.01 && [$inst getOrient] eq $orient} \
        "$role is at $mx0 $my0 [$inst getOrient], planned $x $y $orient"
    check {$my1 <= [lindex [dict get $geometry core] 3] + 0.01} "$role lies beyond the core"

    # Mean place of the registers that capture its read data
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach item [loads_of $net] {
            lassign $item kind load
            if {$kind ne "iterm"} continue
            set box [[$load getInst] getBBox]
            set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            incr count
        }
    }
    set side [pin_side [$inst getOrient]]
    if {$count} {
        set mean [expr {$sum_y / $count}]
        if {$side eq "north"} {
            check {$mean > $my1} "$role faces north but its read registers lie at y [format %.0f $mean]"
        } else {
            check {$mean < $my0} "$role faces south but its read registers lie at y [format %.0f $mean]"
        }
        lappend lines [format "macro %-7s %-3s pins %-5s read registers at y %7.1f (macro %7.1f to %7.1f)" $role [$inst getOrient] $side $mean $my0 $my1]
    } else {
        lappend failures "$role has no read registers"
    }
}
check {[lindex [dict get [dict get $geometry macros] ring] 0] <= [lindex [dict get [dict get $geometry macros] echo] 0]} \
    "u_ring is not at the west end of its row"

# ------------------------------------------------------------------------------
# Keep-outs and halos
# ------------------------------------------------------------------------------

set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend blockages [box_microns [$blockage getBBox]]
}

set halo $::env(HALO_UM)
set keepout $::env(PIN_KEEPOUT_UM)
set keepouts {}
foreach inst [all_macros] {
    lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
    if {[pin_side [$inst getOrient]] eq "north"} {
        set wanted [list [expr {$mx0 - $halo}] $my1 [expr {$mx1 + $halo}] [expr {$my1 + $keepout}]]
    } else {
        set wanted [list [expr {$mx0 - $halo}] [expr {$my0 - $keepout}] [expr {$mx1 + $halo}] $my0]
    }
    set found 0
    foreach box $blockages {
        if {abs([lindex $box 0] - [lindex $wanted 0]) < 0.01 && abs([lindex $box 1] - [lindex $wanted 1]) < 0.01 &&
            abs([lindex $box 2] - [lindex $wanted 2]) < 0.01 && abs([lindex $box 3] - [lindex $wanted 3]) < 0.01} {
            set found 1
        }
    }
    check $found "[$inst getName] has no keep-out along its pins"
    lappend keepouts $wanted
    lappend keepouts [list [expr {$mx0 - $halo}] [expr {$my0 - $halo}] [expr {$mx1 + $halo}] [expr {$my1 + $halo}]]
}

set intruders 0
foreach inst $cells {
    set box [box_microns [$inst getBBox]]
    foreach region $keepouts {
        if {[overlaps $box $region]} {
            incr intruders
            if {$intruders <= 10} {
                lappend failures "[$inst getName] lies in a keep-out or halo"
            }
            break
        }
    }
}
lappend lines "keep-outs          [llength $blockages] hard blockages, $intruders cells inside keep-outs or halos"

# ------------------------------------------------------------------------------
# Pins: sides and layers
# ------------------------------------------------------------------------------

set sides {rx_* west ref_* west out_* east mon_* north scan_* south clk south rst_n south}
lassign $die dx0 dy0 dx1 dy1
set allowed [list $::env(PIN_LAYER_HORIZONTAL) $::env(PIN_LAYER_VERTICAL)]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$edge eq "" || $pin eq ""} {
        lappend failures "port $name has no side or no pin"
        continue
    }
    set box [lindex [$pin getBoxes] 0]
    lassign [box_microns $box] px0 py0 px1 py1
    switch $edge {
        west  { set on [expr {abs($px0 - $dx0) < 0.01}] }
        east  { set on [expr {abs($px1 - $dx1) < 0.01}] }
        south { set on [expr {abs($py0 - $dy0) < 0.01}] }
        north { set on [expr {abs($py1 - $dy1) < 0.01}] }
    }
    check $on "port $name is not on the $edge edge"
    check {[[$box getTechLayer] getName] in $allowed} "port $name is on [[$box getTechLayer] getName]"
}

# ------------------------------------------------------------------------------
# Routing layers and supply layers
# ------------------------------------------------------------------------------

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
check {$::env(MIN_ROUTING_LAYER) in $signal_layers && $::env(MAX_ROUTING_LAYER) in $signal_layers} \
    "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) leave Metal1 to Metal5"
check {$allowed ne "" && [llength [lmap layer $allowed {expr {$layer in $signal_layers ? {} : $layer}}]] == [llength $allowed]} \
    "pin layers $allowed leave Metal1 to Metal5"
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            check {$layer ne "TopMetal2"} "$net has a wire on TopMetal2"
        }
    }
    foreach bterm [$supply getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                check {[[$box getTechLayer] getName] eq "TopMetal1"} "$net pin on [[$box getTechLayer] getName]"
            }
        }
    }
    check {[llength [$supply getBTerms]]} "$net has no block pin"
}
lappend lines "routing layers     $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), pins on $allowed"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set handle [open [file join [file dirname $::env(NETLIST)] synchronizers.txt]]
set synchronizers [string trim [read $handle]]
close $handle

# The south band: lane 0's band and the gap between its weight memories,
# everything below lane 0's history row and its keep-out
set south_top [expr {[lindex [dict get [dict get $geometry macros] hist0] 1] - $::env(PIN_KEEPOUT_UM)}]
set chains $::env(SCAN_CHAINS)
set lengths {}
set visited {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set start [$block findBTerm scan_in\[$chain\]]
    set finish [$block findBTerm scan_out\[$chain\]]
    if {$start eq "NULL" || $finish eq "NULL"} {
        lappend failures "chain $chain has no scan ports"
        continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
        set next ""
        foreach item [loads_of $net] {
            lassign $item kind load
            if {$kind eq "bterm"} {
                if {$load eq $finish} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$ended || $next eq ""} break
        if {[dict exists $visited $next]} {
            lappend failures "chain $chain meets [$next getName] twice"
            break
        }
        dict set visited $next 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    check $ended "chain $chain does not reach scan_out\[$chain\]"
    lappend lengths $length
    if {$last eq ""} continue

    # Its end: in the south band, beside its pin, not a synchronizer
    set box [$last getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin [[lindex [$finish getBPins] 0] getBBox]
    set gap [expr {abs($x - [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]) + abs($y - [microns [$pin yMin]])}]
    check {$y <= $south_top} "chain $chain ends at y [format %.0f $y], north of the south band ($south_top)"
    check {$gap <= $::env(SCAN_END_RADIUS_UM)} "chain $chain ends [format %.0f $gap] um from its scan_out pin"
    foreach prefix $synchronizers {
        check {[string first $prefix. [$last getName]] != 0} "chain $chain ends on synchronizer [$last getName]"
    }
    lappend lines [format "chain %d             %5d flip-flops, ends %.0f um from scan_out at y %.0f" $chain $length $gap $y]
}

set scan_flops 0
foreach inst $cells {
    if {[is_scan_master [$inst getMaster]]} {
        incr scan_flops
    }
}
check {[dict size $visited] == $scan_flops} "chains hold [dict size $visited] of $scan_flops scan flip-flops"
if {[llength $lengths] == $chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check {$spread <= max(2, [tcl::mathfunc::max {*}$lengths] / 100)} "chain lengths $lengths differ by $spread"
}
lappend lines "scan               $chains chains, [dict size $visited] of $scan_flops flip-flops"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

write_report check_plan.rpt [join [concat $lines $failures] \n]
if {[llength $failures]} {
    flow_fail "[llength $failures] plan checks failed"
}
puts "PLAN CHECKS PASS"
