# ============================================================================
# seq_plane_160.toml : sign-off of the plane partition, 160 MHz grade
# ============================================================================

include = ["signoff/seq_plane_160.limits.toml", "signoff/seq_plane_160_power.limits.toml"]
design  = "designs/seq_plane.json"

# The layout folder; a run on another database may name it with -D
[vars]
layout = "build/seq_plane"

[files]
synth = "build/synth/seq_plane/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func_fast"
sdc  = ["constraints/seq_plane_func_fast.sdc"]

[[mode]]
name = "func_lp"
sdc  = ["constraints/seq_plane_func_lp.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/seq_plane_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The profile SRAM is the top's; the partition is tested where it stands in
# the top's bench, which instantiates it
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets, in every mode
# ----------------------------------------------------------------------------
[[timing.port]]
name       = "sense*"
input_pct  = [0.0, 44.8]

[[timing.port]]
name       = "drive*"
output_pct = [0.0, 40.6]

[[timing.port]]
name       = ["op_valid", "op_data*", "cfg_valid", "cfg_we", "cfg_sel*", "cfg_addr*", "cfg_wdata*", "pump_grant", "pump_deny", "rate_lp"]
input_pct  = [0.0, 60.2]

[[timing.port]]
name       = ["op_credit", "op_ready", "st_busy", "st_full", "cfg_done", "cfg_refused", "cfg_rdata*"]
output_pct = [0.0, 60.2]

[[timing.port]]
name       = ["pump_req", "pump_phase*", "pump_trim*"]
output_pct = [0.0, 80.0]

[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 50.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "*"
driver     = "sg13g2_buf_4"
load_ff    = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func_fast", "func_lp"]
reason = "the top's core reset, asserted at once and released through u_rstsync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["scan_shift"]
reason = "test_mode takes the reset straight from the pin past u_rstsync, so that the tester controls it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement, and scan_out is tied to 0 in the RTL"
