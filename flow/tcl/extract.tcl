# ==============================================================================
# extract.tcl : parasitics of the detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# A session of its own that writes no database: after an extraction, the
# router of the same session stopped on non-orthogonal wires (DRT-1010)
load_stage 10_drt 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::stage_dir/10_drt.spef.part
file rename -force $::stage_dir/10_drt.spef.part $::stage_dir/10_drt.spef
