# ============================================================================
# tools.mk : synthesis and equivalence targets
# ============================================================================

SYNTH_BUILD   := build/synth
SYNTH_THREADS := 4
KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB      := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS     := $(foreach size,256x32 256x16 256x48,$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: synth synth-seq_plane synth-seq_top synth-lanes4 equiv-seq_plane equiv-seq_plane-placed

synth: synth-seq_plane synth-seq_top

# ----------------------------------------------------------------------------
# Synthesis, one level at a time
# ----------------------------------------------------------------------------
# $(1) level, $(2) output folder, $(3) source files
define synthesize
	gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2) \
	  constraints/$(1)_func_fast.sdc $(3) > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	cat $(2)/counts.rpt
endef

synth-seq_plane synth-seq_top: synth-%:
	rm -rf $(SYNTH_BUILD)/$*
	mkdir -p $(SYNTH_BUILD)/$*
	$(call synthesize,$*,$(SYNTH_BUILD)/$*,$(call design_files,$*))

# Partition with four counting lanes, from a copy of the package
LANES4 := $(SYNTH_BUILD)/seq_plane_lanes4
synth-lanes4:
	rm -rf $(LANES4)
	mkdir -p $(LANES4)
	sed -E 's/(FBC_LANES *= *)8;/\14;/' rtl/seq_pkg.sv > $(LANES4)/seq_pkg.sv
	grep -q 'FBC_LANES *= *4;' $(LANES4)/seq_pkg.sv
	gatesyn --run-record $(LANES4)/run.json tools/synth.tcl seq_plane $(LANES4) \
	  constraints/seq_plane_func_fast.sdc $(patsubst rtl/seq_pkg.sv,$(LANES4)/seq_pkg.sv,$(call design_files,seq_plane)) \
	  > $(LANES4)/synth.log 2>&1 || { tail -30 $(LANES4)/synth.log; exit 1; }
	cat $(LANES4)/counts.rpt

# ----------------------------------------------------------------------------
# Equivalence of the partition netlists with the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses inputs in its working folder, so they sit in in/ below it.
# test_mode is held at 0: it is static, and the reset bypass mux that it
# selects is built of gates, which the checker would otherwise take for a
# possible pulse on every register's clear. scan_en is held at 0 as well,
# so scan paths are left to the scan shift simulation.

# $(1) folder
define equiv_reference
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top seq_plane --lib $(CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(call design_files,seq_plane)
endef

# $(1) folder, $(2) hints
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'seq_plane'" \
	  "verilog_design2_top: 'seq_plane'" \
	  "liberty_files: $(call quoted_list,$(CELL_LIB) $(SRAM_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {test_mode: 0, scan_en: 0}" \
	  "hints: $(2)" \
	  "threads: $(SYNTH_THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml
endef

# Synthesized netlist, guided by the stages of the same run
EQUIV := $(SYNTH_BUILD)/seq_plane/equiv
equiv-seq_plane: synth-seq_plane
	$(call equiv_reference,$(EQUIV))
	cp $(SYNTH_BUILD)/seq_plane/synth.v $(EQUIV)/in/net.v
	cp -r $(SYNTH_BUILD)/seq_plane/stages $(EQUIV)/in/stages
	$(call equiv_job,$(EQUIV),['in/stages'])

# Placed netlist, with scan flops and repair buffers
PLACED_DB    := build/seq_plane/5_place.odb
EQUIV_PLACED := $(SYNTH_BUILD)/seq_plane/equiv_placed
equiv-seq_plane-placed: $(PLACED_DB)
	$(call equiv_reference,$(EQUIV_PLACED))
	DATABASE=$(PLACED_DB) NETLIST=$(EQUIV_PLACED)/in/net.v laypnr -exit tools/placed_netlist.tcl
	$(call equiv_job,$(EQUIV_PLACED),[])

# ----------------------------------------------------------------------------
# Tools that the build needs
# ----------------------------------------------------------------------------
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool $$tool"; exit 1; }; \
	done
