# ============================================================================
# handoff.mk : hand-off views of both levels and their read-back
# ============================================================================

HANDOFF         := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_JOBS    := 4
HANDOFF_LEVELS  := seq_plane seq_top
HANDOFF_MODES   := func_fast func_lp scan_shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_TIMER   ?= openroad
READBACK_TIMER  ?= sta
CLKMUX_RECORD   := build/clkmux/record.txt

# Liberty name endings of the cells and the SRAMs at each corner
HANDOFF_CELL_CORNER_slow := slow_1p08V_125C
HANDOFF_CELL_CORNER_typ  := typ_1p20V_25C
HANDOFF_CELL_CORNER_fast := fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow := slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ  := typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast := fast_1p32V_m55C

HANDOFF_SRAMS_seq_plane := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
HANDOFF_SRAMS_seq_top   := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
HANDOFF_BLOCKS_seq_top  := seq_plane

HANDOFF_PIN_ORDERS := $(PIN_ORDERS) flow/pins/seq_top_north.txt

HANDOFF_LAYOUT_seq_plane := $(LAYOUT_BUILD)/seq_plane
HANDOFF_LAYOUT_seq_top   := $(LAYOUT_BUILD)/seq_top
HANDOFF_RUN_seq_plane    := build/signoff/seq_plane_160
HANDOFF_RUN_seq_top      := build/signoff/seq_top_160
HANDOFF_EXTRA_SDC_seq_top :=
CLKMUX_TIMED_RECORD      := build/clkmux_timed/record.txt

.PHONY: handoff handoff-files handoff-readback

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
TOP_VIEWS := $(foreach corner,slow typ fast,$(HANDOFF_LAYOUT_seq_top)/seq_top_$(corner).lib) \
             $(HANDOFF_LAYOUT_seq_top)/seq_top.lef

# $(1) corner
define top_view
	LEVEL=seq_top BUILD_DIR=$(HANDOFF_LAYOUT_seq_top) FLOW_DIR=flow THREADS=$(LAYOUT_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SDC=$(SDC_seq_top) SHIFT_SDC=$(SHIFT_SDC_seq_top) \
	BLOCK_LEFS="$(BLOCK_LEFS_seq_top)" BLOCK_LIBS="$(BLOCK_LIBS_seq_top)" VIEW_CORNER=$(1) VIEW_STAGE=10_finish \
	$(PNR) $(PNR_BATCH) flow/abstract.tcl > $(HANDOFF_LAYOUT_seq_top)/abstract_$(1).log 2>&1 \
	  || { tail -40 $(HANDOFF_LAYOUT_seq_top)/abstract_$(1).log; exit 1; }
	python3 flow/check_log.py $(HANDOFF_LAYOUT_seq_top)/abstract_$(1).log
endef

$(TOP_VIEWS) &: $(HANDOFF_LAYOUT_seq_top)/10_finish.odb flow/abstract.tcl
	$(call top_view,slow)
	$(call top_view,typ)
	$(call top_view,fast)

# ----------------------------------------------------------------------------
# Files copied as built
# ----------------------------------------------------------------------------

# $(1) level
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_LAYOUT_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_LAYOUT_$(1))/10_finish.odb
	@mkdir -p $$(@D)
	cp $(HANDOFF_LAYOUT_$(1))/final.v $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_LAYOUT_$(1))/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_LAYOUT_$(1))/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_WORK)/$(1).spef: $(HANDOFF_LAYOUT_$(1))/10_finish.odb flow/handoff_spef.tcl \
    $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(LAYOUT_BUILD)/$(block)/$(block).lef)
	@mkdir -p $$(@D)
	HANDOFF_THREADS=$(HANDOFF_JOBS) HANDOFF_LEFS="$$(call handoff_lefs,$(1))" HANDOFF_DEF=$(HANDOFF_LAYOUT_$(1))/final.def \
	HANDOFF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_SPEF_OUT=$$@ \
	$(HANDOFF_TIMER) -no_init -exit flow/handoff_spef.tcl > $(HANDOFF_WORK)/$(1).spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1).spef.log; rm -f $$@; exit 1; }
	grep -q '^\*C_UNIT 1 PF$$$$' $$@ || { echo "$$@: no '*C_UNIT 1 PF' line"; rm -f $$@; exit 1; }

# Each corner's copy takes sign-off's capacitance scale in its unit
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).spef
	@mkdir -p $$(@D)
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(HANDOFF_CAP_SCALE_$$*) PF/' $$< > $$@
endef

# Sign-off's capacitance scale of each corner, as in the layout flow
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_typ  := 1.00
HANDOFF_CAP_SCALE_fast := 0.88

$(HANDOFF)/pins/%.txt: flow/pins/%.txt
	@mkdir -p $(@D)
	cp $< $@

flow/pins/seq_top_north.txt: flow/pins.py rtl/seq_pkg.sv rtl/seq_top.sv
	python3 flow/pins.py

$(HANDOFF)/clock_switch_record.txt: $(CLKMUX_RECORD)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/clock_switch_timed_record.txt: $(CLKMUX_TIMED_RECORD)
	@mkdir -p $(@D)
	cp $< $@

$(CLKMUX_RECORD):
	$(MAKE) clkmux

$(CLKMUX_TIMED_RECORD):
	$(MAKE) clkmux-timed

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

# $(1) level, $(2) corner
handoff_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(HANDOFF_SRAMS_$(1)),$(SRAM_DIR)/lef/$(cell).lef) \
  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(LAYOUT_BUILD)/$(block)/$(block).lef)
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(2)).lib \
  $(foreach cell,$(HANDOFF_SRAMS_$(1)),$(SRAM_DIR)/lib/$(cell)_$(HANDOFF_SRAM_CORNER_$(2)).lib) \
  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(LAYOUT_BUILD)/$(block)/$(block)_$(2).lib)

# The project's mode SDC is read in a timing session of the routed level at
# one corner, and written out with the clock arrivals as numbers
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1).sdc constraints/$(1)_$(2).sdc $(HANDOFF_EXTRA_SDC_$(1)) flow/handoff_sdc.tcl \
    $(HANDOFF_LAYOUT_$(1))/10_finish.odb $(HANDOFF)/$(1)/$(1)_$(3).spef \
    $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(LAYOUT_BUILD)/$(block)/$(block).lef $(LAYOUT_BUILD)/$(block)/$(block)_$(3).lib)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$$@ HANDOFF_EXTRA_SDC="$(HANDOFF_EXTRA_SDC_$(1))" \
	HANDOFF_WORK=$(HANDOFF_WORK)/$(1)_$(2)_$(3) HANDOFF_THREADS=1 \
	HANDOFF_NETLIST=$(HANDOFF_LAYOUT_$(1))/final.v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	$(HANDOFF_TIMER) -no_init -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; rm -f $$@; exit 1; }
	python3 flow/check_log.py $(HANDOFF_WORK)/$(1)_$(2)_$(3).log || { rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Folder and read-back
# ----------------------------------------------------------------------------
HANDOFF_FILES := \
  $(foreach level,$(HANDOFF_LEVELS),\
    $(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc))) \
  $(patsubst flow/pins/%,$(HANDOFF)/pins/%,$(HANDOFF_PIN_ORDERS)) \
  $(HANDOFF)/clock_switch_record.txt $(HANDOFF)/clock_switch_timed_record.txt

handoff-files: $(HANDOFF_FILES)

# The views are made one after another and the constraints side by side
handoff: $(PLANE_VIEWS) $(TOP_VIEWS) $(HANDOFF_PIN_ORDERS) $(CLKMUX_RECORD) $(CLKMUX_TIMED_RECORD)
	$(MAKE) -j $(HANDOFF_JOBS) handoff-files
	$(KLAYOUT_PYTHON) flow/readback.py list $(HANDOFF) --cells $(PLATFORM_DIR)/lib

handoff-readback:
	$(KLAYOUT_PYTHON) flow/readback.py check $(HANDOFF) --signoff build/signoff --run seq_plane=$(HANDOFF_RUN_seq_plane) --run seq_top=$(HANDOFF_RUN_seq_top) \
	  --cells $(PLATFORM_DIR)/lib --srams $(SRAM_DIR)/lib --work $(HANDOFF_WORK)/readback \
	  --timer $(READBACK_TIMER) --jobs $(HANDOFF_JOBS) --reference $(HANDOFF_WORK)

# ----------------------------------------------------------------------------
# An earlier release's hand-off, built from its commit
# ----------------------------------------------------------------------------
# RELEASE_COMMIT=commit builds that commit's hand-off in a clone of this
# repository under build/release/, with make signoff and make handoff in the
# clone's own build folder, or reuses it once built. RELEASE_HANDOFF=folder
# names a hand-off folder instead.
RELEASE_COMMIT  ?=
RELEASE_HANDOFF ?=
RELEASE_CLONES  := build/release
RELEASE_BOTH    := $(and $(RELEASE_COMMIT),$(RELEASE_HANDOFF))

ifneq ($(RELEASE_COMMIT),)
RELEASE_SHA     := $(shell git rev-parse --verify --quiet '$(RELEASE_COMMIT)^{commit}')
RELEASE_SOURCE  := $(shell git rev-parse --path-format=absolute --git-common-dir 2>/dev/null)
RELEASE_CLONE   := $(RELEASE_CLONES)/$(or $(RELEASE_SHA),unknown)
RELEASE_HANDOFF := $(RELEASE_CLONE)/build/handoff
endif

# The clone's make starts without this make's flags and variables, so the
# release builds as it would from its own checkout. It is called by name
# and not as $(MAKE), so that make -n prints it and runs nothing.
RELEASE_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make

.PHONY: release-handoff
release-handoff:
	@test -z "$(RELEASE_BOTH)" || { echo "release-handoff: name the release by RELEASE_COMMIT or RELEASE_HANDOFF, not both"; exit 1; }
	@test -n "$(RELEASE_COMMIT)" || { echo "release-handoff: name the release: RELEASE_COMMIT=commit"; exit 1; }
	@test -n "$(RELEASE_SHA)" || { echo "release-handoff: $(RELEASE_COMMIT) is not a commit of this repository"; exit 1; }
	@test -n "$(RELEASE_SOURCE)" || { echo "release-handoff: no git repository to clone"; exit 1; }
	@if test -f $(RELEASE_CLONE)/handoff.done; then \
	  echo "release-handoff: reusing $(RELEASE_HANDOFF), built from $(RELEASE_SHA)"; \
	else \
	  echo "release-handoff: building the hand-off of $(RELEASE_SHA) in $(RELEASE_CLONE), about an hour" && \
	  rm -rf $(RELEASE_CLONE) && \
	  git clone --quiet --no-checkout $(RELEASE_SOURCE) $(RELEASE_CLONE) && \
	  git -C $(RELEASE_CLONE) checkout --quiet --detach $(RELEASE_SHA) && \
	  cd $(RELEASE_CLONE) && \
	  { $(RELEASE_MAKE) signoff > signoff.log 2>&1 || { tail -40 signoff.log; exit 1; }; } && \
	  { $(RELEASE_MAKE) handoff > handoff.log 2>&1 || { tail -40 handoff.log; exit 1; }; } && \
	  touch handoff.done; \
	fi

# ----------------------------------------------------------------------------
# Outline, pins and pin order against an earlier release's hand-off
# ----------------------------------------------------------------------------
COMPARE_SELFTEST := $(HANDOFF_WORK)/compare_selftest
.PHONY: handoff-compare handoff-compare-selftest

handoff-compare: $(if $(RELEASE_COMMIT),release-handoff)
	@test -n "$(RELEASE_HANDOFF)" || { echo "name the earlier release: RELEASE_COMMIT=commit or RELEASE_HANDOFF=folder"; exit 1; }
	python3 flow/compare_lef.py $(RELEASE_HANDOFF) $(HANDOFF) --out $(HANDOFF)/release_compare.txt

# A copy of this hand-off with one pin shape moved must fail, and one with
# a cut abstract must fail as unreadable
handoff-compare-selftest:
	rm -rf $(COMPARE_SELFTEST)
	mkdir -p $(COMPARE_SELFTEST)
	cp -r $(HANDOFF) $(COMPARE_SELFTEST)/moved
	sed -i '0,/^        RECT  /s/^        RECT  \([0-9]\)/        RECT  1\1/' $(COMPARE_SELFTEST)/moved/seq_top/seq_top.lef
	python3 flow/compare_lef.py $(HANDOFF) $(COMPARE_SELFTEST)/moved > $(COMPARE_SELFTEST)/moved.txt; test $$? -eq 1
	grep -q '^      pin .* shapes' $(COMPARE_SELFTEST)/moved.txt
	cp -r $(HANDOFF) $(COMPARE_SELFTEST)/cut
	head -c 2000 $(HANDOFF)/seq_plane/seq_plane.lef > $(COMPARE_SELFTEST)/cut/seq_plane/seq_plane.lef
	python3 flow/compare_lef.py $(HANDOFF) $(COMPARE_SELFTEST)/cut > $(COMPARE_SELFTEST)/cut.txt; test $$? -eq 2
	@echo "handoff-compare-selftest: a moved pin fails and a cut abstract is unreadable"

# The pin shapes that the pins stage holds, written again from the
# hand-off of the release whose place the levels keep
RELEASE_NAME ?= 1.2
.PHONY: release-pins
release-pins: $(if $(RELEASE_COMMIT),release-handoff)
	@test -n "$(RELEASE_HANDOFF)" || { echo "name the release: RELEASE_COMMIT=commit or RELEASE_HANDOFF=folder"; exit 1; }
	$(foreach level,$(HANDOFF_LEVELS),python3 flow/pin_positions.py $(RELEASE_HANDOFF)/$(level)/$(level).lef \
	  --release $(RELEASE_NAME) --out flow/pins/$(level)_positions.txt &&) true
