# ============================================================================
# formal.mk : proofs of surviving mutants and their failing checks
# ============================================================================

FORMAL_BUILD    := build/formal
FORMAL_SOURCES  := tests/formal/mutant97.sby tests/formal/mutant97_env.sv tests/formal/plane_cut.ys \
                   tests/formal/mutant97_top.sby tests/formal/mutant97_top_env.sv tests/formal/top_link.sv \
                   tests/formal/fbc_start_gate.sby tests/formal/fbc_start_gate_env.sv tests/formal/cells.sv
FORMAL_VARIANTS := $(foreach variant,original mutant held,$(FORMAL_BUILD)/variants/seq_plane_if_$(variant).sv) \
                   $(foreach variant,original start_gate,$(FORMAL_BUILD)/variants/seq_fbc_$(variant).sv)

.PHONY: mutant-proofs mutant-proofs-selftest

$(FORMAL_BUILD)/variants/seq_plane_if_%.sv: rtl/seq_plane_if.sv tests/formal/variant.py
	mkdir -p $(dir $@)
	python3 tests/formal/variant.py $* $< $@

$(FORMAL_BUILD)/variants/seq_fbc_%.sv: rtl/seq_fbc.sv tests/formal/variant.py
	mkdir -p $(dir $@)
	python3 tests/formal/variant.py $* $< $@

# sby exits 0 only when a task ends as the file expects it to, so a time-out,
# an unknown result or an error stops the target. The status file must also
# hold the expected word.
# $(1) proof file, $(2) task, $(3) PASS or FAIL
define sby_task
start=$$(date +%s); \
	sby -f -d $(FORMAL_BUILD)/$(1)_$(2) tests/formal/$(1).sby $(2) > $(FORMAL_BUILD)/$(1)_$(2).log 2>&1; \
	status=$$?; \
	result=$$(cut -d' ' -f1 $(FORMAL_BUILD)/$(1)_$(2)/status 2>/dev/null); \
	printf '%-12s %-14s %-7s expected %s, %d s\n' $(1) $(2) "$${result:-NONE}" $(3) $$(( $$(date +%s) - start )); \
	grep -h 'summary: \(successful\|engine_0\|  failed\)' $(FORMAL_BUILD)/$(1)_$(2)/logfile.txt 2>/dev/null | sed 's/^.*summary: /  /'; \
	[ $$status -eq 0 ] && [ "$$result" = $(3) ] || { echo "$(1) $(2): not $(3), see $(FORMAL_BUILD)/$(1)_$(2).log"; exit 1; }
endef

# The partition against mutant 97, the top's side of its environment, and
# the partition against the stuck start term of the accumulate gate
mutant-proofs: $(FORMAL_VARIANTS) $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_BUILD)
	@$(call sby_task,mutant97,mutant,PASS)
	@$(call sby_task,mutant97_top,top,PASS)
	@$(call sby_task,fbc_start_gate,start_gate,PASS)

# The same proof on an unmutated copy, then inputs that must fail each proof
mutant-proofs-selftest: $(FORMAL_VARIANTS) $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_BUILD)
	@$(call sby_task,mutant97,original,PASS)
	@$(call sby_task,mutant97,held,FAIL)
	@$(call sby_task,mutant97,held_outputs,FAIL)
	@$(call sby_task,mutant97,reset_window,FAIL)
	@$(call sby_task,mutant97,reset_clock,FAIL)
	@$(call sby_task,mutant97_top,long_window,FAIL)
	@$(call sby_task,mutant97_top,test_mode,FAIL)
	@$(call sby_task,fbc_start_gate,original,PASS)
	@$(call sby_task,fbc_start_gate,scan_lemmas,FAIL)
	@$(call sby_task,fbc_start_gate,scan_shift,FAIL)
