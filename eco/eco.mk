# ============================================================================
# eco.mk : patched sources and layout of ECO 1 on the top
# ============================================================================

ECO          := seq_top_eco1
ECO_DIR      := eco/$(ECO)
ECO_BUILD    := build/eco/$(ECO)
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREES    := rtl tests tb
ECO_LAYOUT   := $(LAYOUT_BUILD)/$(ECO)
ECO_START    := $(LAYOUT_BUILD)/seq_top/10_finish.odb
NETLIST_seq_top_eco1 := build/synth/$(ECO)/synth.v
CLKMUX_SOURCES := rtl/seq_clkmux.sv rtl/seq_ckbuf.sv rtl/seq_ckand2.sv rtl/seq_ckor2.sv rtl/seq_rstsync.sv tests/clkmux_tb.sv
RELEASE_CLKMUX_SOURCES := rtl/seq_clkmux.sv rtl/seq_ckand2.sv rtl/seq_ckor2.sv rtl/seq_rstsync.sv tests/clkmux_tb.sv

.PHONY: eco-sources eco-clkmux eco-layout eco-check-exclusion

# ----------------------------------------------------------------------------
# Patched copy of the frozen sources
# ----------------------------------------------------------------------------

# The release sources stay as they are, so that make still rebuilds the
# frozen database; the patches apply in order to a copy, which is made
# again when a source or a patch changes in content.
$(ECO_BUILD)/src.inputs: layout-force
	@mkdir -p $(@D)
	@python3 flow/stamp.py $@ $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f | sort)

$(ECO_SRC)/applied.txt: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	  echo $$patch >> $(ECO_SRC)/applied.tmp; \
	done
	mv $(ECO_SRC)/applied.tmp $@

eco-sources: $(ECO_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Clock switch bench on the frozen mux with the exclusion check
# ----------------------------------------------------------------------------

# The check of the first patch alone, on the release mux, must fail
ECO_FIRST_SRC := $(ECO_BUILD)/first
eco-check-exclusion:
	rm -rf $(ECO_FIRST_SRC)
	mkdir -p $(ECO_FIRST_SRC)
	cp -r $(ECO_TREES) $(ECO_FIRST_SRC)/
	patch -d $(ECO_FIRST_SRC) -p1 -s --no-backup-if-mismatch < $(firstword $(ECO_PATCHES))
	! $(MAKE) --no-print-directory clkmux CLKMUX_BUILD=$(ECO_BUILD)/clkmux_release \
	  CLKMUX_FILES="$(addprefix $(ECO_FIRST_SRC)/,$(RELEASE_CLKMUX_SOURCES))" > $(ECO_BUILD)/clkmux_release.log 2>&1
	grep -c 'FAIL at .*both second enable flip-flops set' $(ECO_BUILD)/clkmux_release/record.txt
	! $(MAKE) --no-print-directory eco-ratio-release > $(ECO_BUILD)/clkmux_ratio_release.log 2>&1
	grep -c 'FAIL at .*both second enable flip-flops set' $(ECO_BUILD)/clkmux_ratio_release/record.txt
	@echo "eco-check-exclusion: the release mux fails the exclusion check in both benches"

.PHONY: eco-ratio-release
eco-ratio-release: $(ECO_SRC)/applied.txt
	$(call ratio_runs,$(ECO_BUILD)/clkmux_ratio_release,rtl/seq_clkmux.sv)

# ----------------------------------------------------------------------------
# Clock switch bench on the patched mux
# ----------------------------------------------------------------------------
eco-clkmux: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory clkmux CLKMUX_BUILD=$(ECO_BUILD)/clkmux \
	  CLKMUX_FILES="$(addprefix $(ECO_SRC)/,$(CLKMUX_SOURCES))"

# The patched mux at random period ratios, each seed its own periods
ECO_RATIO_SEEDS := $(shell seq 1 40)
ECO_RATIO_SOURCES := rtl/seq_clkmux.sv rtl/seq_ckbuf.sv rtl/seq_ckand2.sv rtl/seq_ckor2.sv tests/clkmux_ratio_tb.sv

# $(1) folder, $(2) mux RTL
define ratio_runs
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(2) $(addprefix $(ECO_SRC)/,$(filter-out rtl/seq_clkmux.sv,$(ECO_RATIO_SOURCES))) > $(1)/files.f
	printf -- '$(BENCH_LIBRARY) %s\n' $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v >> $(1)/files.f
	@failed=0; for seed in $(ECO_RATIO_SEEDS); do \
	  log=$(1)/seed$$seed.log; \
	  $(call clkmux_sim,$(1)/files.f,clkmux_ratio_tb,$$seed,,$$log); status=$$?; \
	  { echo "Seed $$seed"; grep -m3 '^FAIL' $$log; grep -E '^ |^Mux|^CLKMUX' $$log; echo; } >> $(1)/record.txt; \
	  grep -q '^CLKMUX RATIO PASS' $$log && [ $$status -eq 0 ] || failed=1; \
	done; \
	echo "$$(grep -c '^CLKMUX RATIO PASS' $(1)/record.txt) of $(words $(ECO_RATIO_SEEDS)) seeds passed"; \
	exit $$failed
endef

.PHONY: eco-clkmux-ratio
eco-clkmux-ratio: $(ECO_SRC)/applied.txt
	$(call ratio_runs,$(ECO_BUILD)/clkmux_ratio,$(ECO_SRC)/rtl/seq_clkmux.sv)

# ----------------------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------------------
build/synth/$(ECO).inputs: $(ECO_SRC)/applied.txt layout-force
	@mkdir -p $(@D)
	@python3 flow/stamp.py $@ tools/synth.tcl constraints/seq_top_func_fast.sdc \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/$(ECO).json"))["files"]))')

$(NETLIST_seq_top_eco1): build/synth/$(ECO).inputs
	$(MAKE) synth-$(ECO)

# ----------------------------------------------------------------------------
# Layout: the patch on the routed top
# ----------------------------------------------------------------------------
ECO_SETTINGS := $(ECO_DIR)/settings.tcl
ECO_SDC      := constraints/eco1_mux.sdc
ECO_LIBERTY  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach size,256x32 256x16 256x48,$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib) \
                $(BLOCK_LIBS_seq_top)

# Cells and connections of the new logic against the frozen layout
$(ECO_LAYOUT)/eco_changes.tcl: $(NETLIST_seq_top_eco1) $(NETLIST_seq_top) $(LAYOUT_BUILD)/seq_top/10_finish.odb flow/eco_cone.py
	@mkdir -p $(@D)
	python3 flow/eco_cone.py $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  --old $(NETLIST_seq_top) --new $(NETLIST_seq_top_eco1) --layout $(LAYOUT_BUILD)/seq_top/final.v \
	  --scope u_clkmux. --prefix eco1 --tcl $@.tmp --report $(ECO_LAYOUT)/eco_cone.rpt
	mv $@.tmp $@

$(ECO_LAYOUT)/10_finish.inputs: $(ECO_LAYOUT)/eco_changes.tcl layout-force
	@python3 flow/stamp.py $@ flow/eco.tcl flow/common.tcl flow/corners.tcl flow/seq_top/settings.tcl \
	  $(ECO_SETTINGS) $(ECO_SDC) $(ECO_LAYOUT)/eco_changes.tcl $(ECO_START) $(SDC_seq_top) $(wildcard constraints/seq_top*.sdc) \
	  $(BLOCK_LEFS_seq_top) $(BLOCK_LIBS_seq_top) platform=$(PLATFORM_DIR) sram=$(SRAM_DIR)

$(ECO_LAYOUT)/10_finish.odb: $(ECO_LAYOUT)/10_finish.inputs
	cp $(ECO_START) $(ECO_LAYOUT)/0_start.odb
	LEVEL=seq_top BUILD_DIR=$(ECO_LAYOUT) FLOW_DIR=flow THREADS=$(LAYOUT_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	SDC=$(SDC_seq_top) SHIFT_SDC=$(SHIFT_SDC_seq_top) \
	BLOCK_LEFS="$(BLOCK_LEFS_seq_top)" BLOCK_LIBS="$(BLOCK_LIBS_seq_top)" \
	ECO_SETTINGS=$(ECO_SETTINGS) ECO_CHANGES=$(ECO_LAYOUT)/eco_changes.tcl ECO_SDC=$(ECO_SDC) \
	$(PNR) $(PNR_BATCH) flow/eco.tcl > $(ECO_LAYOUT)/10_finish.log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT)/10_finish.log; rm -f $@; exit 1; }
	python3 flow/check_log.py $(ECO_LAYOUT)/10_finish.log || { rm -f $@; exit 1; }
	rm -f $(ECO_LAYOUT)/0_start.odb


# The ECO's cells and wires against the frozen layout
$(ECO_LAYOUT)/eco_compare.rpt: $(ECO_LAYOUT)/10_finish.odb flow/eco_compare.py
	python3 flow/eco_compare.py --start $(LAYOUT_BUILD)/seq_top/final.def --final $(ECO_LAYOUT)/final.def --out $@

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/10_finish.odb flow/gds.py flow/seq_top/settings.tcl $(BLOCK_GDS_seq_top)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_LAYOUT)/final.def \
	  --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach lef,$(BLOCK_LEFS_seq_top),--lef $(lef)) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach gds,$(BLOCK_GDS_seq_top),--gds $(gds)) \
	  --settings flow/seq_top/settings.tcl --sram-dir $(SRAM_DIR) \
	  --empty '$(GDS_EMPTY_CELLS)' --out $(ECO_LAYOUT)/final.tmp.gds > $(ECO_LAYOUT)/gds.log 2>&1 \
	  || { cat $(ECO_LAYOUT)/gds.log; rm -f $(ECO_LAYOUT)/final.tmp.gds; exit 1; }
	mv $(ECO_LAYOUT)/final.tmp.gds $@

eco-layout: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/eco_compare.rpt

# ----------------------------------------------------------------------------
# The project's own checks on the ECO
# ----------------------------------------------------------------------------

# The chains are those of the frozen top, and the mux holds 17 flip-flops
# after the ECO, against 10 before
ECO_CHECKS := build/checks_$(ECO)
ECO_FLAT   := build/flat_timing_$(ECO)

.PHONY: eco-own-checks
eco-own-checks: $(ECO_LAYOUT)/final.gds $(ECO_SRC)/applied.txt $(NETLIST_seq_top_eco1)
	$(MAKE) --no-print-directory eco-clkmux eco-clkmux-ratio eco-check-exclusion
	$(MAKE) --no-print-directory scan-shift-seq_top CHECK_BUILD=$(ECO_CHECKS) \
	  SCAN_NETLIST_seq_top=$(ECO_LAYOUT)/final.v SCAN_DEPS_seq_top=$(ECO_LAYOUT)/10_finish.odb
	$(MAKE) --no-print-directory fourstate fourstate-netlist CHECK_BUILD=$(ECO_CHECKS) \
	  FOURSTATE_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("designs/$(ECO).json"))["files"]))')" \
	  FOURSTATE_NETLISTS="$(NETLIST_seq_top_eco1) build/synth/seq_plane/synth.v" FOURSTATE_MUX_FLOPS=17
	$(MAKE) --no-print-directory flat-timing clock-targets FLAT_BUILD=$(ECO_FLAT) \
	  FLAT_SIGNOFF_seq_top=build/signoff/$(ECO) FLAT_EXTRA_SDC=$(ECO_SDC)
	$(MAKE) --no-print-directory clkmux-timed TIMED_LAYOUT=$(ECO_LAYOUT) clkmux-timed-selftest

# Picture of the ECO's final layout
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/10_finish.odb
	LEVEL=seq_top FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	BLOCK_LEFS="$(BLOCK_LEFS_seq_top)" PICTURE_DEF=$(ECO_LAYOUT)/final.def \
	PICTURE=$(ECO_LAYOUT)/final.png QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -threads $(LAYOUT_THREADS) -no_init -exit flow/picture.tcl > $(ECO_LAYOUT)/final_picture.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/final_picture.log; exit 1; }
	test -s $(ECO_LAYOUT)/final.png
