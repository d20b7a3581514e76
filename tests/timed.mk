# ============================================================================
# timed.mk : timed simulation of the routed oscillator mux cells
# ============================================================================

include tools/sim-timed.mk

TIMED_LAYOUT    ?= build/seq_top
TIMED_PARTITION ?= build/seq_plane
TIMED_BUILD     ?= build/clkmux_timed
TIMED_CORNERS   := slow fast
TIMED_THREADS   := 4
TIMED_TIMER     ?= openroad
TIMED_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TIMED_SRAMS     := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# Seed and start of the cut's registers for each run at each corner
TIMED_RUNS ?= 1:random 2:random 3:random 4:unknown

# The slow corner is simulated with the late delays of the SDF and the
# fast corner with the early ones
TIMED_VALUES_slow := MAXIMUM
TIMED_VALUES_fast := MINIMUM

# Registers that sample rst_n or a signal of the other oscillator. Their
# setup and hold checks may fail, as any synchronizer's first stage does.
TIMED_FIRST_STAGES := u_clkmux.*_meta?_DFF_* u_core_rstsync.stage1?_DFF_*

# rst_n releases the clear of u_clkmux.fast_may_give at any time, while its
# D input, fast_rst_sync, is still 0 for two more osc_fast edges, so a
# recovery or removal miss there leaves it at 0
TIMED_CLEAR_RELEASE := u_clkmux.fast_may_give?_DFF_*

# One delay arc of the cut made later, as break_input.py delay takes it
# (cell pattern, from pin, to pin, ns), for the self-test only
TIMED_SDF_DELAY ?=

TIMED_RTL_BUILD ?= build/clkmux_timed_rtl
TIMED_RTL_MUX   ?= rtl/seq_clkmux.sv
TIMED_RTL_SEEDS ?= 1 2 3
TIMED_RTL_FILES  = $(TIMED_RTL_MUX) rtl/seq_ckbuf.sv rtl/seq_ckand2.sv rtl/seq_ckor2.sv rtl/seq_ckmux2.sv rtl/seq_rstsync.sv \
                   tests/clkmux_timed_rtl.sv tests/clkmux_timed_tb.sv
TIMED_SELFTEST  := build/clkmux_timed_selftest

.PHONY: clkmux-timed clkmux-timed-rtl clkmux-timed-selftest

# $(1) corner
timed_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(TIMED_SRAMS),$(SRAM_DIR)/lef/$(cell).lef) $(TIMED_PARTITION)/seq_plane.lef
timed_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(1)).lib \
  $(foreach cell,$(TIMED_SRAMS),$(SRAM_DIR)/lib/$(cell)_$(HANDOFF_SRAM_CORNER_$(1)).lib) \
  $(TIMED_PARTITION)/seq_plane_$(1).lib

# The first failure of each kind in a run, and how many of that kind the
# bench printed
# $(1) log
timed_failures = awk '/^FAIL at/ { kind = $$0; sub(/^FAIL at [0-9.]+ ns \([^)]*\): /, "", kind); \
  gsub(/[0-9]+\.[0-9]+/, "N", kind); if (!(kind in count)) { first[kind] = $$0; order[++kinds] = kind } count[kind]++ } \
  END { for (i = 1; i <= kinds; i++) printf "%6d printed, first: %s\n", count[order[i]], first[order[i]] }' $(1)

# One corner's copy of the parasitics, the level's SDF at that corner,
# and the cut's share of it
# $(1) corner
define timed_sdf
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAP_SCALE_$(1)) PF/' $(TIMED_BUILD)/seq_top.spef > $(TIMED_BUILD)/seq_top_$(1).spef
	TIMED_THREADS=$(TIMED_THREADS) TIMED_LEFS="$(call timed_lefs,$(1))" TIMED_LIBS="$(call timed_libs,$(1))" \
	TIMED_DEF=$(TIMED_LAYOUT)/final.def TIMED_SPEF=$(TIMED_BUILD)/seq_top_$(1).spef \
	TIMED_SDF_OUT=$(TIMED_BUILD)/seq_top_$(1).sdf \
	$(TIMED_TIMER) -no_init -exit flow/timed_sdf.tcl > $(TIMED_BUILD)/sdf_$(1).log 2>&1 \
	  || { tail -20 $(TIMED_BUILD)/sdf_$(1).log; exit 1; }
	grep -q '^timed: wrote' $(TIMED_BUILD)/sdf_$(1).log || { echo "clkmux-timed: no SDF at $(1)"; exit 1; }
	python3 tests/clkmux_cells.py sdf $(TIMED_BUILD)/seq_top_$(1).sdf --cells $(TIMED_BUILD)/cells.txt \
	  --out $(TIMED_BUILD)/cells_$(1).sdf > $(TIMED_BUILD)/cells_$(1).rpt || { cat $(TIMED_BUILD)/cells_$(1).rpt; exit 1; }
	$(if $(TIMED_SDF_DELAY),python3 tests/break_input.py delay $(TIMED_BUILD)/cells_$(1).sdf $(TIMED_SDF_DELAY) \
	  $(TIMED_BUILD)/cells_$(1).sdf >> $(TIMED_BUILD)/cells_$(1).rpt || { cat $(TIMED_BUILD)/cells_$(1).rpt; exit 1; })

endef

# A run passes with exit code 0, its own pass line last and clean
# simulator checks. Its table and the checks go into the record.
# $(1) corner, $(2) seed, $(3) start
define timed_run
	log=$(TIMED_BUILD)/$(1)_$(2).log; report=$(TIMED_BUILD)/$(1)_$(2).tchk; title="Corner $(1), seed $(2), $(3) start"; \
	start=$$(date +%s.%N); \
	$(call clkmux_timed_sim,$(TIMED_BUILD)/files.f,$(2),$(3),\
	  +sdf=$(TIMED_BUILD)/cells_$(1).sdf +sdf_values=$(TIMED_VALUES_$(1)),$$log,$$report); status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	checks=$$($(call clkmux_timed_tool_checks,$$log,$$report,$(TIMED_FIRST_STAGES),$(TIMED_CLEAR_RELEASE))); checked=$$?; \
	verdict=$$(grep '^CLKMUX TIMED ' $$log | tail -1); \
	{ echo "$$title, $$(printf '%.1f' $$seconds) s"; $(call timed_failures,$$log); \
	  sed -n '/^Timed clock switch bench/,/^CLKMUX TIMED/p' $$log; echo "$$checks"; echo; } >> $$record; \
	if [ $$status -eq 0 ] && [ $$checked -eq 0 ] && [ "$$verdict" = "CLKMUX TIMED PASS" ]; then \
	  echo "PASS  $$title"; \
	else \
	  echo "FAIL  $$title (exit $$status, $${verdict:-no verdict}; $$(echo "$$checks" | head -1))"; failed=1; \
	fi; \

endef

# ----------------------------------------------------------------------------
# Routed cells with the layout's delays
# ----------------------------------------------------------------------------

# Everything is redone on each call, because the layout folder is a variable
clkmux-timed:
	rm -rf $(TIMED_BUILD)
	mkdir -p $(TIMED_BUILD)
	@missing=0; for file in $(TIMED_LAYOUT)/final.v $(TIMED_LAYOUT)/final.def \
	    $(sort $(foreach corner,$(TIMED_CORNERS),$(call timed_lefs,$(corner)) $(call timed_libs,$(corner)))) \
	    $(TIMED_MODELS)/sg13g2_stdcell.v $(TIMED_MODELS)/sg13g2_udp.v; do \
	  [ -f "$$file" ] || { echo "clkmux-timed: missing $$file"; missing=1; }; \
	done; [ $$missing -eq 0 ]

	python3 tests/clkmux_cells.py extract $(TIMED_LAYOUT)/final.v --models $(TIMED_MODELS)/sg13g2_stdcell.v \
	  --primitives $(TIMED_MODELS)/sg13g2_udp.v --out $(TIMED_BUILD)/cells.v --cells $(TIMED_BUILD)/cells.txt \
	  > $(TIMED_BUILD)/cells.rpt; status=$$?; cat $(TIMED_BUILD)/cells.rpt; exit $$status

	HANDOFF_THREADS=$(TIMED_THREADS) HANDOFF_LEFS="$(call timed_lefs,slow)" HANDOFF_DEF=$(TIMED_LAYOUT)/final.def \
	HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_SPEF_OUT=$(TIMED_BUILD)/seq_top.spef \
	$(TIMED_TIMER) -no_init -exit flow/handoff_spef.tcl > $(TIMED_BUILD)/spef.log 2>&1 \
	  || { tail -20 $(TIMED_BUILD)/spef.log; exit 1; }
	grep -q '^\*C_UNIT 1 PF$$' $(TIMED_BUILD)/seq_top.spef || { echo "clkmux-timed: no '*C_UNIT 1 PF' line"; exit 1; }
	$(foreach corner,$(TIMED_CORNERS),$(call timed_sdf,$(corner)))
	@printf '%s\n' $(TIMED_BUILD)/cells.v tests/clkmux_timed_tb.sv > $(TIMED_BUILD)/files.f
	@printf -- '$(BENCH_LIBRARY) %s\n' $(TIMED_MODELS)/sg13g2_udp.v $(TIMED_MODELS)/sg13g2_stdcell.v >> $(TIMED_BUILD)/files.f

	@record=$(TIMED_BUILD)/record.txt; failed=0; \
	{ echo "Layout $(TIMED_LAYOUT), partition views $(TIMED_PARTITION)"; cat $(TIMED_BUILD)/cells.rpt; \
	  $(foreach corner,$(TIMED_CORNERS),echo "SDF $(corner), $(TIMED_VALUES_$(corner)): $$(cat $(TIMED_BUILD)/cells_$(corner).rpt)";) \
	  echo; } > $$record; \
	$(foreach corner,$(TIMED_CORNERS),$(foreach run,$(TIMED_RUNS),\
	  $(call timed_run,$(corner),$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))))) \
	if [ $$failed -eq 0 ]; then echo "CLKMUX TIMED PASS" >> $$record; else echo "CLKMUX TIMED FAIL" >> $$record; fi; \
	tail -1 $$record; \
	exit $$failed

# ----------------------------------------------------------------------------
# The bench on a mux RTL with unit delays
# ----------------------------------------------------------------------------

# A smoke test of the bench only. It has none of the layout's delays.
clkmux-timed-rtl:
	rm -rf $(TIMED_RTL_BUILD)
	mkdir -p $(TIMED_RTL_BUILD)
	$(call check_file_list,$(TIMED_RTL_BUILD)/files.f,$(TIMED_RTL_FILES))
	@printf -- '$(BENCH_LIBRARY) %s\n' $(TIMED_MODELS)/sg13g2_udp.v $(TIMED_MODELS)/sg13g2_stdcell.v \
	  >> $(TIMED_RTL_BUILD)/files.f
	@record=$(TIMED_RTL_BUILD)/record.txt; failed=0; \
	echo "Mux RTL $(TIMED_RTL_MUX) with unit delays, no SDF" > $$record; echo >> $$record; \
	for seed in $(TIMED_RTL_SEEDS); do \
	  log=$(TIMED_RTL_BUILD)/seed$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(call clkmux_timed_rtl_sim,$(TIMED_RTL_BUILD)/files.f,$$seed,,$$log); \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep '^CLKMUX TIMED ' $$log | tail -1); \
	  { echo "Seed $$seed, $$(printf '%.1f' $$seconds) s"; $(call timed_failures,$$log); \
	    sed -n '/^Timed clock switch bench/,/^CLKMUX TIMED/p' $$log; echo; } >> $$record; \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "CLKMUX TIMED PASS" ]; then echo "PASS  seed $$seed"; \
	  else echo "FAIL  seed $$seed (exit $$status, $${verdict:-no verdict})"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CLKMUX TIMED PASS" >> $$record; else echo "CLKMUX TIMED FAIL" >> $$record; fi; \
	exit $$failed

# The osc_fast enable flip-flop of the layout under test made 4 ns slower,
# so that fast_en changes inside the high phase of osc_fast. Every run must
# fail and name both the late enable and a pulse that it cuts at the root.
TIMED_SELFTEST_DELAY := 'u_clkmux[.]fast_en._DFF_.*' CLK Q 4.0
TIMED_SELFTEST_LOGS   = $(foreach corner,$(TIMED_CORNERS),$(foreach run,$(TIMED_RUNS),\
                          $(TIMED_SELFTEST)/$(corner)_$(word 1,$(subst :, ,$(run))).log))

clkmux-timed-selftest:
	rm -rf $(TIMED_SELFTEST)
	! $(MAKE) --no-print-directory clkmux-timed TIMED_BUILD=$(TIMED_SELFTEST) \
	  TIMED_SDF_DELAY="$(TIMED_SELFTEST_DELAY)" > $(TIMED_SELFTEST).log 2>&1
	@for corner in $(TIMED_CORNERS); do \
	  grep -q 'fast_en.* CLK to Q 4.0 ns later' $(TIMED_SELFTEST)/cells_$$corner.rpt \
	    || { echo "clkmux-timed-selftest: no delay added to the $$corner SDF"; exit 1; }; \
	done
	@missed=0; for log in $(TIMED_SELFTEST_LOGS); do \
	  if [ ! -f $$log ]; then echo "clkmux-timed-selftest: no run log $$log"; missed=1; \
	  elif ! grep -q '^FAIL at .*fast_en changed .* with osc_fast high' $$log \
	       || ! grep -q '^FAIL at .*pulse of [0-9.]* ns at the clock root' $$log; then \
	    echo "clkmux-timed-selftest: $$log does not name the late enable and a cut pulse"; missed=1; \
	  fi; \
	done; exit $$missed
	@echo "clkmux-timed-selftest: every timed run failed on the late osc_fast enable with cut pulses"
