# Release 1.3 against 1.2L

DEEP_FUNCTION_DIR  = $(DEEP_DIR)/function
DEEP_TEST_THREADS ?= 4
DEEP_PAIR_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
DEEP_BENCH         = THREADS=$(DEEP_TEST_THREADS) $(PYTHON) tests/deep/run_bench.py --simulate $(SIMULATE)
DEEP_PAIR          = THREADS=$(DEEP_TEST_THREADS) $(PYTHON) tests/deep/run_deep_pair.py --simulate $(SIMULATE) \
	--reference $(LOWPOWER_DESIGN) --candidate $(DEEP_DESIGN)
# Runs of the 1.2L bench whose streams stay within 16 frames of each other and within the 1.2L time-out;
# smoke, cases, queue and frames send frames short enough to fill a 16-slot ring
DEEP_PAIR_OUTSIDE  = smoke cases queue errors outage frames
DEEP_MUTANTS       = $(DEEP_FUNCTION_DIR)/mutants
deep_mutant_rtl    = $(patsubst $(DEEP_SRC)/rtl/%,$(DEEP_MUTANTS)/$(1)/%,$(DEEP_RTL))

.PHONY: deep-locked-bench-diff deep-mutant-copies deep-side-by-side deep-side-by-side-probe

# The locked bench of 1.2L, without the run that the frame control repair added, on the 1.3 RTL, which only the
# streams-ahead case and the ID reads may fail
deep-locked-bench-diff: $(LOWPOWER_BASE_DESIGN) $(DEEP_DESIGN)
	@echo "== locked 1.2L bench on the 1.3 RTL"
	@$(DEEP_BENCH) --bench-design $(LOWPOWER_BASE_DESIGN) --rtl $(DEEP_RTL) --out $(DEEP_FUNCTION_DIR)/locked \
		--title 'locked bench on 1.3' \
		--fail 'errors=^stream [0-2] has 0 words waiting with a full ring, expected the [0-9]+ of the 17th frame$$' \
		--fail 'config= 00000103\b.*, expected 00000102$$'

# The 1.3 bench must fail on a time-out one cycle short and on rings that stop at 16 frames
deep-mutant-copies: $(DEEP_DESIGN)
	@echo "== 1.3 bench on a copy with the time-out at 6143 cycles"
	@$(PYTHON) tests/deep/mutate_copy.py timeout-6143 $(DEEP_MUTANTS)/timeout-6143 $(DEEP_RTL)
	@$(DEEP_BENCH) --bench-design $(DEEP_DESIGN) --rtl $(call deep_mutant_rtl,timeout-6143) \
		--out $(DEEP_MUTANTS)/timeout-6143_runs --tests outage --title 'time-out 6143' \
		--fail 'outage=^first drop after stream loss came 6150 cycles after the orphan frame closed, expected 6151$$'
	@echo "== 1.3 bench on a copy with rings that stop at 16 frames"
	@$(PYTHON) tests/deep/mutate_copy.py rings-16 $(DEEP_MUTANTS)/rings-16 $(DEEP_RTL)
	@$(DEEP_BENCH) --bench-design $(DEEP_DESIGN) --rtl $(call deep_mutant_rtl,rings-16) \
		--out $(DEEP_MUTANTS)/rings-16_runs --tests errors --title 'rings of 16' \
		--fail 'errors=^stream [0-2] (holds [0-9]+ words back before its ring is full|has [0-9]+ words waiting with a full ring, expected the [0-9]+ of the 33rd frame)$$'

# Every output in every cycle, ID reads aside, on the bench runs and on random streams within the bounds
deep-side-by-side: $(LOWPOWER_DESIGN) $(DEEP_DESIGN)
	@echo "== 1.2L and 1.3 side by side, testbench runs"
	@$(DEEP_PAIR) bench --out $(DEEP_FUNCTION_DIR)/side_by_side/bench --outside $(DEEP_PAIR_OUTSIDE) \
		--outside-fail 'SIDE BY SIDE FAIL.*port (cluster0|cluster1|track)_ready: 1\.2L 1.h0, 1\.3 1.h1$$'
	@echo "== 1.2L and 1.3 side by side, random streams"
	@$(DEEP_PAIR) random --out $(DEEP_FUNCTION_DIR)/side_by_side/random --seeds $(DEEP_PAIR_SEEDS)

# The comparison must stop on a decision word inverted in one cycle and on an ID read compared, and the
# stimulus check on limits raised past its bounds
deep-side-by-side-probe: $(LOWPOWER_DESIGN) $(DEEP_DESIGN)
	@echo "== 1.2L and 1.3 side-by-side probes"
	@$(DEEP_PAIR) bench --out $(DEEP_FUNCTION_DIR)/probes/flip_bench --fault flip-decision --tests workload \
		--expect-fail 'SIDE BY SIDE FAIL.*port merger_decision:'
	@$(DEEP_PAIR) random --out $(DEEP_FUNCTION_DIR)/probes/flip_random --fault flip-decision --seeds 1 \
		--expect-fail 'SIDE BY SIDE FAIL.*port merger_decision:'
	@$(DEEP_PAIR) bench --out $(DEEP_FUNCTION_DIR)/probes/id_bench --plusargs +compare_id --tests config \
		--expect-fail 'SIDE BY SIDE FAIL.*port ahb_hrdata: 1\.2L 32.h102, 1\.3 32.h103 in the data phase of an ID read$$'
	@$(DEEP_PAIR) random --out $(DEEP_FUNCTION_DIR)/probes/id_random --plusargs +compare_id --seeds 1 \
		--expect-fail 'SIDE BY SIDE FAIL.*port ahb_hrdata: 1\.2L 32.h102, 1\.3 32.h103 in the data phase of an ID read$$'
	@$(DEEP_PAIR) random --out $(DEEP_FUNCTION_DIR)/probes/ahead_random --plusargs +ahead_limit=24 --seeds 1 \
		--expect-fail 'RANDOM FAIL seed 1: stimulus out of bounds.*frames ahead of the decision words \(bound 14\)'
	@$(DEEP_PAIR) random --out $(DEEP_FUNCTION_DIR)/probes/behind_random \
		--plusargs +pause_shortest=3500 +pause_longest=3500 --seeds 1 \
		--expect-fail 'RANDOM FAIL seed 1: stimulus out of bounds.*cycles behind another \(bound 3000\)'
