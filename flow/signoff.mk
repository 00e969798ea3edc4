SHELL := bash
.SHELLFLAGS := -o pipefail -c

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT ?= build/signoff/ci
DESIGNS := lane_quad alavus_xbar
# The outline goal needs a layout, so goals are judged in the whole runs only.
function_checks := lock,design,bench,coverage,mutants

# EARLY INPUTS
# The partition is judged on its placed database, the top on its synthesized netlist. Each early run first asks
# the flow for its input, which its stamps leave alone when it is current.
early_stage_lane_quad := gpl
early_input_lane_quad := build/lane_quad/4_gpl.odb
early_stage_alavus_xbar := synth
early_input_alavus_xbar := build/alavus_xbar/1_synth.v

# A run passes with PASS, OPEN or PARTIAL on its last line and a zero exit.
define verdict
tail -n 1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)\b' || { echo "$(1) ends with: $$(tail -n 1 $(1))"; exit 1; }
endef

.PHONY: ci-signoff signoff-lock signoff-function signoff-whole signoff-verdict-bad-input

# CI
# The source and bench runs of both levels and of the ECO revision's patched
# sources go side by side, five cores each, since their mutants take most of
# the time.
FUNCTION_CORES ?= 5
FUNCTION_DESIGNS := $(DESIGNS) alavus_xbar_eco
ci_steps := lock function $(foreach design,$(DESIGNS),early-$(design)) verdict-bad-input

signoff-function:
	$(MAKE) --no-print-directory -f eco/eco.mk eco-sources
	$(MAKE) --no-print-directory -f flow/signoff.mk -j 3 SIGNOFF_CORES=$(FUNCTION_CORES) \
		$(foreach design,$(FUNCTION_DESIGNS),signoff-function-$(design))

ci-signoff:
	@passed=0; failed=0; \
	for step in $(ci_steps); do \
		echo "=== signoff-$$step"; \
		if $(MAKE) --no-print-directory -f flow/signoff.mk signoff-$$step; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "=== signoff-$$step failed"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LOCKED LIMITS
signoff-lock:
	$(SIGNOFF) lock

# SOURCES AND BENCH
# Each run gets its own folder, since a run empties the folder that it writes to.
signoff-function-%:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$*.toml --only $(function_checks) -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/$*.function 2>&1 | tee $(SIGNOFF_OUT)/$*.function.log
	@$(call verdict,$(SIGNOFF_OUT)/$*.function.log)

# CONSTRAINTS BEFORE ROUTING
signoff-early-%:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory $(early_stage_$*) DESIGN=$* SDC=constraints/$*/func.sdc
	@test -f $(early_input_$*) || { echo "$(early_input_$*) is missing after make $(early_stage_$*)"; exit 1; }
	$(SIGNOFF) run signoff/$*.toml --early $(early_input_$*) -j $(SIGNOFF_CORES) \
		--out $(SIGNOFF_OUT)/$*.early 2>&1 | tee $(SIGNOFF_OUT)/$*.early.log
	@$(call verdict,$(SIGNOFF_OUT)/$*.early.log)

# WHOLE RUNS
# The partition's run comes first, since the top's levels check reads it from
# build/signoff/lane_quad, and the ECO revision's last. All three are run, each
# level's verdict is printed, and the target fails unless every level ends with
# SIGNOFF PASS: OPEN, PARTIAL, FAIL and ERROR each fail it.
WHOLE_DESIGNS := $(DESIGNS) alavus_xbar_eco

SIGNOFF_WHOLE_OUT ?= build/signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_FLAGS ?=

signoff-whole:
	@failed=0; \
	for design in $(WHOLE_DESIGNS); do \
		echo "=== signoff $$design"; \
		$(MAKE) --no-print-directory -f flow/signoff.mk signoff-whole-$$design || failed=$$((failed + 1)); \
	done; \
	for design in $(WHOLE_DESIGNS); do \
		echo "$$design: $$(tail -n 1 $(SIGNOFF_WHOLE_OUT)/$$design.log 2>/dev/null || echo 'no sign-off log')"; \
	done; \
	test $$failed -eq 0

signoff-whole-%:
	@mkdir -p $(SIGNOFF_WHOLE_OUT)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_WHOLE_OUT)/$* 2>&1 | tee $(SIGNOFF_WHOLE_OUT)/$*.log
	@$(call pass_verdict,$(SIGNOFF_WHOLE_OUT)/$*.log)

# A whole run passes only with SIGNOFF PASS on its last line.
define pass_verdict
tail -n 1 $(1) | grep -Eq '^SIGNOFF PASS\b' || { echo "$(1) ends with: $$(tail -n 1 $(1))"; exit 1; }
endef

# The whole-run rule must refuse a run that ends open, whose exit is 0.
signoff-verdict-bad-input:
	@out=$$($(call pass_verdict,tests/cases/signoff_open.log) 2>&1) && { echo "the whole-run verdict passed SIGNOFF OPEN"; exit 1; }; \
	echo "$$out" | grep -q 'ends with: SIGNOFF OPEN' || { echo "the whole-run verdict failed for another reason: $$out"; exit 1; }; \
	echo "the whole-run verdict refuses tests/cases/signoff_open.log: $$out"
