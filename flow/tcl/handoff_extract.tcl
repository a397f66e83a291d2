# ==============================================================================
# handoff_extract.tcl : routed parasitics at one corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set scale  $::env(RC_SCALE)
set spef   $::env(VIEW_DIR)/estuary_ec_$corner.spef

load_stage final 0

# The kit's extraction rules hold one nominal model, so the corner's RC is
# the nominal extraction scaled, as sign-off takes its slow and fast RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale

write_spef $spef.part
file rename -force $spef.part $spef
