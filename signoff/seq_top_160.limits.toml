# seq_top_160: the sequencer top in the 160 MHz grade, with four partitions
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic: twice the 12,000-cell estimate
cells = 24000

# Static drop: 1.0% of the 3% per rail, the partition keeps 2.0%
[limits]
ir_drop_pct = 1.0

# Signals up to TopMetal1, power on TopMetal2
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Longest bound on a crossing or an asynchronous input, under the core period
[timing]
max_delay_ns = 6.0

# Clocks by port: osc_fast at 160 MHz, the others as in the 140 MHz grade
[[timing.clock]]
name = "osc_fast"
modes = ["func_fast", "func_lp", "scan_shift"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "osc_lp"
modes = ["func_fast", "func_lp", "scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "dclk"
modes = ["func_fast", "func_lp", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Generated clocks at the oscillator mux output, where the SDC declares them
[[timing.clock]]
name = "core_fast"
modes = ["func_fast", "func_lp"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = "core_lp"
modes = ["func_fast", "func_lp"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]
optional = true

# North: sense slices in at 44.8% and drive outputs at 40.6% of the core
# period, the 3.2 ns and 2.9 ns of 7.142 ns, scaled to the grade
[[timing.port]]
name = "pl*_sense*"
modes = ["func_fast", "func_lp"]
input_pct = [0.0, 44.8]

[[timing.port]]
name = "pl*_drive*"
modes = ["func_fast", "func_lp"]
output_pct = [0.0, 40.6]

# South: pump and regulator grants and trims out, ramp status in, 44.8%
[[timing.port]]
name = "pump_*"
modes = ["func_fast", "func_lp"]
input_pct = [0.0, 44.8]
output_pct = [0.0, 44.8]

# West: register port on dclk
[[timing.port]]
name = "reg_*"
modes = ["func_fast", "func_lp"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Pass-through bus on dclk: in on the west edge, out on the east edge
[[timing.port]]
name = "bus_in_*"
modes = ["func_fast", "func_lp"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "bus_out_*"
modes = ["func_fast", "func_lp"]
output_ns = [0.0, 4.0]

# A 16 KB page per plane in 256 cycles, with FBC_LANES at 8
[[goal]]
figure = "bench_page_verify_cycles"
max = 256

# The outline of the 140 MHz grade, so that the top drops into its place
[[goal]]
figure = "die_area_um2"
max = 3124300
