# ==============================================================================
# model_compare.tcl : port slack of the routed block or its model
# ==============================================================================

# PART=flat times the routed block with the models' constraints; PART=model
# times the Liberty model inside a wrapper with the same ports, against the
# integration constraints, with no derate on the model, whose arcs hold the
# block's own. VIEW_DIR, MODE and CORNER name the views.

set views  $::env(VIEW_DIR)
set mode   $::env(MODE)
set corner $::env(CORNER)
set libraries [dict create slow [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] \
                           typical [concat $::env(LIB_TYP) $::env(MACRO_LIBS_TYP)] \
                           fast [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]]

read_lef $::env(TECH_LEF)
if {$::env(PART) eq "flat"} {
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach library [dict get $libraries $corner] {
        read_liberty $library
    }
    read_db $::env(DATABASE)
    read_spef $views/estuary_ec_$corner.spef
    set ::clock_tree_built 1
    read_sdc $views/$mode.model.sdc
} else {
    read_lef $views/estuary_ec.lef
    read_liberty $views/estuary_ec_${mode}_$corner.lib

    # Wrapper: the netlist's port list, passed straight to one instance
    set handle [open $views/estuary_ec.v]
    set text [read $handle]
    close $handle
    set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $text]
    set names {}
    set lines {}
    foreach {match direction range name} $declarations {
        lappend names $name
        lappend lines "  $direction $range $name;"
    }
    set wrapper $views/model_compare.v
    set handle [open $wrapper w]
    puts $handle "module chip ([join $names {, }]);"
    puts $handle [join $lines \n]
    puts $handle "  estuary_ec u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design chip
    read_sdc $views/${mode}_${corner}_integration.sdc
    set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
}

# Worst path of each kind at the ports, with its port
foreach {label side ends} {
    "input setup" max {-from [all_inputs -no_clocks]}
    "input hold"  min {-from [all_inputs -no_clocks]}
    "output setup" max {-to [all_outputs]}
    "output hold"  min {-to [all_outputs]}
} {
    set worst ""
    foreach path [eval find_timing_paths $ends -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    set start [get_full_name [[[$worst path] start_path] pin]]
    set end [get_full_name [[$worst path] pin]]
    puts [format "%-6s %-13s %8.3f ns  %s to %s" $::env(PART) $label [expr {[$worst slack] * 1e9}] $start $end]
}
