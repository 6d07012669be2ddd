# Release 1.2L: power recovery of the compact variant

LOWPOWER_DIR      = build/lowpower
LOWPOWER_SRC      = $(LOWPOWER_DIR)/src
LOWPOWER_PATCHES  = $(METAL_PATCHES) lowpower/low_power.patch lowpower/frame_control.patch
LOWPOWER_DESIGN   = $(LOWPOWER_DIR)/design.json
LOWPOWER_RTL      = $(LOWPOWER_SRC)/rtl/vs_pkg.sv $(filter-out $(LOWPOWER_SRC)/rtl/vs_pkg.sv,$(patsubst %,$(LOWPOWER_SRC)/%,$(sort $(wildcard rtl/*.sv))))
LOWPOWER_CONFIG   = signoff/$(TOP)_lowpower.toml
LOWPOWER_SIGNOFF  = $(SIGNOFF_OUT)/$(TOP)_lowpower

.PHONY: lowpower-sources lowpower-signoff-checks

# Sources with the two 1.x patches and the low-power patch, and the design file that points into them
LOWPOWER_SOURCE_INPUTS = $(LOWPOWER_PATCHES) eco/prepare_sources.py design.json \
	$(shell find rtl tb model tests doc -type f -not -path '*/__pycache__/*' | sort)
$(eval $(call stamp,lowpower_sources,$(LOWPOWER_SOURCE_INPUTS),true))

$(LOWPOWER_DESIGN): $(BUILD_DIR)/stamps/lowpower_sources.hash
	@echo "== patched sources 1.2L"
	@$(PYTHON) eco/prepare_sources.py $(LOWPOWER_PATCHES) $(LOWPOWER_SRC) $@

lowpower-sources: $(LOWPOWER_DESIGN)

# Sources without the frame control repair, which the comparisons with 1.2 take, since the clock gates
# alone must leave every output as it was
LOWPOWER_BASE_SRC    = $(LOWPOWER_DIR)/base/src
LOWPOWER_BASE_DESIGN = $(LOWPOWER_DIR)/base/design.json
LOWPOWER_BASE_RTL    = $(patsubst $(LOWPOWER_SRC)/%,$(LOWPOWER_BASE_SRC)/%,$(LOWPOWER_RTL))
$(eval $(call stamp,lowpower_base_sources,$(filter-out lowpower/frame_control.patch,$(LOWPOWER_SOURCE_INPUTS)),true))

$(LOWPOWER_BASE_DESIGN): $(BUILD_DIR)/stamps/lowpower_base_sources.hash
	@echo "== patched sources 1.2L without the frame control repair"
	@$(PYTHON) eco/prepare_sources.py $(filter-out lowpower/frame_control.patch,$(LOWPOWER_PATCHES)) $(LOWPOWER_BASE_SRC) $@

# Lock, design, bench, coverage and mutant checks of the 1.2L sources
lowpower-signoff-checks: $(LOWPOWER_DESIGN)
	@echo "== sign-off of the 1.2L sources"
	$(SIGNOFF) run $(LOWPOWER_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/lowpower_sources

# Layout of 1.2L: the stages of 1.2C with the variant's own clock tree, in its own folder
LOWPOWER_BUILD     = $(LOWPOWER_DIR)
LOWPOWER_REPORTS   = $(LOWPOWER_BUILD)/reports
LOWPOWER_SETTINGS  = lowpower/settings.tcl $(COMPACT_SETTINGS)
LOWPOWER_SYNTH     = $(LOWPOWER_BUILD)/synth/$(TOP).v
LOWPOWER_FLOORPLAN = $(LOWPOWER_BUILD)/floorplan/$(TOP).def
LOWPOWER_PLACE     = $(LOWPOWER_BUILD)/place/$(TOP).def
LOWPOWER_SPARES    = $(LOWPOWER_BUILD)/spares/$(TOP).def
LOWPOWER_CTS       = $(LOWPOWER_BUILD)/cts/$(TOP).def
LOWPOWER_GROUTE    = $(LOWPOWER_BUILD)/groute/$(TOP).odb
LOWPOWER_ROUTE     = $(LOWPOWER_BUILD)/route/$(TOP).odb
LOWPOWER_FINAL     = $(LOWPOWER_BUILD)/final
LOWPOWER_DEF       = $(LOWPOWER_FINAL)/$(TOP).def
LOWPOWER_ODB       = $(LOWPOWER_FINAL)/$(TOP).odb
LOWPOWER_NETLIST   = $(LOWPOWER_FINAL)/$(TOP).v
LOWPOWER_SPEF      = $(foreach corner,$(CORNERS),$(LOWPOWER_FINAL)/$(TOP).$(corner).spef)
LOWPOWER_GDS       = $(LOWPOWER_FINAL)/$(TOP).gds
LOWPOWER_PICTURE   = $(LOWPOWER_FINAL)/$(TOP).png
LOWPOWER_EQUIV     = $(LOWPOWER_REPORTS)/equiv.log
# Layout whose pin order the floorplan takes; the seed runs take a copy of it, made after the check, so
# that they do not visit the rules of the released builds side by side
LOWPOWER_PIN_DEF  ?= $(METAL_DEF)

.PHONY: lowpower-synth lowpower-floorplan lowpower-place lowpower-spares lowpower-cts lowpower-groute lowpower-route \
	lowpower-eco lowpower-gds lowpower-equiv

define lowpower_stamp
$(LOWPOWER_BUILD)/stamps/$(1).hash: $(2) FORCE
	@mkdir -p $(LOWPOWER_REPORTS) $(LOWPOWER_BUILD)/stamps
	@{ sha256sum $(2); $(3); } > $$@.new 2>&1
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "lowpower $(1): inputs changed"; fi
endef

# Run one stage script of the variant, from compact/ where 1.2C's stage serves unchanged
define lowpower_stage
	@echo "== lowpower $(1)"
	@mkdir -p $(LOWPOWER_REPORTS)
	@start=$$(date +%s); \
	BUILD_DIR=$(LOWPOWER_BUILD) PIN_ORDER_DEF=$(LOWPOWER_PIN_DEF) SPARE_PLAN=$(LOWPOWER_SPARE_PLAN) $(PNR_RUN) $(2) > $(LOWPOWER_REPORTS)/$(1).log 2>&1 \
		|| { tail -30 $(LOWPOWER_REPORTS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LOWPOWER_REPORTS)/$(1).time
	@grep -E '^(Floorplan|Pins|Bit slice|Scan|Placement|Repair|Checks|Spares|Clock tree|Port buffers|Antenna|Global route|Timing|Saved|Routing|ECO|Merger hold: [0-9]+ delay)' \
		$(LOWPOWER_REPORTS)/$(1).log || true
	@cat $(LOWPOWER_REPORTS)/$(1).time
endef

LOWPOWER_FLOORPLAN_INPUTS = $(LOWPOWER_SYNTH) $(LOWPOWER_PIN_DEF) constraints/$(TOP).func.sdc $(COMPACT_SETTINGS) \
	compact/run_floorplan.tcl flow/floorplan.tcl flow/macros.tcl compact/corner_strip.tcl compact/pins.tcl flow/scan_swap.tcl flow/pdn.tcl \
	flow/stages.tcl
LOWPOWER_PLACE_INPUTS = $(LOWPOWER_FLOORPLAN) constraints/$(TOP).func.sdc $(COMPACT_SETTINGS) compact/run_place.tcl \
	compact/bitslice.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/repair.tcl flow/checks.tcl flow/stages.tcl \
	$(wildcard $(PNR_HOOKS)/global_place.tcl)
# Group points of the spare plan of 1.2C; the seed runs take a copy, as of the pin order
LOWPOWER_PLAN_FILE   = $(LOWPOWER_DIR)/spare_plan.txt
LOWPOWER_SPARE_PLAN ?= $(LOWPOWER_PLAN_FILE)
LOWPOWER_SPARES_INPUTS = $(LOWPOWER_PLACE) $(LOWPOWER_SPARE_PLAN) $(LOWPOWER_SETTINGS) lowpower/run_spares.tcl compact/spares.tcl \
	flow/stages.tcl
LOWPOWER_LATE_INPUTS = constraints/$(TOP).func.sdc $(LOWPOWER_SETTINGS) flow/stages.tcl compact/merger_hold.tcl lowpower/port_buffers.tcl
LOWPOWER_CTS_INPUTS = $(LOWPOWER_SPARES) $(LOWPOWER_LATE_INPUTS) lowpower/run_cts.tcl lowpower/cts.tcl flow/cts_repair.tcl \
	$(wildcard $(PNR_HOOKS)/clock_tree.tcl)
LOWPOWER_GROUTE_INPUTS = $(LOWPOWER_CTS) $(LOWPOWER_LATE_INPUTS) lowpower/run_global_route.tcl flow/global_route.tcl
LOWPOWER_ROUTE_INPUTS = $(LOWPOWER_GROUTE) $(LOWPOWER_LATE_INPUTS) compact/run_route.tcl compact/detail_route.tcl
LOWPOWER_ECO_INPUTS = $(LOWPOWER_ROUTE) $(LOWPOWER_LATE_INPUTS) lowpower/run_eco.tcl flow/eco.tcl
LOWPOWER_GDS_INPUTS = $(LOWPOWER_DEF) flow/settings.tcl flow/merge_gds.py
LOWPOWER_EQUIV_INPUTS = $(LOWPOWER_BUILD)/place/$(TOP).v $(LOWPOWER_RTL) tools/equiv.sh tools/tools.mk flow/settings.tcl

$(eval $(call lowpower_stamp,floorplan,$(LOWPOWER_FLOORPLAN_INPUTS),$(PNR) -version))
$(eval $(call lowpower_stamp,place,$(LOWPOWER_PLACE_INPUTS),$(PNR) -version; echo PLACE_SEED=$(PLACE_SEED)))
$(eval $(call lowpower_stamp,spares,$(LOWPOWER_SPARES_INPUTS),$(PNR) -version))
$(eval $(call lowpower_stamp,cts,$(LOWPOWER_CTS_INPUTS),$(PNR) -version))
$(eval $(call lowpower_stamp,groute,$(LOWPOWER_GROUTE_INPUTS),$(PNR) -version; echo ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT)))
$(eval $(call lowpower_stamp,route,$(LOWPOWER_ROUTE_INPUTS),$(PNR) -version))
$(eval $(call lowpower_stamp,eco,$(LOWPOWER_ECO_INPUTS),$(PNR) -version))
$(eval $(call lowpower_stamp,gds,$(LOWPOWER_GDS_INPUTS),$(KLAYOUT) -v))
$(eval $(call lowpower_stamp,equiv,$(LOWPOWER_EQUIV_INPUTS),$(EQUIVALENCE) --version))

# Synthesis of the 1.2L sources, with the script and settings of 1.x
lowpower-synth: $(LOWPOWER_DESIGN)
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(LOWPOWER_BUILD) RTL_FILES="$(LOWPOWER_RTL)"

$(LOWPOWER_FLOORPLAN): $(LOWPOWER_BUILD)/stamps/floorplan.hash
	$(call lowpower_stage,floorplan,compact/run_floorplan.tcl)

$(LOWPOWER_PLACE) $(LOWPOWER_BUILD)/place/$(TOP).v &: $(LOWPOWER_BUILD)/stamps/place.hash
	$(call lowpower_stage,place,compact/run_place.tcl)

$(LOWPOWER_SPARES): $(LOWPOWER_BUILD)/stamps/spares.hash
	$(call lowpower_stage,spares,lowpower/run_spares.tcl)

# Group points of the spare plan of 1.2C, as its spare stage placed them
$(LOWPOWER_PLAN_FILE): $(COMPACT_SPARES)
	@mkdir -p $(LOWPOWER_DIR)
	@grep -E '^  g[0-9]+ ' $(COMPACT_REPORTS)/spares.log | awk '{print $$1, $$2, $$3}' > $@.new
	@[ -s $@.new ] || { echo "FAIL no spare group points in $(COMPACT_REPORTS)/spares.log"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(LOWPOWER_CTS): $(LOWPOWER_BUILD)/stamps/cts.hash
	$(call lowpower_stage,cts,lowpower/run_cts.tcl)

$(LOWPOWER_GROUTE): $(LOWPOWER_BUILD)/stamps/groute.hash
	$(call lowpower_stage,global_route,lowpower/run_global_route.tcl)

$(LOWPOWER_ROUTE): $(LOWPOWER_BUILD)/stamps/route.hash
	$(call lowpower_stage,route,compact/run_route.tcl)

$(LOWPOWER_ODB) $(LOWPOWER_DEF) $(LOWPOWER_NETLIST) $(LOWPOWER_SPEF) &: $(LOWPOWER_BUILD)/stamps/eco.hash
	$(call lowpower_stage,eco,lowpower/run_eco.tcl)

# Cells and SRAMs merged from the kit's GDS
$(LOWPOWER_GDS): $(LOWPOWER_BUILD)/stamps/gds.hash
	@echo "== lowpower GDS"
	@sram_masters=$$(tclsh <<< 'source flow/settings.tcl; puts $$sram_masters'); \
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(LOWPOWER_DEF) -rd gds_file_out=$@ \
		-rd "sram_masters=$$(echo $$sram_masters)" > $(LOWPOWER_REPORTS)/gds.log 2>&1 || { tail -20 $(LOWPOWER_REPORTS)/gds.log; exit 1; }
	@grep -E '^GDS: wrote' $(LOWPOWER_REPORTS)/gds.log

# The stages in order, each after the 1.2 layout and the synthesis exist
lowpower-floorplan:
	@$(MAKE) --no-print-directory metal-final
	@$(MAKE) --no-print-directory lowpower-synth
	@$(MAKE) --no-print-directory $(LOWPOWER_FLOORPLAN)

lowpower-place: lowpower-floorplan
	@$(MAKE) --no-print-directory $(LOWPOWER_PLACE)

lowpower-spares: lowpower-place
	@$(MAKE) --no-print-directory compact-spares
	@$(MAKE) --no-print-directory $(LOWPOWER_SPARES)

lowpower-cts: lowpower-spares
	@$(MAKE) --no-print-directory $(LOWPOWER_CTS)

lowpower-groute: lowpower-cts
	@$(MAKE) --no-print-directory $(LOWPOWER_GROUTE)

lowpower-route: lowpower-groute
	@$(MAKE) --no-print-directory $(LOWPOWER_ROUTE)

lowpower-eco: lowpower-route
	@$(MAKE) --no-print-directory $(LOWPOWER_DEF)

lowpower-gds: lowpower-eco
	@$(MAKE) --no-print-directory $(LOWPOWER_GDS)

# Equivalence of the placed netlist with the 1.2L RTL
$(LOWPOWER_EQUIV): $(LOWPOWER_BUILD)/stamps/equiv.hash
	@echo "== lowpower equivalence"
	@start=$$(date +%s); \
	RTL_FILES="$(LOWPOWER_RTL)" $(EQUIVALENCE_RUN) $(LOWPOWER_BUILD) > $(LOWPOWER_REPORTS)/equiv.run 2>&1 \
		|| { tail -30 $(LOWPOWER_REPORTS)/equiv.run; exit 1; }; \
	echo "equiv $$(( $$(date +%s) - start )) s" > $(LOWPOWER_REPORTS)/equiv.time
	@mv $(LOWPOWER_REPORTS)/equiv.run $@
	@tail -3 $@
	@cat $(LOWPOWER_REPORTS)/equiv.time

lowpower-equiv: lowpower-place
	@$(MAKE) --no-print-directory $(LOWPOWER_EQUIV)

# Global routing of four placements of 1.2L, each from its own placer seed in a folder of its own, as
# for 1.2C. Run them side by side, for example make -j 4 lowpower-route-margin THREADS=4.
LOWPOWER_SEEDS     = $(LOWPOWER_BUILD)/seeds
LOWPOWER_SEED_LIST ?= 1 2 3 4

.PHONY: lowpower-route-margin

lowpower-route-margin: lowpower-floorplan
	@mkdir -p $(LOWPOWER_SEEDS)
	@$(MAKE) --no-print-directory $(LOWPOWER_PLAN_FILE)
	@cp $(METAL_DEF) $(LOWPOWER_SEEDS)/pin_reference.def
	@cp $(LOWPOWER_PLAN_FILE) $(LOWPOWER_SEEDS)/spare_plan.txt
	@$(MAKE) --no-print-directory $(addprefix lowpower-route-margin-,$(LOWPOWER_SEED_LIST))
	@echo "== lowpower global routing by seed"
	@failed=0; \
	for seed in $(LOWPOWER_SEED_LIST); do \
		log=$(LOWPOWER_SEEDS)/$$seed/reports/global_route.log; \
		if [ ! -f $$log ]; then echo "FAIL seed $$seed: stopped before global routing, see $(LOWPOWER_SEEDS)/$$seed.log"; \
			failed=1; continue; fi; \
		overflow=$$(grep -hoE 'overflow of [0-9]+ tracks' $$log | tail -1); \
		timing=$$(grep -h '^Timing global_route_repair' $$log | sed 's/^Timing global_route_repair: //'); \
		verdict=PASS; \
		if [ "$$(cat $(LOWPOWER_SEEDS)/$$seed.status)" != 0 ] || [ ! -f $(LOWPOWER_SEEDS)/$$seed/groute/$(TOP).odb ]; then \
			verdict=FAIL; failed=1; fi; \
		echo "$$verdict seed $$seed: $${overflow:-no overflow figure}, $${timing:-no timing}"; \
	done; \
	exit $$failed

lowpower-route-margin-%:
	@mkdir -p $(LOWPOWER_SEEDS)/$*
	@rm -rf $(LOWPOWER_SEEDS)/$*/synth $(LOWPOWER_SEEDS)/$*/groute $(LOWPOWER_SEEDS)/$*/reports/global_route.log
	@cp -r $(LOWPOWER_BUILD)/synth $(LOWPOWER_SEEDS)/$*/synth
	@$(MAKE) --no-print-directory $(LOWPOWER_SEEDS)/$*/groute/$(TOP).odb LOWPOWER_BUILD=$(LOWPOWER_SEEDS)/$* PLACE_SEED=$* \
		LOWPOWER_PIN_DEF=$(LOWPOWER_SEEDS)/pin_reference.def LOWPOWER_SPARE_PLAN=$(LOWPOWER_SEEDS)/spare_plan.txt \
		> $(LOWPOWER_SEEDS)/$*.log 2>&1; \
	echo $$? > $(LOWPOWER_SEEDS)/$*.status

# Picture of the routed variant
$(eval $(call lowpower_stamp,final_picture,$(LOWPOWER_DEF) flow/settings.tcl flow/final_picture.tcl,$(OPENROAD) -version))

$(LOWPOWER_PICTURE): $(LOWPOWER_BUILD)/stamps/final_picture.hash
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(LOWPOWER_BUILD) $(OPENROAD) -no_init -no_splash -exit flow/final_picture.tcl \
		> $(LOWPOWER_REPORTS)/final_picture.log 2>&1 || { tail -20 $(LOWPOWER_REPORTS)/final_picture.log; exit 1; }
	@echo "Picture in $@"

# Hand-off views of 1.2L, one session for each mode and corner, and the abstract, netlist, parasitics
# and constraints
LOWPOWER_VIEWS_DIR   = $(LOWPOWER_BUILD)/views
LOWPOWER_VIEW_LIBS   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(LOWPOWER_VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
LOWPOWER_VIEW_LAYOUT = $(LOWPOWER_VIEWS_DIR)/$(TOP).lef $(LOWPOWER_VIEWS_DIR)/$(TOP).v \
	$(foreach mode,$(VIEW_MODES),$(LOWPOWER_VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(foreach corner,$(CORNERS),$(LOWPOWER_VIEWS_DIR)/$(TOP).$(corner).spef)
LOWPOWER_VIEW_INPUTS = $(LOWPOWER_ODB) $(LOWPOWER_DEF) $(LOWPOWER_SPEF) $(SDC_FILES) flow/settings.tcl flow/views.tcl \
	flow/views_layout.tcl scripts/lef_antenna.py
LOWPOWER_VIEWS_SIGNOFF = $(if $(filter command line environment,$(origin VIEWS_SIGNOFF)),$(VIEWS_SIGNOFF),$(LOWPOWER_SIGNOFF))

$(eval $(call lowpower_stamp,views,$(LOWPOWER_VIEW_INPUTS),$(PNR) -version))

$(LOWPOWER_VIEW_LIBS): $(LOWPOWER_VIEWS_DIR)/$(TOP)_%.lib: $(LOWPOWER_BUILD)/stamps/views.hash
	@echo "== timing view 1.2L $*"
	@BUILD_DIR=$(LOWPOWER_BUILD) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	$(PNR_RUN) flow/views.tcl > $(LOWPOWER_REPORTS)/views_$*.log 2>&1 || { tail -20 $(LOWPOWER_REPORTS)/views_$*.log; exit 1; }
	@grep -E '^Views' $(LOWPOWER_REPORTS)/views_$*.log

$(LOWPOWER_VIEW_LAYOUT) &: $(LOWPOWER_BUILD)/stamps/views.hash
	@echo "== layout views 1.2L"
	@BUILD_DIR=$(LOWPOWER_BUILD) $(PNR_RUN) flow/views_layout.tcl > $(LOWPOWER_REPORTS)/views_layout.log 2>&1 \
		|| { tail -20 $(LOWPOWER_REPORTS)/views_layout.log; exit 1; }
	@grep -E '^(Views|Antenna: [0-9]|Antenna: (largest|diffusion))' $(LOWPOWER_REPORTS)/views_layout.log

.PHONY: lowpower-layout lowpower-views lowpower-check-views lowpower-checks lowpower-signoff lowpower-final-check \
	lowpower-antenna-strict lowpower-check-spares lowpower-pin-table lowpower-spare-plan lowpower-load-duty \
	lowpower-power lowpower-ci lowpower

lowpower-views: lowpower-eco
	@$(MAKE) --no-print-directory $(LOWPOWER_VIEW_LIBS) $(LOWPOWER_VIEW_LAYOUT)

# Views against the notes, the sign-off run of the variant, the 1.2L RTL and the abstract of 1.2C
lowpower-check-views: lowpower-views
	@echo "== view check 1.2L"
	@RTL_FILES="$(LOWPOWER_RTL)" $(PYTHON) scripts/check_views.py --views $(LOWPOWER_VIEWS_DIR) --notes doc/integration.rst \
		--signoff $(LOWPOWER_VIEWS_SIGNOFF) --def $(LOWPOWER_DEF) --reference-lef $(COMPACT_VIEWS_DIR)/$(TOP).lef \
		--kit-liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib --modes $(VIEW_MODES) --corners $(CORNERS) \
		--equivalence $(EQUIVALENCE_RUN) --build $(LOWPOWER_BUILD) --equivalence-log $(LOWPOWER_REPORTS)/check_views_equiv.log \
		> $(LOWPOWER_REPORTS)/check_views.log 2>&1; \
	status=$$?; grep -E '^(Pins|Obstructions|Antenna|Timing|Netlist|PASS|FAIL)' $(LOWPOWER_REPORTS)/check_views.log; exit $$status

# The routed variant, checked against the layout of its record run
LOWPOWER_FINAL_SHA ?= a336ae03fd0dae0e5462962a10e1ef6d68875824a0773e53f53c186e7f6cdeb2

lowpower-final-check: lowpower-eco
	@echo "== 1.2L layout"
	@sum=$$(sha256sum $(LOWPOWER_DEF) | cut -d' ' -f1); \
	if [ -z "$(LOWPOWER_FINAL_SHA)" ]; then echo "FAIL no recorded layout of 1.2L to compare with (sha256 $$sum)"; exit 1; fi; \
	if [ "$$sum" != "$(LOWPOWER_FINAL_SHA)" ]; then echo "FAIL $(LOWPOWER_DEF) is not the 1.2L layout (sha256 $$sum)"; exit 1; fi; \
	echo "PASS $(LOWPOWER_DEF) is the 1.2L layout (sha256 $$sum)"

lowpower-layout: lowpower-gds
	@$(MAKE) --no-print-directory $(LOWPOWER_PICTURE) $(LOWPOWER_VIEW_LIBS) $(LOWPOWER_VIEW_LAYOUT)

# The stricter antenna deck on the variant's GDS
lowpower-antenna-strict: lowpower-gds
	@$(MAKE) --no-print-directory antenna-strict-run ANTENNA_GDS=$(LOWPOWER_GDS) ANTENNA_DIR=$(LOWPOWER_BUILD)/antenna

# Pin access of every spare input and the tie nets as trees
lowpower-check-spares: lowpower-eco
	@echo "== spare access and tie nets, 1.2L"
	@$(PYTHON) scripts/check_spares.py --def $(LOWPOWER_DEF) --lef $(SPARE_LEFS) --report $(LOWPOWER_REPORTS)/check_spares.rpt \
		> $(LOWPOWER_REPORTS)/check_spares.log 2>&1; \
	status=$$?; grep -E '^(Spares|PASS|FAIL)' $(LOWPOWER_REPORTS)/check_spares.log; exit $$status

# Pin coordinates of the routed variant and the points of its spare groups, each compared with those of 1.2C
lowpower-pin-table: lowpower-eco compact-eco
	@mkdir -p $(LOWPOWER_REPORTS)
	@$(PYTHON) scripts/pin_table.py $(LOWPOWER_DEF) $(LOWPOWER_REPORTS)/pins.rst
	@$(PYTHON) scripts/pin_table.py $(COMPACT_DEF) $(LOWPOWER_REPORTS)/pins_1_2c.rst
	@diff -u $(LOWPOWER_REPORTS)/pins_1_2c.rst $(LOWPOWER_REPORTS)/pins.rst > $(LOWPOWER_REPORTS)/pins.diff \
		&& echo "PASS the pins of 1.2L are those of 1.2C" || { head -20 $(LOWPOWER_REPORTS)/pins.diff; echo "FAIL the pins of 1.2L differ from 1.2C"; exit 1; }

lowpower-spare-plan: lowpower-spares
	@mkdir -p $(LOWPOWER_REPORTS)
	@grep -E '^  g[0-9]+ ' $(COMPACT_REPORTS)/spares.log | awk '{print $$1, $$2, $$3}' > $(LOWPOWER_REPORTS)/spare_points_1_2c.txt
	@grep -E '^  g[0-9]+ ' $(LOWPOWER_REPORTS)/spares.log | awk '{print $$1, $$2, $$3}' > $(LOWPOWER_REPORTS)/spare_points.txt
	@[ -s $(LOWPOWER_REPORTS)/spare_points_1_2c.txt ] || { echo "FAIL no spare group points in $(COMPACT_REPORTS)/spares.log"; exit 1; }
	@diff -u $(LOWPOWER_REPORTS)/spare_points_1_2c.txt $(LOWPOWER_REPORTS)/spare_points.txt > $(LOWPOWER_REPORTS)/spare_points.diff \
		&& echo "PASS the $$(wc -l < $(LOWPOWER_REPORTS)/spare_points.txt) spare group points of 1.2L are those of 1.2C" \
		|| { head -20 $(LOWPOWER_REPORTS)/spare_points.diff; echo "FAIL the spare group points of 1.2L differ from 1.2C"; exit 1; }

# Load duty of the banks and the SRAM enables on the workload run, in the 1.2L sources, with the banks
# that the frame control repair adds
LOWPOWER_DUTY = $(LOWPOWER_BUILD)/power

lowpower-load-duty: $(LOWPOWER_DESIGN)
	@echo "== load duty on the workload run, 1.2L sources"
	@tests/power/run_load_duty.sh $(LOWPOWER_DUTY) $(LOWPOWER_SRC) tests/power/follow_probe.sv

# Power of 1.2C and 1.2L side by side, from the two sign-off runs
lowpower-power: lowpower-load-duty
	@echo "== power of 1.2C and 1.2L"
	@$(PYTHON) scripts/power_breakdown.py --layout 1.2C $(COMPACT_SIGNOFF) $(COMPACT_DEF) \
		--layout 1.2L $(LOWPOWER_SIGNOFF) $(LOWPOWER_DEF) --duty $(LOWPOWER_DUTY)/load_duty.tsv --out $(LOWPOWER_DUTY) \
		> $(LOWPOWER_DUTY)/power.txt; \
	status=$$?; grep -E '^(1\.2|FAIL)' $(LOWPOWER_DUTY)/power.txt; exit $$status
	@tests/power/probe_breakdown.sh $(COMPACT_SIGNOFF) $(COMPACT_DEF) $(LOWPOWER_DUTY)/load_duty.tsv

# The project's own checks of the routed variant
# The floorplan check comes last, so that a miss of the starting utilization, which signoff/pending lists,
# leaves the other checks run
lowpower-checks: lowpower-layout
	@echo "== scan shift check, 1.2L"
	@tests/scan/check_scan.sh $(LOWPOWER_NETLIST) $(LOWPOWER_BUILD)/scan_chains.txt $(LOWPOWER_BUILD)/checks/scan 2>&1 \
		| tee $(LOWPOWER_REPORTS)/check_scan.log; exit $${PIPESTATUS[0]}
	@echo "== reset X-propagation check, 1.2L"
	@RTL_FILES="$(LOWPOWER_RTL)" tests/xprop/check_xprop.sh $(LOWPOWER_NETLIST) $(LOWPOWER_BUILD)/checks/xprop 2>&1 \
		| tee $(LOWPOWER_REPORTS)/check_xprop.log; exit $${PIPESTATUS[0]}
	@echo "== bit-slice check, 1.2L"
	@BUILD_DIR=$(LOWPOWER_BUILD) $(OPENROAD) -no_init -no_splash -exit scripts/check_bitslice.tcl 2>&1 \
		| tee $(LOWPOWER_REPORTS)/check_bitslice.log | grep -E '^(PASS|FAIL|MISS|Bit slice)'; exit $${PIPESTATUS[0]}
	@for corner in $(CLOCK_CORNERS); do \
		echo "== merger path $$corner, 1.2L"; \
		BUILD_DIR=$(LOWPOWER_BUILD) MERGER_CORNER=$$corner MERGER_REPORT=$(LOWPOWER_REPORTS)/merger_path_$$corner.rpt \
			$(PNR_RUN) scripts/merger_path.tcl > $(LOWPOWER_REPORTS)/merger_path_$$corner.log 2>&1 \
			|| { grep -E '^(Merger path|PASS|FAIL)' $(LOWPOWER_REPORTS)/merger_path_$$corner.log; tail -5 $(LOWPOWER_REPORTS)/merger_path_$$corner.log; exit 1; }; \
		grep -E '^(Merger path|PASS|FAIL)' $(LOWPOWER_REPORTS)/merger_path_$$corner.log; \
		echo "== clock latency $$corner, 1.2L"; \
		BUILD_DIR=$(LOWPOWER_BUILD) CLOCK_CORNER=$$corner CLOCK_REPORT=$(LOWPOWER_REPORTS)/clock_latency_$$corner.rpt \
			$(PNR_RUN) scripts/clock_latency.tcl > $(LOWPOWER_REPORTS)/clock_latency_$$corner.log 2>&1 \
			|| { tail -20 $(LOWPOWER_REPORTS)/clock_latency_$$corner.log; exit 1; }; \
		grep -E '^Clock latency' $(LOWPOWER_REPORTS)/clock_latency_$$corner.log; \
	done
	@grep -h '^Design area' $(LOWPOWER_REPORTS)/eco_area.rpt | sed 's/^/Final utilization, closure stage: /'
	@$(MAKE) --no-print-directory lowpower-check-spares
	@$(MAKE) --no-print-directory lowpower-pin-table
	@$(MAKE) --no-print-directory lowpower-spare-plan
	@$(MAKE) --no-print-directory lowpower-antenna-strict
	@echo "== floorplan checks on the routed layout, 1.2L"
	@CHECK_SETTINGS=compact/settings.tcl BUILD_DIR=$(LOWPOWER_BUILD) CHECK_DEF=$(LOWPOWER_DEF) \
		FLOORPLAN_DEF=$(LOWPOWER_FLOORPLAN) CHECK_ITEMS="$(COMPACT_CHECK_ITEMS)" PIN_ORDER_DEF=$(METAL_DEF) \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOWPOWER_REPORTS)/check_floorplan_final.log \
		| grep -E '^(PASS|FAIL|Floorplan)'; exit $${PIPESTATUS[0]}

LOWPOWER_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# Sign-off of 1.2L, then its views against that run, its power beside 1.2C and the project's own checks
lowpower-signoff: lowpower-layout
	@echo "== sign-off 1.2L"
	$(SIGNOFF) run $(LOWPOWER_CONFIG) $(LOWPOWER_SIGNOFF_FLAGS) --out $(LOWPOWER_SIGNOFF)
	@$(MAKE) --no-print-directory lowpower-check-views
	@$(MAKE) --no-print-directory lowpower-power

lowpower: lowpower-final-check lowpower-signoff lowpower-checks

# What CI runs of 1.2L: its sources' checks, the side-by-side runs against 1.2 and their probes, and the
# equivalence of the synthesized 1.2L with the 1.2 RTL
lowpower-ci:
	@$(MAKE) --no-print-directory lowpower-signoff-checks
	@$(MAKE) --no-print-directory lowpower-side-by-side
	@$(MAKE) --no-print-directory lowpower-side-by-side-probe
	@$(MAKE) --no-print-directory lowpower-counter-wrap
	@$(MAKE) --no-print-directory lowpower-counter-wrap-probe
	@$(MAKE) --no-print-directory lowpower-rtl-equiv
	@$(MAKE) --no-print-directory frames-before-repair

ci: lowpower-ci

include tests/lowpower/lowpower_tests.mk
include tests/frames/frames_tests.mk
