# Test and sign-off targets

SIGNOFF        ?= signoff
SIGNOFF_CONFIG  = signoff/$(TOP).toml
SIGNOFF_OUT     = build/signoff
PYTHON         ?= python3
SIGNOFF_FLAGS  ?=

.PHONY: ci model-test signoff-checks signoff-early signoff own-checks lane-latency path-classes

# Run what CI runs, for 1.0 and for the sources of the 1.1 and 1.2 changes
ci: model-test check-feed-points signoff-checks lane-latency ci-flow check-scan check-xprop signoff-early \
	eco-model-test eco-signoff-checks metal-model-test metal-signoff-checks

# Check the reference model
model-test:
	@echo "== model tests"
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Judge the sources: lock, design.json, bench, coverage and mutants
signoff-checks:
	@echo "== sign-off of the sources"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/sources

# Judge the placed design's constraints before routing
signoff-early: $(PLACE_DEF)
	@echo "== early sign-off of the placed design"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

# Measure the lane's pair-to-candidate latency in the sustained-frame and queue runs
# The sign-off bench runs without the checker that this needs, so the simulator runs them here.
# LANE_ROOT names a patched copy of the sources to measure a later release.
LANE_LATENCY_RUNS = workload queue
LANE_ROOT ?= .
LANE_REPORTS ?= $(REPORTS)

lane-latency:
	@echo "== lane latency, sources in $(LANE_ROOT)"
	@mkdir -p $(LANE_REPORTS)
	@for test in $(LANE_LATENCY_RUNS); do \
		(cd $(LANE_ROOT) && $(CURDIR)/$(SIMULATE) tb/bench.f vertex_selector_tb +test=$$test +case_root=tests/cases) \
			> $(LANE_REPORTS)/lane_latency_$$test.log 2>&1; \
		status=$$?; \
		grep -h 'BENCH lane latency:' $(LANE_REPORTS)/lane_latency_$$test.log | sed "s/^/$$test: /"; \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(LANE_REPORTS)/lane_latency_$$test.log \
			|| ! grep -q 'BENCH lane latency:' $(LANE_REPORTS)/lane_latency_$$test.log; then \
			tail -5 $(LANE_REPORTS)/lane_latency_$$test.log; exit 1; \
		fi; \
	done

# Run the project's own checks on the routed design
own-checks: check-scan check-xprop check-bitslice check-floorplan

# Build everything and run the whole sign-off, of 1.0, then of the 1.1 change on it and of the 1.2 change on that,
# then of the compact variant 1.2C and of its low-power variant 1.2L, and last of 1.3 and 1.4 side by side, which
# both start from 1.2L and share no build folder
signoff: ci-flow layout own-checks
	@echo "== sign-off"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)
	@$(MAKE) --no-print-directory path-classes
	@$(MAKE) --no-print-directory check-views
	@$(MAKE) --no-print-directory eco
	@$(MAKE) --no-print-directory metal
	@$(MAKE) --no-print-directory compact
	@$(MAKE) --no-print-directory lowpower
	@mkdir -p $(SIGNOFF_OUT)
	@echo "== 1.3 and 1.4 side by side, 1.3 in $(SIGNOFF_OUT)/deep.log"
	@$(MAKE) --no-print-directory deep > $(SIGNOFF_OUT)/deep.log 2>&1 & deep=$$!; \
	$(MAKE) --no-print-directory fast FAST_BASE_BUILT=1; fast_status=$$?; \
	wait $$deep; deep_status=$$?; \
	echo "== 1.3"; cat $(SIGNOFF_OUT)/deep.log; \
	[ $$fast_status = 0 ] || echo "FAIL make fast ended with $$fast_status"; \
	[ $$deep_status = 0 ] || echo "FAIL make deep ended with $$deep_status"; \
	[ $$fast_status = 0 ] && [ $$deep_status = 0 ]

# Worst paths by class from the last sign-off run
path-classes:
	@echo "== path classes"
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/path_classes.py $(SIGNOFF_OUT)/$(TOP) > $(REPORTS)/path_classes.txt; \
	status=$$?; cat $(REPORTS)/path_classes.txt; exit $$status
