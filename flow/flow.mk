# ============================================================================
# flow.mk : layout stages through placement, both levels
# ============================================================================

include tools/pnr.mk

LAYOUT_BUILD   := build
LAYOUT_THREADS := 6
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWER         ?= openroad

NETLIST_seq_plane ?= build/synth/seq_plane/synth.v
NETLIST_seq_top   ?= build/synth/seq_top/synth.v
SDC_seq_plane     ?= constraints/seq_plane_func_fast.sdc
SDC_seq_top       ?= constraints/seq_top_func_fast.sdc

# Pin orders are generated from the RTL and committed with their generator
PIN_ORDERS := flow/pins/seq_plane_north.txt flow/pins/seq_top_bus.txt

# The top places the partition as its abstract and times it by its view
PLANE_VIEWS       := $(LAYOUT_BUILD)/seq_plane/seq_plane.lef $(LAYOUT_BUILD)/seq_plane/seq_plane_slow.lib
BLOCK_LEFS_seq_top = $(LAYOUT_BUILD)/seq_plane/seq_plane.lef
BLOCK_LIBS_seq_top = $(LAYOUT_BUILD)/seq_plane/seq_plane_slow.lib

.PHONY: layout-force place pictures check-floorplan pin-orders
.PHONY: $(foreach level,seq_plane seq_top,$(foreach step,floorplan scan pins pdn place picture check-floorplan,$(level)-$(step)))
.PHONY: seq_plane-abstract

place: seq_plane-place seq_top-place
pictures: seq_plane-picture seq_top-picture
check-floorplan: seq_plane-check-floorplan seq_top-check-floorplan
pin-orders: $(PIN_ORDERS)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) script
define run_layout
	LEVEL=$(1) BUILD_DIR=$(LAYOUT_BUILD)/$(1) FLOW_DIR=flow THREADS=$(LAYOUT_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
	BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
	$(PNR) $(PNR_BATCH) $(3) > $(LAYOUT_BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -40 $(LAYOUT_BUILD)/$(1)/$(2).log; rm -f $(LAYOUT_BUILD)/$(1)/$(2).odb; exit 1; }
	python3 flow/check_log.py $(LAYOUT_BUILD)/$(1)/$(2).log || { rm -f $(LAYOUT_BUILD)/$(1)/$(2).odb; exit 1; }
endef

# A stage is redone only when the stamp of its inputs changes in content.
# $(1) level, $(2) stage, $(3) script, $(4) further inputs
define layout_stage
$(LAYOUT_BUILD)/$(1)/$(2).inputs: $(4) layout-force
	@mkdir -p $$(@D)
	@python3 flow/stamp.py $$@ $(3) flow/common.tcl flow/$(1)/settings.tcl $(4) \
	  $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)) platform=$(PLATFORM_DIR) sram=$(SRAM_DIR)

$(LAYOUT_BUILD)/$(1)/$(2).odb: $(LAYOUT_BUILD)/$(1)/$(2).inputs
	$$(call run_layout,$(1),$(2),$(3))
endef

define layout_level
$(call layout_stage,$(1),1_floorplan,flow/$(1)/floorplan.tcl,$(NETLIST_$(1)) $(SDC_$(1)) $(wildcard constraints/$(1)*.sdc) $(BLOCK_VIEWS_$(1)))
$(call layout_stage,$(1),2_scan,flow/scan.tcl,$(LAYOUT_BUILD)/$(1)/1_floorplan.odb)
$(call layout_stage,$(1),3_pins,flow/$(1)/pins.tcl,$(LAYOUT_BUILD)/$(1)/2_scan.odb $(PIN_ORDERS))
$(call layout_stage,$(1),4_pdn,flow/$(1)/pdn.tcl,$(LAYOUT_BUILD)/$(1)/3_pins.odb)
$(call layout_stage,$(1),5_place,flow/place.tcl,$(LAYOUT_BUILD)/$(1)/4_pdn.odb $(SDC_$(1)) $(wildcard constraints/$(1)*.sdc))

$(1)-floorplan: $(LAYOUT_BUILD)/$(1)/1_floorplan.odb
$(1)-scan:      $(LAYOUT_BUILD)/$(1)/2_scan.odb
$(1)-pins:      $(LAYOUT_BUILD)/$(1)/3_pins.odb
$(1)-pdn:       $(LAYOUT_BUILD)/$(1)/4_pdn.odb
$(1)-place:     $(LAYOUT_BUILD)/$(1)/5_place.odb

$(1)-picture: $(LAYOUT_BUILD)/$(1)/5_place.odb
	LEVEL=$(1) BUILD_DIR=$(LAYOUT_BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	SRAM_DIR=$(SRAM_DIR) BLOCK_LEFS="$(BLOCK_LEFS_$(1))" QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -threads $(LAYOUT_THREADS) -no_init -exit flow/picture.tcl > $(LAYOUT_BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$(1)/picture.log; exit 1; }
	test -s $(LAYOUT_BUILD)/$(1)/placed.png

$(1)-check-floorplan: $(LAYOUT_BUILD)/$(1)/5_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) python3 flow/check_floorplan.py $(1) $(LAYOUT_BUILD)/$(1)
endef

BLOCK_VIEWS_seq_top = $(PLANE_VIEWS)
$(foreach level,seq_plane seq_top,$(eval $(call layout_level,$(level))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
$(LAYOUT_BUILD)/seq_plane/abstract.inputs: $(LAYOUT_BUILD)/seq_plane/5_place.odb layout-force
	@python3 flow/stamp.py $@ flow/abstract.tcl flow/common.tcl flow/seq_plane/settings.tcl \
	  $(LAYOUT_BUILD)/seq_plane/5_place.odb $(SDC_seq_plane) $(wildcard constraints/seq_plane*.sdc)

$(PLANE_VIEWS) &: $(LAYOUT_BUILD)/seq_plane/abstract.inputs
	rm -f $(PLANE_VIEWS)
	$(call run_layout,seq_plane,abstract,flow/abstract.tcl)
	test -s $(LAYOUT_BUILD)/seq_plane/seq_plane.lef && test -s $(LAYOUT_BUILD)/seq_plane/seq_plane_slow.lib

seq_plane-abstract: $(PLANE_VIEWS)

# ----------------------------------------------------------------------------
# Netlists and pin orders
# ----------------------------------------------------------------------------
$(PIN_ORDERS) &: flow/pins.py rtl/seq_pkg.sv rtl/seq_top.sv
	python3 flow/pins.py

# Synthesis runs only when a netlist is missing; a newer one is picked up by
# the content stamp of the floorplan stage
$(NETLIST_seq_plane):
	$(MAKE) synth-seq_plane

$(NETLIST_seq_top):
	$(MAKE) synth-seq_top
