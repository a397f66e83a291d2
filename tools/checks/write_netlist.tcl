# ==============================================================================
# write_netlist.tcl : Verilog netlist of a placed or routed database
# ==============================================================================

foreach name {DATABASE NETLIST} {
    if {![info exists ::env($name)]} {
        puts "FAIL write_netlist: $name is not set"
        exit 1
    }
}
if {![file exists $::env(DATABASE)]} {
    puts "FAIL write_netlist: missing $::env(DATABASE)"
    exit 1
}

read_db $::env(DATABASE)
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "netlist of $::env(DATABASE) written to $::env(NETLIST)"
