# ==============================================================================
# extract.tcl : parasitics of the detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# A session of its own that writes no database: after an extraction, the
# router of the same session stopped on non-orthogonal wires (DRT-1010)
# The stage is EXTRACT_STAGE (10_drt, 11_eco), which make sets
set stage $::env(EXTRACT_STAGE)
load_stage $stage 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::stage_dir/$stage.spef.part
file rename -force $::stage_dir/$stage.spef.part $::stage_dir/$stage.spef
