# ==============================================================================
# image.tcl : placed layout as boxes by kind, for the picture
# ==============================================================================

read_db $::env(STAGE_DIR)/6_place.odb
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set handle [open $::env(STAGE_DIR)/layout_boxes.txt w]

proc emit {kind box} {
    global handle scale
    puts $handle [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

emit die [$block getDieArea]
emit core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    emit [expr {[$blockage isSoft] ? "channel" : "keepout"}] [$blockage getBBox]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        emit macro [$inst getBBox]
    } elseif {[$master findMTerm SCD] ne "NULL"} {
        emit flop [$inst getBBox]
    } else {
        emit cell [$inst getBBox]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        emit pin [$pin getBBox]
    }
}
close $handle
