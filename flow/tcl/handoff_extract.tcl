# ==============================================================================
# handoff_extract.tcl : routed parasitics at one corner
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set scale  $::env(CAP_SCALE)
set spef   $::env(VIEW_DIR)/estuary_ec_$corner.spef

load_stage final 0

# The kit's extraction rules hold one nominal model. Sign-off takes a corner
# as that extraction with its capacitance scaled, coupling and ground alike,
# and its resistance nominal, so the views do the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale

write_spef $spef.part
file rename -force $spef.part $spef
