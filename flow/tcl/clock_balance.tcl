# ==============================================================================
# clock_balance.tcl : registers' clock arrivals drawn towards their mean
# ==============================================================================

# Sign-off holds every register on a port path within a spread of the mean
# clock arrival at every corner, and in shift mode scan_en makes every scan
# flip-flop such a register. balance_register_clocks moves the registers
# whose arrival at the slow corner lies more than ECO_CLOCK_SPREAD_NS from
# the mean of all registers:
#
# - a late register: each stage of its clock path whose output slew exceeds
#   ECO_CLOCK_SLEW_NS gets a stronger buffer, or, where the driver is a
#   clock gate or the strongest buffer, a buffer of ECO_CLOCK_BUFFER at its
#   output that drives the stage's wire in its place;
# - an early register: the highest net of its clock path below which no
#   register arrives later than the mean and no macro is clocked gets a
#   chain of ECO_CLOCK_BUFFER cells before its loads, enough to bring its
#   earliest register to the spread less ECO_CLOCK_MARGIN_NS.
#
# Nets that clock a macro keep their delays, so that the macros' advance
# over the registers stays as the tree set it.
#
# The changes are decided in one pass on the extracted arrivals. New nets
# have no extracted wire in the session that makes them, so the next
# routed repair round, on a new extraction, judges them and mends what is
# left.

namespace eval clock_balance {
    variable children [dict create]
    variable registers [dict create]
    variable driver [dict create]
    variable parent [dict create]
    variable macros [dict create]
    variable root ""
}

# The clock tree below the clock port, from the database: for each net the
# register clock pins on it, the nets below it through buffers and gates,
# its driving instance, the net above that driver and the number of macro
# clock pins on it
proc clock_balance::read_tree {} {
    variable children
    variable registers
    variable driver
    variable parent
    variable macros
    variable root
    set children [dict create]
    set registers [dict create]
    set driver [dict create]
    set parent [dict create]
    set macros [dict create]
    set block [ord::get_db_block]
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    if {[llength $sources] != 1} {
        flow_fail "clock balance: one clock source expected, found [llength $sources]"
    }
    set root [[$block findBTerm [lindex $sources 0]] getNet]
    set front [list $root]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        dict set children $net {}
        dict set registers $net {}
        dict set macros $net 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                dict incr macros $net
                continue
            }
            if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
                dict lappend registers $net $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set below [$output getNet]
                if {[dict exists $children $below]} continue
                dict lappend children $net $below
                dict set driver $below $inst
                dict set parent $below $net
                lappend front $below
            }
        }
    }
}

proc clock_balance::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival of a rising clock edge at a pin, in ns
proc clock_balance::arrival {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin eq "" || $pin eq "NULL"} {
        flow_fail "clock balance: the timer does not know [pin_name $iterm]"
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        flow_fail "clock balance: [pin_name $iterm] has no clock arrival"
    }
    return $time
}

# Arrival of every register clock pin, as a dict of iterm and time
proc clock_balance::arrivals {} {
    variable registers
    set times [dict create]
    dict for {net pins} $registers {
        foreach iterm $pins {
            dict set times $iterm [arrival $iterm]
        }
    }
    return $times
}

proc clock_balance::mean {times} {
    set values [dict values $times]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins at and below a net
proc clock_balance::below {net} {
    variable children
    variable registers
    set pins [dict get $registers $net]
    foreach child [dict get $children $net] {
        lappend pins {*}[below $child]
    }
    return $pins
}

# 1 where a macro clock pin lies at or below a net: such a net keeps its
# delay, since the macros' advance over the registers is set by the tree
proc clock_balance::feeds_macro {net} {
    variable children
    variable macros
    if {[dict get $macros $net]} {
        return 1
    }
    foreach child [dict get $children $net] {
        if {[feeds_macro $child]} {
            return 1
        }
    }
    return 0
}

proc clock_balance::net_of {iterm} {
    return [$iterm getNet]
}

# The output pin of an instance that drives a net
proc clock_balance::output_on {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
            return $iterm
        }
    }
    return ""
}

# Slew of the rising edge at a pin, slow corner, in ns
proc clock_balance::slew {iterm} {
    set pin [sta::find_pin [pin_name $iterm]]
    set value [get_property $pin slew_max_rise]
    if {![string is double -strict $value]} {
        flow_fail "clock balance: no slew at [pin_name $iterm]"
    }
    return $value
}

# Input pins of all instances on a net, as timer pins
proc clock_balance::loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [sta::find_pin [pin_name $iterm]]
        }
    }
    return $pins
}

# A buffer of CELL before all loads of a net, at LOCATION (dbu)
proc clock_balance::buffer_loads {net cell x y name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [loads $net] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
    return $buffer
}

# The next stronger size of a buffer that the flow may use, or ""
proc clock_balance::stronger {master} {
    if {![regexp {^(sg13g2_buf)_(\d+)$} [$master getName] -> base size]} {
        return ""
    }
    set dont_use [concat [env_list DONT_USE_CELLS] [env_list REPAIR_DONT_USE_CELLS]]
    foreach next {2 4 8 16} {
        if {$next <= $size} continue
        if {[[ord::get_db] findMaster ${base}_$next] ne "NULL" && "${base}_$next" ni $dont_use} {
            return ${base}_$next
        }
    }
    return ""
}

# Mend the slow stages of each late register's clock path below the last
# net that feeds a macro; returns the number of changes
proc clock_balance::hasten {late} {
    variable driver
    variable parent
    variable root
    set threshold $::env(ECO_CLOCK_SLEW_NS)
    set stages {}
    foreach iterm $late {
        set net [net_of $iterm]
        while {$net ne $root} {
            if {[feeds_macro $net]} break
            set inst [dict get $driver $net]
            set output [output_on $inst $net]
            if {$output ne "" && [slew $output] > $threshold} {
                dict set stages $net $inst
            }
            set net [dict get $parent $net]
        }
    }
    set changes 0
    dict for {net inst} $stages {
        set master [$inst getMaster]
        set name [$inst getName]
        set next [stronger $master]
        if {$next ne ""} {
            replace_cell $name $next
            puts "Clock balance: $name [$master getName] -> $next"
        } else {
            set box [$inst getBBox]
            set buffer [buffer_loads $net $::env(ECO_CLOCK_BUFFER) [$box xMin] [$box yMin] eco_clock_drive]
            puts "Clock balance: [get_full_name $buffer] ($::env(ECO_CLOCK_BUFFER)) drives the [$net getName] of $name ([$master getName])"
        }
        incr changes
    }
    return $changes
}

# Delay the highest all-early subtree above each early register; returns
# the number of buffers
proc clock_balance::delay {early times mean} {
    variable driver
    variable parent
    variable root
    set spread $::env(ECO_CLOCK_SPREAD_NS)
    set target [expr {$mean - $spread + $::env(ECO_CLOCK_MARGIN_NS)}]
    set step $::env(ECO_CLOCK_STEP_NS)
    set chosen {}
    set covered {}
    foreach iterm $early {
        if {[dict exists $covered $iterm]} continue
        set net [net_of $iterm]
        if {[feeds_macro $net]} {
            puts "Clock balance: [pin_name $iterm] shares its net with a macro, left"
            continue
        }
        while {$net ne $root} {
            set up [dict get $parent $net]
            if {$up eq $root || [feeds_macro $up]} break
            set latest [tcl::mathfunc::max {*}[lmap pin [below $up] {dict get $times $pin}]]
            if {$latest > $mean} break
            set net $up
        }
        set pins [below $net]
        foreach pin $pins {
            dict set covered $pin 1
        }
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {dict get $times $pin}]]
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $times $pin}]]
        set need [expr {min($target - $earliest, $mean + $spread - $::env(ECO_CLOCK_MARGIN_NS) - $latest)}]
        dict set chosen $net [list $need [llength $pins] $earliest $latest]
    }
    set buffers 0
    dict for {net figures} $chosen {
        lassign $figures need count earliest latest
        set cells [expr {int(ceil($need / $step))}]
        if {$cells < 1} {
            puts [format "Clock balance: %s (%d registers, %.3f to %.3f ns) has no room for a delay" \
                [$net getName] $count $earliest $latest]
            continue
        }
        set inst [dict get $driver $net]
        set box [$inst getBBox]
        for {set i 0} {$i < $cells} {incr i} {
            buffer_loads $net $::env(ECO_CLOCK_BUFFER) [$box xMin] [$box yMin] eco_clock_delay
            incr buffers
        }
        puts [format "Clock balance: %d x %s below %s (%d registers, %.3f to %.3f ns, %.3f ns short)" \
            $cells $::env(ECO_CLOCK_BUFFER) [$net getName] $count $earliest $latest $need]
    }
    return $buffers
}

# Registers outside the spread, as "late early" lists of iterms
proc clock_balance::outside {times mean} {
    set spread $::env(ECO_CLOCK_SPREAD_NS)
    set late {}
    set early {}
    dict for {iterm time} $times {
        if {$time > $mean + $spread} {
            lappend late $iterm
        } elseif {$time < $mean - $spread} {
            lappend early $iterm
        }
    }
    return [list $late $early]
}

proc clock_balance::summary {times mean} {
    set values [dict values $times]
    lassign [outside $times $mean] late early
    return [format "registers %d, mean %.3f ns, from mean %.3f to %+.3f ns, %d late and %d early beyond %.3f ns" \
        [llength $values] $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$values] - $mean}] [llength $late] [llength $early] $::env(ECO_CLOCK_SPREAD_NS)]
}

# One pass on the arrivals as extracted; returns the report lines. The
# arrivals after the changes are not reported: the wire of a stage that
# gets a buffer at its driver stays annotated on the driver's net, so the
# session would time the new buffer without it and the driver with it.
proc balance_register_clocks {} {
    clock_balance::read_tree
    set times [clock_balance::arrivals]
    set mean [clock_balance::mean $times]
    set lines [list "before [clock_balance::summary $times $mean]"]
    lassign [clock_balance::outside $times $mean] late early
    set changes 0
    if {[llength $late]} {
        set changes [clock_balance::hasten $late]
    }
    if {[llength $early]} {
        incr changes [clock_balance::delay $early $times $mean]
    }
    lappend lines "changes $changes"
    foreach line $lines {
        puts "Clock balance: $line"
    }
    return $lines
}
