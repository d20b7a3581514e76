# ============================================================================
# power_estimate.mk : workload activity and the power estimate at placement
# ============================================================================

ESTIMATE_BUILD      := build/power
POWER_SCOPE      := seq_top_tb.dut
ESTIMATE_THREADS    := 4

# The partition's activity is that of u_plane0, as sign-off's is: of the
# 1442 flops whose counts differ between the four instances, 1441 carry
# u_plane0's counts in sign-off's activity of release 2.0. POWER_PLANES
# names the instances to average instead.
POWER_PLANES     ?= 0
PLANE_SCOPES     := $(foreach plane,$(POWER_PLANES),$(POWER_SCOPE).u_plane$(plane))

# The estimate reads <level>/$(STAGE).def under ESTIMATE_LAYOUT, which may
# be another build such as a release's. ESTIMATE_SIGNOFF names a folder of
# sign-off results of the same layouts (<level>_160), to compare with.
STAGE            ?= 5_place
ESTIMATE_LAYOUT  ?= $(LAYOUT_BUILD)
ESTIMATE_SIGNOFF ?=

.PHONY: power-activity power-estimate-seq_plane power-estimate-seq_top power-estimate-selftest

# ----------------------------------------------------------------------------
# Workload activity of the RTL
# ----------------------------------------------------------------------------

# The run must pass as in make bench, or its activity is not the workload's
WORKLOAD_ARGS := +test=workload +period_ns=$(BENCH_PERIOD)
WORKLOAD_LOG  := $(ESTIMATE_BUILD)/workload.log

$(ESTIMATE_BUILD)/workload.saif: $(BENCH_BUILD)/files.f $(BENCH_RTL) $(BENCH_FILES) tools/sim.mk
	mkdir -p $(ESTIMATE_BUILD)
	rm -f $@ $@.tmp
	@$(call activity_sim,$(BENCH_BUILD)/files.f,seq_top_tb,$(BENCH_SEED),$(WORKLOAD_ARGS),$(WORKLOAD_LOG),$(POWER_SCOPE),$@.tmp); \
	status=$$?; run=workload; failed=0; \
	$(call judge_run,$(WORKLOAD_LOG)); \
	exit $$failed
	mv $@.tmp $@

$(ESTIMATE_BUILD)/planes.inputs: layout-force
	@mkdir -p $(@D)
	@python3 flow/stamp.py $@ 'planes=$(POWER_PLANES)'

$(ESTIMATE_BUILD)/seq_plane.activity: $(ESTIMATE_BUILD)/workload.saif flow/activity.py $(ESTIMATE_BUILD)/planes.inputs
	python3 flow/activity.py $< $(foreach scope,$(PLANE_SCOPES),--scope $(scope)) --out $@

$(ESTIMATE_BUILD)/seq_top.activity: $(ESTIMATE_BUILD)/workload.saif flow/activity.py
	python3 flow/activity.py $< --scope $(POWER_SCOPE) --out $@

power-activity: $(ESTIMATE_BUILD)/seq_plane.activity $(ESTIMATE_BUILD)/seq_top.activity

# ----------------------------------------------------------------------------
# Estimate of one level
# ----------------------------------------------------------------------------

# The estimate runs in OpenROAD, whose power engine reads the kit's flops
# as sign-off's does, on the stage's DEF
ESTIMATE_EXE ?= openroad

# $(1) level, $(2) activity file, $(3) report, $(4) log, $(5) further environment
estimate_session = LEVEL=$(1) BUILD_DIR=$(ESTIMATE_LAYOUT)/$(1) FLOW_DIR=flow THREADS=$(ESTIMATE_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SDC=$(SDC_$(1)) BLOCK_LEFS= BLOCK_LIBS= \
  ESTIMATE_STAGE=$(STAGE) ESTIMATE_ACTIVITY=$(2) ESTIMATE_REPORT=$(3) \
  $(if $(ESTIMATE_SIGNOFF),ESTIMATE_SIGNOFF=$(ESTIMATE_SIGNOFF)/$(1)_160) $(5) \
  $(ESTIMATE_EXE) -threads $(ESTIMATE_THREADS) -no_init -exit flow/power_estimate.tcl > $(4) 2>&1

# $(1) level, $(2) activity file, $(3) report, $(4) further environment
define power_estimate
	mkdir -p $(LAYOUT_BUILD)/$(1)
	rm -f $(3)
	$(call estimate_session,$(1),$(2),$(3),$(LAYOUT_BUILD)/$(1)/power_estimate.log,$(4)) \
	  || { tail -20 $(LAYOUT_BUILD)/$(1)/power_estimate.log; exit 1; }
	python3 flow/check_log.py $(LAYOUT_BUILD)/$(1)/power_estimate.log
	cat $(3)
endef

# A layout of this build is made first; one of another build must exist.
# Each stage writes its DEF beside its database.
estimate_database = $(if $(filter $(LAYOUT_BUILD),$(ESTIMATE_LAYOUT)),$(LAYOUT_BUILD)/$(1)/$(STAGE).odb)

# The partition's views, for the top
ESTIMATE_VIEWS = BLOCK_LEFS=$(ESTIMATE_LAYOUT)/seq_plane/seq_plane.lef BLOCK_LIBS=$(ESTIMATE_LAYOUT)/seq_plane/seq_plane_slow.lib

power-estimate-seq_plane: $(ESTIMATE_BUILD)/seq_plane.activity $(call estimate_database,seq_plane)
	$(call power_estimate,seq_plane,$<,$(LAYOUT_BUILD)/seq_plane/power_estimate.rpt)

# The top counts each partition with the partition's estimate of the same
# stage and layout folder
power-estimate-seq_top: power-estimate-seq_plane $(ESTIMATE_BUILD)/seq_top.activity $(call estimate_database,seq_top)
	$(call power_estimate,seq_top,$(ESTIMATE_BUILD)/seq_top.activity,$(LAYOUT_BUILD)/seq_top/power_estimate.rpt,\
	  $(ESTIMATE_VIEWS) ESTIMATE_PARTITION_REPORT=$(LAYOUT_BUILD)/seq_plane/power_estimate.rpt)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The partition's activity with one register taken out, with one gated
# clock taken out, and with a line cut short, and the partition after its
# clock tree. Each run must fail, name the fault and write no report.
ESTIMATE_SELFTEST     := $(ESTIMATE_BUILD)/selftest
SELFTEST_REGISTER  := u_engine.wait_target_q[3]
SELFTEST_GATE      := u_fbc.g_total[0].u_gate.gclk
SELFTEST_GATE_CELL := u_fbc.g_total[0].u_gate.u_icg

selftest_session = $(call estimate_session,seq_plane,$(1).activity,$(1).rpt,$(1).log,$(2))

power-estimate-selftest: $(ESTIMATE_BUILD)/seq_plane.activity $(call estimate_database,seq_plane) \
    $(if $(filter $(LAYOUT_BUILD),$(ESTIMATE_LAYOUT)),$(LAYOUT_BUILD)/seq_plane/7_cts.odb)
	rm -rf $(ESTIMATE_SELFTEST)
	mkdir -p $(ESTIMATE_SELFTEST)
	awk -F'\t' '$$1 != "$(SELFTEST_REGISTER)"' $< > $(ESTIMATE_SELFTEST)/register.activity
	awk -F'\t' '$$1 != "$(SELFTEST_GATE)"' $< > $(ESTIMATE_SELFTEST)/gate.activity
	awk -F'\t' 'NR == 10 { print $$1 "\t" $$2; next } { print }' $< > $(ESTIMATE_SELFTEST)/line.activity
	! $(call selftest_session,$(ESTIMATE_SELFTEST)/register)
	grep -qE '^Error: .* 1 of [0-9]+ registers have no activity' $(ESTIMATE_SELFTEST)/register.log
	grep -qF 'no activity for register $(SELFTEST_REGISTER)$$_' $(ESTIMATE_SELFTEST)/register.log
	! $(call selftest_session,$(ESTIMATE_SELFTEST)/gate)
	grep -qF '1 clock cells have no clock activity in $(ESTIMATE_SELFTEST)/gate.activity: $(SELFTEST_GATE_CELL)' \
	  $(ESTIMATE_SELFTEST)/gate.log
	! $(call selftest_session,$(ESTIMATE_SELFTEST)/line)
	grep -qF 'line.activity:10: unreadable line' $(ESTIMATE_SELFTEST)/line.log
	cp $< $(ESTIMATE_SELFTEST)/tree.activity
	! $(call selftest_session,$(ESTIMATE_SELFTEST)/tree,ESTIMATE_STAGE=7_cts)
	grep -qE '7_cts.def holds [0-9]+ clock tree cells' $(ESTIMATE_SELFTEST)/tree.log
	test ! -e $(ESTIMATE_SELFTEST)/register.rpt -a ! -e $(ESTIMATE_SELFTEST)/gate.rpt -a ! -e $(ESTIMATE_SELFTEST)/line.rpt \
	  -a ! -e $(ESTIMATE_SELFTEST)/tree.rpt
	@echo "power-estimate-selftest: the estimate failed on a missing register, a missing gated clock, a cut line and a built tree"

# ----------------------------------------------------------------------------
# Slew of a routed tree
# ----------------------------------------------------------------------------

# Mean slew at the clock sinks of a finished level in ESTIMATE_LAYOUT, on its
# typical extraction, from which the estimate's TREE_SINK_SLEW is set
.PHONY: tree-slew-seq_plane tree-slew-seq_top
tree-slew-seq_plane tree-slew-seq_top: tree-slew-%:
	mkdir -p $(LAYOUT_BUILD)/$*
	LEVEL=$* BUILD_DIR=$(ESTIMATE_LAYOUT)/$* FLOW_DIR=flow THREADS=$(ESTIMATE_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SDC=$(SDC_$*) BLOCK_LEFS= BLOCK_LIBS= \
	$(if $(filter seq_top,$*),$(ESTIMATE_VIEWS)) SLEW_REPORT=$(LAYOUT_BUILD)/$*/tree_slew.rpt \
	$(ESTIMATE_EXE) -threads $(ESTIMATE_THREADS) -no_init -exit flow/tree_slew.tcl > $(LAYOUT_BUILD)/$*/tree_slew.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/$*/tree_slew.log; exit 1; }
	python3 flow/check_log.py $(LAYOUT_BUILD)/$*/tree_slew.log
	cat $(LAYOUT_BUILD)/$*/tree_slew.rpt
