# ==============================================================================
# cts.tcl : register clock tree and advanced macro clocks
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] outline.tcl]

load_stage 6_place
set_dont_use [concat [env_list DONT_USE_CELLS] [env_list REPAIR_DONT_USE_CELLS]]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins off the root
# ------------------------------------------------------------------------------

# The SRAM data and mask inputs need 1.0 ns of hold at the slow corner. The
# macros are clocked from near the root, about 0.8 ns ahead of the register
# tree, instead of through delay cells on some 770 inputs.
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]

proc driven_from_root {net root} {
    while {$net ne $root} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set macro_pins {}
foreach inst [all_macros] {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_CLK$} $name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {![driven_from_root $net $root_net]} {
            puts "Macro clock [$inst getName]/$name is gated; it stays on the register tree"
            continue
        }
        $iterm disconnect
        lappend macro_pins $iterm
    }
}
puts "Macro clock pins taken off the root: [llength $macro_pins]"

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

# Fanout 8 at most, leaves included, as the kit's Liberty binds. Left to
# choose, the builder took sg13g2_buf_16 for the root, the tree and every
# leaf: 1,866 of them on ec_cut in run R10, 85,000 um2, and 60% of the
# area in lane 1's band above u_state, where the route stage overflowed.
# A leaf drives at most 8 clock pins within the cluster's diameter.
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list [env_list CTS_BUF_LIST] \
    -root_buf $::env(CTS_ROOT_BUF) \
    -tree_buf $::env(CTS_TREE_BUF) \
    -sink_clustering_buffer $::env(CTS_SINK_BUF) \
    -repair_clock_nets

# ------------------------------------------------------------------------------
# Macro tree from the root
# ------------------------------------------------------------------------------

# A second tree build in one session fails its characterization (CTS-0065),
# so the macro tree is drawn here: one buffer beside the clock pin, and one
# for each macro row, fanout 4 at most.
proc clock_buffer {name input x y} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set macro_root [clock_buffer clk_macro_root $root_net [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 30]}]]

set rows {}
foreach iterm $macro_pins {
    set macro_box [[$iterm getInst] getBBox]
    dict lappend rows [$macro_box yMin] $iterm
}
set index 0
dict for {row iterms} $rows {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    set leaf [clock_buffer clk_macro_row$index $macro_root [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach iterm $iterms {
        $iterm connect $leaf
    }
    incr index
}
global_connect
repair_clock_nets
detailed_placement

# ------------------------------------------------------------------------------
# Macro clock advance
# ------------------------------------------------------------------------------

# Slow-corner advance of each macro clock pin over the mean register
# latency, in ns; a dict of pin name and corner
proc macro_clock_advance {pins} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    set means {}
    dict for {pin corners} [dict get $registers clk] {
        dict for {corner time} $corners {
            dict lappend means $corner $time
        }
    }
    set advance {}
    foreach iterm $pins {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
        dict for {corner time} [dict get $arrivals clk] {
            set values [dict get $means $corner]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set advance $name $corner [expr {($mean - $time) * 1e9}]
        }
    }
    return $advance
}

proc mean_advance {advance corner} {
    set values {}
    dict for {name corners} $advance {
        lappend values [dict get $corners $corner]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Buffers after the macro root until the advance is near its target
set target $::env(MACRO_CLOCK_ADVANCE_NS)
set advance [macro_clock_advance $macro_pins]
set root_buffer [$block findInst clk_macro_root]
for {set step 0} {$step < 12 && [mean_advance $advance slow] > $target + 0.1} {incr step} {
    set output [[$root_buffer findITerm X] getNet]
    set delayed [odb::dbNet_create $block clk_macro_delay${step}_net]
    $delayed setSigType CLOCK
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_macro_delay$step]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $delayed
        }
    }
    [$cell findITerm A] connect $output
    [$cell findITerm X] connect $delayed
    set location [$root_buffer getLocation]
    $cell setLocation [lindex $location 0] [expr {[lindex $location 1] + ($step + 1) * [dbu $::row_height]}]
    $cell setPlacementStatus PLACED
    set root_buffer $cell
    global_connect
    detailed_placement
    set advance [macro_clock_advance $macro_pins]
}
puts [format "Macro clock advance at the slow corner: %.3f ns (target %.2f)" [mean_advance $advance slow] $target]

# ------------------------------------------------------------------------------
# Timing repair with the constraints read again
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] post_cts.tcl]

# ------------------------------------------------------------------------------
# Macro clock advance at each corner
# ------------------------------------------------------------------------------

set lines {}
dict for {name corners} [macro_clock_advance $macro_pins] {
    dict for {corner value} $corners {
        lappend lines [format "%-40s %-6s %7.3f ns ahead of the registers" $name $corner $value]
    }
}
write_report macro_clock_advance.rpt [join $lines \n]

save_stage 8_cts
