# ==============================================================================
# pdn.tcl : supply grid on Metal5 and TopMetal1
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_scan 0

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid: Metal1 rails under TopMetal1 straps, which are the block's pins
# ------------------------------------------------------------------------------

# The chip's TopMetal2 grid feeds these straps where it crosses them.
# Straps are centred on the core, so that the rails' free ends at the west
# and east edges are equally short.
set core [[ord::get_db_block] getCoreArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set half_pitch [expr {$::env(TOP_STRAP_PITCH_UM) / 2.0}]
set offset [expr {fmod($core_width - $::env(TOP_STRAP_WIDTH_UM), $half_pitch) / 2.0}]
set offset [expr {round($offset * 100) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH_UM) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH_UM) \
    -pitch $::env(TOP_STRAP_PITCH_UM) -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grids: Metal5 straps across each SRAM's Metal4 supply pins
# ------------------------------------------------------------------------------

# Supply pins stand upright in two zones, periphery and array; each zone
# gets VDD and VSS straps at a fixed pitch, found from the LEF by query.
proc supply_zones {master} {
    set spans {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                lappend spans [list [$box yMin] [$box yMax]]
            }
        }
    }
    set zones {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span y0 y1
        if {[llength $zones] && $y0 <= [lindex $zones end 1]} {
            lset zones end 1 [expr {max([lindex $zones end 1], $y1)}]
        } else {
            lappend zones [list $y0 $y1]
        }
    }
    return $zones
}

set width   $::env(MACRO_STRAP_WIDTH_UM)
set spacing $::env(MACRO_STRAP_SPACING_UM)
set pitch   $::env(MACRO_STRAP_PITCH_UM)

foreach inst [all_macros] {
    set name [$inst getName]
    set master [$inst getMaster]
    set height [microns [$master getHeight]]
    set grid macro_[regsub -all {[^A-Za-z0-9]} $name _]
    set pattern ^[string map {. \\.} $name]\$
    define_pdn_grid -name $grid -macro -instances $pattern -grid_over_boundary -halo {0 0 0 0}

    foreach zone [supply_zones $master] {
        lassign $zone y0 y1
        set y0 [microns $y0]
        set y1 [microns $y1]
        if {[$inst getOrient] eq "MX"} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        set pairs [expr {max(1, int(($y1 - $y0) / $pitch))}]
        set step [expr {($y1 - $y0) / $pairs}]
        for {set pair 0} {$pair < $pairs} {incr pair} {
            set centre [expr {$y0 + ($pair + 0.5) * $step}]
            set power [expr {round(($centre - $spacing / 2.0 - $width) * 100) / 100.0}]
            set ground [expr {round(($centre + $spacing / 2.0) * 100) / 100.0}]
            add_pdn_stripe -grid $grid -layer Metal5 -width $width -offset $power \
                -pitch $height -number_of_straps 1 -nets VDD
            add_pdn_stripe -grid $grid -layer Metal5 -width $width -offset $ground \
                -pitch $height -number_of_straps 1 -nets VSS
        }
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        flow_fail "grid of $net: $message"
    }
}

save_stage 5_pdn
