# ============================================================================
# mutant97_top.sby : the top gives the partition the proof's environment
# ============================================================================

# top           the proof of record
# long_window   a request window of five edges, which the top does not keep
# test_mode     test_mode free, so that rst_n reaches the partitions directly
[tasks]
top          proof
long_window  refutation
test_mode    refutation

[options]
mode prove
multiclock on
timeout 1800
proof:      expect pass
refutation: expect fail

[engines]
abc pdr

[script]
read_verilog -sv cells.sv
read_slang --top mutant97_link --ignore-assertions --ignore-timing seq_pkg.sv seq_sync.sv seq_rstsync.sv seq_clkgate.sv seq_regport.sv seq_regfile.sv top_link.sv
top:         read_verilog -sv -formal mutant97_top_env.sv
long_window: read_verilog -sv -formal -DWINDOW=5 mutant97_top_env.sv
test_mode:   read_verilog -sv -formal -DFREE_TEST_MODE mutant97_top_env.sv
hierarchy -top mutant97_top_env
proc
flatten
opt_clean
setundef -zero -init

[files]
tests/formal/cells.sv
tests/formal/top_link.sv
tests/formal/mutant97_top_env.sv
rtl/seq_pkg.sv
rtl/seq_sync.sv
rtl/seq_rstsync.sv
rtl/seq_clkgate.sv
rtl/seq_regport.sv
rtl/seq_regfile.sv
