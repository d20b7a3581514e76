# ============================================================================
# seq_top_160.toml : sign-off of the sequencer top, 160 MHz grade
# ============================================================================

include = ["signoff/seq_top_160.limits.toml", "signoff/seq_top_160_power.limits.toml"]
design  = "designs/seq_top.json"

[vars]
layout      = "build/seq_top"
plane_views = "build/seq_plane"

[files]
synth = "build/synth/seq_top/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func_fast"
sdc  = ["constraints/seq_top_func_fast.sdc"]

[[mode]]
name = "func_lp"
sdc  = ["constraints/seq_top_func_lp.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/seq_top_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the partition
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "seq_plane"
lef  = "$plane_views/seq_plane.lef"
gds  = "build/seq_plane/final.gds"
lib  = { slow = "$plane_views/seq_plane_slow.lib", typical = "$plane_views/seq_plane_typ.lib", fast = "$plane_views/seq_plane_fast.lib" }
model = ["$plane_views/final.v"]
report = "build/signoff/seq_plane_160/report.json"

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------
# Scan ports in every mode, half the period of their chain's clock
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 50.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 50.0]

# In scan_shift the functional ports keep their budgets on scan_clk
[[timing.port]]
name       = "pl*_sense*"
modes      = ["scan_shift"]
input_pct  = [0.0, 44.8]

[[timing.port]]
name       = "pl*_drive*"
modes      = ["scan_shift"]
output_pct = [0.0, 40.6]

[[timing.port]]
name       = "pump_*"
modes      = ["scan_shift"]
input_pct  = [0.0, 44.8]
output_pct = [0.0, 44.8]

[[timing.port]]
name       = "reg_*"
modes      = ["scan_shift"]
input_ns   = [0.0, 4.5]
output_ns  = [0.0, 4.5]

[[timing.port]]
name       = "bus_in_*"
modes      = ["scan_shift"]
input_ns   = [0.0, 5.0]

[[timing.port]]
name       = "bus_out_*"
modes      = ["scan_shift"]
output_ns  = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name       = "*"
driver     = "sg13g2_buf_4"
load_ff    = 20

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Resets in test mode come straight from the pins
[[crossing]]
scheme = "other"
from   = ["rst_n", "dclk_rst_n"]
modes  = ["scan_shift"]
reason = "test_mode takes each reset straight from its pin past the synchronizer, so that the tester controls it"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_pumparb.pump_en_q", "u_pumparb.pump_route_q", "u_pumparb.pump_trim_q"]
reason = "rst_n clears the pump outputs at once through an AND with the synchronized core reset, whose release comes later and in step with the core clock"

# The core reset synchronizer's third flip-flop keeps the release until the
# reset asserts again, so that rst_n never asserts the reset at a clock edge
[[crossing]]
scheme   = "reset"
from     = ["rst_n", "u_clkmux.fast_quiet", "u_clkmux.lp_quiet", "u_clkmux.lp_en"]
to       = ["u_core_rstsync.stage1", "u_core_rstsync.stage2", "u_core_rstsync.g_hold.held"]
stages   = 3
gated_by = ["u_core_rstsync.g_hold.held"]
reason   = "the mux asserts the core reset once both sides are quiet or with rst_n, and u_core_rstsync releases it through its two stages, held by its third flip-flop, which takes the second stage or keeps its own release"

# rst_n clears u_clkmux.fast_may_give at once and fast_rst_sync releases it,
# and the flip-flop only enables the setting of fast_give
[[crossing]]
scheme   = "reset"
from     = ["rst_n"]
to       = ["u_clkmux.fast_may_give"]
gated_by = ["u_clkmux.fast_give", "u_clkmux.fast_lp_seen", "u_clkmux.fast_sel_seen", "u_clkmux.fast_ready_seen", "u_clkmux.fast_rst_sync"]
reason   = "rst_n clears u_clkmux.fast_may_give asynchronously, so that no hand-over to osc_lp starts while the osc_fast reset synchronizer has yet to see the reset, and fast_rst_sync releases it at a falling osc_fast edge. Its output only enables the setting of fast_give, whose other inputs are the osc_fast side's own synchronized states"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "dclk_rst_n"]
reason = "outside pins, released through u_core_rstsync and u_dclk_rstsync and through the mux's own falling-edge synchronizers"

# Oscillator mux
[[crossing]]
scheme = "synchroniser"
from   = ["osc_sel_lp"]
reason = "outside pin, synchronized by u_clkmux.fast_sel_meta and fast_sel_seen for the mux and by u_sync_sel_lp for CLKSTAT"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkmux.lp_en"]
reason = "the osc_lp enable, synchronized by u_clkmux.fast_lp_meta and fast_lp_seen for the osc_fast side of the mux and by u_sync_rate as the rate bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkmux.lp_rst_sync"]
reason = "the osc_lp side's reset state, synchronized by u_clkmux.fast_ready_meta and fast_ready_seen, so that the osc_fast side hands the clock over only while the osc_lp side is out of reset"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clkmux.fast_give"]
gated_by = ["u_clkmux.lp_rst_sync"]
reason   = "the osc_fast side's hand-over of the clock, resolved by u_clkmux.lp_give_meta on the rising osc_lp edge and taken by lp_en on the falling one, which the osc_lp reset synchronizer clears"

# Register port
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.req_level", "u_regport.flush_level", "u_regport.done_level", "u_regport.busy_level", "u_regport.flush_echo", "u_regport.alive"]
reason = "four-phase request, flush and echo levels and the core's busy and alive levels, each through seq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.held_tag", "u_regport.held_we", "u_regport.held_addr", "u_regport.held_wdata", "u_regfile.acc_rdata"]
reason = "the request and its tag are held in dclk and copied by the core under the synchronized request, the tag also under the synchronized flush, and the read data are held in the core and taken by dclk under the synchronized done"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chains 4 to 7 are stitched after placement, and chains 0 to 3 pass the partitions' own"

# ----------------------------------------------------------------------------
# Benches beyond the locked one
# ----------------------------------------------------------------------------
# The arbiter run with the urgency groups 12 to 14: a request is urgent only
# after two other grants since it became pending (*Array Operation
# Sequencer: Interfaces*, section 7.2).
# The bench and its cases are locked, so the run stands in a bench of its
# own, generated from the locked one by tests/gen_urgency_tb.py.
[[extra_bench]]
top      = "seq_urgency_tb"
files    = ["tests/seq_urgency_tb.sv"]
plusargs = ["+test=urgency"]
