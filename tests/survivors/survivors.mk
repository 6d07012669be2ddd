# Tests for the mutants that outlive the 1.3 testbench

SURVIVOR_DESIGN  ?= $(DEEP_DESIGN)
SURVIVOR_DIR      = build/survivors
SURVIVOR_THREADS ?= 4
SURVIVOR_RUN      = THREADS=$(SURVIVOR_THREADS) $(PYTHON) tests/survivors/run_survivor.py --design $(SURVIVOR_DESIGN) \
	--simulate $(SIMULATE)
SURVIVOR_MUTANTS  = $(SURVIVOR_DIR)/mutants

# Test of each mutant, and the line that it must fail with there
SURVIVOR_TEST_carry-stuck       = wrap
SURVIVOR_FAIL_carry-stuck       = WRAP FAIL [a-z ]+, OVERFLOW: 1\.2 0000[0-9a-f]{4}, 1\.2L 0000[0-9a-f]{4}, expected 0001[0-9a-f]{4}$$
SURVIVOR_TEST_overflow-stuck    = overflow
SURVIVOR_FAIL_overflow-stuck    = OVERFLOW FAIL overflow frames: decision word [0-9]+ is [0-9a-f]{4} \(count [0-9]+, tag [0-9]+, overflow 0, lost 0, dropped 0, input_error 0\), expected [0-9a-f]{4} \(count [0-9]+, tag [0-9]+, overflow 1,
SURVIVOR_TEST_overflow-inverted = drops
SURVIVOR_FAIL_overflow-inverted = DROPS FAIL drops behind long frames: decision word [0-9]+ is [0-9a-f]{4} \(count 0, tag [0-9]+, overflow 1, lost 0, dropped 1, input_error 0\), expected [0-9a-f]{4} \(count 0, tag [0-9]+, overflow 0, lost 0, dropped 1, input_error 0\)$$
SURVIVOR_TEST_release-unreset   = reset
SURVIVOR_FAIL_release-unreset   = RESET FAIL test mode with the core clock stopped, reset [0-9]+ cycles after the frames were offered
SURVIVOR_MUTANT_NAMES = carry-stuck overflow-stuck overflow-inverted release-unreset
# Mutants that their test is known not to catch. Bit 6 of entry_overflow is set only by its own end token,
# and that entry is the head and is popped in the next cycle, which reads the bit before the mutant clears
# it; this has been reasoned through, not proved. A listed miss whose test starts to fail must come off the list.
SURVIVOR_MISSES = overflow-stuck

.PHONY: survivors survivors-mutants survivors-ci

# Each test on the sources, all run before the verdict
survivors: $(SURVIVOR_DESIGN)
	@echo "== survivor tests on $(SURVIVOR_DESIGN)"
	@failed=0; \
	for test in wrap overflow drops reset; do \
		$(SURVIVOR_RUN) $$test --out $(SURVIVOR_DIR)/tests/$$test || failed=$$((failed + 1)); \
	done; \
	echo "survivors: $$((4 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each test on a copy with its mutant, where it must fail with its line
survivors-mutants: $(SURVIVOR_DESIGN)
	@echo "== survivor tests on their mutant copies"
	@failed=0; \
	$(foreach mutant,$(filter-out $(SURVIVOR_MISSES),$(SURVIVOR_MUTANT_NAMES)),\
	$(PYTHON) tests/survivors/mutate_survivor.py $(mutant) $(SURVIVOR_DESIGN) $(SURVIVOR_MUTANTS)/$(mutant) \
		&& $(SURVIVOR_RUN) $(SURVIVOR_TEST_$(mutant)) --rtl-list $(SURVIVOR_MUTANTS)/$(mutant)/files.f \
		--out $(SURVIVOR_MUTANTS)/$(mutant)_run --title '$(SURVIVOR_TEST_$(mutant)) on $(mutant)' \
		--expect-fail '$(SURVIVOR_FAIL_$(mutant))' || failed=$$((failed + 1));) \
	$(foreach mutant,$(SURVIVOR_MISSES),\
	$(PYTHON) tests/survivors/mutate_survivor.py $(mutant) $(SURVIVOR_DESIGN) $(SURVIVOR_MUTANTS)/$(mutant) || failed=$$((failed + 1)); \
	if $(SURVIVOR_RUN) $(SURVIVOR_TEST_$(mutant)) --rtl-list $(SURVIVOR_MUTANTS)/$(mutant)/files.f \
		--out $(SURVIVOR_MUTANTS)/$(mutant)_run --title '$(SURVIVOR_TEST_$(mutant)) on $(mutant)'; then \
		echo "MISS $(mutant): $(SURVIVOR_TEST_$(mutant)) does not catch it, as listed"; \
	else \
		echo "FAIL $(mutant) is listed as a miss, but $(SURVIVOR_TEST_$(mutant)) no longer passes on it"; failed=$$((failed + 1)); \
	fi;) \
	echo "survivors-mutants: $$(( $(words $(SURVIVOR_MUTANT_NAMES)) - $(words $(SURVIVOR_MISSES)) - failed)) caught," \
		"$(words $(SURVIVOR_MISSES)) listed miss, $$failed failed"; \
	[ $$failed -eq 0 ]

survivors-ci: survivors survivors-mutants

ci: survivors-ci
