# ============================================================================
# clock_phase.mk : core clock phases against the cells' pulse widths
# ============================================================================

include tools/pnr.mk

# Folder of the routed levels, with <level>/final.odb and final_<corner>.spef
PHASE_LAYOUT     ?= build
PHASE_BUILD      ?= build/clock_phase
PHASE_THREADS    := 2
PHASE_MODES      := func_fast func_lp
PHASE_CORNERS    := slow fast
PHASE_PARTITIONS := u_plane0 u_plane1 u_plane2 u_plane3
# Lowest oscillator duty cycle in percent, the highest being 100 less
PHASE_DUTY       ?= 45
# layout: the flow's extraction beside the database, signoff: sign-off's
PHASE_PARASITICS ?= layout
PHASE_SIGNOFF_seq_plane ?= $(PHASE_LAYOUT)/signoff/seq_plane_160
PHASE_SIGNOFF_seq_top   ?= $(PHASE_LAYOUT)/signoff/seq_top_160

PHASE_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PHASE_SRAMS    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PHASE_CELL_CORNER_slow := slow_1p08V_125C
PHASE_CELL_CORNER_fast := fast_1p32V_m40C
PHASE_SRAM_CORNER_slow := slow_1p08V_125C
PHASE_SRAM_CORNER_fast := fast_1p32V_m55C
PHASE_SRAM_CELLS       := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
                          RM_IHPSG13_1P_256x48_c2_bm_bist

# $(1) corner
phase_libraries = $(PHASE_PLATFORM)/lib/sg13g2_stdcell_$(PHASE_CELL_CORNER_$(1)).lib \
  $(foreach cell,$(PHASE_SRAM_CELLS),$(PHASE_SRAMS)/lib/$(cell)_$(PHASE_SRAM_CORNER_$(1)).lib)

# $(1) level, $(2) corner
ifeq ($(PHASE_PARASITICS),layout)
phase_spef = $(PHASE_LAYOUT)/$(1)/final_$(2).spef
else ifeq ($(PHASE_PARASITICS),signoff)
phase_spef = $(PHASE_SIGNOFF_$(1))/parasitics/$(PHASE_CELL_CORNER_$(2)).spef
else
$(error PHASE_PARASITICS is layout or signoff, not $(PHASE_PARASITICS))
endif

.PHONY: clock-phase clock-phase-selftest phase-force
phase-force:

# ----------------------------------------------------------------------------
# Netlists of the routed databases
# ----------------------------------------------------------------------------

# $(1) level
define phase_netlist
$(PHASE_BUILD)/$(1).v: $(PHASE_LAYOUT)/$(1)/final.odb flow/clock_phase.tcl
	@mkdir -p $(PHASE_BUILD)
	rm -f $$@
	PHASE_STEP=netlist PHASE_DIR=$(PHASE_BUILD) THREADS=$(PHASE_THREADS) \
	DATABASE=$(PHASE_LAYOUT)/$(1)/final.odb NETLIST_OUT=$$@ \
	$(PNR) $(PNR_BATCH) flow/clock_phase.tcl > $(PHASE_BUILD)/$(1).netlist.log 2>&1 \
	  || { tail -20 $(PHASE_BUILD)/$(1).netlist.log; rm -f $$@; exit 1; }
endef

$(foreach level,seq_plane seq_top,$(eval $(call phase_netlist,$(level))))

# ----------------------------------------------------------------------------
# One timing session per mode and corner
# ----------------------------------------------------------------------------

# A session that fails leaves no figures and does not stop make, so that
# every session runs. The judgement then fails on the missing figures.
.NOTPARALLEL: clock-phase

# $(1) mode, $(2) corner
define phase_session
$(PHASE_BUILD)/$(1)_$(2).txt: $(PHASE_BUILD)/seq_top.v $(PHASE_BUILD)/seq_plane.v \
    $(call phase_spef,seq_top,$(2)) $(call phase_spef,seq_plane,$(2)) \
    flow/clock_phase.tcl constraints/seq_top.sdc constraints/seq_top_$(1).sdc phase-force
	rm -f $$@
	PHASE_STEP=time PHASE_DIR=$(PHASE_BUILD) THREADS=$(PHASE_THREADS) MODE=$(1) CORNER=$(2) \
	DUTY=$(PHASE_DUTY) PARTITIONS="$(PHASE_PARTITIONS)" PHASE_LIBS="$(call phase_libraries,$(2))" \
	TOP_NETLIST=$(PHASE_BUILD)/seq_top.v PLANE_NETLIST=$(PHASE_BUILD)/seq_plane.v \
	TOP_SPEF=$(call phase_spef,seq_top,$(2)) PLANE_SPEF=$(call phase_spef,seq_plane,$(2)) \
	$(PNR) $(PNR_BATCH) flow/clock_phase.tcl > $(PHASE_BUILD)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(PHASE_BUILD)/$(1)_$(2).log; rm -f $$@; echo "clock phase: $(1) $(2) failed"; }
endef

$(foreach mode,$(PHASE_MODES),$(foreach corner,$(PHASE_CORNERS),$(eval $(call phase_session,$(mode),$(corner)))))

PHASE_FIGURES := $(foreach mode,$(PHASE_MODES),$(foreach corner,$(PHASE_CORNERS),$(PHASE_BUILD)/$(mode)_$(corner).txt))

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
phase_judge = python3 flow/clock_phase.py $(1) --modes $(PHASE_MODES) --corners $(PHASE_CORNERS) \
  --partitions $(PHASE_PARTITIONS) --duty $(PHASE_DUTY)

clock-phase: $(PHASE_FIGURES)
	$(call phase_judge,$(PHASE_BUILD)) --report $(PHASE_BUILD)/report.txt

# Copies of the figures with one file taken out, with a line that cannot be
# read, and with a pulse width check over its limit. The judgement must pass
# on the plain copy and fail on each bad one with the fault named.
PHASE_SELFTEST := $(PHASE_BUILD)/selftest

clock-phase-selftest: $(PHASE_FIGURES)
	rm -rf $(PHASE_SELFTEST)
	for case in plain missing unread violated; do \
	  mkdir -p $(PHASE_SELFTEST)/$$case && cp $(PHASE_FIGURES) $(PHASE_SELFTEST)/$$case || exit 1; \
	done
	rm $(PHASE_SELFTEST)/missing/func_lp_fast.txt
	sed -i 's/^phase top /phase top x/' $(PHASE_SELFTEST)/unread/func_fast_slow.txt
	sed -i -E '0,/^(pulse_worst \S+ \S+ \S+ \S+) \S+ /s//\1 -0.0100 /' $(PHASE_SELFTEST)/violated/func_fast_fast.txt
	$(call phase_judge,$(PHASE_SELFTEST)/plain) > $(PHASE_SELFTEST)/plain.txt
	! $(call phase_judge,$(PHASE_SELFTEST)/missing) > $(PHASE_SELFTEST)/missing.txt
	grep -q '^FAIL  .*func_lp_fast.txt is missing' $(PHASE_SELFTEST)/missing.txt
	! $(call phase_judge,$(PHASE_SELFTEST)/unread) > $(PHASE_SELFTEST)/unread.txt
	grep -q '^FAIL  .*func_fast_slow.txt line [0-9]*: cannot read' $(PHASE_SELFTEST)/unread.txt
	! $(call phase_judge,$(PHASE_SELFTEST)/violated) > $(PHASE_SELFTEST)/violated.txt
	grep -q '^FAIL  func_fast fast: .* slack -0.0100 ns at ' $(PHASE_SELFTEST)/violated.txt
	@echo "clock-phase-selftest: the judgement failed on a missing, an unread and a violated figure file"
