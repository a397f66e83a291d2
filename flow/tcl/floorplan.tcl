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
