# Release 1.2L against 1.2, without the frame control repair

SIDE_BY_SIDE_DIR      = build/lowpower/side_by_side
SIDE_BY_SIDE_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10
SIDE_BY_SIDE_THREADS ?= 4
# Design file of the second copy; the 1.2 one gives a run of 1.2 against itself
SIDE_BY_SIDE_LOW     ?= $(LOWPOWER_BASE_DESIGN)
SIDE_BY_SIDE          = THREADS=$(SIDE_BY_SIDE_THREADS) $(PYTHON) tests/lowpower/run_pair.py \
	--reference $(METAL_DESIGN) --simulate $(SIMULATE)
RTL_EQUIVALENCE_RUN    ?= tools/rtl_equiv.sh
RTL_EQUIVALENCE_BUDGET ?= 1500

.PHONY: lowpower-side-by-side lowpower-side-by-side-probe lowpower-counter-wrap lowpower-counter-wrap-probe \
	lowpower-rtl-equiv lowpower-rtl-equiv-probe

# Every testbench run and the random streams, with every output compared in every cycle
lowpower-side-by-side: $(METAL_DESIGN) $(SIDE_BY_SIDE_LOW)
	@echo "== 1.2 and 1.2L side by side, testbench runs"
	@$(SIDE_BY_SIDE) bench --low-power $(SIDE_BY_SIDE_LOW) --out $(SIDE_BY_SIDE_DIR)/bench
	@echo "== 1.2 and 1.2L side by side, random streams"
	@$(SIDE_BY_SIDE) random --low-power $(SIDE_BY_SIDE_LOW) --out $(SIDE_BY_SIDE_DIR)/random --seeds $(SIDE_BY_SIDE_SEEDS)

# The comparison must stop on a decision word inverted in one cycle, and on a queue pointer whose clock never opens
lowpower-side-by-side-probe: $(METAL_DESIGN) $(SIDE_BY_SIDE_LOW)
	@echo "== side-by-side probes"
	@$(SIDE_BY_SIDE) bench --low-power $(SIDE_BY_SIDE_LOW) --out $(SIDE_BY_SIDE_DIR)/probe_flip_bench \
		--fault flip-decision --tests smoke --expect-fail 'SIDE BY SIDE FAIL.*port merger_decision:'
	@$(SIDE_BY_SIDE) random --low-power $(SIDE_BY_SIDE_LOW) --out $(SIDE_BY_SIDE_DIR)/probe_flip_random \
		--fault flip-decision --seeds 1 --expect-fail 'SIDE BY SIDE FAIL.*port merger_decision:'
	@$(SIDE_BY_SIDE) bench --low-power $(SIDE_BY_SIDE_LOW) --out $(SIDE_BY_SIDE_DIR)/probe_queue_bench \
		--fault queue-write-gate --tests smoke --expect-fail 'SIDE BY SIDE FAIL'
	@$(SIDE_BY_SIDE) random --low-power $(SIDE_BY_SIDE_LOW) --out $(SIDE_BY_SIDE_DIR)/probe_queue_random \
		--fault queue-write-gate --seeds 1 --expect-fail 'SIDE BY SIDE FAIL'

# Each event counter preset a few events short of 2^16, so that its low half wraps during the run
lowpower-counter-wrap: $(METAL_DESIGN) $(SIDE_BY_SIDE_LOW)
	@echo "== counter wrap, 1.2 and 1.2L"
	@$(SIDE_BY_SIDE) wrap --low-power $(SIDE_BY_SIDE_LOW) --out $(SIDE_BY_SIDE_DIR)/wrap

# High halves clocked by the event instead of the carry: against 1.2, and on both sides so that only
# the expected values can catch it
lowpower-counter-wrap-probe: $(METAL_DESIGN) $(SIDE_BY_SIDE_LOW)
	@echo "== counter wrap probes"
	@$(SIDE_BY_SIDE) wrap --low-power $(SIDE_BY_SIDE_LOW) --out $(SIDE_BY_SIDE_DIR)/probe_wrap \
		--fault counter-event-gate --expect-fail 'SIDE BY SIDE FAIL.*port ahb_hrdata:|WRAP FAIL [a-z ]+, [A-Z]+:'
	@$(SIDE_BY_SIDE) wrap --reference $(SIDE_BY_SIDE_LOW) --low-power $(SIDE_BY_SIDE_LOW) \
		--out $(SIDE_BY_SIDE_DIR)/probe_wrap_both --fault counter-event-gate --fault-both \
		--expect-fail 'WRAP FAIL [a-z ]+, [A-Z]+:'

# Equivalence of a synthesized candidate with a reference RTL, into a folder of its own
define rtl_equivalence
	@mkdir -p $(SIDE_BY_SIDE_DIR)
	@status=0; \
	REFERENCE_RTL="$(1)" CANDIDATE_RTL="$(2)" THREADS=$(SIDE_BY_SIDE_THREADS) \
		$(RTL_EQUIVALENCE_RUN) $(SIDE_BY_SIDE_DIR)/$(3) $(RTL_EQUIVALENCE_BUDGET) > $(SIDE_BY_SIDE_DIR)/$(3).log 2>&1 \
		|| status=$$?; \
	tail -2 $(SIDE_BY_SIDE_DIR)/$(3).log; \
	echo "$$status" > $(SIDE_BY_SIDE_DIR)/$(3).status
endef

# Only a proof passes, and an undecided run exits with 2
define equivalence_verdict
	@case $$(cat $(SIDE_BY_SIDE_DIR)/$(1).status) in \
		0) echo "PASS $(2), under the assumptions of the line above" ;; \
		1) echo "FAIL $(2): a difference was found"; exit 1 ;; \
		2) echo "UNDECIDED $(2): no proof within $(RTL_EQUIVALENCE_BUDGET) s"; exit 2 ;; \
		*) echo "FAIL $(2): the run did not finish"; exit 1 ;; \
	esac
endef

# The synthesized 1.2L equals its own RTL, and without the frame control repair the 1.2 RTL, at every output
lowpower-rtl-equiv: $(METAL_DESIGN) $(LOWPOWER_DESIGN) $(LOWPOWER_BASE_DESIGN)
	@echo "== synthesized 1.2L against the 1.2L RTL"
	$(call rtl_equivalence,$(LOWPOWER_RTL),$(LOWPOWER_RTL),equiv_own)
	$(call equivalence_verdict,equiv_own,synthesized 1.2L equals the 1.2L RTL)
	@echo "== synthesized 1.2L without the frame control repair against the 1.2 RTL"
	$(call rtl_equivalence,$(METAL_RTL),$(LOWPOWER_BASE_RTL),equiv)
	$(call equivalence_verdict,equiv,synthesized 1.2L without the frame control repair equals the 1.2 RTL)

# A queue write pointer whose clock never opens must be found different
EQUIVALENCE_PROBE_RTL = $(SIDE_BY_SIDE_DIR)/equiv_probe_rtl

lowpower-rtl-equiv-probe: $(METAL_DESIGN) $(LOWPOWER_BASE_DESIGN)
	@echo "== equivalence probe"
	@rm -rf $(EQUIVALENCE_PROBE_RTL) && mkdir -p $(EQUIVALENCE_PROBE_RTL)
	@cp $(LOWPOWER_BASE_RTL) $(EQUIVALENCE_PROBE_RTL)/
	@$(PYTHON) tests/lowpower/break_copy.py queue-write-gate $(EQUIVALENCE_PROBE_RTL) ''
	$(call rtl_equivalence,$(METAL_RTL),$(patsubst $(LOWPOWER_BASE_SRC)/rtl/%,$(EQUIVALENCE_PROBE_RTL)/%,$(LOWPOWER_BASE_RTL)),equiv_probe)
	@if [ "$$(cat $(SIDE_BY_SIDE_DIR)/equiv_probe.status)" = 1 ]; then \
		echo "PASS equivalence probe: the broken copy was found different"; \
	else \
		echo "FAIL equivalence probe: the broken copy was not found different"; exit 1; \
	fi
