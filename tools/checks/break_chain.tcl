# ==============================================================================
# break_chain.tcl : netlist with one scan flip-flop skipped
# ==============================================================================

proc fail {message} {
    puts "FAIL break_chain: $message"
    exit 1
}

foreach name {DATABASE CHAINS CHAIN POSITION NETLIST} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach name {DATABASE CHAINS} {
    if {![file exists $::env($name)]} {
        fail "missing $::env($name)"
    }
}

# Members of the chain, in order
set handle [open $::env(CHAINS)]
set members {}
set current -1
foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) } $line -> number]} {
        set current $number
    } elseif {$current == $::env(CHAIN) && [regexp {^  (\S+)$} $line -> name]} {
        lappend members $name
    }
}
close $handle
set position $::env(POSITION)
if {$position < 1 || $position >= [llength $members]} {
    fail "chain $::env(CHAIN) has [llength $members] flip-flops, no position $position to skip"
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set skipped [$block findInst [lindex $members [expr {$position - 1}]]]
set follower [$block findInst [lindex $members $position]]
if {$skipped eq "NULL" || $follower eq "NULL"} {
    fail "the chain report names flip-flops that the database does not hold"
}

# The follower takes the skipped flip-flop's scan input, so the chain is one
# shorter than the report says.
set input [[$skipped findITerm SCD] getNet]
set scan_data [$follower findITerm SCD]
$scan_data disconnect
$scan_data connect $input
puts "chain $::env(CHAIN): [$follower getName] now follows the scan input of [$skipped getName]"

file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
