# ==============================================================================
# setup.tcl : kit views, corners and shared procedures
# ==============================================================================

set ::outline   $::env(OUTLINE)
set ::stage_dir $::env(STAGE_DIR)
set ::reports   $::stage_dir/reports
file mkdir $::reports

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc env_list {name} {
    return [string trim $::env($name)]
}

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef [env_list MACRO_LEFS] {
        read_lef $lef
    }

    define_corners slow fast
    read_liberty -corner slow $::env(LIB_SLOW)
    read_liberty -corner fast $::env(LIB_FAST)
    foreach lib [env_list MACRO_LIBS_SLOW] {
        read_liberty -corner slow $lib
    }
    foreach lib [env_list MACRO_LIBS_FAST] {
        read_liberty -corner fast $lib
    }
}

# Wire parasitics for estimates before extraction. On placement estimates
# the platform's signal wires are too light for this block: on ec_full of
# run R12, nets of 5 to 50 fF carried 25% more once routed and extracted,
# nets of 50 to 100 fF 12% more (tools/spef_compare.py against the
# estimate of 6_place.odb). Sign-off's slow corner adds 12% to the
# extraction and its fast corner takes 12% off, so the slow corner gets
# 1.25 x 1.12 and the fast corner 1.25 x 0.88. Clock wires stay the
# platform's.
proc set_wire_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $file]
    close $file
    set pattern {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)\s*$}
    if {![regexp -line $pattern $text -> resistance capacitance]} {
        flow_fail "setRC.tcl gives no signal wire resistance and capacitance"
    }
    foreach corner {slow fast} {
        set scale $::env(WIRE_CAP_SCALE_[string toupper $corner])
        set_wire_rc -signal -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

# The flow's constraints; any warning while reading them is a failure, so a
# pattern that matches nothing stops the flow.
proc read_constraints {} {
    set file $::env(FLOW_SDC)
    utl::teeStringBegin
    set failed [catch {read_sdc [file normalize $file]} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        flow_fail "$file: $message"
    }
    if {[regexp -line {^\[(WARNING|ERROR) (STA|ORD)-\d+\].*$} $text line]} {
        flow_fail "$file: $line"
    }
}

proc load_stage {name {constraints 1}} {
    read_kit
    read_db $::stage_dir/$name.odb
    if {$constraints} {
        read_constraints
    }
    set_wire_parasitics
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb.part
    file rename -force $::stage_dir/$name.odb.part $::stage_dir/$name.odb
}

# Macros by master and instance-name pattern
proc find_macros {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {![string match $master_pattern [$master getName]]} continue
        if {![string match $name_pattern [$inst getName]]} continue
        lappend found $inst
    }
    return $found
}

proc find_macro {master_pattern name_pattern} {
    set found [find_macros $master_pattern $name_pattern]
    if {[llength $found] != 1} {
        flow_fail "expected one macro $master_pattern named $name_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc all_macros {} {
    return [find_macros * *]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rounds down to a multiple of a grid in microns
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Scan flip-flops by their Liberty test cell
proc is_scan_master {master} {
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc write_report {name text} {
    set handle [open $::reports/$name w]
    puts $handle $text
    close $handle
    puts $text
}

# Setup repair in two rounds. The buffering move of repair_timing strings
# single-load buffers into chains on some nets (27 of them, 3.07 ns, on
# one step-unit path in run R7), so after the first round every chain is cut
# back to its first buffer, and the second round repairs without buffering.
# $parasitics is placement or global_routing, as estimate_parasitics takes it;
# not for use inside an incremental global route, which remove_buffers breaks.
proc repair_setup {parasitics args} {
    repair_timing -setup -skip_pin_swap {*}$args
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver ne "" && $loads == 1 && [string match rebuffer* [$driver getName]]} {
            lappend names [$inst getName]
        }
    }
    puts "Buffers removed from chains: [llength $names]"
    # remove_buffers with no names removes every buffer
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    estimate_parasitics -$parasitics
    repair_timing -setup -skip_pin_swap -sequence unbuffer,sizeup,swap,clone {*}$args
}
