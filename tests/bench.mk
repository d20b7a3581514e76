# ============================================================================
# bench.mk : testbench runs, clock switch bench and case generation
# ============================================================================

BENCH_BUILD   := build/tb
BENCH_RUNS    := workload reset reset_lp dclk_reset arbiter rings readout spacing profile switch testmode fixed_level
BENCH_PERIOD  := 6.25
BENCH_SEED    ?= 1
CLKMUX_BUILD  := build/clkmux
CLKMUX_SEEDS  := 1 2 3

KIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The design's own file list, then the bench
BENCH_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/seq_top.json"))["files"]))')
BENCH_FILES := tb/seq_top_tb.sv
BENCH_MODELS := $(foreach size,256x16 256x32 256x48,$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
                $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_CELL_MODELS)/sg13g2_udp.v \
                $(KIT_CELL_MODELS)/sg13g2_stdcell.v
CLKMUX_FILES := rtl/seq_clkmux.sv rtl/seq_ckbuf.sv rtl/seq_ckand2.sv rtl/seq_ckor2.sv rtl/seq_rstsync.sv tests/clkmux_tb.sv

VERILATOR_BUILD := $(BENCH_BUILD)/verilator
VERILATOR_JOBS  ?= 2
VERILATOR_FLAGS := --binary --timing -j $(VERILATOR_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-SPECIFYIGN -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

.PHONY: bench bench-verilator clkmux clkmux-ratio drive-bounds drive-bounds-selftest cases

# A run passes when its last BENCH line is BENCH PASS and the simulator
# exits 0, which it does not after a failed assertion.
define judge_run
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $(1) | tail -1)" = "BENCH PASS" ]; then \
	  printf '%-12s PASS %s\n' $$run "$$(grep '^FIGURE' $(1) | tr '\n' ' ')"; \
	else \
	  printf '%-12s FAIL exit %s, %s; first failure: %s\n' $$run $$status "$$(grep '^BENCH ' $(1) | tail -1)" \
	    "$$(grep -m1 'BENCH FAIL\|ERROR\|%Error' $(1))"; failed=1; \
	fi
endef

# ----------------------------------------------------------------------------
# Testbench in the simulator
# ----------------------------------------------------------------------------

$(BENCH_BUILD)/files.f: designs/seq_top.json tests/bench.mk
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $@
	printf -- '$(BENCH_LIBRARY) %s\n' $(BENCH_MODELS) >> $@

bench: $(BENCH_BUILD)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  $(call bench_sim,$(BENCH_BUILD)/files.f,seq_top_tb,$(BENCH_SEED),+test=$$run +period_ns=$(BENCH_PERIOD),$$log); \
	  status=$$?; \
	  $(call judge_run,$$log); \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Testbench in Verilator, as sign-off builds it
# ----------------------------------------------------------------------------

$(VERILATOR_BUILD)/seq_top_tb: $(BENCH_FILES) $(BENCH_RTL) tests/bench.mk
	mkdir -p $(VERILATOR_BUILD)
	verilator $(VERILATOR_FLAGS) --top-module seq_top_tb --Mdir $(VERILATOR_BUILD) -o seq_top_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(VERILATOR_BUILD)/build.log 2>&1 \
	  || { grep '%Error' $(VERILATOR_BUILD)/build.log | head -20; exit 1; }

bench-verilator: $(VERILATOR_BUILD)/seq_top_tb
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(VERILATOR_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BUILD)/seq_top_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  printf '%6.2f s  ' $$seconds; \
	  $(call judge_run,$$log); \
	done; \
	printf 'total %.2f s for %d runs\n' $$total $(words $(BENCH_RUNS)); \
	exit $$failed

# ----------------------------------------------------------------------------
# First reset from random starts in Verilator
# ----------------------------------------------------------------------------

# The bench as sign-off builds it, with tests/first_reset_probe.sv bound in.
# Every register starts at random from the seed. The trace classes each
# plane at the first-reset check and fails on any drive left on that a reset
# net held low from the start does not explain (run 057_dclk_reset_trace).
TRACE_BUILD    := build/first_reset
TRACE_SELFTEST := build/first_reset_selftest
TRACE_SEEDS    := $(shell seq 1 10)
TRACE_TEST     := dclk_reset
TRACE_PARALLEL := 2
first_reset_trace = python3 tests/first_reset_trace.py --logs $(1) --seeds $(TRACE_SEEDS)

.PHONY: first-reset-trace first-reset-trace-selftest

$(TRACE_BUILD)/seq_top_tb: $(BENCH_FILES) $(BENCH_RTL) tests/first_reset_probe.sv tests/bench.mk
	mkdir -p $(TRACE_BUILD)
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique --top-module seq_top_tb --Mdir $(TRACE_BUILD) \
	  -o seq_top_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tests/first_reset_probe.sv > $(TRACE_BUILD)/build.log 2>&1 \
	  || { grep '%Error' $(TRACE_BUILD)/build.log | head -20; exit 1; }

# The bench's own verdict does not stop the trace
first-reset-trace: $(TRACE_BUILD)/seq_top_tb
	rm -f $(TRACE_BUILD)/seed*.log
	printf '%s\n' $(TRACE_SEEDS) | xargs -P $(TRACE_PARALLEL) -I{} sh -c '$(TRACE_BUILD)/seq_top_tb +test=$(TRACE_TEST) \
	  +period_ns=$(BENCH_PERIOD) +verilator+seed+{} +verilator+rand+reset+2 > $(TRACE_BUILD)/seed{}.log 2>&1; true'
	$(call first_reset_trace,$(TRACE_BUILD))

# Copies of the logs in which every plane's reset net rises and falls again
# before the check, in which it rises only, and without the probe lines.
# The trace must pass on the plain copies and fail on each bad one.
first-reset-trace-selftest:
	rm -rf $(TRACE_SELFTEST)
	mkdir -p $(TRACE_SELFTEST)/plain $(TRACE_SELFTEST)/fell $(TRACE_SELFTEST)/high $(TRACE_SELFTEST)/bare
	cp $(foreach seed,$(TRACE_SEEDS),$(TRACE_BUILD)/seed$(seed).log) $(TRACE_SELFTEST)/plain
	for folder in fell high bare; do cp $(TRACE_SELFTEST)/plain/*.log $(TRACE_SELFTEST)/$$folder; done
	for log in $(TRACE_SELFTEST)/fell/*.log $(TRACE_SELFTEST)/high/*.log; do \
	  printf 'PROBE   100.000 plane %s reset 1\n' 0 1 2 3 >> $$log; \
	done
	for log in $(TRACE_SELFTEST)/fell/*.log; do printf 'PROBE   150.000 plane %s reset 0\n' 0 1 2 3 >> $$log; done
	sed -i '/^PROBE /d' $(TRACE_SELFTEST)/bare/*.log
	$(call first_reset_trace,$(TRACE_SELFTEST)/plain) > $(TRACE_SELFTEST)/plain.txt
	! $(call first_reset_trace,$(TRACE_SELFTEST)/fell) > $(TRACE_SELFTEST)/fell.txt
	grep -q '^FAIL  seed [0-9]* plane [0-3]: drive not 0 after its reset net fell' $(TRACE_SELFTEST)/fell.txt
	grep -q '^FAIL  seed [0-9]* plane [0-3]: drive not 0 with its reset net fell 150' $(TRACE_SELFTEST)/fell.txt
	! $(call first_reset_trace,$(TRACE_SELFTEST)/high) > $(TRACE_SELFTEST)/high.txt
	grep -q '^FAIL  seed 1 plane 0: reset net high at 300.1 ns' $(TRACE_SELFTEST)/high.txt
	! $(call first_reset_trace,$(TRACE_SELFTEST)/bare) > $(TRACE_SELFTEST)/bare.txt
	grep -q '^FAIL  seed 1 plane 0: no power-up or settled probe line' $(TRACE_SELFTEST)/bare.txt
	@echo "first-reset-trace-selftest: the trace failed on a drive left on after a fall, on a reset net high and on missing probe lines"

# ----------------------------------------------------------------------------
# Clock switch bench and its record
# ----------------------------------------------------------------------------

clkmux:
	@mkdir -p $(CLKMUX_BUILD)
	@printf '%s\n' $(CLKMUX_FILES) > $(CLKMUX_BUILD)/files.f
	@printf -- '$(BENCH_LIBRARY) %s\n' $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v >> $(CLKMUX_BUILD)/files.f
	@failed=0; : > $(CLKMUX_BUILD)/record.txt; \
	for seed in $(CLKMUX_SEEDS); do \
	  log=$(CLKMUX_BUILD)/seed$$seed.log; \
	  $(call clkmux_sim,$(CLKMUX_BUILD)/files.f,clkmux_tb,$$seed,,$$log); \
	  status=$$?; \
	  { echo "Seed $$seed"; grep -m3 '^FAIL' $$log; grep -E '^ |^Clock switch|^CLKMUX' $$log; echo; } >> $(CLKMUX_BUILD)/record.txt; \
	  grep -q '^CLKMUX PASS' $$log && [ $$status -eq 0 ] || failed=1; \
	done; \
	cat $(CLKMUX_BUILD)/record.txt; \
	exit $$failed

# The mux at random period ratios, each seed its own periods
RATIO_BUILD   := build/clkmux_ratio
RATIO_SEEDS   := $(shell seq 1 40)
RATIO_FILES   := rtl/seq_clkmux.sv rtl/seq_ckbuf.sv rtl/seq_ckand2.sv rtl/seq_ckor2.sv tests/clkmux_ratio_tb.sv

clkmux-ratio:
	rm -rf $(RATIO_BUILD)
	mkdir -p $(RATIO_BUILD)
	printf '%s\n' $(RATIO_FILES) > $(RATIO_BUILD)/files.f
	printf -- '$(BENCH_LIBRARY) %s\n' $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v >> $(RATIO_BUILD)/files.f
	@failed=0; for seed in $(RATIO_SEEDS); do \
	  log=$(RATIO_BUILD)/seed$$seed.log; \
	  $(call clkmux_sim,$(RATIO_BUILD)/files.f,clkmux_ratio_tb,$$seed,,$$log); status=$$?; \
	  { echo "Seed $$seed"; grep -m3 '^FAIL' $$log; grep -E '^ |^Mux|^CLKMUX' $$log; echo; } >> $(RATIO_BUILD)/record.txt; \
	  grep -q '^CLKMUX RATIO PASS' $$log && [ $$status -eq 0 ] || failed=1; \
	done; \
	echo "$$(grep -c '^CLKMUX RATIO PASS' $(RATIO_BUILD)/record.txt) of $(words $(RATIO_SEEDS)) seeds passed"; \
	exit $$failed

# ----------------------------------------------------------------------------
# Drive bounds of the grade
# ----------------------------------------------------------------------------

# The testbench is locked with the drive bounds of 7.142 ns, so the tighter
# osc_fast bound of 6.25 ns is judged here, on the figures that it prints.
# The runs' own verdict is that of make bench and does not stop the check.
DRIVE_RUNS     := reset reset_lp switch
DRIVE_BOUNDS   := osc_fast:34 osc_lp:169 switch:49
DRIVE_SELFTEST := build/drive_bounds_selftest
drive_check     = python3 tests/drive_bounds.py --logs $(1) --runs $(DRIVE_RUNS) \
                  $(foreach bound,$(DRIVE_BOUNDS),--bound $(bound))

drive-bounds:
	-$(MAKE) --no-print-directory bench BENCH_RUNS="$(DRIVE_RUNS)"
	$(call drive_check,$(BENCH_BUILD))

# Copies of the logs with one osc_fast figure over its bound, and with the
# figures of the switch run taken out. The check must pass on the plain
# copies and fail on each bad one with the fault named.
drive-bounds-selftest:
	rm -rf $(DRIVE_SELFTEST)
	mkdir -p $(DRIVE_SELFTEST)/plain $(DRIVE_SELFTEST)/over $(DRIVE_SELFTEST)/missing
	cp $(foreach run,$(DRIVE_RUNS),$(BENCH_BUILD)/$(run).log) $(DRIVE_SELFTEST)/plain
	cp $(DRIVE_SELFTEST)/plain/*.log $(DRIVE_SELFTEST)/over
	cp $(DRIVE_SELFTEST)/plain/*.log $(DRIVE_SELFTEST)/missing
	sed -E -i '0,/drive outputs 0 after [0-9.]+ ns at osc_fast/s//drive outputs 0 after 34.6 ns at osc_fast/' \
	  $(DRIVE_SELFTEST)/over/reset.log
	sed -i '/^switch: drive outputs 0 after/d' $(DRIVE_SELFTEST)/missing/switch.log
	$(call drive_check,$(DRIVE_SELFTEST)/plain) > $(DRIVE_SELFTEST)/plain.txt
	! $(call drive_check,$(DRIVE_SELFTEST)/over) > $(DRIVE_SELFTEST)/over.txt
	grep -q '^FAIL  reset: drive 0 after 34.6 ns at osc_fast, bound 34 ns' $(DRIVE_SELFTEST)/over.txt
	! $(call drive_check,$(DRIVE_SELFTEST)/missing) > $(DRIVE_SELFTEST)/missing.txt
	grep -q '^FAIL  .*switch.log: 2 resets in a switch, 0 drive figures for them' $(DRIVE_SELFTEST)/missing.txt
	grep -q '^FAIL  no switch figure' $(DRIVE_SELFTEST)/missing.txt
	@echo "drive-bounds-selftest: the check failed on a figure over its bound and on missing figures"

# ----------------------------------------------------------------------------
# Spare spacing on the core clock
# ----------------------------------------------------------------------------

# The locked testbench counts core cycles on the oscillator it expects, so a
# spacing that starts inside its switch window can be miscounted. This run
# counts the same spacings on the core clock itself. Its self-test expects
# one spacing too many and must fail.
SPARE_BUILD := build/spare_clock
SPARE_RUN    = $(call bench_sim,$(SPARE_BUILD)/files.f,spare_clock_tb,$(BENCH_SEED),+test=dclk_reset +period_ns=$(BENCH_PERIOD) $(2),$(1))
.PHONY: spare-clock spare-clock-selftest

$(SPARE_BUILD)/files.f: $(BENCH_BUILD)/files.f
	mkdir -p $(SPARE_BUILD)
	cat $< > $@
	echo tests/spare_clock_tb.sv >> $@

spare-clock: $(SPARE_BUILD)/files.f
	$(call SPARE_RUN,$(SPARE_BUILD)/run.log,); status=$$?; \
	grep '^SPARE ' $(SPARE_BUILD)/run.log | tail -3; \
	[ $$status -eq 0 ] && [ "$$(grep '^SPARE \(PASS\|FAIL\)' $(SPARE_BUILD)/run.log | tail -1 | cut -d' ' -f2)" = PASS ]

spare-clock-selftest: $(SPARE_BUILD)/files.f
	$(call SPARE_RUN,$(SPARE_BUILD)/selftest.log,+spare_second_cycles=7); status=$$?; \
	[ $$status -ne 0 ] && grep -q '^SPARE FAIL' $(SPARE_BUILD)/selftest.log
	@echo "spare-clock-selftest: a wrong expected spacing fails"

# ----------------------------------------------------------------------------
# Urgency bench
# ----------------------------------------------------------------------------

# The arbiter run with the urgency groups 12 to 14 (*Array Operation
# Sequencer: Interfaces*, section 7.2) stands in a bench of its own, since
# the bench and its cases are locked.
# tests/seq_urgency_tb.sv is generated from the locked bench by
# tests/gen_urgency_tb.py; urgency-tb-check fails when the committed file
# is not what the generator writes, and its self-test shows that it does.
URGENCY_BUILD    := build/urgency
URGENCY_SELFTEST := build/urgency_selftest
URGENCY_FILES    := tests/seq_urgency_tb.sv
URGENCY_VERILATOR = $(URGENCY_BUILD)/verilator
urgency_tb_check  = python3 tests/gen_urgency_tb.py --source $(1) --out $(2) && cmp -s $(2) $(3) \
                    || { echo "urgency-tb-check: $(3) is not what tests/gen_urgency_tb.py writes from $(1)"; exit 1; }
.PHONY: urgency urgency-verilator urgency-tb urgency-tb-check urgency-tb-selftest

urgency-tb:
	python3 tests/gen_urgency_tb.py

urgency-tb-check:
	@mkdir -p $(URGENCY_BUILD)
	@$(call urgency_tb_check,$(BENCH_FILES),$(URGENCY_BUILD)/seq_urgency_tb.sv,$(URGENCY_FILES))
	@echo "urgency-tb-check: $(URGENCY_FILES) is what the generator writes from $(BENCH_FILES)"

# A committed copy with one line changed must fail the check, and a source
# without the arbiter run's end must stop the generator
urgency-tb-selftest:
	rm -rf $(URGENCY_SELFTEST)
	mkdir -p $(URGENCY_SELFTEST)
	sed 's/plane 0 never held resource 6/plane 0 held no resource/' $(URGENCY_FILES) > $(URGENCY_SELFTEST)/edited.sv
	! cmp -s $(URGENCY_SELFTEST)/edited.sv $(URGENCY_FILES)
	! ( $(call urgency_tb_check,$(BENCH_FILES),$(URGENCY_SELFTEST)/out.sv,$(URGENCY_SELFTEST)/edited.sv) ) \
	  > $(URGENCY_SELFTEST)/edited.txt
	grep -q 'is not what tests/gen_urgency_tb.py writes' $(URGENCY_SELFTEST)/edited.txt
	sed 's/check_idle("arbiter end");/check_idle("end");/' $(BENCH_FILES) > $(URGENCY_SELFTEST)/source.sv
	! python3 tests/gen_urgency_tb.py --source $(URGENCY_SELFTEST)/source.sv --out $(URGENCY_SELFTEST)/none.sv \
	  2> $(URGENCY_SELFTEST)/source.txt
	grep -q "arbiter run's end: the text to replace occurs 0 times" $(URGENCY_SELFTEST)/source.txt
	[ ! -e $(URGENCY_SELFTEST)/none.sv ]
	@echo "urgency-tb-selftest: the check failed on an edited bench and the generator on a source without the arbiter run's end"

$(URGENCY_BUILD)/files.f: designs/seq_top.json tests/bench.mk
	mkdir -p $(URGENCY_BUILD)
	printf '%s\n' $(BENCH_RTL) $(URGENCY_FILES) > $@
	printf -- '$(BENCH_LIBRARY) %s\n' $(BENCH_MODELS) >> $@

urgency: $(URGENCY_BUILD)/files.f
	@failed=0; run=urgency; log=$(URGENCY_BUILD)/urgency.log; \
	$(call bench_sim,$(URGENCY_BUILD)/files.f,seq_urgency_tb,$(BENCH_SEED),+test=urgency +period_ns=$(BENCH_PERIOD),$$log); \
	status=$$?; \
	$(call judge_run,$$log); \
	grep '^urgency: ' $$log; \
	exit $$failed

$(URGENCY_VERILATOR)/seq_urgency_tb: $(URGENCY_FILES) $(BENCH_RTL) tests/bench.mk
	mkdir -p $(URGENCY_VERILATOR)
	verilator $(VERILATOR_FLAGS) --top-module seq_urgency_tb --Mdir $(URGENCY_VERILATOR) -o seq_urgency_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(URGENCY_FILES) > $(URGENCY_VERILATOR)/build.log 2>&1 \
	  || { grep '%Error' $(URGENCY_VERILATOR)/build.log | head -20; exit 1; }

urgency-verilator: $(URGENCY_VERILATOR)/seq_urgency_tb
	@failed=0; run=urgency; log=$(URGENCY_VERILATOR)/urgency.log; \
	start=$$(date +%s.%N); \
	$(URGENCY_VERILATOR)/seq_urgency_tb +test=urgency +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	printf '%6.2f s  ' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	$(call judge_run,$$log); \
	grep '^urgency: ' $$log; \
	exit $$failed

# ----------------------------------------------------------------------------
# Cases from the reference model
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py --out tests/cases
