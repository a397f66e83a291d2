# ==============================================================================
# cell_density.tcl : boxes of a stage's cells, for density_bins.py
# ==============================================================================
# Usage: make tcl SCRIPT=tools/cell_density.tcl STAGE=6_place OUT=FILE [OUTLINE=ec_cut]
#
# Writes one line a cell: x y width height (um), 1 for a macro or 0, name.
# Fill and decap cells are left out.

source flow/tcl/setup.tcl
read_kit
if {![info exists ::env(STAGE)] || ![info exists ::env(OUT)]} {
    flow_fail "cell_density.tcl needs STAGE and OUT"
}
read_db $::stage_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set file [open $::env(OUT) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set box [$inst getBBox]
    puts $file [format "%.3f %.3f %.3f %.3f %d %s" [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box getDX] * $scale}] [expr {[$box getDY] * $scale}] [$master isBlock] [$inst getName]]
}
close $file
