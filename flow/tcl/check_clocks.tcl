# ==============================================================================
# check_clocks.tcl : clock tree latency, skew and slew at one corner
# ==============================================================================

# One corner and one mode a session, because several corners in one session
# mix their latencies. SPEF is optional, and placement estimates stand in
# without it. CLOCK_SLEW_LIMIT_NS tightens every limit for a trial, and SDC
# replaces the mode's sign-off constraints.

proc fail {message} {
    puts "FAIL clock-report: $message"
    exit 1
}

foreach name {DATABASE CORNER MODE REPORT PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc constraints/$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
}
switch $corner {
    slow {
        set libraries [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
    }
    typical {
        set libraries [concat $::env(LIB_TYP) $::env(MACRO_LIBS_TYP)]
    }
    fast {
        set libraries [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
    }
    default {
        fail "unknown corner $corner"
    }
}
foreach file [concat $::env(DATABASE) $sdc $libraries] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, $::env(SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "the database has no clock port clk"
}

# ------------------------------------------------------------------------------
# Slew limits: the SDC's clock-path limit, else Liberty's
# ------------------------------------------------------------------------------

set sdc_limit ""
set handle [open $sdc]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[string match #* $line] || ![regexp {^set_max_transition\s} $line]} continue
    if {[string first -clock_path $line] < 0} continue
    if {![regexp {^set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> sdc_limit]} {
        fail "$sdc: unparsed line: $line"
    }
}
close $handle

# cell/pin -> max_transition, with cell/bus for a bus group and the
# library's default under the empty pin name
proc read_limits {file} {
    set limits {}
    set default ""
    set stack {}
    set cells {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {default_max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
            set default $value
        }
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name]} {
            lappend stack [list $kind $name]
            if {$kind eq "cell"} {
                lappend cells $name
            }
        } elseif {[regexp {^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
            set cell ""
            set pin ""
            foreach group $stack {
                lassign $group kind name
                switch $kind {
                    cell { set cell $name }
                    pin - bus - bundle { set pin [regsub {\[.*$} $name {}] }
                }
            }
            if {$cell ne "" && $pin ne ""} {
                dict set limits $cell/$pin $value
            }
        }
        set closing [regexp -all {\}} $line]
        set opening [regexp -all {\{} $line]
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line]} {
            incr opening -1
        }
        for {set index 0} {$index < $closing - $opening} {incr index} {
            set stack [lrange $stack 0 end-1]
        }
    }
    close $handle
    if {[llength $stack]} {
        fail "$file: groups not closed at the end, [lindex $stack end]"
    }
    if {$default eq "" || ![llength $cells]} {
        fail "$file has no cells or no default_max_transition"
    }
    foreach cell $cells {
        dict set limits $cell/ $default
    }
    return $limits
}

set liberty_limits {}
foreach library $libraries {
    set liberty_limits [dict merge $liberty_limits [read_limits $library]]
}

proc liberty_limit {cell pin} {
    set base [regsub {\[.*$} $pin {}]
    foreach key [list $cell/$pin $cell/$base $cell/] {
        if {[dict exists $::liberty_limits $key]} {
            return [dict get $::liberty_limits $key]
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Clock tree pins, from the clock port to the sinks
# ------------------------------------------------------------------------------

proc is_clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc is_register {master} {
    return [expr {![$master isBlock] && [$master isSequential] && ![is_clock_gate $master]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set tree_pins {}
set register_pins {}
set macro_pins {}
set nets [list [$clock_port getNet]]
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lappend tree_pins $iterm
        if {![$iterm isInputSignal]} continue
        if {[$master isBlock]} {
            lappend macro_pins $iterm
        } elseif {[is_register $master]} {
            lappend register_pins $iterm
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
if {![llength $register_pins] || ![llength $macro_pins]} {
    fail "the clock reaches [llength $register_pins] registers and [llength $macro_pins] macro pins"
}

# ------------------------------------------------------------------------------
# Latency at every sink
# ------------------------------------------------------------------------------

# Midway between the early and the late arrival of the rising edge, in ns
proc latency {iterm} {
    set name [pin_name $iterm]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "the timer does not know $name"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        fail "$name has no clock arrival"
    }
    return [expr {($early + $late) / 2.0}]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set register_latency {}
foreach iterm $register_pins {
    dict set register_latency [$iterm getInst] [latency $iterm]
}
set register_median [median [dict values $register_latency]]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers whose data inputs an input port reaches through logic, and those
# that reach an output port through logic. The clock, the reset and the scan
# controls are left out, since every register sees them.
set controls {clk rst_n scan_en scan_mode}
set port_registers {}

proc forward {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [is_clock_gate $master]} continue
            if {[is_register $master]} {
                dict set found $inst 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

proc backward {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[is_register $master]} {
                dict set found $inst 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regsub {\[.*$} $name {}] in $controls} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fail "port $name is not connected"
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set reached [forward $net]
    } else {
        set reached [backward $net]
    }
    if {![llength $reached]} {
        fail "port $name reaches no register"
    }
    foreach inst $reached {
        dict set port_registers $inst 1
    }
}

set port_latency {}
foreach inst [dict keys $port_registers] {
    if {![dict exists $register_latency $inst]} {
        fail "port register [$inst getName] is not on the clock tree"
    }
    lappend port_latency [dict get $register_latency $inst]
}
set port_mean [mean $port_latency]
set port_deviation 0.0
foreach value $port_latency {
    set port_deviation [expr {max($port_deviation, abs($value - $port_mean))}]
}

# ------------------------------------------------------------------------------
# Macro clock advance
# ------------------------------------------------------------------------------

set advance_lines {}
set advances {}
foreach iterm [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $macro_pins] {
    set value [expr {$register_median - [latency $iterm]}]
    lappend advances $value
    lappend advance_lines [format "  %-36s %7.3f ns" [pin_name $iterm] $value]
}

# ------------------------------------------------------------------------------
# Slew at every clock tree pin
# ------------------------------------------------------------------------------

set slew_over {}
set worst_margin ""
set worst_pin ""
set unlimited 0
foreach iterm $tree_pins {
    set name [pin_name $iterm]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "the timer does not know $name"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "$name has no slew"
    }
    set cell [[[$iterm getInst] getMaster] getName]
    set limit [liberty_limit $cell [[$iterm getMTerm] getName]]
    if {$limit eq ""} {
        incr unlimited
        continue
    }
    if {$sdc_limit ne ""} {
        set limit [expr {min($limit, $sdc_limit)}]
    }
    if {[info exists ::env(CLOCK_SLEW_LIMIT_NS)] && $::env(CLOCK_SLEW_LIMIT_NS) ne ""} {
        set limit [expr {min($limit, $::env(CLOCK_SLEW_LIMIT_NS))}]
    }
    set margin [expr {$limit - $slew}]
    if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
        set worst_pin [format "%s, slew %.3f ns against %.3f ns" $name $slew $limit]
    }
    if {$margin < 0} {
        lappend slew_over [format "  %-50s slew %.3f ns, limit %.3f ns" $name $slew $limit]
    }
}
if {$unlimited} {
    fail "$unlimited clock tree pins have no slew limit in Liberty"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if {$sdc_limit ne ""} {
    set limit_source "the SDC's set_max_transition -clock_path of $sdc_limit ns"
} else {
    set limit_source "Liberty max_transition, since $sdc sets no clock-path limit"
}
if {[info exists ::env(CLOCK_SLEW_LIMIT_NS)] && $::env(CLOCK_SLEW_LIMIT_NS) ne ""} {
    append limit_source ", capped at $::env(CLOCK_SLEW_LIMIT_NS) ns for this run"
}
set register_values [dict values $register_latency]
set lines {}
lappend lines "database         $::env(DATABASE)"
lappend lines "corner, mode     $corner, $mode"
lappend lines "constraints      $sdc"
lappend lines "parasitics       $parasitics"
lappend lines "slew limit       $limit_source"
lappend lines [format "tree             %d pins, %d register clock pins, %d macro clock pins" \
    [llength $tree_pins] [llength $register_pins] [llength $macro_pins]]
lappend lines [format "registers        latency min %.3f, median %.3f, max %.3f ns, skew %.3f ns" \
    [tcl::mathfunc::min {*}$register_values] $register_median [tcl::mathfunc::max {*}$register_values] \
    [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}]]
lappend lines [format "port registers   %d, latency min %.3f, mean %.3f, max %.3f ns, skew %.3f ns, largest from mean %.3f ns" \
    [llength $port_latency] [tcl::mathfunc::min {*}$port_latency] $port_mean [tcl::mathfunc::max {*}$port_latency] \
    [expr {[tcl::mathfunc::max {*}$port_latency] - [tcl::mathfunc::min {*}$port_latency]}] $port_deviation]
lappend lines [format "macro advance    min %.3f, mean %.3f, max %.3f ns ahead of the registers' median" \
    [tcl::mathfunc::min {*}$advances] [mean $advances] [tcl::mathfunc::max {*}$advances]]
lappend lines {*}$advance_lines
lappend lines "slew             worst margin at $worst_pin"
if {[llength $slew_over]} {
    lappend lines "slew over the limit at [llength $slew_over] pins:"
    lappend lines {*}[lrange $slew_over 0 19]
}

file mkdir [file dirname $::env(REPORT)]
set handle [open $::env(REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $slew_over]} {
    fail "$corner $mode: slew over the limit at [llength $slew_over] clock tree pins"
}
puts "PASS clock-report: $corner $mode, every clock tree pin within its slew limit"
