# seq_plane_160: the plane partition in the 160 MHz grade, placed four times
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the 16,000-cell estimate of one partition
cells = 32000

# Static drop: 2.0% of the 3% per rail, the top keeps 1.0%
[limits]
ir_drop_pct = 2.0

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Longest bound on a crossing or an asynchronous input, under the core period
[timing]
max_delay_ns = 6.0

# Core clock on port clk: osc_fast at 160 MHz
[[timing.clock]]
name = "clk"
modes = ["func_fast"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

# Core clock on port clk: osc_lp rate, and scan_clk in shift
[[timing.clock]]
name = "clk"
modes = ["func_lp", "scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# A 16 KB page per plane in 256 cycles, with FBC_LANES at 8
[[goal]]
figure = "bench_page_verify_cycles"
max = 256

# The outline of the 140 MHz grade, so that the partition drops into its place
[[goal]]
figure = "die_area_um2"
max = 512300
