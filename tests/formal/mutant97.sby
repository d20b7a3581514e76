# ============================================================================
# mutant97.sby : mutant 97 of the top's draw against the partition
# ============================================================================

# mutant        the proof of record
# original      the same proof on an unmutated copy
# held          cfg_valid_q keeps its value through the reset
# held_outputs  the same without the lemmas, so that the miter itself fails
# reset_window  mutant 97 with requests allowed while the partition is in reset
# reset_clock   mutant 97 with a reset released before any core clock edge
[tasks]
mutant       mutant_rtl   lemmas proof
original     original_rtl lemmas proof
held         held_rtl     lemmas refutation
held_outputs held_rtl            refutation
reset_window mutant_rtl          refutation
reset_clock  mutant_rtl          refutation

[options]
mode prove
multiclock on
timeout 1800
proof:      depth 4
proof:      expect pass
refutation: depth 24
refutation: expect fail

[engines]
smtbmc yices

[script]
read_verilog -sv cells.sv
read_slang --top seq_plane --ignore-assertions --ignore-timing seq_pkg.sv seq_rstsync.sv seq_clkgate.sv seq_sram_256x32.sv seq_sram_256x16.sv seq_plane_if.sv seq_engine.sv seq_fbc.sv seq_plane.sv
script plane_cut.ys
# Every named register but the mutated one, for the miter's correspondence
expose -dff seq_plane/w:* seq_plane/w:u_if.cfg_valid_q %d
rename seq_plane plane_original
design -stash original

read_verilog -sv cells.sv
original_rtl: read_slang --top seq_plane --ignore-assertions --ignore-timing seq_pkg.sv seq_rstsync.sv seq_clkgate.sv seq_sram_256x32.sv seq_sram_256x16.sv seq_plane_if_original.sv seq_engine.sv seq_fbc.sv seq_plane.sv
mutant_rtl:   read_slang --top seq_plane --ignore-assertions --ignore-timing seq_pkg.sv seq_rstsync.sv seq_clkgate.sv seq_sram_256x32.sv seq_sram_256x16.sv seq_plane_if_mutant.sv seq_engine.sv seq_fbc.sv seq_plane.sv
held_rtl:     read_slang --top seq_plane --ignore-assertions --ignore-timing seq_pkg.sv seq_rstsync.sv seq_clkgate.sv seq_sram_256x32.sv seq_sram_256x16.sv seq_plane_if_held.sv seq_engine.sv seq_fbc.sv seq_plane.sv
script plane_cut.ys
expose -dff seq_plane/w:* seq_plane/w:u_if.cfg_valid_q %d
rename seq_plane plane_variant
design -stash variant

design -copy-from original -as plane_original plane_original
design -copy-from variant -as plane_variant plane_variant
miter -equiv -flatten -make_assert plane_original plane_variant plane_miter

# The mutated register and the partition's reset, for the lemmas
cd plane_miter
rename gold.u_if.cfg_valid_q   original_cfg_valid_q
rename gate.u_if.cfg_valid_q   variant_cfg_valid_q
rename gold.plane_rst_n        original_plane_rst_n
rename gold.u_rstsync.stage1   original_sync_stage1
rename gold.u_rstsync.stage2   original_sync_stage2
expose w:original_cfg_valid_q w:variant_cfg_valid_q w:original_plane_rst_n w:original_sync_stage1 w:original_sync_stage2
cd ..

lemmas:               read_verilog -sv -formal mutant97_env.sv
held_outputs:         read_verilog -sv -formal -DNO_LEMMAS mutant97_env.sv
reset_window:         read_verilog -sv -formal -DNO_LEMMAS -DFREE_RESET_WINDOW mutant97_env.sv
reset_clock:          read_verilog -sv -formal -DNO_LEMMAS -DFREE_RESET_CLOCK mutant97_env.sv
hierarchy -top mutant97_env
proc
flatten
opt_clean

# Both partitions start from zeros; the variant's register starts free
setundef -zero -init
setattr -unset init w:u_miter.variant_cfg_valid_q

[files]
tests/formal/cells.sv
tests/formal/plane_cut.ys
tests/formal/mutant97_env.sv
rtl/seq_pkg.sv
rtl/seq_rstsync.sv
rtl/seq_clkgate.sv
rtl/seq_sram_256x32.sv
rtl/seq_sram_256x16.sv
rtl/seq_plane_if.sv
rtl/seq_engine.sv
rtl/seq_fbc.sv
rtl/seq_plane.sv
build/formal/variants/seq_plane_if_original.sv
build/formal/variants/seq_plane_if_mutant.sv
build/formal/variants/seq_plane_if_held.sv
