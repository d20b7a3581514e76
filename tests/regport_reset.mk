# ============================================================================
# regport_reset.mk : core reset swept across a load window commit
# ============================================================================

REGPORT_BUILD    := build/regport_reset
REGPORT_JOBS_DIR := $(REGPORT_BUILD)/jobs
REGPORT_SELFTEST := build/regport_reset_selftest
REGPORT_FILES    := tests/regport_reset_tb.sv
REGPORT_STEP     := 1.0
REGPORT_PARALLEL := 4
REGPORT_TIMEOUT  := 300

# Sweeps as PHASE:LEAD. Commits at five dclk edges of the 200 ns grid meet
# osc_fast at five phases 1.25 ns apart and osc_lp at all four of its
# phases. LEAD is the count of ID reads between the reset of both domains
# and the set-up, which moved the acknowledge at osc_lp by two cycles.
REGPORT_SWEEPS := 0:0 1:1 2:0 3:1 4:0

# Modes, their plusargs and the parallel parts of each sweep. The trim
# sweeps at osc_lp are as long as the microcode ones and run in two parts.
REGPORT_MODES              := fast lp dclk_fast dclk_lp trim_fast trim_lp profile_fast profile_lp
REGPORT_ARGS_fast          := +rate=fast
REGPORT_ARGS_lp            := +rate=lp
REGPORT_ARGS_dclk_fast     := +rate=fast +case=dclk
REGPORT_ARGS_dclk_lp       := +rate=lp +case=dclk
REGPORT_ARGS_trim_fast     := +rate=fast +access=trim
REGPORT_ARGS_trim_lp       := +rate=lp +access=trim
REGPORT_ARGS_profile_fast  := +rate=fast +access=profile
REGPORT_ARGS_profile_lp    := +rate=lp +access=profile
REGPORT_PARTS_fast         := 1
REGPORT_PARTS_lp           := 2
REGPORT_PARTS_dclk_fast    := 1
REGPORT_PARTS_dclk_lp      := 2
REGPORT_PARTS_trim_fast    := 1
REGPORT_PARTS_trim_lp      := 2
REGPORT_PARTS_profile_fast := 1
REGPORT_PARTS_profile_lp   := 1

# Jobs are named MODE.PHASE.LEAD.PART. The longest sweeps start first, so
# that the last jobs to start are short ones.
REGPORT_ORDER := dclk_lp dclk_fast profile_lp trim_lp lp trim_fast fast profile_fast
REGPORT_JOBS  := $(foreach mode,$(REGPORT_ORDER),$(foreach sweep,$(subst :,.,$(REGPORT_SWEEPS)),\
                  $(foreach part,$(wordlist 1,$(REGPORT_PARTS_$(mode)),0 1 2 3 4 5 6 7),$(mode).$(sweep).$(part))))

regport_field = $(word $(2),$(subst ., ,$(1)))
regport_judge = python3 tests/regport_reset_summary.py --sweeps $(REGPORT_SWEEPS) \
                --parts $(foreach mode,$(REGPORT_MODES),$(mode)=$(REGPORT_PARTS_$(mode)))

.PHONY: regport-reset regport-reset-jobs regport-reset-selftest regport-reset-mutant

$(REGPORT_BUILD)/files.f: designs/seq_top.json tests/bench.mk tests/regport_reset.mk
	mkdir -p $(REGPORT_BUILD)
	printf '%s\n' $(BENCH_RTL) $(REGPORT_FILES) > $@
	printf -- '$(BENCH_LIBRARY) %s\n' $(BENCH_MODELS) >> $@

# ----------------------------------------------------------------------------
# Sweep jobs
# ----------------------------------------------------------------------------

# A job never stops make. Its exit code and wall time go to NAME.status,
# which the summary judges, so a crash or a time-out fails there.
$(REGPORT_JOBS_DIR)/%.log: $(REGPORT_BUILD)/files.f
	@start=$$(date +%s.%N); \
	timeout -k 10 $(REGPORT_TIMEOUT) $(call bench_sim,$<,regport_reset_tb,1,$(REGPORT_ARGS_$(call regport_field,$*,1)) \
	  +phase=$(call regport_field,$*,2) +lead=$(call regport_field,$*,3) \
	  +part=$(call regport_field,$*,4)/$(REGPORT_PARTS_$(call regport_field,$*,1)) \
	  +step_ns=$(REGPORT_STEP),$@); \
	status=$$?; \
	wall=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	echo "$$status $$wall" > $(REGPORT_JOBS_DIR)/$*.status; \
	printf '%-20s exit %3s %6.1f s  %s\n' $* $$status $$wall "$$(grep '^BENCH ' $@ | tail -1)"

regport-reset-jobs: $(addprefix $(REGPORT_JOBS_DIR)/,$(addsuffix .log,$(REGPORT_JOBS)))

# ----------------------------------------------------------------------------
# Every mode, summary and verdict
# ----------------------------------------------------------------------------

regport-reset: $(REGPORT_BUILD)/files.f
	rm -rf $(REGPORT_JOBS_DIR) $(REGPORT_BUILD)/summary.txt
	mkdir -p $(REGPORT_JOBS_DIR)
	@start=$$(date +%s.%N); \
	$(MAKE) --no-print-directory -j $(REGPORT_PARALLEL) regport-reset-jobs; \
	wall=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	$(regport_judge) --jobs $(REGPORT_JOBS_DIR) --wall $$wall --out $(REGPORT_BUILD)/summary.txt; \
	status=$$?; \
	sed -n '/^Mode /,/^$$/p' $(REGPORT_BUILD)/summary.txt; \
	tail -1 $(REGPORT_BUILD)/summary.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Summary on edited copies of the jobs
# ----------------------------------------------------------------------------

# Copies of the last run's jobs in which every point and verdict reads as
# passed, and from those: one log without its BENCH line, one point line
# missing, a job that timed out, one that crashed before its BENCH line,
# one status file missing and one point line that does not parse. The
# summary must pass the first copy and fail each of the others with the
# fault named.
regport-reset-selftest:
	rm -rf $(REGPORT_SELFTEST)
	mkdir -p $(REGPORT_SELFTEST)/passed
	cp $(REGPORT_JOBS_DIR)/*.log $(REGPORT_JOBS_DIR)/*.status $(REGPORT_SELFTEST)/passed
	sed -i -E -e 's/^(POINT .*ns  )FAIL( .* ns).*/\1A   \2/' -e 's/^BENCH FAIL (.*): A .*/BENCH PASS \1/' \
	  $(REGPORT_SELFTEST)/passed/*.log
	sed -i -E 's/^[0-9]+ /0 /' $(REGPORT_SELFTEST)/passed/*.status
	for variant in bare short timeout crash unfinished garbled; do \
	  cp -r $(REGPORT_SELFTEST)/passed $(REGPORT_SELFTEST)/$$variant; \
	done
	sed -i '/^BENCH /d' $(REGPORT_SELFTEST)/bare/fast.0.0.0.log
	sed -i '/^POINT .* point   20 /d' $(REGPORT_SELFTEST)/short/lp.1.1.0.log
	echo "124 300.0" > $(REGPORT_SELFTEST)/timeout/dclk_fast.2.0.0.status
	sed -i '/^BENCH /d' $(REGPORT_SELFTEST)/crash/dclk_lp.3.1.1.log
	echo "139 4.0" > $(REGPORT_SELFTEST)/crash/dclk_lp.3.1.1.status
	rm $(REGPORT_SELFTEST)/unfinished/fast.4.0.0.status
	sed -i '/^POINT .* point    7 /s/ LDD2 / LDD2: /' $(REGPORT_SELFTEST)/garbled/profile_lp.3.1.0.log
	$(regport_judge) --jobs $(REGPORT_SELFTEST)/passed --out $(REGPORT_SELFTEST)/passed.txt
	! $(regport_judge) --jobs $(REGPORT_SELFTEST)/bare --out $(REGPORT_SELFTEST)/bare.txt
	grep -q '^fast.0.0.0 .* FAIL no BENCH line' $(REGPORT_SELFTEST)/bare.txt
	! $(regport_judge) --jobs $(REGPORT_SELFTEST)/short --out $(REGPORT_SELFTEST)/short.txt
	grep -q '^lp.1.1.0 .* FAIL .* point lines, expected points 0 to' $(REGPORT_SELFTEST)/short.txt
	grep -q '^ *FAIL [0-9]* of [0-9]* points run' $(REGPORT_SELFTEST)/short.txt
	! $(regport_judge) --jobs $(REGPORT_SELFTEST)/timeout --out $(REGPORT_SELFTEST)/timeout.txt
	grep -q '^dclk_fast.2.0.0 .* FAIL timed out (exit 124)' $(REGPORT_SELFTEST)/timeout.txt
	! $(regport_judge) --jobs $(REGPORT_SELFTEST)/crash --out $(REGPORT_SELFTEST)/crash.txt
	grep -q '^dclk_lp.3.1.1 .* FAIL crashed (exit 139); no BENCH line' $(REGPORT_SELFTEST)/crash.txt
	! $(regport_judge) --jobs $(REGPORT_SELFTEST)/unfinished --out $(REGPORT_SELFTEST)/unfinished.txt
	grep -q '^fast.4.0.0 .* FAIL no status file' $(REGPORT_SELFTEST)/unfinished.txt
	! $(regport_judge) --jobs $(REGPORT_SELFTEST)/garbled --out $(REGPORT_SELFTEST)/garbled.txt
	grep -q '^profile_lp.3.1.0 .* FAIL unparsed line: POINT .* LDD2: ' $(REGPORT_SELFTEST)/garbled.txt
	@echo "regport-reset-selftest: the summary failed on a missing BENCH line, a missing point, a time-out, a crash, an unfinished job and an unparsed point line"

# ----------------------------------------------------------------------------
# Sign-off's surviving mutant of the access age
# ----------------------------------------------------------------------------

# Top mutant 94 loads the plane access age with 3 at its start, so that a
# commit counts as taken two edges before the SRAM write. The locked
# testbench has no core reset inside a commit and misses it. The microcode
# sweep at osc_fast, phase 0, must fail on it with a commit lost to the
# reset: the old word and LDADDR 0.
REGPORT_MUTANT := build/regport_reset_mutant

$(REGPORT_MUTANT)/seq_regfile.sv: rtl/seq_regfile.sv tests/formal/variant.py
	mkdir -p $(@D)
	python3 tests/formal/variant.py take_early $< $@

$(REGPORT_MUTANT)/files.f: $(REGPORT_MUTANT)/seq_regfile.sv designs/seq_top.json tests/bench.mk tests/regport_reset.mk
	printf '%s\n' $(subst rtl/seq_regfile.sv,$(REGPORT_MUTANT)/seq_regfile.sv,$(BENCH_RTL)) $(REGPORT_FILES) > $@
	printf -- '$(BENCH_LIBRARY) %s\n' $(BENCH_MODELS) >> $@

regport-reset-mutant: $(REGPORT_MUTANT)/files.f
	@grep -q '^$(REGPORT_MUTANT)/seq_regfile.sv$$' $< || { echo "regport-reset-mutant: the mutant is not in the file list"; exit 1; }
	@timeout -k 10 $(REGPORT_TIMEOUT) $(call bench_sim,$<,regport_reset_tb,1,+rate=fast +phase=0 +lead=0 +part=0/1 \
	  +step_ns=$(REGPORT_STEP),$(REGPORT_MUTANT)/fast.log); \
	status=$$?; \
	lost=$$(grep -c '^POINT .* FAIL .* neither effect: commit lost' $(REGPORT_MUTANT)/fast.log); \
	echo "regport-reset-mutant: exit $$status, $$(grep '^BENCH ' $(REGPORT_MUTANT)/fast.log | tail -1), $$lost points with the commit lost"; \
	[ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^BENCH FAIL' $(REGPORT_MUTANT)/fast.log && [ $$lost -gt 0 ] \
	  || { echo "regport-reset-mutant: the sweep did not kill mutant 94"; exit 1; }
