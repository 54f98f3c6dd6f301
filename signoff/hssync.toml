# ============================================================================
# hssync.toml                      Huangshan-SYNC sign-off configuration
# ============================================================================

include = "signoff/hssync.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/hssync/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/hssync/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/hssync/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hssync_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hssync_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, inserted by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL declares the scan ports only"
