# ==============================================================================
# handoff_lef.tcl : LEF abstract of the routed block
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set lef $::env(VIEW_DIR)/estuary_ec.lef

load_stage final 0

# Obstructions are the routed shapes of each layer, bloated and merged by
# the writer; flow/check_abstract.py then holds them against the GDS
write_abstract_lef $lef.part

set handle [open $lef.part]
set text [read $handle]
close $handle
set handle [open $lef w]
puts $handle "# estuary_ec.lef : abstract of $::outline, written by make handoff (flow/tcl/handoff_lef.tcl)"
puts -nonewline $handle $text
close $handle
file delete $lef.part
