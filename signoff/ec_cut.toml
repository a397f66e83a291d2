# ==============================================================================
# ec_cut.toml : sign-off of estuary_ec, cut outline
# ==============================================================================

include = "signoff/ec_cut.limits.toml"
design = "design.json"

# About 61,000 placed instances flat: every tool gets four times its time-out
patience = 4

[files]
synth = "build/synth/estuary_ec.v"
odb   = "build/ec_cut/final.odb"
gds   = "build/ec_cut/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Reset and scan
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin into the first of the two stages of ec_reset_sync, which have no asynchronous clear, so assertion and release both reach the logic at a clock edge"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so the tester drives every register's reset and the gates of ref_ready, out_valid and mon_valid directly from the pin"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_in is unread and scan_out tied low in the RTL"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Written by make handoff (flow/handoff.mk) and kept in handoff/
[[rebuilt]]
committed = "handoff/ec_cut/estuary_ec.lef"
built     = "build/handoff/ec_cut/estuary_ec.lef"

[[rebuilt]]
committed = "handoff/ec_cut/estuary_ec_*.lib"
built     = "build/handoff/ec_cut/estuary_ec_*.lib"
