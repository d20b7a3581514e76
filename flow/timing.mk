# ============================================================================
# timing.mk : flat timing across the partition copies and the top
# ============================================================================

include tools/pnr.mk

FLAT_BUILD      := build/flat_timing
FLAT_THREADS    := 4
FLAT_MODES      := func_fast func_lp
FLAT_CORNERS    := slow fast
FLAT_PARTITIONS := u_plane0 u_plane1 u_plane2 u_plane3
FLAT_TARGETS    ?=
# Constraints read after the mode's, such as an ECO's own
FLAT_EXTRA_SDC  ?=

FLAT_PLATFORM   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLAT_SRAMS      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLAT_CELL_CORNER_slow  := slow_1p08V_125C
FLAT_CELL_CORNER_fast  := fast_1p32V_m40C
FLAT_SRAM_CORNER_slow  := slow_1p08V_125C
FLAT_SRAM_CORNER_fast  := fast_1p32V_m55C
FLAT_SRAM_CELLS        := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
                          RM_IHPSG13_1P_256x48_c2_bm_bist

# $(1) corner
flat_libraries = $(FLAT_PLATFORM)/lib/sg13g2_stdcell_$(FLAT_CELL_CORNER_$(1)).lib \
  $(foreach cell,$(FLAT_SRAM_CELLS),$(FLAT_SRAMS)/lib/$(cell)_$(FLAT_SRAM_CORNER_$(1)).lib)

.PHONY: flat-timing clock-targets flat-force

# ----------------------------------------------------------------------------
# Netlist and parasitics of each level
# ----------------------------------------------------------------------------

# Each level is read from the first of these that exists: sign-off's
# netlist with its extracted parasitics of each corner, the flow's final
# netlist with its own extraction for both corners, or the latest layout
# database with parasitics estimated from placement
FLAT_STAGES            := 9_route 8_global_route 7_cts 6_stitch 5_place
FLAT_SIGNOFF_seq_plane ?= build/signoff/seq_plane_160
FLAT_SIGNOFF_seq_top   ?= build/signoff/seq_top_160
FLAT_LEFS_seq_plane  = $(FLAT_PLATFORM)/lef/sg13g2_tech.lef $(FLAT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(FLAT_SRAMS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(FLAT_SRAMS)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
FLAT_LEFS_seq_top    = $(FLAT_PLATFORM)/lef/sg13g2_tech.lef $(FLAT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(FLAT_SRAMS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(FLAT_SRAMS)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  build/seq_plane/seq_plane.lef
FLAT_VIEWS_seq_top   = build/seq_plane/seq_plane_slow.lib

flat-force:

# $(1) level
define flat_level
FLAT_SIGNED_$(1)   := $$(wildcard $$(FLAT_SIGNOFF_$(1))/layout/final.v)
FLAT_FINAL_$(1)    := $$(wildcard build/$(1)/final.v)
FLAT_DATABASE_$(1) ?= $$(firstword $$(wildcard $$(foreach stage,$$(FLAT_STAGES),build/$(1)/$$(stage).odb)))

ifneq ($$(FLAT_SIGNED_$(1)),)
FLAT_NETLIST_$(1) := $$(FLAT_SIGNED_$(1))
flat_spef_$(1) = $$(FLAT_SIGNOFF_$(1))/parasitics/$$(FLAT_CELL_CORNER_$$(1)).spef
else ifneq ($$(FLAT_FINAL_$(1)),)
FLAT_NETLIST_$(1) := $$(FLAT_FINAL_$(1))
flat_spef_$(1) = build/$(1)/final.spef
else
FLAT_NETLIST_$(1) := $(FLAT_BUILD)/$(1).v
flat_spef_$(1) = $(FLAT_BUILD)/$(1).spef

$(FLAT_BUILD)/$(1).inputs: flat-force
	@mkdir -p $(FLAT_BUILD)
	@if test -f "$$(FLAT_DATABASE_$(1))"; then \
	  python3 flow/stamp.py $$@ $$(FLAT_DATABASE_$(1)) flow/flat_timing.tcl constraints/$(1)_func_fast.sdc \
	    $$(FLAT_VIEWS_$(1)) database=$$(FLAT_DATABASE_$(1)); \
	else echo "flat timing: no layout database of $(1) ($$(FLAT_DATABASE_$(1)))"; rm -f $$@; fi

$(FLAT_BUILD)/$(1).v $(FLAT_BUILD)/$(1).spef &: $(FLAT_BUILD)/$(1).inputs
	rm -f $(FLAT_BUILD)/$(1).v $(FLAT_BUILD)/$(1).spef
	FLAT_STEP=parasitics FLAT_DIR=$(FLAT_BUILD) THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(FLAT_PLATFORM) \
	FLAT_LEFS="$$(FLAT_LEFS_$(1))" FLAT_LIBS="$$(call flat_libraries,slow) $$(FLAT_VIEWS_$(1))" \
	DATABASE=$$(FLAT_DATABASE_$(1)) FLAT_SDC=constraints/$(1)_func_fast.sdc \
	SPEF_OUT=$(FLAT_BUILD)/$(1).spef NETLIST_OUT=$(FLAT_BUILD)/$(1).v \
	$(PNR) $(PNR_BATCH) flow/flat_timing.tcl > $(FLAT_BUILD)/$(1).parasitics.log 2>&1 \
	  || { tail -20 $(FLAT_BUILD)/$(1).parasitics.log; rm -f $(FLAT_BUILD)/$(1).v $(FLAT_BUILD)/$(1).spef; \
	       echo "flat timing: parasitics of $(1) failed"; }
endif
endef

$(foreach level,seq_plane seq_top,$(eval $(call flat_level,$(level))))

# ----------------------------------------------------------------------------
# One timing session per mode and corner
# ----------------------------------------------------------------------------

# Sessions run on every call, because a level's source can change to one
# that is older than the last figures. They run one at a time to hold the
# thread count.
.NOTPARALLEL: flat-timing clock-targets

# $(1) mode, $(2) corner
define flat_session
$(FLAT_BUILD)/$(1)_$(2).txt: $(FLAT_NETLIST_seq_top) $(FLAT_NETLIST_seq_plane) \
    $(call flat_spef_seq_top,$(2)) $(call flat_spef_seq_plane,$(2)) \
    flow/flat_timing.tcl constraints/seq_top.sdc constraints/seq_top_$(1).sdc $(FLAT_EXTRA_SDC) flat-force
	@mkdir -p $(FLAT_BUILD)
	rm -f $$@
	FLAT_STEP=time FLAT_DIR=$(FLAT_BUILD) THREADS=$(FLAT_THREADS) MODE=$(1) CORNER=$(2) FLAT_EXTRA_SDC="$(FLAT_EXTRA_SDC)" \
	PARTITIONS="$(FLAT_PARTITIONS)" FLAT_LIBS="$(call flat_libraries,$(2))" \
	TOP_NETLIST=$(FLAT_NETLIST_seq_top) PLANE_NETLIST=$(FLAT_NETLIST_seq_plane) \
	TOP_SPEF=$(call flat_spef_seq_top,$(2)) PLANE_SPEF=$(call flat_spef_seq_plane,$(2)) \
	$(PNR) $(PNR_BATCH) flow/flat_timing.tcl > $(FLAT_BUILD)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(FLAT_BUILD)/$(1)_$(2).log; rm -f $$@; echo "flat timing: $(1) $(2) failed"; }
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_FIGURES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).txt))

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

# A step that fails leaves no output and does not stop make, so that every
# session runs. The judgement then fails on the missing figures.
flat_judge = python3 flow/flat_timing.py $(FLAT_BUILD) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
  --partitions $(FLAT_PARTITIONS) $(foreach target,$(FLAT_TARGETS),--target $(target))

flat-timing: $(FLAT_FIGURES)
	$(flat_judge) --report $(FLAT_BUILD)/report.txt

clock-targets: $(FLAT_FIGURES)
	$(flat_judge) --clocks-only --report $(FLAT_BUILD)/clock_targets.txt
