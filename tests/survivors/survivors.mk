# Tests for the mutants that outlive the 1.3 and 1.4 testbenches

SURVIVOR_DESIGN      ?= $(DEEP_DESIGN)
SURVIVOR_FAST_DESIGN ?= $(FAST_DESIGN)
SURVIVOR_DIR          = build/survivors
SURVIVOR_THREADS     ?= 4

# Test of each mutant, and the line that it must fail with there
SURVIVOR_TEST_carry-stuck       = wrap
SURVIVOR_FAIL_carry-stuck       = WRAP FAIL [a-z ]+, OVERFLOW: 1\.2 0000[0-9a-f]{4}, 1\.2L 0000[0-9a-f]{4}, expected 0001[0-9a-f]{4}$$
SURVIVOR_TEST_overflow-stuck    = overflow
SURVIVOR_FAIL_overflow-stuck    = OVERFLOW FAIL overflow frames: decision word [0-9]+ is [0-9a-f]{4} \(count [0-9]+, tag [0-9]+, overflow 0, lost 0, dropped 0, input_error 0\), expected [0-9a-f]{4} \(count [0-9]+, tag [0-9]+, overflow 1,
SURVIVOR_TEST_overflow-inverted = drops
SURVIVOR_FAIL_overflow-inverted = DROPS FAIL drops behind long frames: decision word [0-9]+ is [0-9a-f]{4} \(count 0, tag [0-9]+, overflow 1, lost 0, dropped 1, input_error 0\), expected [0-9a-f]{4} \(count 0, tag [0-9]+, overflow 0, lost 0, dropped 1, input_error 0\)$$
SURVIVOR_TEST_release-unreset   = reset
SURVIVOR_FAIL_release-unreset   = RESET FAIL test mode with the core clock stopped, reset [0-9]+ cycles after the frames were offered
SURVIVOR_TEST_bound-unreset     = stale
SURVIVOR_TEST_end-unreset       = stale
SURVIVOR_FAIL_end-unreset       = STALE FAIL test mode with the core clock stopped, reset [0-9]+ cycles after the vetoed frames were offered, after the reset: decision word (0 is [0-9a-f]{4} \(count 0, tag [0-9]+, overflow 0, lost 0, dropped 0, input_error 0\), expected [0-9a-f]{4} \(count 45,|1 missing, expected [0-9a-f]{4} \(count 15,)
SURVIVOR_TEST_write-unreset     = stale

# Mutants that their test is known not to catch. Bit 6 of entry_overflow is set only by its own end token,
# and that entry is the head and is popped in the next cycle, which reads the bit before the mutant clears
# it; this has been reasoned through, not proved. A listed miss whose test starts to fail must come off the list.
SURVIVOR_MISSES = overflow-stuck

# The 1.4 control survivors whose reset was removed copy a register that is reset, so any reset with the clock
# running clears them as well, and only a reset in test mode with the clock stopped leaves them set. After
# such a reset, bound_valid appends one stale cluster to list 0, whose count the first frame after every reset
# opens at zero, and write_enable0 sets one stale track flag, which the load that starts every frame clears
# before its veto. Both are therefore invisible at the ports.
SURVIVOR_FAST_MISSES = $(SURVIVOR_MISSES) bound-unreset write-unreset

# Each release's set, in its own folder
.PHONY: survivors survivors-mutants survivors-fast survivors-fast-mutants survivors-ci

survivors survivors-mutants: SURVIVOR_SET_DESIGN  = $(SURVIVOR_DESIGN)
survivors survivors-mutants: SURVIVOR_SET_RELEASE = 1.3
survivors survivors-mutants: SURVIVOR_SET_PERIOD  = 8.317
survivors survivors-mutants: SURVIVOR_SET_TESTS   = wrap overflow drops reset
survivors survivors-mutants: SURVIVOR_SET_MUTANTS = carry-stuck overflow-stuck overflow-inverted release-unreset
survivors survivors-mutants: SURVIVOR_SET_MISSES  = $(SURVIVOR_MISSES)
survivors survivors-mutants: $(SURVIVOR_DESIGN)

survivors-fast survivors-fast-mutants: SURVIVOR_SET_DESIGN  = $(SURVIVOR_FAST_DESIGN)
survivors-fast survivors-fast-mutants: SURVIVOR_SET_RELEASE = 1.4
survivors-fast survivors-fast-mutants: SURVIVOR_SET_PERIOD  = $(FAST_CORE_PERIOD)
survivors-fast survivors-fast-mutants: SURVIVOR_SET_TESTS   = wrap overflow drops reset stale
survivors-fast survivors-fast-mutants: SURVIVOR_SET_MUTANTS = carry-stuck overflow-stuck overflow-inverted release-unreset \
	bound-unreset end-unreset write-unreset
survivors-fast survivors-fast-mutants: SURVIVOR_SET_MISSES  = $(SURVIVOR_FAST_MISSES)
survivors-fast survivors-fast-mutants: $(SURVIVOR_FAST_DESIGN)

SURVIVOR_SET_DIR  = $(SURVIVOR_DIR)/$(SURVIVOR_SET_RELEASE)
SURVIVOR_MUTANTS  = $(SURVIVOR_SET_DIR)/mutants
SURVIVOR_RUN      = THREADS=$(SURVIVOR_THREADS) $(PYTHON) tests/survivors/run_survivor.py \
	--design $(SURVIVOR_SET_DESIGN) --period $(SURVIVOR_SET_PERIOD) --simulate $(SIMULATE)

# Each test on the sources, all run before the verdict
survivors survivors-fast:
	@echo "== survivor tests of $(SURVIVOR_SET_RELEASE) on $(SURVIVOR_SET_DESIGN) at $(SURVIVOR_SET_PERIOD) ns"
	@[ -n "$(SURVIVOR_SET_PERIOD)" ] || { echo "FAIL no core clock period for $(SURVIVOR_SET_RELEASE)"; exit 1; }
	@failed=0; \
	for test in $(SURVIVOR_SET_TESTS); do \
		$(SURVIVOR_RUN) $$test --out $(SURVIVOR_SET_DIR)/tests/$$test || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$(( $(words $(SURVIVOR_SET_TESTS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each test on a copy with its mutant, where it must fail with its line
survivors-mutants survivors-fast-mutants:
	@echo "== survivor tests of $(SURVIVOR_SET_RELEASE) on their mutant copies"
	@[ -n "$(SURVIVOR_SET_PERIOD)" ] || { echo "FAIL no core clock period for $(SURVIVOR_SET_RELEASE)"; exit 1; }
	@caught=0; missed=0; failed=0; \
	$(foreach mutant,$(filter-out $(SURVIVOR_SET_MISSES),$(SURVIVOR_SET_MUTANTS)),\
	if [ -z '$(SURVIVOR_FAIL_$(mutant))' ]; then \
		echo "FAIL $(mutant) has no failure line"; failed=$$((failed + 1)); \
	elif $(PYTHON) tests/survivors/mutate_survivor.py $(mutant) $(SURVIVOR_SET_DESIGN) $(SURVIVOR_MUTANTS)/$(mutant) \
		&& $(SURVIVOR_RUN) $(SURVIVOR_TEST_$(mutant)) --rtl-list $(SURVIVOR_MUTANTS)/$(mutant)/files.f \
		--out $(SURVIVOR_MUTANTS)/$(mutant)_run --title '$(SURVIVOR_TEST_$(mutant)) on $(mutant)' \
		--expect-fail '$(SURVIVOR_FAIL_$(mutant))'; then \
		caught=$$((caught + 1)); \
	else \
		failed=$$((failed + 1)); \
	fi;) \
	$(foreach mutant,$(SURVIVOR_SET_MISSES),\
	if ! $(PYTHON) tests/survivors/mutate_survivor.py $(mutant) $(SURVIVOR_SET_DESIGN) $(SURVIVOR_MUTANTS)/$(mutant); then \
		failed=$$((failed + 1)); \
	elif $(SURVIVOR_RUN) $(SURVIVOR_TEST_$(mutant)) --rtl-list $(SURVIVOR_MUTANTS)/$(mutant)/files.f \
		--out $(SURVIVOR_MUTANTS)/$(mutant)_run --title '$(SURVIVOR_TEST_$(mutant)) on $(mutant)'; then \
		echo "MISS $(mutant): $(SURVIVOR_TEST_$(mutant)) does not catch it, as listed"; missed=$$((missed + 1)); \
	else \
		echo "FAIL $(mutant) is listed as a miss, but $(SURVIVOR_TEST_$(mutant)) no longer passes on it"; failed=$$((failed + 1)); \
	fi;) \
	echo "$@: $$caught caught, $$missed listed misses, $$failed failed"; \
	[ $$failed -eq 0 ]

survivors-ci: survivors survivors-mutants survivors-fast survivors-fast-mutants

ci: survivors-ci
