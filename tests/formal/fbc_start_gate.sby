# ============================================================================
# fbc_start_gate.sby : start term of the accumulate gate against the partition
# ============================================================================

# start_gate   the proof of record, start_q stuck at 0 in the gate's enable
# original     the same proof on an unmutated copy
# scan_lemmas  the stuck start term with scan_en free
# scan_shift   the same without the lemmas, so that the miter itself fails
[tasks]
start_gate   start_gate_rtl proof
original     original_rtl   proof
scan_lemmas  start_gate_rtl refutation
scan_shift   start_gate_rtl refutation

[options]
proof:      mode prove
refutation: mode bmc
multiclock on
proof:      timeout 1800
refutation: timeout 3600
proof:      depth 4
proof:      expect pass
refutation: depth 32
refutation: expect fail

[engines]
smtbmc yices

[script]
read_verilog -sv cells.sv
read_slang --top seq_plane --ignore-assertions --ignore-timing seq_pkg.sv seq_rstsync.sv seq_clkgate.sv seq_sram_256x32.sv seq_sram_256x16.sv seq_plane_if.sv seq_engine.sv seq_fbc.sv seq_plane.sv
script plane_cut.ys
# Every named register and gate latch but the changed gate's latch
expose -dff seq_plane/w:* seq_plane/w:u_fbc.u_accumulate_gate.u_icg.enable %d
rename seq_plane plane_original
design -stash original

read_verilog -sv cells.sv
original_rtl:   read_slang --top seq_plane --ignore-assertions --ignore-timing seq_pkg.sv seq_rstsync.sv seq_clkgate.sv seq_sram_256x32.sv seq_sram_256x16.sv seq_plane_if.sv seq_engine.sv seq_fbc_original.sv seq_plane.sv
start_gate_rtl: read_slang --top seq_plane --ignore-assertions --ignore-timing seq_pkg.sv seq_rstsync.sv seq_clkgate.sv seq_sram_256x32.sv seq_sram_256x16.sv seq_plane_if.sv seq_engine.sv seq_fbc_start_gate.sv seq_plane.sv
script plane_cut.ys
expose -dff seq_plane/w:* seq_plane/w:u_fbc.u_accumulate_gate.u_icg.enable %d
rename seq_plane plane_variant
design -stash variant

design -copy-from original -as plane_original plane_original
design -copy-from variant -as plane_variant plane_variant
miter -equiv -flatten -make_assert plane_original plane_variant plane_miter

# The original's sense sequencing and unit count, for the lemmas
cd plane_miter
rename gold.u_engine.state_q     original_state_q
rename gold.u_engine.slice_q     original_slice_q
rename gold.u_fbc.strobe_delay_q original_strobe_delay_q
rename gold.u_fbc.pass_valid_q   original_pass_valid_q
rename gold.u_fbc.valid1_q       original_valid1_q
rename gold.u_fbc.valid2_q       original_valid2_q
rename gold.u_fbc.valid3_q       original_valid3_q
rename gold.u_fbc.start_q        original_start_q
rename gold.u_fbc.unit_q         original_unit_q
rename gold.u_fbc.first_unit_q   original_first_unit_q
rename gold.u_fbc.sector_q       original_sector_q
rename gold.u_fbc.sector_done_q  original_sector_done_q
rename gold.u_fbc.done_q         original_done_q
expose w:original_*
cd ..

proof:       read_verilog -sv -formal fbc_start_gate_env.sv
scan_lemmas: read_verilog -sv -formal -DFREE_SCAN_EN fbc_start_gate_env.sv
scan_shift:  read_verilog -sv -formal -DNO_LEMMAS -DFREE_SCAN_EN -DREGULAR_CLOCK fbc_start_gate_env.sv
hierarchy -top fbc_start_gate_env
proc
flatten
opt_clean

# Both partitions start from zeros
setundef -zero -init

[files]
tests/formal/cells.sv
tests/formal/plane_cut.ys
tests/formal/fbc_start_gate_env.sv
rtl/seq_pkg.sv
rtl/seq_rstsync.sv
rtl/seq_clkgate.sv
rtl/seq_sram_256x32.sv
rtl/seq_sram_256x16.sv
rtl/seq_plane_if.sv
rtl/seq_engine.sv
rtl/seq_fbc.sv
rtl/seq_plane.sv
build/formal/variants/seq_fbc_original.sv
build/formal/variants/seq_fbc_start_gate.sv
