# ============================================================================
# flow.mk : layout stages from floorplan to GDS, both levels
# ============================================================================

include tools/pnr.mk

LAYOUT_BUILD   := build
LAYOUT_THREADS := 8
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWER         ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

NETLIST_seq_plane ?= build/synth/seq_plane/synth.v
NETLIST_seq_top   ?= build/synth/seq_top/synth.v
SDC_seq_plane     ?= constraints/seq_plane_func_fast.sdc
SDC_seq_top       ?= constraints/seq_top_func_fast.sdc
SHIFT_SDC_seq_plane ?= constraints/seq_plane_scan_shift.sdc
SHIFT_SDC_seq_top   ?= constraints/seq_top_scan_shift.sdc

# The top builds its trees by a script of its own inside the cts stage.
# The tree builder's options beyond OpenROAD's come from the tool set-up.
TREE_SCRIPT_seq_plane :=
TREE_SCRIPT_seq_top   := flow/seq_top/cts.tcl
PNR_TREE_OPTIONS_seq_plane ?=
PNR_TREE_OPTIONS_seq_top   ?=

# Pin orders are generated from the RTL and committed with their generator
PIN_ORDERS := flow/pins/seq_plane_north.txt flow/pins/seq_top_bus.txt

# The top places the partition as its abstract and times it by its views,
# which are written from the finished partition unless another stage is
# named (5_place lets the top start before the partition is routed)
PLANE_VIEW_STAGE  ?= 10_finish
PLANE_VIEWS       := $(foreach corner,slow typ fast,$(LAYOUT_BUILD)/seq_plane/seq_plane_$(corner).lib) \
                     $(LAYOUT_BUILD)/seq_plane/seq_plane.lef
BLOCK_LEFS_seq_top = $(LAYOUT_BUILD)/seq_plane/seq_plane.lef
BLOCK_LIBS_seq_top = $(LAYOUT_BUILD)/seq_plane/seq_plane_slow.lib
BLOCK_GDS_seq_top  = $(LAYOUT_BUILD)/seq_plane/final.gds

# The kit's SRAM layouts hold a few empty cells
GDS_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_.*

LEVELS := seq_plane seq_top
STEPS  := floorplan scan pins pdn place stitch cts global-route route finish gds \
          picture final-picture check-floorplan check-scan layout

.PHONY: layout-force place layout pictures check-floorplan pin-orders
.PHONY: $(foreach level,$(LEVELS),$(foreach step,$(STEPS),$(level)-$(step)))
.PHONY: seq_plane-abstract

place: seq_plane-place seq_top-place
layout: seq_plane-layout seq_top-layout
pictures: seq_plane-picture seq_top-picture
check-floorplan: seq_plane-check-floorplan seq_top-check-floorplan
pin-orders: $(PIN_ORDERS)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) script, $(4) further environment
define run_layout
	LEVEL=$(1) BUILD_DIR=$(LAYOUT_BUILD)/$(1) FLOW_DIR=flow THREADS=$(LAYOUT_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) \
	BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
	TREE_SCRIPT="$(TREE_SCRIPT_$(1))" TREE_OPTIONS="$(PNR_TREE_OPTIONS_$(1))" $(4) \
	$(PNR) $(PNR_BATCH) $(3) > $(LAYOUT_BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -40 $(LAYOUT_BUILD)/$(1)/$(2).log; rm -f $(LAYOUT_BUILD)/$(1)/$(2).odb; exit 1; }
	python3 flow/check_log.py $(LAYOUT_BUILD)/$(1)/$(2).log || { rm -f $(LAYOUT_BUILD)/$(1)/$(2).odb; exit 1; }
endef

# A stage is redone only when the stamp of its inputs changes in content.
# $(1) level, $(2) stage, $(3) script, $(4) further inputs, $(5) a check of
# the stage's result, called with level and stage, $(6) options that the
# stamp holds as text
define layout_stage
$(LAYOUT_BUILD)/$(1)/$(2).inputs: $(4) layout-force
	@mkdir -p $$(@D)
	@python3 flow/stamp.py $$@ $(3) flow/common.tcl flow/$(1)/settings.tcl $(4) \
	  $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) platform=$(PLATFORM_DIR) sram=$(SRAM_DIR) $(6)

$(LAYOUT_BUILD)/$(1)/$(2).odb: $(LAYOUT_BUILD)/$(1)/$(2).inputs
	$$(call run_layout,$(1),$(2),$(3))
	$(if $(5),$$(call $(5),$(1),$(2)))
endef

# The chains as traced through the stage's DEF must match the written order
# $(1) level, $(2) stage
define scan_check
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) python3 flow/check_scan.py $(1) \
	  $(LAYOUT_BUILD)/$(1)/$(2).def $(LAYOUT_BUILD)/$(1)/6_stitch.chains \
	  > $(LAYOUT_BUILD)/$(1)/$(2).scan.rpt \
	  || { cat $(LAYOUT_BUILD)/$(1)/$(2).scan.rpt; rm -f $(LAYOUT_BUILD)/$(1)/$(2).odb; exit 1; }
endef

# Inputs that every stage after placement reads besides its database
LATE_INPUTS = flow/corners.tcl $(SDC_$(1)) $(wildcard constraints/$(1)*.sdc)

define layout_level
$(call layout_stage,$(1),1_floorplan,flow/$(1)/floorplan.tcl,$(NETLIST_$(1)) $(SDC_$(1)) $(wildcard constraints/$(1)*.sdc) $(BLOCK_VIEWS_$(1)))
$(call layout_stage,$(1),2_scan,flow/scan.tcl,$(LAYOUT_BUILD)/$(1)/1_floorplan.odb)
$(call layout_stage,$(1),3_pins,flow/$(1)/pins.tcl,$(LAYOUT_BUILD)/$(1)/2_scan.odb $(PIN_ORDERS) flow/pins/$(1)_positions.txt)
$(call layout_stage,$(1),4_pdn,flow/$(1)/pdn.tcl,$(LAYOUT_BUILD)/$(1)/3_pins.odb)
$(call layout_stage,$(1),5_place,flow/place.tcl,$(LAYOUT_BUILD)/$(1)/4_pdn.odb $(SDC_$(1)) $(wildcard constraints/$(1)*.sdc))
$(call layout_stage,$(1),6_stitch,flow/stitch.tcl,$(LAYOUT_BUILD)/$(1)/5_place.odb $(SDC_$(1)) $(wildcard constraints/$(1)*.sdc) flow/check_scan.py,scan_check)
$(call layout_stage,$(1),7_cts,flow/cts.tcl,$(LAYOUT_BUILD)/$(1)/6_stitch.odb $(TREE_SCRIPT_$(1)) $(call LATE_INPUTS,$(1)),,'tree_options=$(PNR_TREE_OPTIONS_$(1))')
$(call layout_stage,$(1),8_global_route,flow/global_route.tcl,$(LAYOUT_BUILD)/$(1)/7_cts.odb $(call LATE_INPUTS,$(1)))
$(call layout_stage,$(1),9_route,flow/route.tcl,$(LAYOUT_BUILD)/$(1)/8_global_route.odb $(call LATE_INPUTS,$(1)))
$(call layout_stage,$(1),10_finish,flow/finish.tcl,$(LAYOUT_BUILD)/$(1)/9_route.odb $(call LATE_INPUTS,$(1)) flow/check_scan.py,scan_check)

$(1)-floorplan:    $(LAYOUT_BUILD)/$(1)/1_floorplan.odb
$(1)-scan:         $(LAYOUT_BUILD)/$(1)/2_scan.odb
$(1)-pins:         $(LAYOUT_BUILD)/$(1)/3_pins.odb
$(1)-pdn:          $(LAYOUT_BUILD)/$(1)/4_pdn.odb
$(1)-place:        $(LAYOUT_BUILD)/$(1)/5_place.odb
$(1)-stitch:       $(LAYOUT_BUILD)/$(1)/6_stitch.odb
$(1)-cts:          $(LAYOUT_BUILD)/$(1)/7_cts.odb
$(1)-global-route: $(LAYOUT_BUILD)/$(1)/8_global_route.odb
$(1)-route:        $(LAYOUT_BUILD)/$(1)/9_route.odb
$(1)-finish:       $(LAYOUT_BUILD)/$(1)/10_finish.odb
$(1)-gds:          $(LAYOUT_BUILD)/$(1)/final.gds
$(1)-layout:       $(LAYOUT_BUILD)/$(1)/final.gds $(1)-final-picture

# The finish stage writes final.def beside its database
$(LAYOUT_BUILD)/$(1)/final.gds: $(LAYOUT_BUILD)/$(1)/10_finish.odb flow/gds.py flow/$(1)/settings.tcl $(BLOCK_GDS_$(1))
	$(KLAYOUT_PYTHON) flow/gds.py --def $(LAYOUT_BUILD)/$(1)/final.def \
	  --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach lef,$(BLOCK_LEFS_$(1)),--lef $(lef)) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach gds,$(BLOCK_GDS_$(1)),--gds $(gds)) \
	  --settings flow/$(1)/settings.tcl --sram-dir $(SRAM_DIR) \
	  --empty '$(GDS_EMPTY_CELLS)' --out $(LAYOUT_BUILD)/$(1)/final.tmp.gds > $(LAYOUT_BUILD)/$(1)/gds.log 2>&1 \
	  || { cat $(LAYOUT_BUILD)/$(1)/gds.log; rm -f $(LAYOUT_BUILD)/$(1)/final.tmp.gds; exit 1; }
	mv $(LAYOUT_BUILD)/$(1)/final.tmp.gds $$@

$(1)-picture: $(LAYOUT_BUILD)/$(1)/5_place.odb
	$$(call picture,$(1),5_place.def,placed.png)

$(1)-final-picture: $(LAYOUT_BUILD)/$(1)/10_finish.odb
	$$(call picture,$(1),final.def,final.png)

$(1)-check-floorplan: $(LAYOUT_BUILD)/$(1)/5_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) python3 flow/check_floorplan.py $(1) $(LAYOUT_BUILD)/$(1)

$(1)-check-scan: $(LAYOUT_BUILD)/$(1)/10_finish.odb
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) python3 flow/check_scan.py $(1) \
	  $(LAYOUT_BUILD)/$(1)/final.def $(LAYOUT_BUILD)/$(1)/6_stitch.chains
endef

# $(1) level, $(2) DEF, $(3) picture, both in the level's build folder
define picture
	LEVEL=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	BLOCK_LEFS="$(BLOCK_LEFS_$(1))" PICTURE_DEF=$(LAYOUT_BUILD)/$(1)/$(2) \
	PICTURE=$(LAYOUT_BUILD)/$(1)/$(3) QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -threads $(LAYOUT_THREADS) -no_init -exit flow/picture.tcl > $(LAYOUT_BUILD)/$(1)/$(basename $(3))_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$(1)/$(basename $(3))_picture.log; exit 1; }
	test -s $(LAYOUT_BUILD)/$(1)/$(3)
endef

BLOCK_VIEWS_seq_top = $(PLANE_VIEWS)
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
$(LAYOUT_BUILD)/seq_plane/abstract.inputs: $(LAYOUT_BUILD)/seq_plane/$(PLANE_VIEW_STAGE).odb layout-force
	@python3 flow/stamp.py $@ flow/abstract.tcl flow/common.tcl flow/corners.tcl flow/seq_plane/settings.tcl \
	  $(LAYOUT_BUILD)/seq_plane/$(PLANE_VIEW_STAGE).odb $(SDC_seq_plane) $(wildcard constraints/seq_plane*.sdc) \
	  $(if $(filter 10_finish,$(PLANE_VIEW_STAGE)),$(LAYOUT_BUILD)/seq_plane/final.spef) \
	  stage=$(PLANE_VIEW_STAGE)

# One session for each corner
$(PLANE_VIEWS) &: $(LAYOUT_BUILD)/seq_plane/abstract.inputs
	rm -f $(PLANE_VIEWS)
	$(call run_layout,seq_plane,abstract_slow,flow/abstract.tcl,VIEW_CORNER=slow VIEW_STAGE=$(PLANE_VIEW_STAGE))
	$(call run_layout,seq_plane,abstract_typ,flow/abstract.tcl,VIEW_CORNER=typ VIEW_STAGE=$(PLANE_VIEW_STAGE))
	$(call run_layout,seq_plane,abstract_fast,flow/abstract.tcl,VIEW_CORNER=fast VIEW_STAGE=$(PLANE_VIEW_STAGE))
	$(foreach view,$(PLANE_VIEWS),test -s $(view) &&) true

seq_plane-abstract: $(PLANE_VIEWS)
seq_plane-layout: seq_plane-abstract

# ----------------------------------------------------------------------------
# Register file zone check on bad inputs
# ----------------------------------------------------------------------------

# Each copy of the top's placement must fail the zone: one with a register
# file cell moved west of the zone, one with an arbiter cell moved into it
ZONE_SELFTEST := $(LAYOUT_BUILD)/checks/zone_selftest
zone_check = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  python3 flow/check_floorplan.py seq_top $(LAYOUT_BUILD)/seq_top $(ZONE_SELFTEST)/$(1).def > $(ZONE_SELFTEST)/$(1).txt

.PHONY: zone-selftest
zone-selftest: $(LAYOUT_BUILD)/seq_top/5_place.odb
	rm -rf $(ZONE_SELFTEST)
	mkdir -p $(ZONE_SELFTEST)
	python3 tests/break_input.py move $(LAYOUT_BUILD)/seq_top/5_place.def 'u_regfile\..*' 400 100 $(ZONE_SELFTEST)/moved_out.def
	python3 tests/break_input.py move $(LAYOUT_BUILD)/seq_top/5_place.def 'u_pumparb\..*' 1100 100 $(ZONE_SELFTEST)/moved_in.def
	! $(call zone_check,moved_out)
	grep -q 'FAIL  register file zone .*, 1 outside .*, 0 other synthesized cells inside' $(ZONE_SELFTEST)/moved_out.txt
	! $(call zone_check,moved_in)
	grep -q 'FAIL  register file zone .*, 0 outside .*, 1 other synthesized cells inside' $(ZONE_SELFTEST)/moved_in.txt
	@echo "zone-selftest: the register file zone failed on both bad placements"

# ----------------------------------------------------------------------------
# Netlists and pin orders
# ----------------------------------------------------------------------------
$(PIN_ORDERS) &: flow/pins.py rtl/seq_pkg.sv rtl/seq_top.sv
	python3 flow/pins.py

# Synthesis is redone when its sources, script or constraints change in
# content. The stamp lies beside the level's folder, which synthesis empties.
build/synth/%.inputs: layout-force
	@mkdir -p $(@D)
	@python3 flow/stamp.py $@ tools/synth.tcl constraints/$*_func_fast.sdc $(call design_files,$*)

$(NETLIST_seq_plane): build/synth/seq_plane.inputs
	$(MAKE) synth-seq_plane

$(NETLIST_seq_top): build/synth/seq_top.inputs
	$(MAKE) synth-seq_top

# ----------------------------------------------------------------------------
# Flow against sign-off
# ----------------------------------------------------------------------------
CORRELATION_MODES := func_fast func_lp scan_shift

# $(1) level, $(2) corner; the flow's final slack in each mode, one corner
# a session, on the extraction scaled for that corner
define correlation_session
$(LAYOUT_BUILD)/$(1)/correlation_$(2).txt: $(LAYOUT_BUILD)/$(1)/10_finish.odb flow/correlation.tcl
	$$(call run_layout,$(1),correlation_$(2),flow/correlation.tcl,VIEW_CORNER=$(2) \
	  CORRELATION_SPEF=$(LAYOUT_BUILD)/$(1)/final_$(2).spef CORRELATION_OUT=$$@ MODES="$(CORRELATION_MODES)")
endef
$(foreach level,$(LEVELS),$(foreach corner,slow fast,$(eval $(call correlation_session,$(level),$(corner)))))

.PHONY: correlation
correlation: $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(LAYOUT_BUILD)/$(level)/correlation_$(corner).txt))
	python3 flow/correlation.py $(foreach level,$(LEVELS),--level $(level)=$(LAYOUT_BUILD)/$(level),build/signoff/$(level)_160) \
	  --out $(LAYOUT_BUILD)/correlation.rst

# ----------------------------------------------------------------------------
# Worst slack by path class
# ----------------------------------------------------------------------------
# CLASS_STAGE=5_place times the placed database with estimated wires and
# ideal clocks; 10_finish reads the slow extraction. CLASS_LAYOUT names
# another layout folder of the same level.
CLASS_STAGE ?= 5_place
.PHONY: seq_plane-path-classes seq_top-path-classes
seq_plane-path-classes seq_top-path-classes: %-path-classes:
	$(call run_layout,$*,path_classes_$(CLASS_STAGE),flow/path_classes.tcl,\
	  BUILD_DIR=$(or $(CLASS_LAYOUT),$(LAYOUT_BUILD)/$*) CLASS_STAGE=$(CLASS_STAGE) VIEW_CORNER=slow \
	  CLASS_SPEF=$(if $(filter 10_finish,$(CLASS_STAGE)),$(or $(CLASS_LAYOUT),$(LAYOUT_BUILD)/$*)/final_slow.spef) \
	  CLASS_OUT=$(or $(CLASS_LAYOUT),$(LAYOUT_BUILD)/$*)/$(CLASS_STAGE).classes.rpt)
	cat $(or $(CLASS_LAYOUT),$(LAYOUT_BUILD)/$*)/$(CLASS_STAGE).classes.rpt
