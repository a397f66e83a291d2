# ==============================================================================
# path_census.tcl : setup endpoints above 90% of the period, by bus
# ==============================================================================
# Usage, from the checkout with the settings of flow/config.mk exported:
#   OUTLINE=ec_full STAGE_DIR=DIR NUM_CORES=2 \
#       openroad -no_init -exit tools/path_census.tcl
# DIR holds 6_place.odb. The report goes to DIR/reports/path_census.rpt.
#
# A report for planning register stages, not a check. An endpoint counts
# where its data arrival plus the setup time of its Liberty check (or the
# output delay of its port) exceeds 0.9 of the clock period, at the slow
# corner on the placement estimate with ideal clocks. The clock pins of the
# memories take the clock tree's advance (MACRO_CLOCK_ADVANCE_NS, section
# 6.2 of the plan) as a negative ideal latency, so that a memory's inputs
# are timed against its early clock and its outputs launch early. Paths
# under a set_max_delay bound and recovery checks are counted apart.

set database [file join $::env(STAGE_DIR) 6_place.odb]
if {![file exists $database]} {
    puts stderr "path_census.tcl: no placed database at $database"
    exit 1
}

source [file join [file dirname [info script]] .. flow tcl setup.tcl]
load_stage 6_place
estimate_parasitics -placement

proc census_fail {message} {
    puts stderr "path_census.tcl: $message"
    exit 1
}

# Register or port name without bit indices and without the mapped cell's
# suffix; pins other than D and Q keep their name
proc bus_name {pin} {
    if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
    } else {
        set name [get_full_name [$pin instance]]
        regsub {\$_.*$} $name {} name
        set port [get_name [$pin port]]
        if {$port ni {D Q}} {
            regsub {(\[\d+\])+$} $port {} port
            regsub {(\[\d+\])+$} $name {} name
            return "$name/$port"
        }
    }
    regsub {(\[\d+\])+$} $name {} name
    return $name
}

# Group pattern of a bus: lanes, queues, twiddle multipliers, weight halves
# and the I and Q parts each become a wildcard, so that both copies of one
# line of RTL fall in one family
proc family_name {bus} {
    regsub -all {(u_lane|u_queue|u_cmul|coefficient)\d} $bus {\1?} bus
    regsub -all {u_wgt_[iq]} $bus {u_wgt_?} bus
    regsub {_(re|im)$} $bus {_*} bus
    return $bus
}

# Count and worst row of a group
proc add_to_group {name key row} {
    upvar $name groups
    if {![dict exists $groups $key]} {
        dict set groups $key [list 1 $row]
        return
    }
    lassign [dict get $groups $key] count kept
    incr count
    if {[lindex $row 0] < [lindex $kept 0]} {
        set kept $row
    }
    dict set groups $key [list $count $kept]
}

# Rows of a group table, most endpoints first
proc group_lines {groups counted} {
    set ordered {}
    dict for {key value} $groups {
        lappend ordered [list {*}$key {*}$value]
    }
    set ordered [lsort -integer -decreasing -index 2 [lsort -real -index {3 0} $ordered]]
    set lines [list [format "%6s %6s %8s %6s %6s %6s  %-48s %s" \
                         Ends Cum% Slack Cells Bufs Cell% "Start bus" "End bus"]]
    set running 0
    foreach group $ordered {
        lassign $group start_bus end_bus count kept
        lassign $kept slack cells buffers share
        incr running $count
        lappend lines [format "%6d %6.1f %8.3f %6d %6d %6.1f  %-48s %s" \
                           $count [expr {100.0 * $running / max(1, $counted)}] $slack $cells $buffers $share \
                           $start_bus $end_bus]
    }
    return $lines
}

# ------------------------------------------------------------------------------
# Endpoints over the limit
# ------------------------------------------------------------------------------

set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    census_fail "the constraints define no clock clk"
}

if {![info exists ::env(MACRO_CLOCK_ADVANCE_NS)]} {
    census_fail "MACRO_CLOCK_ADVANCE_NS is not set"
}
set advance $::env(MACRO_CLOCK_ADVANCE_NS)
set macro_clock_pins 0
foreach inst [all_macros] {
    foreach name {A_CLK B_CLK} {
        set pin [get_pins -quiet [$inst getName]/$name]
        if {[llength $pin] == 0} continue
        set_clock_latency [expr {-$advance}] $pin
        incr macro_clock_pins
    }
}
if {$advance != 0 && $macro_clock_pins == 0} {
    census_fail "no memory clock pin found for the advance"
}
set period [get_property $clock period]
set fraction 0.9
set limit [expr {$fraction * $period}]

# Worst setup slack of the clock, one path a group. Each search frees the
# path ends of the one before, so it is read first.
set worst_slack ""
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay] || [$end check_role] ne "setup" || [$end target_clk] ne $clock} continue
    set slack [expr {[$end slack] * 1e9}]
    if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
    }
}
if {$worst_slack eq ""} {
    census_fail "no setup path of clock clk at the slow corner"
}

# Slack below a tenth of the period takes in every endpoint over the limit,
# whatever the uncertainty; the exact test follows
set ends [find_timing_paths -path_delay max -corner slow -endpoint_path_count 1 \
              -group_path_count 1000000 -slack_max [expr {(1.0 - $fraction) * $period}]]

set bounded 0
set recovery 0
set counted 0
set groups [dict create]
set families [dict create]
set endpoints {}
foreach end $ends {
    if {[$end is_path_delay]} {
        incr bounded
        continue
    }
    if {[$end check_role] ne "setup"} {
        incr recovery
        continue
    }
    if {[$end target_clk] ne $clock} {
        census_fail "setup end [get_full_name [$end pin]] is not timed against clk"
    }
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set setup [expr {[$end margin] * 1e9}]
    if {$arrival + $setup <= $limit} continue
    incr counted
    set slack [expr {[$end slack] * 1e9}]

    # Launch, logic, buffer and wire delay along the path
    set points [get_property $end points]
    if {[llength $points] < 2} {
        census_fail "path to [get_full_name [$end pin]] has no points"
    }
    set first [get_property [lindex $points 0] pin]
    set launch [get_property [lindex $points 0] arrival]
    if {[$first is_top_level_port]} {
        set external $launch
        set launch 0.0
    } else {
        set external 0.0
    }
    set logic 0.0
    set buffer 0.0
    set wire 0.0
    set cells 0
    set buffers 0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set from [get_property $previous pin]
        set to [get_property $point pin]
        set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
        if {![$from is_top_level_port] && ![$to is_top_level_port]
            && [$from instance] eq [$to instance]} {
            set cell [[$to instance] liberty_cell]
            if {$cell eq "NULL"} {
                census_fail "no Liberty cell for [get_full_name [$to instance]]"
            }
            if {[$cell is_buffer]} {
                set buffer [expr {$buffer + $delay}]
                incr buffers
            } else {
                set logic [expr {$logic + $delay}]
                incr cells
            }
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $point
    }
    set total [expr {$external + $launch + $logic + $buffer + $wire}]
    if {abs($total - $arrival) > 0.001} {
        census_fail [format "path to %s: delays add up to %.3f ns against an arrival of %.3f ns" \
                         [get_full_name [$end pin]] $total $arrival]
    }

    set start_bus [bus_name $first]
    set end_bus [bus_name [$end pin]]
    set share [expr {100.0 * ($launch + $logic) / ($launch + $logic + $buffer + $wire)}]
    set row [list $slack $cells $buffers $share [get_full_name $first] [get_full_name [$end pin]]]
    add_to_group groups [list $start_bus $end_bus] $row
    add_to_group families [list [family_name $start_bus] [family_name $end_bus]] $row
    lappend endpoints [format "%8.3f %8.3f %8.3f  %s -> %s" $slack $arrival $setup \
                           [get_full_name $first] [get_full_name [$end pin]]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set source $database
if {[file type $database] eq "link"} {
    set source [file readlink $database]
}
set lines [list "Database   [file normalize $source]"]
lappend lines [format "Period     %.3f ns, limit %.3f ns (%.2f of the period)" $period $limit $fraction]
lappend lines [format "Advance    %.3f ns at %d memory clock pins" $advance $macro_clock_pins]
lappend lines [format "Worst      %.3f ns" $worst_slack]
lappend lines "Endpoints  $counted over the limit, $bounded under a delay bound, $recovery recovery checks"
lappend lines "Groups     [dict size $groups] by bus, [dict size $families] by family"
lappend lines ""
lappend lines "By family"
lappend lines {*}[group_lines $families $counted]
lappend lines ""
lappend lines "By bus"
lappend lines {*}[group_lines $groups $counted]
lappend lines ""
lappend lines "Worst path of each bus group"
dict for {key value} $groups {
    set kept [lindex $value 1]
    lappend lines "  [lindex $kept 4] -> [lindex $kept 5]"
}
lappend lines ""
lappend lines [format "%8s %8s %8s  %s" Slack Arrival Setup "Start -> end"]
lappend lines {*}[lsort -real -index 0 $endpoints]

write_report path_census.rpt [join $lines \n]
