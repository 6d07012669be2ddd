# Test and sign-off targets

SIGNOFF        ?= signoff
SIGNOFF_CONFIG  = signoff/$(TOP).toml
SIGNOFF_OUT     = build/signoff
PYTHON         ?= python3
SIGNOFF_FLAGS  ?=

.PHONY: ci model-test signoff-checks signoff-early signoff own-checks

# Run what CI runs
ci: model-test check-feed-points signoff-checks ci-flow check-scan check-xprop signoff-early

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

# Run the project's own checks on the routed design
own-checks: check-scan check-xprop check-bitslice check-floorplan

# Build everything and run the whole sign-off
signoff: ci-flow layout own-checks
	@echo "== sign-off"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)
