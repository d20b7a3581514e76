# ============================================================================
# power.mk : workload power of both levels by unit and kind
# ============================================================================

include tools/pnr.mk

# POWER_BUILD names the build folder whose layouts and sign-off are read,
# such as a release's; the tables go to this build
POWER_BUILD   ?= build
POWER_SOURCE  ?= $(POWER_BUILD)
POWER_OUT     := $(LAYOUT_BUILD)/power
POWER_THREADS := 4
POWER_LEVELS  := seq_plane seq_top
POWER_SRAMS   := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
                 RM_IHPSG13_1P_256x48_c2_bm_bist

POWER_SIGNOFF_seq_plane := $(POWER_BUILD)/signoff/seq_plane_160
POWER_SIGNOFF_seq_top   := $(POWER_BUILD)/signoff/seq_top_160
POWER_CLOCKS_seq_plane  := clk
POWER_CLOCKS_seq_top    := osc_fast,osc_lp,dclk,scan_clk
POWER_BLOCK_LEFS_seq_top = $(POWER_BUILD)/seq_plane/seq_plane.lef
POWER_BLOCK_LIBS_seq_top = $(POWER_BUILD)/seq_plane/seq_plane_slow.lib

# $(1) level
power_inputs = $(POWER_BUILD)/$(1)/10_finish.odb $(POWER_BUILD)/$(1)/final.def \
  $(POWER_BUILD)/synth/$(1)/synth.v $(POWER_SIGNOFF_$(1))/report.json \
  $(POWER_SIGNOFF_$(1))/power/instances.tsv $(POWER_SIGNOFF_$(1))/parasitics/typ_1p20V_25C.spef \
  $(POWER_SIGNOFF_$(1))/activity/activity.tcl $(POWER_BLOCK_LEFS_$(1)) \
  $(subst _slow.lib,_typ.lib,$(POWER_BLOCK_LIBS_$(1)))

# $(1) level; the tables of one level, from one session
define power_session
	@$(foreach input,$(call power_inputs,$(1)),test -s $(input) || { echo "power: $(input) is missing or empty"; exit 1; };)
	@mkdir -p $(POWER_OUT)/$(1)
	rm -f $(POWER_OUT)/$(1)/*.tsv $(POWER_OUT)/$(1)/scale.txt
	LEVEL=$(1) BUILD_DIR=$(POWER_BUILD)/$(1) FLOW_DIR=flow THREADS=$(POWER_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SDC=$(SDC_$(1)) \
	BLOCK_LEFS="$(POWER_BLOCK_LEFS_$(1))" BLOCK_LIBS="$(POWER_BLOCK_LIBS_$(1))" \
	POWER_SPEF=$(POWER_SIGNOFF_$(1))/parasitics/typ_1p20V_25C.spef \
	POWER_ACTIVITY=$(POWER_SIGNOFF_$(1))/activity/activity.tcl POWER_OUT=$(POWER_OUT)/$(1) \
	$(PNR) $(PNR_BATCH) flow/power.tcl > $(POWER_OUT)/$(1)/power.log 2>&1 \
	  || { tail -20 $(POWER_OUT)/$(1)/power.log; echo "power: the session of $(1) failed"; exit 1; }
	python3 flow/check_log.py $(POWER_OUT)/$(1)/power.log
endef

# $(1) folder of the level tables, $(2) report
power_report = python3 flow/power_breakdown.py \
  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(POWER_SRAMS),--lef $(SRAM_DIR)/lef/$(cell).lef) \
  --lef $(POWER_BUILD)/seq_plane/seq_plane.lef \
  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach level,$(POWER_LEVELS),--level $(level) $(POWER_BUILD)/$(level)/final.def $(POWER_CLOCKS_$(level)) \
    $(POWER_BUILD)/synth/$(level)/synth.v $(POWER_SIGNOFF_$(level)) $(1)/$(level)) \
  --source "$(POWER_SOURCE)" --out $(2)

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown:
	$(foreach level,$(POWER_LEVELS),$(call power_session,$(level)))
	$(call power_report,$(POWER_OUT),$(POWER_OUT)/breakdown.rst)

# ----------------------------------------------------------------------------
# Breakdown on bad inputs
# ----------------------------------------------------------------------------

# Each copy of the tables must stop the breakdown: one with the partition's
# table cut inside a line, one without the top's activity table
POWER_SELFTEST := $(POWER_OUT)/selftest

power-breakdown-selftest:
	@$(foreach level,$(POWER_LEVELS),test -s $(POWER_OUT)/$(level)/func_fast.tsv || \
	  { echo "power: run make power-breakdown first"; exit 1; };)
	rm -rf $(POWER_SELFTEST)
	mkdir -p $(POWER_SELFTEST)/cut $(POWER_SELFTEST)/missing
	cp -r $(foreach level,$(POWER_LEVELS),$(POWER_OUT)/$(level)) $(POWER_SELFTEST)/cut
	cp -r $(foreach level,$(POWER_LEVELS),$(POWER_OUT)/$(level)) $(POWER_SELFTEST)/missing
	head -c 100000 $(POWER_OUT)/seq_plane/func_fast.tsv > $(POWER_SELFTEST)/cut/seq_plane/func_fast.tsv
	rm $(POWER_SELFTEST)/missing/seq_top/activity.tsv
	! $(call power_report,$(POWER_SELFTEST)/cut,$(POWER_SELFTEST)/cut.rst) > $(POWER_SELFTEST)/cut.txt 2>&1
	grep -q 'func_fast.tsv:[0-9]*: cannot read' $(POWER_SELFTEST)/cut.txt
	! $(call power_report,$(POWER_SELFTEST)/missing,$(POWER_SELFTEST)/missing.rst) > $(POWER_SELFTEST)/missing.txt 2>&1
	grep -q 'activity.tsv is missing' $(POWER_SELFTEST)/missing.txt
	@echo "power-breakdown-selftest: the breakdown failed on both bad inputs"
