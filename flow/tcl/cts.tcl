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
    -repair_clock_nets {*}[expr {$::outline in $::env(CTS_NDR_OFF) ? {-apply_ndr none} : {}}]

# ------------------------------------------------------------------------------
# Clock pins on branch nets
# ------------------------------------------------------------------------------

# The builder hangs some registers held at the macro pins straight on a
# branch net between its buffers: u_err.rd_data[21] of run R14 sat 380 um
# from its driver, and its clock pin reached 163.7 ps at the typical corner
# against 150. Each such group gets a leaf buffer of its own beside it.
proc clock_buffer {name input master x y} {
    set block [ord::get_db_block]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

set isolated 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root_net} continue
    set sinks {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[is_scan_master $master]} {
            lappend sinks $iterm
        } elseif {[string match sg13g2_buf* [$master getName]]} {
            incr branches
        }
    }
    if {!$branches || ![llength $sinks]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    set leaf [clock_buffer clk_sink_leaf$isolated $net $::env(CTS_SINK_BUF) [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf
    }
    incr isolated
}
puts "Register groups taken off branch nets: $isolated"

# ------------------------------------------------------------------------------
# Clock nets split by fanout and by span
# ------------------------------------------------------------------------------

# The builder leaves two kinds of clock net that sign-off fails. Root and
# branch buffers of some gated trees drive 16 (clkbuf_0_u_frame.ring_clock
# of run R17; four nets in run R18), against Liberty's fanout limit of 8.
# And the bottom nets of trees behind clock gates whose registers spread
# along a lane reach 200 to 1,195 um (135 of R18's leaf nets above 200 um):
# the 939 um net at u_lane0.estimate_valid gave 186 ps of clock-pin slew at
# the typical corner in R17, against 150. Each such net's loads are halved
# along the longer side of their box until every group is within the
# fanout and the span, and each group after the first gets a copy of the
# net's driver beside it, fed from the driver's input, so that every load
# keeps its depth in the tree. A copy adds a load to the net above, which
# the next pass splits by fanout where that goes over the limit.
proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc load_groups {iterms fanout span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $fanout && ($span <= 0 || max($width, $height) <= $span)} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index 0 [lmap iterm $iterms {
        list [lindex [$iterm getAvgXY] $axis] $iterm
    }]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
    set high [lmap item [lrange $sorted $half end] {lindex $item 1}]
    return [concat [load_groups $low $fanout $span] [load_groups $high $fanout $span]]
}

# A load that passes the clock on: a buffer or gate with loads of its own.
# The builder's dummy loads (clkload*) drive nothing.
proc drives_clock {inst} {
    if {[is_scan_master [$inst getMaster]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 1
        }
    }
    return 0
}

proc split_clock_nets {root_net fanout span} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $root_net} continue
        set driver ""
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[drives_clock [$iterm getInst]]} {
                    set leaf 0
                }
            }
        }
        if {$driver eq "" || [llength $loads] < 2} continue
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf* $master]} continue
        # Spans are held only on nets that end at registers; branch nets
        # span the tree by design
        set groups [load_groups $loads $fanout [expr {$leaf ? $span : 0}]]

        # A bottom buffer of a gated tree can stand far from its registers
        # (770 um from u_lane0.high_im of R19, whose registers lie within
        # 94 um), and goes beside them
        set far 0
        if {$leaf && [llength $groups] == 1} {
            lassign [centroid $loads] x y
            lassign [$driver getLocation] driver_x driver_y
            set far [expr {max(abs($x - $driver_x), abs($y - $driver_y)) > $span / 2}]
        }
        if {[llength $groups] < 2 && !$far} continue
        set input [[$driver findITerm A] getNet]
        foreach group [lrange $groups 1 end] {
            set name [$driver getName]_split[incr ::clock_splits]
            set output [clock_buffer $name $input $master {*}[centroid $group]]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
        }
        lassign [centroid [lindex $groups 0]] x y
        $driver setLocation $x $y
        incr split
    }
    return $split
}

set ::clock_splits 0
for {set pass 0} {$pass < 8} {incr pass} {
    set count [split_clock_nets $root_net $::env(CTS_CLUSTER_SIZE) [dbu $::env(CTS_LEAF_SPAN_UM)]]
    puts "Clock nets split in pass $pass: $count"
    if {!$count} break
}
puts "Clock buffers copied: $::clock_splits"

# ------------------------------------------------------------------------------
# Macro tree from the root
# ------------------------------------------------------------------------------

# A second tree build in one session fails its characterization (CTS-0065),
# so the macro tree is drawn here: a buffer beside the clock pin, one for
# each macro row, and one beside each macro's clock pins. Delay buffers in
# front of each macro's own buffer then set its advance.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set macro_root [clock_buffer clk_macro_root $root_net sg13g2_buf_16 [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 30]}]]


set rows {}
set by_macro {}
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    dict lappend rows [[$inst getBBox] yMin] $iterm
    dict lappend by_macro [$inst getName] $iterm
}
set row_index 0
set macro_leaves {}
dict for {row iterms} $rows {
    set row_net [clock_buffer clk_macro_row$row_index $macro_root sg13g2_buf_16 {*}[centroid $iterms]]
    set names [lsort -unique [lmap iterm $iterms {[$iterm getInst] getName}]]
    foreach name $names {
        set pins [dict get $by_macro $name]
        set leaf_name clk_macro_leaf[llength $macro_leaves]
        set leaf_net [clock_buffer $leaf_name $row_net sg13g2_buf_8 {*}[centroid $pins]]
        foreach iterm $pins {
            $iterm connect $leaf_net
        }
        lappend macro_leaves [list $name $leaf_name $pins]
    }
    incr row_index
}
global_connect
repair_clock_nets
detailed_placement

# ------------------------------------------------------------------------------
# Macro clock advance
# ------------------------------------------------------------------------------

# Advance of each macro clock pin over the mean register latency, in ns;
# a dict of pin name and corner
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

proc mean_advance {advance pins corner} {
    set values {}
    foreach iterm $pins {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend values [dict get $advance $name $corner]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A delay buffer in front of a macro's leaf, beside it
proc delay_leaf {leaf_name step} {
    set block [ord::get_db_block]
    set leaf [$block findInst $leaf_name]
    set input [[$leaf findITerm A] getNet]
    set delayed [odb::dbNet_create $block ${leaf_name}_delay${step}_net]
    $delayed setSigType CLOCK
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${leaf_name}_delay$step]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $delayed
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $delayed
    lassign [$leaf getLocation] x y
    $cell setLocation $x [expr {$y + ($step + 1) * [dbu $::row_height]}]
    $cell setPlacementStatus PLACED
}

# Each macro's advance is brought to its target at the slow corner, one
# delay buffer a round on every macro still more than 0.05 ns ahead
set target $::env(MACRO_CLOCK_ADVANCE_NS)
set advance [macro_clock_advance $macro_pins]
for {set step 0} {$step < 24} {incr step} {
    set added 0
    foreach item $macro_leaves {
        lassign $item name leaf_name pins
        if {[mean_advance $advance $pins slow] > $target + 0.05} {
            delay_leaf $leaf_name $step
            incr added
        }
    }
    if {!$added} break
    global_connect
    detailed_placement
    set advance [macro_clock_advance $macro_pins]
}
foreach item $macro_leaves {
    lassign $item name leaf_name pins
    puts [format "Macro clock advance of %s at the slow corner: %.3f ns (target %.2f)" $name [mean_advance $advance $pins slow] $target]
}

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
