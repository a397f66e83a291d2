# ==============================================================================
# detours.tcl : signal nets whose global-route guides run far beyond their pins
# ==============================================================================
# Usage: ODB=build/ec_full/9_grt.odb openroad -no_init -exit tools/detours.tcl
#
# A report for comparing runs, not a check. A net counts as detoured where
# the sum of its guide boxes' longer sides exceeds three times the HPWL of
# its pins plus 100 um. Guides on two layers over one gcell both count, so
# the length is coarse; it is read only against the same measure of
# another run.

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts stderr "detours.tcl: set ODB to a database with global-route guides"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

set detoured {}
set excess 0.0
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} continue
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set length 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy]) / 1000.0}]
    }
    if {$length > 0} {
        incr guided
    }
    if {$length > 3 * $hpwl + 100} {
        lappend detoured [list [$net getName] $hpwl $length]
        set excess [expr {$excess + $length - $hpwl}]
    }
}
if {!$guided} {
    puts stderr "detours.tcl: no net in $::env(ODB) has global-route guides"
    exit 1
}

puts [format "%d of %d guided nets detoured, %.0f um of guides beyond their HPWL" \
    [llength $detoured] $guided $excess]
foreach row [lrange [lsort -real -decreasing -index 2 $detoured] 0 19] {
    puts [format "  %-40s HPWL %7.1f um  guides %8.1f um" {*}$row]
}
