# ==============================================================================
# synth.tcl : flat synthesis of estuary_ec to the kit's slow Liberty
# ==============================================================================

yosys -import
package require json

set out $::env(SYNTH_DIR)
file mkdir $out

proc env_list {name} {
    return [string trim $::env($name)]
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

set libs [list $::env(LIB_SLOW) {*}[env_list MACRO_LIBS_SLOW]]
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

set macro_names {}
foreach master [env_list MACROS] {
    lappend macro_names --blackboxed-module $master
}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
    --top $top {*}$macro_names {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# Reset synchronizer instances, for the scan stitcher
set handle [open $out/synchronizers.txt w]
foreach module [env_list SYNCHRONIZER_MODULES] {
    foreach cell [tee -q -s result.string select -list t:${module}*] {
        puts $handle [lindex [split $cell /] end]
    }
}
close $handle

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_UNITS)} {
    # Unit report only: keep each unit whole through mapping
    set modules [split [string trim [tee -q -s result.string select -list-mod =*]] \n]
    foreach module [env_list UNIT_MODULES] {
        foreach name $modules {
            if {$name eq $module || [string match $module\$* $name]} {
                setattr -mod -set keep_hierarchy 1 $name
            }
        }
    }
}
# Booth multipliers with an adder tree, for the lane and twiddle products.
# The generic ABC pass is skipped: the Liberty mapping below optimizes the
# same logic, and the generic pass alone took over 15 minutes here.
set booth [expr {$::env(SYNTH_BOOTH) ? "-booth" : ""}]
synth -flatten -top $top -run :fine -noabc {*}$booth {*}$extra_map
synth -top $top -run fine: -noabc {*}$extra_map
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set dont_use {}
foreach cell [env_list SYNTH_DONT_USE_CELLS] {
    lappend dont_use -dont_use $cell
}

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(LIB_SLOW) {*}$dont_use
opt
setundef -zero

# The mapping script maps for delay with area recovery, against the period
# less the flop overheads, the uncertainty and the derate (ABC_MARGIN).
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
# Yosys puts -D into its own scripts only, so the target goes into a copy
set target_ps [expr {round(($::env(CLOCK_PERIOD) - $::env(ABC_MARGIN)) * 1000)}]
set handle [open $::env(ABC_SCRIPT)]
set script [string map [list "{D}" $target_ps] [read $handle]]
close $handle
set handle [open $out/abc.script w]
puts -nonewline $handle $script
close $handle
abc -script $out/abc.script -liberty $::env(LIB_SLOW) {*}$dont_use -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
check -assert -mapped

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

# Logic cells leave out buffers, ties and macros
proc logic_cells {counts} {
    set total 0
    dict for {type count} $counts {
        if {[regexp {^sg13g2_(buf|tiehi|tielo)} $type] || ![string match sg13g2_* $type]} continue
        incr total $count
    }
    return $total
}

proc flip_flops {counts} {
    set total 0
    dict for {type count} $counts {
        if {[regexp {^sg13g2_s?df} $type]} {
            incr total $count
        }
    }
    return $total
}

set stat_args {}
foreach lib $libs {
    lappend stat_args -liberty $lib
}
tee -q -o $out/stat.json stat -json {*}$stat_args
tee -o $out/stat.txt stat {*}$stat_args

set handle [open $out/stat.json]
set modules [dict get [json::json2dict [read $handle]] modules]
close $handle

if {$::env(SYNTH_UNITS)} {
    set handle [open $out/units.txt w]
    puts $handle [format "%-40s %12s %12s" instance logic_cells flip_flops]
    dict for {name module} $modules {
        set counts [dict get $module num_cells_by_type]
        set name [lindex [split [string trimleft $name \\] \$] end]
        puts $handle [format "%-40s %12d %12d" $name [logic_cells $counts] [flip_flops $counts]]
    }
    close $handle
    exit
}

set module [dict get $modules \\$top]
set handle [open $out/logic_cells.txt w]
puts $handle "logic_cells [logic_cells [dict get $module num_cells_by_type]]"
puts $handle "flip_flops [flip_flops [dict get $module num_cells_by_type]]"
puts $handle "cells [dict get $module num_cells]"
puts $handle "area_um2 [dict get $module area]"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
