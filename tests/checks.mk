# ============================================================================
# checks.mk : four-state reset and scan shift simulations
# ============================================================================

include tools/sim-checks.mk

CHECK_BUILD := build/checks
CHECK_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

CHECK_CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(1) SRAM sizes
CHECK_SRAM_MODELS  = $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(foreach size,$(1),$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

check_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: fourstate fourstate-netlist reset-start-case scan-shift scan-shift-seq_plane scan-shift-seq_top checks-selftest

# $(1) file list, then the files, each of which must exist
define check_file_list
	@mkdir -p $(dir $(1))
	@missing=0; for file in $(2); do \
	  [ -f "$$file" ] || { echo "missing file $$file"; missing=1; }; \
	done; [ $$missing -eq 0 ]
	@printf '%s\n' $(abspath $(2)) > $(1)
endef

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

FOURSTATE_SEEDS    ?= 1 2 3
FOURSTATE_RATES    := fast lp
FOURSTATE_RTL       = $(call check_design_files,seq_top)
FOURSTATE_NETLISTS ?= build/synth/seq_top/synth.v build/synth/seq_plane/synth.v
FOURSTATE_MUX_FLOPS ?= 17

# Every seed runs at both rates. A run passes only with exit code 0 and its
# own pass line, so a run that stops early fails.
# $(1) folder, $(2) run command with seed, plusargs and log to follow
define fourstate_runs
	@status=0; \
	for seed in $(FOURSTATE_SEEDS); do \
	  for rate in $(FOURSTATE_RATES); do \
	    log=$(1)/$${rate}_$$seed.log; \
	    plusargs=$$([ $$rate = lp ] && echo +lp); \
	    $(2); code=$$?; \
	    if [ $$code -eq 0 ] && grep -q "^FOURSTATE PASS rate $$rate" $$log; then \
	      echo "PASS  $(notdir $(1)) rate $$rate seed $$seed"; \
	    else \
	      echo "FAIL  $(notdir $(1)) rate $$rate seed $$seed (exit $$code, $$log)"; \
	      grep -E '^(FOURSTATE FAIL|ERROR|FATAL)|error:' $$log | head -20; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
endef

fourstate:
	rm -rf $(CHECK_BUILD)/fourstate/rtl
	$(call check_file_list,$(CHECK_BUILD)/fourstate/rtl/files.f,$(FOURSTATE_RTL) \
	  $(CHECK_CELL_MODELS) $(call CHECK_SRAM_MODELS,256x32 256x16 256x48) tests/fourstate_tb.sv)
	$(call fourstate_runs,$(CHECK_BUILD)/fourstate/rtl,$(call fourstate_rtl,$(CHECK_BUILD)/fourstate/rtl/files.f,$$seed,$$plusargs,$$log))

fourstate-netlist: $(FOURSTATE_NETLISTS)
	rm -rf $(CHECK_BUILD)/fourstate/netlist
	$(call check_file_list,$(CHECK_BUILD)/fourstate/netlist/files.f,$(FOURSTATE_NETLISTS) \
	  $(CHECK_CELL_MODELS) $(call CHECK_SRAM_MODELS,256x32 256x16 256x48) tests/fourstate_tb.sv)
	python3 tests/flop_scopes.py $(firstword $(FOURSTATE_NETLISTS)) seq_top u_clkmux. \
	  --scope fourstate_tb.dut --expect $(FOURSTATE_MUX_FLOPS) --out $(CHECK_BUILD)/fourstate/netlist/clkmux_flops.txt
	$(call fourstate_runs,$(CHECK_BUILD)/fourstate/netlist,$(call fourstate_netlist,$(CHECK_BUILD)/fourstate/netlist/files.f,$$seed,$$plusargs,$$log,$(CHECK_BUILD)/fourstate/netlist/clkmux_flops.txt))

# ----------------------------------------------------------------------------
# Reset held from a random start
# ----------------------------------------------------------------------------

# A register behind a synchronizer stage whose reset pin is low from the
# start. Silicon clears it by level, and the four-state run, where the stage
# falls from X, does too. From a random two-state start a stage that starts
# at 0 makes no falling edge, as in the locked testbench's random start runs
# (run 057_dclk_reset_trace). The target fails while any run keeps the
# random value.
RESET_CASE_BUILD := $(CHECK_BUILD)/reset_start_case
RESET_CASE_SEEDS := $(shell seq 1 10)

# $(1) label, $(2) log. Reads seed and code, and sets status.
define reset_case_verdict
	line=$$(grep -m1 '^CASE ' $(2)); \
	printf '%-22s seed %-3s %s\n' '$(1)' $$seed "$${line:-no CASE line, exit $$code}"; \
	[ $$code -eq 0 ] && [ "$${line:0:9}" = "CASE PASS" ] || status=1
endef

reset-start-case:
	rm -rf $(RESET_CASE_BUILD)
	$(call check_file_list,$(RESET_CASE_BUILD)/files.f,tests/reset_start_case.sv)
	verilator --binary --timing --x-initial unique --x-assign unique -j 2 --top-module reset_start_case \
	  --Mdir $(RESET_CASE_BUILD)/verilator tests/reset_start_case.sv > $(RESET_CASE_BUILD)/verilator.log 2>&1 \
	  || { grep '%Error' $(RESET_CASE_BUILD)/verilator.log | head -20; exit 1; }
	@status=0; \
	seed=1; log=$(RESET_CASE_BUILD)/fourstate.log; \
	$(call reset_case_fourstate,$(RESET_CASE_BUILD)/files.f,reset_start_case,$$seed,$$log); code=$$?; \
	$(call reset_case_verdict,simulator four-state,$$log); \
	for seed in $(RESET_CASE_SEEDS); do \
	  log=$(RESET_CASE_BUILD)/random_$$seed.log; \
	  $(call reset_case_random,$(RESET_CASE_BUILD)/files.f,reset_start_case,$$seed,$$log); code=$$?; \
	  $(call reset_case_verdict,simulator two-state,$$log); \
	done; \
	for seed in $(RESET_CASE_SEEDS); do \
	  log=$(RESET_CASE_BUILD)/verilator_$$seed.log; \
	  $(RESET_CASE_BUILD)/verilator/Vreset_start_case +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; code=$$?; \
	  $(call reset_case_verdict,Verilator two-state,$$log); \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# The routed netlists, with the chain order written at stitching
SCAN_NETLIST_seq_plane ?= build/seq_plane/final.v
SCAN_NETLIST_seq_top   ?= build/seq_top/final.v
SCAN_ORDER_seq_plane   ?= build/seq_plane/6_stitch.chains
SCAN_ORDER_seq_top     ?= build/seq_top/6_stitch.chains
SCAN_DEPS_seq_plane    ?= build/seq_plane/10_finish.odb
SCAN_DEPS_seq_top      ?= build/seq_top/10_finish.odb $(SCAN_DEPS_seq_plane)

SCAN_FILES_seq_plane = $(SCAN_NETLIST_seq_plane) $(CHECK_CELL_MODELS) $(call CHECK_SRAM_MODELS,256x32 256x16)
SCAN_FILES_seq_top   = $(SCAN_NETLIST_seq_top) $(SCAN_NETLIST_seq_plane) $(CHECK_CELL_MODELS) \
                       $(call CHECK_SRAM_MODELS,256x32 256x16 256x48)
SCAN_LEVEL_seq_plane =
SCAN_LEVEL_seq_top   = $(CHECK_SIM_DEFINE) SCAN_TOP
SCAN_INNER_seq_plane =
SCAN_INNER_seq_top   = --partition-chains $(SCAN_ORDER_seq_plane) --partition-netlist $(SCAN_NETLIST_seq_plane)

scan-shift: scan-shift-seq_plane scan-shift-seq_top

# The chain file is checked against the netlist first. The simulation runs
# even when that check fails, so that both results are seen.
# $(1) level, $(2) folder, $(3) netlist, $(4) chain order file
define scan_shift_run
	rm -rf $(2)
	$(call check_file_list,$(2)/files.f,$(SCAN_FILES_$(1)) tests/scan_shift_tb.sv)
	@python3 tests/scan_chains.py $(1) --chains $(4) --netlist $(3) $(SCAN_INNER_$(1)) \
	  --out $(2)/lengths.args > $(2)/chains.rpt 2>&1; listed=$$?; \
	cat $(2)/chains.rpt; \
	[ -s $(2)/lengths.args ] || { echo "FAIL  no chain lengths for $(1)"; exit 1; }; \
	$(call scan_shift_sim,$(2)/files.f,$(SCAN_LEVEL_$(1)) $$(cat $(2)/lengths.args),$(2)/sim.log); shifted=$$?; \
	grep -E '^(chain|SCAN)' $(2)/sim.log; \
	grep -q '^SCAN PASS' $(2)/sim.log || shifted=1; \
	[ $$shifted -eq 0 ] || { grep -E '^(ERROR|FATAL)|error:' $(2)/sim.log | head -20; echo "FAIL  scan shift of $(1), see $(2)/sim.log"; }; \
	[ $$listed -eq 0 ] && [ $$shifted -eq 0 ]
endef

scan-shift-seq_plane: $(SCAN_DEPS_seq_plane)
	$(call scan_shift_run,seq_plane,$(CHECK_BUILD)/scan/seq_plane,$(SCAN_NETLIST_seq_plane),$(SCAN_ORDER_seq_plane))

scan-shift-seq_top: $(SCAN_DEPS_seq_top)
	$(call scan_shift_run,seq_top,$(CHECK_BUILD)/scan/seq_top,$(SCAN_NETLIST_seq_top),$(SCAN_ORDER_seq_top))

# ----------------------------------------------------------------------------
# Both checks on bad inputs
# ----------------------------------------------------------------------------

# Each must fail: the four-state run on a register port whose reg_ack has
# lost its reset, and the scan shift with one flop dropped from chain 2.
SELFTEST := $(CHECK_BUILD)/selftest

checks-selftest: $(SCAN_DEPS_seq_plane)
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)/rtl
	python3 tests/break_input.py reset rtl/seq_regport.sv reg_ack $(SELFTEST)/rtl/seq_regport.sv
	$(call check_file_list,$(SELFTEST)/fourstate/files.f,$(patsubst rtl/seq_regport.sv,$(SELFTEST)/rtl/seq_regport.sv,$(FOURSTATE_RTL)) \
	  $(CHECK_CELL_MODELS) $(call CHECK_SRAM_MODELS,256x32 256x16 256x48) tests/fourstate_tb.sv)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fourstate-selftest-run \
	  FOURSTATE_SEEDS=1 FOURSTATE_RATES=fast > $(SELFTEST)/fourstate.out 2>&1
	grep -q "FOURSTATE FAIL .*reg_ack = x" $(SELFTEST)/fourstate/fast_1.log
	python3 tests/break_input.py chain $(SCAN_ORDER_seq_plane) 2 $(SELFTEST)/short.chains
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-seq_plane \
	  SCAN_ORDER_seq_plane=$(SELFTEST)/short.chains SCAN_DEPS_seq_plane= \
	  CHECK_BUILD=$(SELFTEST) > $(SELFTEST)/scan.out 2>&1
	grep -q 'FAIL  seq_plane netlist flops' $(SELFTEST)/scan.out
	grep -q 'chain 2: length measured .*, chain order file' $(SELFTEST)/scan/seq_plane/sim.log
	@echo "checks-selftest: both checks failed on their bad inputs"

.PHONY: fourstate-selftest-run
fourstate-selftest-run:
	$(call fourstate_runs,$(SELFTEST)/fourstate,$(call fourstate_rtl,$(SELFTEST)/fourstate/files.f,$$seed,$$plusargs,$$log))
