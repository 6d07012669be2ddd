# Release 1.4 against 1.2L

FAST_FUNCTION_DIR  = $(FAST_DIR)/function
FAST_TEST_THREADS ?= 4
FAST_PAIR_SEEDS   ?= $(shell seq 1 60)
FAST_CORE_PERIOD   = 7.128
FAST_BENCH         = THREADS=$(FAST_TEST_THREADS) $(PYTHON) tests/fast/run_bench.py --simulate $(SIMULATE)
FAST_PAIR          = THREADS=$(FAST_TEST_THREADS) $(PYTHON) tests/fast/run_fast_pair.py --simulate $(SIMULATE) \
	--candidate $(FAST_DESIGN) --period $(FAST_CORE_PERIOD)
# Runs of the 1.2L bench that reach the 1.2L time-out. In outage the 1.2L time-out frees a slot of the
# running streams' rings 512 cycles before 1.4 does, so 1.4 holds ready low where 1.2L does not. In
# frames the stream-loss cases drop frames 512 cycles apart, so the decision words part first.
FAST_PAIR_OUTSIDE  = outage frames
FAST_MUTANTS       = $(FAST_FUNCTION_DIR)/mutants
FAST_TIMEOUT_COPY  = $(FAST_FUNCTION_DIR)/reference_3584
fast_mutant_rtl    = $(patsubst $(FAST_SRC)/rtl/%,$(FAST_MUTANTS)/$(1)/%,$(FAST_RTL))

.PHONY: fast-locked-bench-diff fast-mutant-copies fast-side-by-side fast-side-by-side-probe fast-ci

# The locked bench of 1.2L, without the run that the frame control repair added, on the 1.4 RTL, which only the
# ID reads may fail
fast-locked-bench-diff: $(LOWPOWER_BASE_DESIGN) $(FAST_DESIGN)
	@echo "== locked 1.2L bench on the 1.4 RTL"
	@$(FAST_BENCH) --bench-design $(LOWPOWER_BASE_DESIGN) --rtl $(FAST_RTL) --out $(FAST_FUNCTION_DIR)/locked \
		--title 'locked bench on 1.4' \
		--fail 'config= 00000104\b.*, expected 00000102$$'

# The 1.4 bench passes on the 1.4 RTL and fails on a time-out one cycle off either way and on the 1.2L ID
fast-mutant-copies: $(FAST_DESIGN)
	@echo "== 1.4 bench on the 1.4 RTL"
	@$(FAST_BENCH) --bench-design $(FAST_DESIGN) --rtl $(FAST_RTL) --out $(FAST_FUNCTION_DIR)/own \
		--title '1.4 bench on 1.4'
	@echo "== 1.4 bench on a copy with the time-out at 3583 cycles"
	@$(PYTHON) tests/fast/mutate_copy.py timeout-3583 $(FAST_MUTANTS)/timeout-3583 $(FAST_RTL)
	@$(FAST_BENCH) --bench-design $(FAST_DESIGN) --rtl $(call fast_mutant_rtl,timeout-3583) \
		--out $(FAST_MUTANTS)/timeout-3583_runs --tests outage --title 'time-out 3583' \
		--fail 'outage=^first drop after stream loss came 3590 cycles after the orphan frame closed, expected 3591$$'
	@echo "== 1.4 bench on a copy with the time-out at 3585 cycles"
	@$(PYTHON) tests/fast/mutate_copy.py timeout-3585 $(FAST_MUTANTS)/timeout-3585 $(FAST_RTL)
	@$(FAST_BENCH) --bench-design $(FAST_DESIGN) --rtl $(call fast_mutant_rtl,timeout-3585) \
		--out $(FAST_MUTANTS)/timeout-3585_runs --tests outage --title 'time-out 3585' \
		--fail 'outage=^first drop after stream loss came 3592 cycles after the orphan frame closed, expected 3591$$'
	@echo "== 1.4 bench on a copy with the ID of 1.2L"
	@$(PYTHON) tests/fast/mutate_copy.py id-0102 $(FAST_MUTANTS)/id-0102 $(FAST_RTL)
	@$(FAST_BENCH) --bench-design $(FAST_DESIGN) --rtl $(call fast_mutant_rtl,id-0102) \
		--out $(FAST_MUTANTS)/id-0102_runs --tests config --title 'ID 0x0000_0102' \
		--fail 'config= 00000102\b.*, expected 00000104$$'

# Every output in every cycle at the 1.4 clock, ID reads aside, on the bench runs and on random streams
# within the bound. The outage run must part at a ready of the running streams, and match in full
# against a 1.2L copy whose time-out is that of 1.4.
fast-side-by-side: $(LOWPOWER_DESIGN) $(FAST_DESIGN)
	@echo "== 1.2L and 1.4 side by side, testbench runs"
	@$(FAST_PAIR) bench --reference $(LOWPOWER_DESIGN) --out $(FAST_FUNCTION_DIR)/side_by_side/bench \
		--outside $(FAST_PAIR_OUTSIDE) \
		--outside-fail 'SIDE BY SIDE FAIL.*port ((cluster0|track)_ready: 1\.2L 1.h1, 1\.4 1.h0|merger_decision: 1\.2L 16.h[0-9a-f]+, 1\.4 16.h[0-9a-f]+)$$'
	@echo "== 1.2L with the 1.4 time-out and 1.4 side by side, outage run"
	@$(PYTHON) tests/fast/timeout_copy.py $(LOWPOWER_DESIGN) 3584 $(FAST_TIMEOUT_COPY)
	@$(FAST_PAIR) bench --reference $(FAST_TIMEOUT_COPY)/design.json --out $(FAST_FUNCTION_DIR)/side_by_side/outage_3584 \
		--tests $(FAST_PAIR_OUTSIDE)
	@echo "== 1.2L and 1.4 side by side, random streams"
	@$(FAST_PAIR) random --reference $(LOWPOWER_DESIGN) --out $(FAST_FUNCTION_DIR)/side_by_side/random \
		--seeds $(FAST_PAIR_SEEDS)

# The comparison must stop on a decision word inverted in one cycle and on an ID read compared, the
# stimulus check on a pause past its bound and on rings that never fill, and the runner on a run at
# another clock period
fast-side-by-side-probe: $(LOWPOWER_DESIGN) $(FAST_DESIGN)
	@echo "== 1.2L and 1.4 side-by-side probes"
	@$(FAST_PAIR) bench --reference $(LOWPOWER_DESIGN) --out $(FAST_FUNCTION_DIR)/probes/flip_bench \
		--fault flip-decision --tests workload --expect-fail 'SIDE BY SIDE FAIL.*port merger_decision:'
	@$(FAST_PAIR) random --reference $(LOWPOWER_DESIGN) --out $(FAST_FUNCTION_DIR)/probes/flip_random \
		--fault flip-decision --seeds 1 --expect-fail 'SIDE BY SIDE FAIL.*port merger_decision:'
	@$(FAST_PAIR) bench --reference $(LOWPOWER_DESIGN) --out $(FAST_FUNCTION_DIR)/probes/id_bench \
		--plusargs +compare_id --tests config \
		--expect-fail 'SIDE BY SIDE FAIL.*port ahb_hrdata: 1\.2L 32.h102, 1\.4 32.h104 in the data phase of an ID read$$'
	@$(FAST_PAIR) random --reference $(LOWPOWER_DESIGN) --out $(FAST_FUNCTION_DIR)/probes/id_random \
		--plusargs +compare_id --seeds 1 \
		--expect-fail 'SIDE BY SIDE FAIL.*port ahb_hrdata: 1\.2L 32.h102, 1\.4 32.h104 in the data phase of an ID read$$'
	@$(FAST_PAIR) random --reference $(LOWPOWER_DESIGN) --out $(FAST_FUNCTION_DIR)/probes/behind_random \
		--plusargs +pause_shortest=3500 +pause_longest=3500 --seeds 1 \
		--expect-fail 'RANDOM FAIL seed 1: stimulus out of bounds.*cycles behind another \(bound 3000\)'
	@$(FAST_PAIR) random --reference $(LOWPOWER_DESIGN) --out $(FAST_FUNCTION_DIR)/probes/rings_random \
		--plusargs +ahead_limit=4 --seeds 1 --expect-fail 'RANDOM FAIL seed 1: no ring of 1\.2L held 16 closed frames'
	@probe=$(FAST_FUNCTION_DIR)/probes/period_random; mkdir -p $$probe; \
	if $(FAST_PAIR) random --reference $(LOWPOWER_DESIGN) --out $$probe --plusargs +period_ns=8.317 --seeds 1 \
		> $$probe.log 2>&1; then echo "FAIL a random run at 8.317 ns passed as one at $(FAST_CORE_PERIOD) ns"; exit 1; fi; \
	grep -q '^FAIL random seed 1 .*: no line that shows the core clock at $(FAST_CORE_PERIOD) ns$$' $$probe.log \
		|| { echo "FAIL a random run at 8.317 ns failed otherwise:"; tail -3 $$probe.log; exit 1; }; \
	echo "PASS random seed 1 probe: a run at 8.317 ns fails, no line shows the core clock at $(FAST_CORE_PERIOD) ns"

# What CI runs of the 1.4 proof of function
fast-ci:
	@$(MAKE) --no-print-directory fast-locked-bench-diff
	@$(MAKE) --no-print-directory fast-mutant-copies
	@$(MAKE) --no-print-directory fast-side-by-side
	@$(MAKE) --no-print-directory fast-side-by-side-probe

ci: fast-ci
