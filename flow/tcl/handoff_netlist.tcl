# ==============================================================================
# handoff_netlist.tcl : gate-level netlists of the routed block
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set views $::env(VIEW_DIR)

load_stage final 0

write_verilog $views/estuary_ec_power.v.part -include_pwr_gnd
write_verilog $views/estuary_ec.v.part
file rename -force $views/estuary_ec_power.v.part $views/estuary_ec_power.v
file rename -force $views/estuary_ec.v.part $views/estuary_ec.v
