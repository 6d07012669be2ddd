# Release 1.2: the ID register as a metal-only change of the routed 1.1 layout

METAL_DIR       = build/metal
METAL_SRC       = $(METAL_DIR)/src
METAL_BUILD     = $(METAL_DIR)/$(TOP)
METAL_PATCHES   = $(ECO_PATCH) eco/id_register.patch
METAL_EDIT_LIST = eco/id_register.edits
METAL_DESIGN    = $(METAL_DIR)/design.json
METAL_CONFIG    = signoff/$(TOP)_metal.toml
METAL_FROZEN    = signoff/$(TOP)_metal.frozen.toml
METAL_SIGNOFF   = $(SIGNOFF_OUT)/$(TOP)_metal
# The routed 1.1 layout that the change starts from, as the 1.1 record run gave it
METAL_START_SHA = 0d968513574af83b68c8eef0e902c346b7e2b518d25a59d8928f310923fe1838

METAL_SYNTH     = $(METAL_BUILD)/synth/$(TOP).v
METAL_BASE      = $(METAL_BUILD)/edits/base.def
METAL_PLAN      = $(METAL_BUILD)/edits/plan.json
METAL_FINAL     = $(METAL_BUILD)/final
METAL_DEF       = $(METAL_FINAL)/$(TOP).def
METAL_GDS       = $(METAL_FINAL)/$(TOP).gds
METAL_NETLIST   = $(METAL_FINAL)/$(TOP).v
METAL_PICTURE   = $(METAL_FINAL)/$(TOP).png
METAL_REPORTS   = $(METAL_BUILD)/reports
METAL_CHAINS    = $(METAL_BUILD)/scan_chains.txt
METAL_RTL       = $(METAL_SRC)/rtl/vs_pkg.sv $(filter-out $(METAL_SRC)/rtl/vs_pkg.sv,$(patsubst %,$(METAL_SRC)/%,$(sort $(wildcard rtl/*.sv))))
KIT_LEFS        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

.PHONY: metal-sources metal-synth metal-start metal-layout metal-gds metal-picture metal-frozen \
	check-metal-frozen metal-model-test metal-signoff-checks metal-checks metal-signoff metal

# Sources with both patches, and the design file that points into them
METAL_SOURCE_INPUTS = $(METAL_PATCHES) eco/prepare_sources.py design.json \
	$(shell find rtl tb model tests doc -type f -not -path '*/__pycache__/*' | sort)
$(eval $(call stamp,metal_sources,$(METAL_SOURCE_INPUTS),true))

$(METAL_DESIGN): $(BUILD_DIR)/stamps/metal_sources.hash
	@echo "== patched sources 1.2"
	@$(PYTHON) eco/prepare_sources.py $(METAL_PATCHES) $(METAL_SRC) $@

metal-sources: $(METAL_DESIGN)

# Synthesis of the 1.2 RTL, which the equivalence check of the layout compares with
metal-synth: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(METAL_BUILD) RTL_FILES="$(METAL_RTL)"

# The start must be the 1.1 layout of the record run
metal-start: $(ECO_DEF)
	@echo "== start of the metal change"
	@sum=$$(sha256sum $(ECO_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(METAL_START_SHA)" ]; then \
		echo "FAIL $(ECO_DEF) is not the 1.1 layout (sha256 $$sum)"; exit 1; fi; \
	echo "PASS $(ECO_DEF) is the 1.1 layout (sha256 $$sum)"

# New connections, and the old wires that led to the pins they take away
$(eval $(call stamp,metal_base,$(ECO_DEF) $(METAL_EDIT_LIST) eco/metal_base.py,true))

$(METAL_BASE) $(METAL_PLAN) &: $(BUILD_DIR)/stamps/metal_base.hash
	@echo "== connections of the metal change"
	@mkdir -p $(dir $(METAL_BASE)) $(METAL_REPORTS)
	@$(PYTHON) eco/metal_base.py --def $(ECO_DEF) --lef $(KIT_LEFS) --edits $(METAL_EDIT_LIST) \
		--out-def $(METAL_BASE) --plan $(METAL_PLAN) --plan-tcl $(METAL_BUILD)/edits/plan.tcl \
		> $(METAL_REPORTS)/metal_base.log 2>&1 || { tail -20 $(METAL_REPORTS)/metal_base.log; exit 1; }
	@grep -E '^Metal: (layers|[0-9]+ pins|shapes)' $(METAL_REPORTS)/metal_base.log

# Routing of the changed nets on the 1.1 database, with every cell locked
$(eval $(call stamp,metal_layout,$(METAL_BASE) eco/run_metal.tcl $(LATE_INPUTS),$(PNR) -version))

$(METAL_DEF) $(METAL_NETLIST) &: $(BUILD_DIR)/stamps/metal_layout.hash
	@echo "== metal change 1.2"
	@mkdir -p $(METAL_REPORTS)
	@cp $(BUILD_DIR)/bitslice_sites.txt $(METAL_BUILD)/bitslice_sites.txt
	@cp $(ECO_CHAINS) $(METAL_CHAINS)
	@start=$$(date +%s); \
	BUILD_DIR=$(METAL_BUILD) METAL_BASE_DEF=$(METAL_BASE) \
		$(PNR_RUN) eco/run_metal.tcl > $(METAL_REPORTS)/metal.log 2>&1 || { tail -30 $(METAL_REPORTS)/metal.log; exit 1; }; \
	echo "metal $$(( $$(date +%s) - start )) s" > $(METAL_REPORTS)/metal.time
	@grep -E '^(Metal|Timing)' $(METAL_REPORTS)/metal.log || true

metal-layout: metal-start metal-synth $(METAL_BASE) $(METAL_DEF)

# GDS and picture, with the spares that the change uses marked
$(METAL_GDS): $(METAL_DEF) flow/merge_gds.py
	@echo "== GDS 1.2"
	@sram_masters=$$(tclsh <<< 'source flow/settings.tcl; puts $$sram_masters'); \
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(METAL_DEF) -rd gds_file_out=$@ \
		-rd "sram_masters=$$(echo $$sram_masters)" > $(METAL_REPORTS)/gds.log 2>&1 || { tail -20 $(METAL_REPORTS)/gds.log; exit 1; }
	@grep -E '^GDS: wrote' $(METAL_REPORTS)/gds.log

$(METAL_PICTURE): $(METAL_DEF) eco/metal_picture.tcl $(METAL_EDIT_LIST)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(METAL_BUILD) METAL_EDITS=$(METAL_EDIT_LIST) \
		$(OPENROAD) -no_init -no_splash -exit eco/metal_picture.tcl > $(METAL_REPORTS)/picture.log 2>&1 \
		|| { tail -20 $(METAL_REPORTS)/picture.log; exit 1; }
	@echo "Picture in $@"

metal-gds: metal-layout $(METAL_GDS)
metal-picture: metal-layout $(METAL_PICTURE)

# Frozen table: the mask layers that the change leaves alone, from the two layouts
metal-frozen: $(METAL_DEF)
	$(PYTHON) eco/metal_frozen.py --start $(ECO_DEF) --final $(METAL_DEF) --lef $(KIT_LEFS) \
		--edits $(METAL_EDIT_LIST) --out $(METAL_FROZEN)

check-metal-frozen: $(METAL_DEF)
	@echo "== frozen table 1.2"
	@$(PYTHON) eco/metal_frozen.py --start $(ECO_DEF) --final $(METAL_DEF) --lef $(KIT_LEFS) \
		--edits $(METAL_EDIT_LIST) --out $(METAL_BUILD)/frozen.toml | tee $(METAL_REPORTS)/metal_frozen.log
	@diff -u $(METAL_FROZEN) $(METAL_BUILD)/frozen.toml > /dev/null || \
		{ echo "FAIL $(METAL_FROZEN) differs from the layouts: run make metal-frozen"; exit 1; }
	@echo "PASS $(METAL_FROZEN) follows the layouts"

# Tests and sign-off of the 1.2 sources
metal-model-test: $(METAL_DESIGN)
	@echo "== model tests, 1.2"
	cd $(METAL_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

metal-signoff-checks: $(METAL_DESIGN)
	@echo "== sign-off of the 1.2 sources"
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/metal_sources

# The project's own checks on the 1.2 netlist and layout, run directly as for 1.1
metal-checks: metal-layout
	@echo "== scan shift check, 1.2"
	@tests/scan/check_scan.sh $(METAL_NETLIST) $(METAL_CHAINS) $(METAL_BUILD)/checks/scan 2>&1 | tee $(METAL_REPORTS)/check_scan.log; \
		exit $${PIPESTATUS[0]}
	@echo "== reset X-propagation check, 1.2"
	@RTL_FILES="$(METAL_RTL)" tests/xprop/check_xprop.sh $(METAL_NETLIST) $(METAL_BUILD)/checks/xprop 2>&1 \
		| tee $(METAL_REPORTS)/check_xprop.log; exit $${PIPESTATUS[0]}
	@echo "== floorplan checks, scan items, 1.2"
	@BUILD_DIR=$(METAL_BUILD) CHECK_DEF=$(METAL_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_ITEMS=scan \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(METAL_REPORTS)/check_floorplan.log \
		| grep -E '^(PASS|FAIL|Floorplan|Items|Excluded)'; exit $${PIPESTATUS[0]}
	@echo "== bit-slice check, 1.2"
	@BUILD_DIR=$(METAL_BUILD) $(OPENROAD) -no_init -no_splash -exit scripts/check_bitslice.tcl 2>&1 \
		| tee $(METAL_REPORTS)/check_bitslice.log | grep -E '^(PASS|FAIL|MISS|Bit slice)'; exit $${PIPESTATUS[0]}
	@for corner in $(CLOCK_CORNERS); do \
		echo "== merger path $$corner, 1.2"; \
		BUILD_DIR=$(METAL_BUILD) MERGER_CORNER=$$corner MERGER_REPORT=$(METAL_REPORTS)/merger_path_$$corner.rpt \
			$(PNR_RUN) scripts/merger_path.tcl > $(METAL_REPORTS)/merger_path_$$corner.log 2>&1 \
			|| { tail -20 $(METAL_REPORTS)/merger_path_$$corner.log; exit 1; }; \
		grep -E '^(Merger path|PASS|FAIL)' $(METAL_REPORTS)/merger_path_$$corner.log; \
		echo "== clock latency $$corner, 1.2"; \
		BUILD_DIR=$(METAL_BUILD) CLOCK_CORNER=$$corner CLOCK_REPORT=$(METAL_REPORTS)/clock_latency_$$corner.rpt \
			$(PNR_RUN) scripts/clock_latency.tcl > $(METAL_REPORTS)/clock_latency_$$corner.log 2>&1 \
			|| { tail -20 $(METAL_REPORTS)/clock_latency_$$corner.log; exit 1; }; \
		grep -E '^Clock latency' $(METAL_REPORTS)/clock_latency_$$corner.log; \
	done
	@$(MAKE) --no-print-directory check-metal-frozen

# The stricter antenna deck and the lane latency checker, on 1.1 and on 1.2
.PHONY: eco-antenna-strict metal-antenna-strict eco-lane-latency metal-lane-latency
eco-antenna-strict: $(ECO_GDS)
	@$(MAKE) --no-print-directory antenna-strict-run ANTENNA_GDS=$(ECO_GDS) ANTENNA_DIR=$(ECO_BUILD)/antenna

metal-antenna-strict: $(METAL_GDS)
	@$(MAKE) --no-print-directory antenna-strict-run ANTENNA_GDS=$(METAL_GDS) ANTENNA_DIR=$(METAL_BUILD)/antenna

eco-lane-latency: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory lane-latency LANE_ROOT=$(ECO_SRC) LANE_REPORTS=$(ECO_REPORTS)

metal-lane-latency: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory lane-latency LANE_ROOT=$(METAL_SRC) LANE_REPORTS=$(METAL_REPORTS)

METAL_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

metal-signoff: metal-layout $(METAL_GDS) $(METAL_PICTURE)
	@echo "== sign-off 1.2"
	$(SIGNOFF) run $(METAL_CONFIG) $(METAL_SIGNOFF_FLAGS) --out $(METAL_SIGNOFF)
	@$(MAKE) --no-print-directory metal-check-views

metal: metal-signoff metal-checks

include eco/metal_views.mk
