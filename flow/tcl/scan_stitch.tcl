# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ==============================================================================

# Each chain owns a vertical strip of the die. It rises from its scan_in pin
# through the west half of the strip, comes down the east half and ends on a
# flip-flop beside its scan_out pin in the south band.

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
        $bterm connect $net
    }
    return $net
}

proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A scan_out port drives nothing yet but a tie cell: remove it
proc free_output_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# Synchronizers' first stages, each with the stage that follows it
proc synchronizer_stages {flops} {
    set file [file join [file dirname $::env(NETLIST)] synchronizers.txt]
    if {![file exists $file]} {
        flow_fail "missing $file"
    }
    set handle [open $file]
    set prefixes [string trim [read $handle]]
    close $handle

    set next {}
    foreach prefix $prefixes {
        set members {}
        foreach inst $flops {
            if {[string first $prefix. [$inst getName]] == 0} {
                lappend members $inst
            }
        }
        foreach first $members {
            foreach second $members {
                if {$first eq $second} continue
                set d_net [[$second findITerm D] getNet]
                if {$d_net ne "NULL" && $d_net eq [[$first findITerm Q] getNet]} {
                    dict set next $first $second
                }
            }
        }
    }
    return $next
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Row-by-row sweep, reversing direction on each row of the given height
proc sweep {insts upward band} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_location $inst] x y
        set row [expr {int($y / $band)}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    set sorted [lsort $order -integer -index 0 [lsort -real -index 1 $keyed]]
    set result {}
    foreach item $sorted {
        lappend result [lindex $item 2]
    }
    return $result
}

proc stitch_scan_chains {} {
    set block  [ord::get_db_block]
    set chains $::env(SCAN_CHAINS)
    set band   [dbu 20]

    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_master [$inst getMaster]]} {
            lappend flops $inst
        }
    }
    set count [llength $flops]
    if {$count < $chains} {
        flow_fail "$count scan flip-flops for $chains chains"
    }
    set follows [synchronizer_stages $flops]

    # Chain ends: the nearest free flip-flop to each scan_out pin, never a
    # synchronizer stage
    set stages [concat [dict keys $follows] [dict values $follows]]
    set used {}
    set ends {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set pin [port_location scan_out\[$chain\]]
        set best ""
        foreach inst $flops {
            if {[dict exists $used $inst] || $inst in $stages} continue
            set gap [distance $pin [inst_location $inst]]
            if {$best eq "" || $gap < $best_gap} {
                set best $inst
                set best_gap $gap
            }
        }
        dict set used $best 1
        lappend ends $best
    }

    # Second stages travel with their first stage
    set pool {}
    foreach inst $flops {
        if {[dict exists $used $inst] || $inst in [dict values $follows]} continue
        lappend pool $inst
    }

    # Strips of equal count, west to east, like the pins
    set keyed {}
    foreach inst $pool {
        lappend keyed [list [lindex [inst_location $inst] 0] $inst]
    }
    set pool {}
    foreach item [lsort -real -index 0 $keyed] {
        lappend pool [lindex $item 1]
    }
    set per_chain [expr {double([llength $pool]) / $chains}]

    set report {}
    set definitions {}
    set scan_enable [port_net scan_en]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first_index [expr {round($chain * $per_chain)}]
        set last_index [expr {round(($chain + 1) * $per_chain) - 1}]
        set strip [lrange $pool $first_index $last_index]

        # Up the west half, down the east half
        set half [expr {[llength $strip] / 2}]
        set order [concat [sweep [lrange $strip 0 [expr {$half - 1}]] 1 $band] \
                          [sweep [lrange $strip $half end] 0 $band]]
        lappend order [lindex $ends $chain]

        set chain_insts {}
        foreach inst $order {
            lappend chain_insts $inst
            if {[dict exists $follows $inst]} {
                lappend chain_insts [dict get $follows $inst]
            }
        }

        # Wiring
        set net [port_net scan_in\[$chain\]]
        foreach inst $chain_insts {
            attach [$inst findITerm SCD] $net
            attach [$inst findITerm SCE] $scan_enable
            set net [output_net $inst]
        }
        free_output_port scan_out\[$chain\]
        [$block findBTerm scan_out\[$chain\]] connect $net

        set last [lindex $chain_insts end]
        set gap [distance [port_location scan_out\[$chain\]] [inst_location $last]]
        lappend report [format "chain %d  length %5d  last %-50s  %8.1f um from scan_out" \
            $chain [llength $chain_insts] [$last getName] [microns $gap]]
        lappend definitions "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $chain_insts]"
        foreach inst $chain_insts {
            lappend definitions "  [$inst getName]"
        }
    }
    write_report scan_chains.rpt [join $report \n]
    set handle [open $::reports/scan_chains.txt w]
    puts $handle [join $definitions \n]
    close $handle
}
