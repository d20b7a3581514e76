# ============================================================================
# eco.mk : ECO stage on the routed top, from patched sources
# ============================================================================

# An ECO lives in eco/NAME/: its patches to the released sources in order
# (*.patch), settings.tcl for the layout stage and eco.mk with ECO_SCOPE,
# the instance prefix of the changed logic, and ECO_SDC, any constraints
# that the ECO adds. It is run as `make eco-layout ECO=NAME` from a
# Makefile that includes this file, as the one of commit 2d4a02b does, on
# release 2.1's routed top. The build and CI no longer include it, and the
# folder holds no ECO.
ECO          ?=
ECO_DIR      := eco/$(ECO)
ECO_BUILD    := build/eco/$(ECO)
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREES    := rtl tests tb
ECO_LAYOUT   := $(LAYOUT_BUILD)/$(ECO)
ECO_START    := $(LAYOUT_BUILD)/seq_top/10_finish.odb
ECO_NETLIST  := build/synth/$(ECO)/synth.v
ECO_SETTINGS := $(ECO_DIR)/settings.tcl
ECO_SCOPE    ?=
ECO_SDC      ?=

ifneq ($(ECO),)
include $(ECO_DIR)/eco.mk
endif

.PHONY: eco-named eco-sources eco-synth eco-layout

eco-named:
	@test -n "$(ECO)" && test -d $(ECO_DIR) || { echo "name an ECO folder: make ... ECO=NAME"; exit 1; }
	@test -n "$(ECO_SCOPE)" || { echo "$(ECO_DIR)/eco.mk sets no ECO_SCOPE"; exit 1; }

ifeq ($(ECO),)
eco-sources eco-synth eco-layout: eco-named
else

# ----------------------------------------------------------------------------
# Patched copy of the released sources
# ----------------------------------------------------------------------------

# The release sources stay as they are, so that make still rebuilds the
# released database; the patches apply in order to a copy, which is made
# again when a source or a patch changes in content.
$(ECO_BUILD)/src.inputs: eco-named layout-force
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
# Synthesis of the patched sources
# ----------------------------------------------------------------------------
eco-synth: $(ECO_SRC)/applied.txt
	rm -rf $(dir $(ECO_NETLIST))
	mkdir -p $(dir $(ECO_NETLIST))
	$(call synthesize,seq_top,$(dir $(ECO_NETLIST)),$(addprefix $(ECO_SRC)/,$(call design_files,seq_top)))

$(ECO_NETLIST): $(ECO_SRC)/applied.txt
	$(MAKE) eco-synth ECO=$(ECO)

# ----------------------------------------------------------------------------
# Layout: the patch on the routed top
# ----------------------------------------------------------------------------
ECO_LIBERTY  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach size,256x32 256x16 256x48,$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib) \
                $(BLOCK_LIBS_seq_top)

# Cells and connections of the new logic against the released layout
$(ECO_LAYOUT)/eco_changes.tcl: $(ECO_NETLIST) $(NETLIST_seq_top) $(ECO_START) flow/eco_cone.py
	@mkdir -p $(@D)
	python3 flow/eco_cone.py $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  --old $(NETLIST_seq_top) --new $(ECO_NETLIST) --layout $(LAYOUT_BUILD)/seq_top/final.v \
	  --scope $(ECO_SCOPE) --prefix $(ECO) --tcl $@.tmp --report $(ECO_LAYOUT)/eco_cone.rpt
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
	ECO_SETTINGS=$(ECO_SETTINGS) ECO_CHANGES=$(ECO_LAYOUT)/eco_changes.tcl ECO_SDC="$(ECO_SDC)" \
	$(PNR) $(PNR_BATCH) flow/eco.tcl > $(ECO_LAYOUT)/10_finish.log 2>&1 \
	  || { tail -40 $(ECO_LAYOUT)/10_finish.log; rm -f $@; exit 1; }
	python3 flow/check_log.py $(ECO_LAYOUT)/10_finish.log || { rm -f $@; exit 1; }
	rm -f $(ECO_LAYOUT)/0_start.odb

# The ECO's cells and wires against the released layout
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

eco-layout: eco-named $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/eco_compare.rpt

endif
