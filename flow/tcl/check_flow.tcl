# ==============================================================================
# check_flow.tcl : constraints, macros and supplies of the placed design
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Reading the constraints fails on any warning, such as a pattern that
# matches nothing
load_stage 6_place

set block    [ord::get_db_block]
set failures {}
set lines    {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
    lappend failures "check_setup:\n$setup"
}
lappend lines "check_setup: [expr {$setup eq {} ? {clean} : {see failures}}]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [all_macros]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend failures "$name is not fixed: [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set gap [dbu $::env(HALO_UM)]
        if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap &&
            [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
            lappend failures "$name is within its halo of [$other getName]"
        }
    }
}
lappend lines "macros checked: [llength $macros]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr open
            if {$open <= 20} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
            }
        }
    }
}
lappend lines "unconnected supply pins: $open"

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

write_report check_flow.rpt [join [concat $lines $failures] \n]
if {[llength $failures]} {
    flow_fail "[llength $failures] flow checks failed"
}
puts "FLOW CHECKS PASS"
