# Release 1.1: the change as a patch on a copy of the 1.0 sources, and as an ECO on the routed 1.0 layout

ECO_DIR        = build/eco
ECO_SRC        = $(ECO_DIR)/src
ECO_BUILD      = $(ECO_DIR)/$(TOP)
ECO_PATCH      = eco/e_min.patch
ECO_DESIGN     = $(ECO_DIR)/design.json
ECO_CONFIG     = signoff/$(TOP)_eco.toml
ECO_FROZEN     = signoff/$(TOP)_eco.frozen.toml
ECO_SIGNOFF    = $(SIGNOFF_OUT)/$(TOP)_eco
# The routed 1.0 layout that the change starts from, as the 1.0 record run gave it
ECO_START_SHA  = 5a615b5934a3557db032579406beeb5f6d0b614a8c678fdf3d04545f2ed11616

ECO_SYNTH      = $(ECO_BUILD)/synth/$(TOP).v
ECO_EDITS      = $(ECO_BUILD)/edits/edits.tcl
ECO_REPORT     = $(ECO_BUILD)/edits/report.json
ECO_CHAINS     = $(ECO_BUILD)/scan_chains.txt
ECO_FINAL      = $(ECO_BUILD)/final
ECO_DEF        = $(ECO_FINAL)/$(TOP).def
ECO_GDS        = $(ECO_FINAL)/$(TOP).gds
ECO_NETLIST    = $(ECO_FINAL)/$(TOP).v
ECO_PICTURE    = $(ECO_FINAL)/$(TOP).png
ECO_RTL        = $(ECO_SRC)/rtl/vs_pkg.sv $(filter-out $(ECO_SRC)/rtl/vs_pkg.sv,$(patsubst %,$(ECO_SRC)/%,$(sort $(wildcard rtl/*.sv))))
TYP_LIBERTY    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LEFS      = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef)

.PHONY: eco-sources eco-synth eco-start eco-edits eco-layout eco-gds eco-picture eco-views eco-frozen \
	check-eco-frozen eco-model-test eco-signoff-checks eco-checks eco-signoff eco

# Patched sources and the design file that points into them
ECO_SOURCE_INPUTS = $(ECO_PATCH) eco/prepare_sources.py design.json $(shell find rtl tb model tests doc -type f -not -path '*/__pycache__/*' | sort)
$(eval $(call stamp,eco_sources,$(ECO_SOURCE_INPUTS),true))

$(ECO_DESIGN): $(BUILD_DIR)/stamps/eco_sources.hash
	@echo "== patched sources"
	@$(PYTHON) eco/prepare_sources.py $(ECO_PATCH) $(ECO_SRC) $@

eco-sources: $(ECO_DESIGN)

# Synthesis of the patched RTL, with the script and settings of 1.0
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"

# The start must be the 1.0 layout of the record run
eco-start: $(FINAL_DEF)
	@echo "== start of the change"
	@sum=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO_START_SHA)" ]; then \
		echo "FAIL $(FINAL_DEF) is not the 1.0 layout (sha256 $$sum)"; exit 1; fi; \
	echo "PASS $(FINAL_DEF) is the 1.0 layout (sha256 $$sum)"

# Difference between the 1.0 netlist and the new synthesis, as edits for the layout
ECO_EDIT_INPUTS = $(FINAL_DIR)/$(TOP).v $(FINAL_DEF) $(BUILD_DIR)/scan_chains.txt eco/netlist_diff.py flow/settings.tcl
$(eval $(call stamp,eco_edits,$(ECO_EDIT_INPUTS) $(ECO_SYNTH),true))

$(ECO_EDITS) $(ECO_REPORT) $(ECO_CHAINS) &: $(BUILD_DIR)/stamps/eco_edits.hash
	@echo "== netlist difference"
	@mkdir -p $(dir $(ECO_EDITS))
	@swap=$$(tclsh <<< 'source flow/settings.tcl; puts $$scan_swap'); \
	$(PYTHON) eco/netlist_diff.py --old $(FINAL_DIR)/$(TOP).v --new $(ECO_SYNTH) --def $(FINAL_DEF) \
		--liberty $(TYP_LIBERTY) --macro-lef $(SRAM_LEFS) --chains $(BUILD_DIR)/scan_chains.txt \
		--scan-swap $$swap --tcl $(ECO_EDITS) --report $(ECO_REPORT) --chains-out $(ECO_CHAINS) \
		| tee $(dir $(ECO_EDITS))/diff.log; exit $${PIPESTATUS[0]}

eco-edits: eco-start eco-synth $(ECO_EDITS)

# The change on the routed 1.0 database, with spares, repair and routing
ECO_LAYOUT_INPUTS = $(ECO_EDITS) $(FINAL_ODB) eco/run_eco.tcl eco/spares.tcl $(LATE_INPUTS) $(BUILD_DIR)/bitslice_sites.txt
$(eval $(call stamp,eco_layout,$(ECO_LAYOUT_INPUTS),$(PNR) -version))

$(ECO_DEF) $(ECO_NETLIST) &: $(BUILD_DIR)/stamps/eco_layout.hash
	@echo "== engineering change 1.1"
	@mkdir -p $(ECO_BUILD)/reports
	@cp $(BUILD_DIR)/bitslice_sites.txt $(ECO_BUILD)/bitslice_sites.txt
	@start=$$(date +%s); \
	BUILD_DIR=$(ECO_BUILD) ECO_START=$(FINAL_ODB) ECO_EDITS=$(ECO_EDITS) \
		$(PNR_RUN) eco/run_eco.tcl > $(ECO_BUILD)/reports/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/reports/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(ECO_BUILD)/reports/eco.time
	@grep -E '^(ECO|Timing|Spares)' $(ECO_BUILD)/reports/eco.log || true
	@cat $(ECO_BUILD)/reports/eco.time

eco-layout: eco-edits $(ECO_DEF)

# GDS and picture of the changed layout
$(ECO_GDS): $(ECO_DEF) flow/merge_gds.py
	@echo "== GDS 1.1"
	@sram_masters=$$(tclsh <<< 'source flow/settings.tcl; puts $$sram_masters'); \
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_DEF) -rd gds_file_out=$@ \
		-rd "sram_masters=$$(echo $$sram_masters)" > $(ECO_BUILD)/reports/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/reports/gds.log; exit 1; }
	@grep -E '^GDS: wrote' $(ECO_BUILD)/reports/gds.log

$(ECO_PICTURE): $(ECO_DEF) eco/picture.tcl $(ECO_REPORT)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_BUILD) ECO_REPORT=$(ECO_REPORT) \
		$(OPENROAD) -no_init -no_splash -exit eco/picture.tcl > $(ECO_BUILD)/reports/picture.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/reports/picture.log; exit 1; }
	@echo "Picture in $@"

eco-gds: eco-layout $(ECO_GDS)
eco-picture: eco-layout $(ECO_PICTURE)

# Frozen-table exceptions: the 1.0 cells that the change removes, from the edit report
eco-frozen: $(ECO_REPORT)
	$(PYTHON) eco/frozen_table.py $(ECO_REPORT) $(ECO_FROZEN)

check-eco-frozen: $(ECO_REPORT)
	@echo "== frozen table"
	@$(PYTHON) eco/frozen_table.py $(ECO_REPORT) $(ECO_BUILD)/frozen.toml
	@diff -u $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml > /dev/null || \
		{ echo "FAIL $(ECO_FROZEN) differs from the edit report: run make eco-frozen"; exit 1; }
	@echo "PASS $(ECO_FROZEN) follows the edit report"

# Tests and sign-off of the patched sources
eco-model-test: $(ECO_DESIGN)
	@echo "== model tests, 1.1"
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

eco-signoff-checks: $(ECO_DESIGN)
	@echo "== sign-off of the 1.1 sources"
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco_sources

# The project's own checks on the changed netlist and layout
# The scripts run here directly, because the stage rules of the 1.0 flow would rebuild 1.0 in the ECO's folder.
ECO_REPORTS = $(ECO_BUILD)/reports

# Never pass the patched RTL to a sub-make: the 1.0 stages' stamps hash RTL_FILES, and the 1.0 flow
# would run again on the patched RTL in the 1.0 folder.
eco-checks: eco-layout
	@echo "== scan shift check, 1.1"
	@tests/scan/check_scan.sh $(ECO_NETLIST) $(ECO_CHAINS) $(ECO_BUILD)/checks/scan 2>&1 | tee $(ECO_REPORTS)/check_scan.log; \
		exit $${PIPESTATUS[0]}
	@echo "== reset X-propagation check, 1.1"
	@RTL_FILES="$(ECO_RTL)" tests/xprop/check_xprop.sh $(ECO_NETLIST) $(ECO_BUILD)/checks/xprop 2>&1 \
		| tee $(ECO_REPORTS)/check_xprop.log; exit $${PIPESTATUS[0]}
	@echo "== floorplan checks, scan items, 1.1"
	@BUILD_DIR=$(ECO_BUILD) CHECK_DEF=$(ECO_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_ITEMS=scan \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(ECO_REPORTS)/check_floorplan.log \
		| grep -E '^(PASS|FAIL|Floorplan|Items|Excluded)'; exit $${PIPESTATUS[0]}
	@echo "== bit-slice check, 1.1"
	@BUILD_DIR=$(ECO_BUILD) $(OPENROAD) -no_init -no_splash -exit scripts/check_bitslice.tcl 2>&1 \
		| tee $(ECO_REPORTS)/check_bitslice.log | grep -E '^(PASS|FAIL|MISS|Bit slice)'; exit $${PIPESTATUS[0]}
	@for corner in $(CLOCK_CORNERS); do \
		echo "== merger path $$corner, 1.1"; \
		BUILD_DIR=$(ECO_BUILD) MERGER_CORNER=$$corner MERGER_REPORT=$(ECO_REPORTS)/merger_path_$$corner.rpt \
			$(PNR_RUN) scripts/merger_path.tcl > $(ECO_REPORTS)/merger_path_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_REPORTS)/merger_path_$$corner.log; exit 1; }; \
		grep -E '^(Merger path|PASS|FAIL)' $(ECO_REPORTS)/merger_path_$$corner.log; \
		echo "== clock latency $$corner, 1.1"; \
		BUILD_DIR=$(ECO_BUILD) CLOCK_CORNER=$$corner CLOCK_REPORT=$(ECO_REPORTS)/clock_latency_$$corner.rpt \
			$(PNR_RUN) scripts/clock_latency.tcl > $(ECO_REPORTS)/clock_latency_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_REPORTS)/clock_latency_$$corner.log; exit 1; }; \
		grep -E '^Clock latency' $(ECO_REPORTS)/clock_latency_$$corner.log; \
	done
	@$(MAKE) --no-print-directory check-eco-frozen

ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

eco-signoff: eco-layout $(ECO_GDS) $(ECO_PICTURE)
	@echo "== sign-off 1.1"
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)
	@$(MAKE) --no-print-directory eco-check-views

eco: eco-signoff eco-checks

include eco/views.mk
