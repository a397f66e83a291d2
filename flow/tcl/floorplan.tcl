# ==============================================================================
# floorplan.tcl : netlist, outline, rows, tracks and tie cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] outline.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set_wire_parasitics

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

# The mapping script buffers its own output; those buffers go before any
# measure of size or timing.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf*"]]
remove_buffers
puts "Removed [expr {$buffers_before - [llength [get_cells -filter {ref_name =~ sg13g2_buf*}]]}] synthesis buffers"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set geometry [outline_geometry]
initialize_floorplan -die_area [dict get $geometry die] -core_area [dict get $geometry core] -site CoreSite

# Tracks on the cells' grid: 0.48 across, 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------------------
# Tie cells, one per load
# ------------------------------------------------------------------------------

foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
    lassign $::env($setting) cell port
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION_UM) $library/$cell/$port
}

# ------------------------------------------------------------------------------
# Tie cells shared by the bits of a register
# ------------------------------------------------------------------------------

# Every flip-flop of the kit has a reset pin, so each register without a
# reset holds its RESET_B high through a tie cell of its own: 7,870 tie
# cells on standard-cell pins in run R15, some 57,000 um2 and as many
# two-pin nets. The bits of one register are placed together, so up to
# TIE_SHARE pins of one register, in order of their bit, share one tie
# cell. Macro pins and ports keep a tie cell each (the placement stage
# shares those at the macros by position).
proc bit_order {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(.*)\[(\d+)\](.*)$} $name -> base index rest]} {
        return [list "$base$rest" $index]
    }
    return [list $name 0]
}

proc share_ties {cell share} {
    set block [ord::get_db_block]
    set loads {}
    set ties 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        incr ties
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] != 1} continue
        set sink [lindex $sinks 0]
        if {[[[$sink getInst] getMaster] isBlock]} continue
        set name [[$sink getInst] getName]
        lassign [bit_order $name] base index
        lappend loads [list $base $index [$sink getMTerm] $sink $inst $net]
    }
    set loads [lsort -dictionary -index 0 [lsort -integer -index 1 $loads]]
    set removed 0
    set group {}
    lappend loads {}
    foreach load $loads {
        set last [lindex $group end]
        if {[llength $group] == $share || ([llength $group] && ([llength $load] == 0 \
                || [lindex $load 0] ne [lindex $last 0] || [[lindex $load 2] getName] ne [[lindex $last 2] getName]))} {
            set shared [lindex $group 0 5]
            foreach item [lrange $group 1 end] {
                lassign $item base index mterm sink tie net
                $sink disconnect
                $sink connect $shared
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr removed
            }
            set group {}
        }
        if {[llength $load]} {
            lappend group $load
        }
    }
    puts "Tie cells $cell: $ties, removed $removed by sharing up to $share pins"
    return $removed
}

foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
    share_ties [lindex $::env($setting) 0] $::env(TIE_SHARE)
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
}
lassign [dict get $geometry core] cx0 cy0 cx1 cy1
set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [dict get $geometry macro_area]}]
write_report floorplan.rpt [join [list \
    "outline              $::outline" \
    "die_um               [dict get $geometry die]" \
    "core_um              [dict get $geometry core]" \
    "full_die_um          [dict get $geometry full_die]" \
    "cut_die_um           [dict get $geometry cut_die]" \
    "cut_line_um          [format %.2f [dict get $geometry cut_line]]" \
    "macro_area_um2       [format %.0f [dict get $geometry macro_area]]" \
    "planned_cell_um2     $::env(OUTLINE_CELL_AREA_UM2)" \
    "netlist_cells        $cells" \
    "netlist_cell_um2     [format %.0f $cell_area]" \
    "netlist_utilization  [format %.3f [expr {$cell_area / $free}]]" \
    "planned_utilization  [format %.3f [expr {$::env(OUTLINE_CELL_AREA_UM2) / $free}]]"] \n]

save_stage 1_floorplan
