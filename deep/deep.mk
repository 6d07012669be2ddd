# Release 1.3: the deep-ring derivative of 1.2L

DEEP_DIR      = build/deep
DEEP_SRC      = $(DEEP_DIR)/src
DEEP_PATCHES  = $(LOWPOWER_PATCHES) deep/deep_rings.patch
DEEP_DESIGN   = $(DEEP_DIR)/design.json
# The cluster halves take the 1024x64 wrapper in place of the 512x64 one, which the copy keeps unused
DEEP_RTL      = $(DEEP_SRC)/rtl/vs_pkg.sv $(filter-out $(DEEP_SRC)/rtl/vs_pkg.sv,$(patsubst %,$(DEEP_SRC)/%,$(sort \
	$(filter-out rtl/vs_sram_512x64.sv,$(wildcard rtl/*.sv)) rtl/vs_sram_1024x64.sv)))
DEEP_CONFIG   = signoff/$(TOP)_deep.toml
DEEP_FEEDS    = signoff/$(TOP)_deep.feeds.toml
DEEP_SIGNOFF  = $(SIGNOFF_OUT)/$(TOP)_deep
DEEP_SETTINGS = deep/settings.tcl $(LOWPOWER_SETTINGS)

.PHONY: deep-sources deep-signoff-checks deep-synth

# Sources with the three patches of 1.2L and the deep-ring patch, and the design file that points into them
DEEP_SOURCE_INPUTS = $(DEEP_PATCHES) eco/prepare_sources.py design.json \
	$(shell find rtl tb model tests doc -type f -not -path '*/__pycache__/*' | sort)
$(eval $(call stamp,deep_sources,$(DEEP_SOURCE_INPUTS),true))

$(DEEP_DESIGN): $(BUILD_DIR)/stamps/deep_sources.hash
	@echo "== patched sources 1.3"
	@$(PYTHON) eco/prepare_sources.py $(DEEP_PATCHES) $(DEEP_SRC) $@

deep-sources: $(DEEP_DESIGN)

# Lock, design, bench, coverage and mutant checks of the 1.3 sources
deep-signoff-checks: $(DEEP_DESIGN)
	@echo "== sign-off of the 1.3 sources"
	$(SIGNOFF) run $(DEEP_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/deep_sources

# Copies of the 1.x scripts that read flow/settings.tcl, each reading the settings of 1.3 instead
DEEP_BUILD   = $(DEEP_DIR)
DEEP_REPORTS = $(DEEP_BUILD)/reports
DEEP_SCRIPTS = $(DEEP_DIR)/scripts

$(DEEP_SCRIPTS)/%: deep/copy_script.py FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) deep/copy_script.py $(subst $(DEEP_SCRIPTS)/,,$@) $@

# Synthesis of the 1.3 sources, with the script and settings of 1.x and the 1.3 SRAM views
DEEP_SYNTH        = $(DEEP_BUILD)/synth/$(TOP).v
DEEP_SYNTH_SCRIPT = $(DEEP_SCRIPTS)/$(word 2,$(SYNTHESIS_RUN))
DEEP_SYNTH_INPUTS = $(DEEP_RTL) constraints/$(TOP).func.sdc $(word 2,$(SYNTHESIS_RUN)) tools/tools.mk $(DEEP_SETTINGS) \
	deep/copy_script.py

define deep_stamp
$(DEEP_BUILD)/stamps/$(1).hash: $(2) FORCE
	@mkdir -p $(DEEP_REPORTS) $(DEEP_BUILD)/stamps
	@{ sha256sum $(2); $(3); } > $$@.new 2>&1
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "deep $(1): inputs changed"; fi
endef

$(eval $(call deep_stamp,synth,$(DEEP_SYNTH_INPUTS),$(SYNTHESIS) --version))

$(DEEP_SYNTH): $(DEEP_BUILD)/stamps/synth.hash
	@echo "== deep synthesis"
	@$(MAKE) --no-print-directory $(DEEP_SYNTH_SCRIPT)
	@mkdir -p $(DEEP_REPORTS)
	@start=$$(date +%s); \
	BUILD_DIR=$(DEEP_BUILD) RTL_FILES="$(DEEP_RTL)" $(SYNTHESIS) $(DEEP_SYNTH_SCRIPT) > $(DEEP_REPORTS)/synth.log 2>&1 \
		|| { tail -30 $(DEEP_REPORTS)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(DEEP_REPORTS)/synth.time
	@grep -E '^(Keeping|Synthesis:)' $(DEEP_REPORTS)/synth.log || true
	@cat $(DEEP_REPORTS)/synth.time

deep-synth: $(DEEP_DESIGN)
	@$(MAKE) --no-print-directory $(DEEP_SYNTH)

# Layout of 1.3: the stages of 1.2L with the SRAM clock schedule, in the derivative's own folder and outline
DEEP_FLOORPLAN = $(DEEP_BUILD)/floorplan/$(TOP).def
DEEP_PLACE     = $(DEEP_BUILD)/place/$(TOP).def
DEEP_SPARES    = $(DEEP_BUILD)/spares/$(TOP).def
DEEP_CTS       = $(DEEP_BUILD)/cts/$(TOP).def
DEEP_GROUTE    = $(DEEP_BUILD)/groute/$(TOP).odb
DEEP_ROUTE     = $(DEEP_BUILD)/route/$(TOP).odb
DEEP_FINAL     = $(DEEP_BUILD)/final
DEEP_DEF       = $(DEEP_FINAL)/$(TOP).def
DEEP_ODB       = $(DEEP_FINAL)/$(TOP).odb
DEEP_NETLIST   = $(DEEP_FINAL)/$(TOP).v
DEEP_SPEF      = $(foreach corner,$(CORNERS),$(DEEP_FINAL)/$(TOP).$(corner).spef)
DEEP_GDS       = $(DEEP_FINAL)/$(TOP).gds
DEEP_PICTURE   = $(DEEP_FINAL)/$(TOP).png
# Layout whose pin order the floorplan takes, the released 1.2L; the seed runs take a copy of it
DEEP_PIN_DEF  ?= $(LOWPOWER_DEF)

.PHONY: deep-floorplan deep-place deep-spares deep-cts deep-groute deep-route deep-eco deep-gds

# Run one stage script of the derivative
define deep_stage
	@echo "== deep $(1)"
	@mkdir -p $(DEEP_REPORTS)
	@start=$$(date +%s); \
	BUILD_DIR=$(DEEP_BUILD) PIN_ORDER_DEF=$(DEEP_PIN_DEF) $(PNR_RUN) $(2) > $(DEEP_REPORTS)/$(1).log 2>&1 \
		|| { tail -30 $(DEEP_REPORTS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(DEEP_REPORTS)/$(1).time
	@grep -E '^(Floorplan|Pins|Power grid: every|Bit slice|Scan|Placement|Repair|Checks|Spares|Clock tree|Port buffers|Antenna|Global route|Timing|Saved|Routing|ECO|Merger hold: [0-9]+ delay)' \
		$(DEEP_REPORTS)/$(1).log || true
	@cat $(DEEP_REPORTS)/$(1).time
endef

DEEP_FLOORPLAN_INPUTS = $(DEEP_SYNTH) $(DEEP_PIN_DEF) constraints/$(TOP).func.sdc $(DEEP_SETTINGS) \
	deep/run_floorplan.tcl flow/floorplan.tcl flow/macros.tcl compact/corner_strip.tcl compact/pins.tcl flow/scan_swap.tcl \
	flow/pdn.tcl deep/east_rows.tcl deep/strap_balance.tcl flow/stages.tcl
DEEP_PLACE_INPUTS = $(DEEP_FLOORPLAN) constraints/$(TOP).func.sdc $(DEEP_SETTINGS) deep/run_place.tcl \
	compact/bitslice.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/repair.tcl flow/checks.tcl flow/stages.tcl \
	$(wildcard $(PNR_HOOKS)/global_place.tcl)
DEEP_SPARES_INPUTS = $(DEEP_PLACE) $(DEEP_SETTINGS) deep/run_spares.tcl compact/spares.tcl flow/stages.tcl
DEEP_LATE_INPUTS = constraints/$(TOP).func.sdc $(DEEP_SETTINGS) flow/stages.tcl compact/merger_hold.tcl lowpower/port_buffers.tcl
DEEP_CTS_INPUTS = $(DEEP_SPARES) $(DEEP_LATE_INPUTS) deep/run_cts.tcl deep/sram_clocks.tcl lowpower/cts.tcl flow/cts_repair.tcl \
	$(wildcard $(PNR_HOOKS)/clock_tree.tcl)
DEEP_GROUTE_INPUTS = $(DEEP_CTS) $(DEEP_LATE_INPUTS) deep/run_global_route.tcl flow/global_route.tcl
DEEP_ROUTE_INPUTS = $(DEEP_GROUTE) $(DEEP_LATE_INPUTS) deep/run_route.tcl compact/detail_route.tcl
DEEP_ECO_INPUTS = $(DEEP_ROUTE) $(DEEP_LATE_INPUTS) deep/run_eco.tcl deep/sram_clocks.tcl flow/eco.tcl fast/spare_keepouts.tcl
DEEP_GDS_INPUTS = $(DEEP_DEF) $(DEEP_SETTINGS) flow/merge_gds.py

$(eval $(call deep_stamp,floorplan,$(DEEP_FLOORPLAN_INPUTS),$(PNR) -version))
$(eval $(call deep_stamp,place,$(DEEP_PLACE_INPUTS),$(PNR) -version; echo PLACE_SEED=$(PLACE_SEED)))
$(eval $(call deep_stamp,spares,$(DEEP_SPARES_INPUTS),$(PNR) -version))
$(eval $(call deep_stamp,cts,$(DEEP_CTS_INPUTS),$(PNR) -version))
$(eval $(call deep_stamp,groute,$(DEEP_GROUTE_INPUTS),$(PNR) -version; echo ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT)))
$(eval $(call deep_stamp,route,$(DEEP_ROUTE_INPUTS),$(PNR) -version))
$(eval $(call deep_stamp,eco,$(DEEP_ECO_INPUTS),$(PNR) -version))
$(eval $(call deep_stamp,gds,$(DEEP_GDS_INPUTS),$(KLAYOUT) -v))

$(DEEP_FLOORPLAN): $(DEEP_BUILD)/stamps/floorplan.hash
	$(call deep_stage,floorplan,deep/run_floorplan.tcl)

$(DEEP_PLACE) $(DEEP_BUILD)/place/$(TOP).v &: $(DEEP_BUILD)/stamps/place.hash
	$(call deep_stage,place,deep/run_place.tcl)

$(DEEP_SPARES): $(DEEP_BUILD)/stamps/spares.hash
	$(call deep_stage,spares,deep/run_spares.tcl)

$(DEEP_CTS): $(DEEP_BUILD)/stamps/cts.hash
	$(call deep_stage,cts,deep/run_cts.tcl)

$(DEEP_GROUTE): $(DEEP_BUILD)/stamps/groute.hash
	$(call deep_stage,global_route,deep/run_global_route.tcl)

$(DEEP_ROUTE): $(DEEP_BUILD)/stamps/route.hash
	$(call deep_stage,route,deep/run_route.tcl)

$(DEEP_ODB) $(DEEP_DEF) $(DEEP_NETLIST) $(DEEP_SPEF) &: $(DEEP_BUILD)/stamps/eco.hash
	$(call deep_stage,eco,deep/run_eco.tcl)

# Cells and SRAMs merged from the kit's GDS
$(DEEP_GDS): $(DEEP_BUILD)/stamps/gds.hash
	@echo "== deep GDS"
	@sram_masters=$$(BUILD_DIR=$(DEEP_BUILD) tclsh <<< 'source deep/settings.tcl; puts $$sram_masters'); \
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(DEEP_DEF) -rd gds_file_out=$@ \
		-rd "sram_masters=$$(echo $$sram_masters)" > $(DEEP_REPORTS)/gds.log 2>&1 || { tail -20 $(DEEP_REPORTS)/gds.log; exit 1; }
	@grep -E '^GDS: wrote' $(DEEP_REPORTS)/gds.log

# The stages in order, each after the 1.2L layout and the synthesis exist
deep-floorplan:
	@$(MAKE) --no-print-directory lowpower-final-check
	@$(MAKE) --no-print-directory deep-synth
	@$(MAKE) --no-print-directory $(DEEP_FLOORPLAN)

deep-place: deep-floorplan
	@$(MAKE) --no-print-directory $(DEEP_PLACE)

deep-spares: deep-place
	@$(MAKE) --no-print-directory $(DEEP_SPARES)

deep-cts: deep-spares
	@$(MAKE) --no-print-directory $(DEEP_CTS)

deep-groute: deep-cts
	@$(MAKE) --no-print-directory $(DEEP_GROUTE)

deep-route: deep-groute
	@$(MAKE) --no-print-directory $(DEEP_ROUTE)

deep-eco: deep-route
	@$(MAKE) --no-print-directory $(DEEP_DEF)

deep-gds: deep-eco
	@$(MAKE) --no-print-directory $(DEEP_GDS)

# Feed points of the 1.3 outline, from the settings as the flow reads them, and a check that the
# committed ones follow the settings
DEEP_FEED_NAMES = core_margin core_width core_height row_height top_strap_width top_strap_pitch top_strap_offset chip_strap_pitch

.PHONY: deep-feed-points check-deep-feed-points

define deep_feed_points
	@mkdir -p $(DEEP_BUILD)
	@BUILD_DIR=$(DEEP_BUILD) tclsh <<< 'source deep/settings.tcl; foreach name {$(DEEP_FEED_NAMES)} { puts "set $$name [set $$name]" }' \
		> $(DEEP_BUILD)/feed_settings.tcl
	@$(PYTHON) scripts/feed_points.py $(DEEP_BUILD)/feed_settings.tcl $(1) --target deep-feed-points
	@sed -i 's#from $(DEEP_BUILD)/feed_settings.tcl;#from deep/settings.tcl;#' $(1)
endef

deep-feed-points:
	$(call deep_feed_points,$(DEEP_FEEDS))

check-deep-feed-points:
	@echo "== 1.3 feed points"
	$(call deep_feed_points,$(DEEP_BUILD)/feeds.toml)
	@diff -u $(DEEP_FEEDS) $(DEEP_BUILD)/feeds.toml > /dev/null || \
		{ echo "FAIL $(DEEP_FEEDS) differs from the settings: run make deep-feed-points"; exit 1; }
	@echo "PASS $(DEEP_FEEDS) follows the settings"

# Picture of the routed derivative
DEEP_FINAL_PICTURE_SCRIPT = $(DEEP_SCRIPTS)/flow/final_picture.tcl
$(eval $(call deep_stamp,final_picture,$(DEEP_DEF) $(DEEP_SETTINGS) flow/final_picture.tcl deep/copy_script.py,$(OPENROAD) -version))

$(DEEP_PICTURE): $(DEEP_BUILD)/stamps/final_picture.hash
	@$(MAKE) --no-print-directory $(DEEP_FINAL_PICTURE_SCRIPT)
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(DEEP_BUILD) $(OPENROAD) -no_init -no_splash -exit $(DEEP_FINAL_PICTURE_SCRIPT) \
		> $(DEEP_REPORTS)/final_picture.log 2>&1 || { tail -20 $(DEEP_REPORTS)/final_picture.log; exit 1; }
	@echo "Picture in $@"

# Hand-off views of 1.3, one session for each mode and corner, and the abstract, netlist, parasitics
# and constraints
DEEP_VIEWS_DIR   = $(DEEP_BUILD)/views
DEEP_VIEW_LIBS   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(DEEP_VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
DEEP_VIEW_LAYOUT = $(DEEP_VIEWS_DIR)/$(TOP).lef $(DEEP_VIEWS_DIR)/$(TOP).v \
	$(foreach mode,$(VIEW_MODES),$(DEEP_VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(foreach corner,$(CORNERS),$(DEEP_VIEWS_DIR)/$(TOP).$(corner).spef)
DEEP_VIEW_INPUTS = $(DEEP_ODB) $(DEEP_DEF) $(DEEP_SPEF) $(SDC_FILES) $(DEEP_SETTINGS) flow/views.tcl \
	flow/views_layout.tcl scripts/lef_antenna.py deep/copy_script.py
DEEP_VIEWS_SIGNOFF = $(if $(filter command line environment,$(origin VIEWS_SIGNOFF)),$(VIEWS_SIGNOFF),$(DEEP_SIGNOFF))

$(eval $(call deep_stamp,views,$(DEEP_VIEW_INPUTS),$(PNR) -version))

$(DEEP_VIEW_LIBS): $(DEEP_VIEWS_DIR)/$(TOP)_%.lib: $(DEEP_BUILD)/stamps/views.hash
	@echo "== timing view 1.3 $*"
	@$(MAKE) --no-print-directory $(DEEP_SCRIPTS)/flow/views.tcl
	@BUILD_DIR=$(DEEP_BUILD) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	$(PNR_RUN) $(DEEP_SCRIPTS)/flow/views.tcl > $(DEEP_REPORTS)/views_$*.log 2>&1 || { tail -20 $(DEEP_REPORTS)/views_$*.log; exit 1; }
	@grep -E '^Views' $(DEEP_REPORTS)/views_$*.log

$(DEEP_VIEW_LAYOUT) &: $(DEEP_BUILD)/stamps/views.hash
	@echo "== layout views 1.3"
	@$(MAKE) --no-print-directory $(DEEP_SCRIPTS)/flow/views_layout.tcl
	@BUILD_DIR=$(DEEP_BUILD) $(PNR_RUN) $(DEEP_SCRIPTS)/flow/views_layout.tcl > $(DEEP_REPORTS)/views_layout.log 2>&1 \
		|| { tail -20 $(DEEP_REPORTS)/views_layout.log; exit 1; }
	@grep -E '^(Views|Antenna: [0-9]|Antenna: (largest|diffusion))' $(DEEP_REPORTS)/views_layout.log

.PHONY: deep-layout deep-views deep-check-views deep-checks deep-signoff deep-final-check deep-antenna-strict \
	deep-check-spares deep-sram-offsets deep-power deep-ci deep

deep-views: deep-eco
	@$(MAKE) --no-print-directory $(DEEP_VIEW_LIBS) $(DEEP_VIEW_LAYOUT)

# Views against the notes, the sign-off run of the derivative and the 1.3 RTL; the outline is new, so
# no earlier abstract is compared
deep-check-views: deep-views
	@echo "== view check 1.3"
	@$(MAKE) --no-print-directory $(DEEP_SCRIPTS)/$(EQUIVALENCE_RUN)
	@RTL_FILES="$(DEEP_RTL)" $(PYTHON) scripts/check_views.py --views $(DEEP_VIEWS_DIR) --notes doc/integration.rst \
		--signoff $(DEEP_VIEWS_SIGNOFF) --def $(DEEP_DEF) \
		--kit-liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib --modes $(VIEW_MODES) --corners $(CORNERS) \
		--equivalence $(DEEP_SCRIPTS)/$(EQUIVALENCE_RUN) --build $(DEEP_BUILD) --equivalence-log $(DEEP_REPORTS)/check_views_equiv.log \
		> $(DEEP_REPORTS)/check_views.log 2>&1; \
	status=$$?; grep -E '^(Pins|Obstructions|Antenna|Timing|Netlist|PASS|FAIL)' $(DEEP_REPORTS)/check_views.log; exit $$status

# The routed derivative, checked against the layout of its record run
DEEP_FINAL_SHA ?= 4fd8fbe040fd287fd4a5af85dd25ee41363fc8f44b07e293b60e56cb676b868f

deep-final-check: deep-eco
	@echo "== 1.3 layout"
	@sum=$$(sha256sum $(DEEP_DEF) | cut -d' ' -f1); \
	if [ -z "$(DEEP_FINAL_SHA)" ]; then echo "FAIL no recorded layout of 1.3 to compare with (sha256 $$sum)"; exit 1; fi; \
	if [ "$$sum" != "$(DEEP_FINAL_SHA)" ]; then echo "FAIL $(DEEP_DEF) is not the 1.3 layout (sha256 $$sum)"; exit 1; fi; \
	echo "PASS $(DEEP_DEF) is the 1.3 layout (sha256 $$sum)"

deep-layout: deep-gds
	@$(MAKE) --no-print-directory $(DEEP_PICTURE) $(DEEP_VIEW_LIBS) $(DEEP_VIEW_LAYOUT)

# The stricter antenna deck on the derivative's GDS
deep-antenna-strict: deep-gds
	@$(MAKE) --no-print-directory antenna-strict-run ANTENNA_GDS=$(DEEP_GDS) ANTENNA_DIR=$(DEEP_BUILD)/antenna

# Pin access of every spare input and the tie nets as trees
deep-check-spares: deep-eco
	@echo "== spare access and tie nets, 1.3"
	@$(PYTHON) scripts/check_spares.py --def $(DEEP_DEF) --lef $(SPARE_LEFS) --report $(DEEP_REPORTS)/check_spares.rpt \
		> $(DEEP_REPORTS)/check_spares.log 2>&1; \
	status=$$?; grep -E '^(Spares|PASS|FAIL)' $(DEEP_REPORTS)/check_spares.log; exit $$status

# Each SRAM clock pin beside its planned offset, judged at the slow corner, and a probe with plans that the
# layout does not meet
deep-sram-offsets:
	@for corner in $(CLOCK_CORNERS); do \
		judge=$$([ $$corner = slow ] && echo --judge); \
		$(PYTHON) deep/sram_offsets.py --settings deep/settings.tcl --def $(DEEP_DEF) --corner $$corner $$judge \
			--report $(DEEP_REPORTS)/clock_latency_$$corner.rpt | tee $(DEEP_REPORTS)/sram_offsets_$$corner.txt; \
		[ $${PIPESTATUS[0]} = 0 ] || exit 1; \
	done
	@sed 's/RM_IHPSG13_1P_1024x64_c2_bm_bist 0.70/RM_IHPSG13_1P_1024x64_c2_bm_bist 1.70/' deep/settings.tcl > $(DEEP_BUILD)/probe_offsets.tcl
	@if $(PYTHON) deep/sram_offsets.py --settings $(DEEP_BUILD)/probe_offsets.tcl --def $(DEEP_DEF) --corner slow --judge \
		--report $(DEEP_REPORTS)/clock_latency_slow.rpt > $(DEEP_BUILD)/probe_offsets.log 2>&1; then \
		echo "FAIL the offset check passed with the cluster SRAMs planned 1 ns further ahead"; exit 1; fi
	@echo "PASS the offset check fails with the cluster SRAMs planned 1 ns further ahead"

# The project's own checks of the routed derivative
DEEP_CHECK_SCRIPTS = $(addprefix $(DEEP_SCRIPTS)/,tests/scan/check_scan.sh tests/xprop/check_xprop.sh tests/cells/models.sh \
	scripts/check_bitslice.tcl scripts/merger_path.tcl scripts/clock_latency.tcl)

# The floorplan check comes last, so that a miss of the starting utilization, which signoff/pending lists,
# leaves the other checks run
deep-checks: deep-layout
	@$(MAKE) --no-print-directory $(DEEP_CHECK_SCRIPTS)
	@echo "== scan shift check, 1.3"
	@$(DEEP_SCRIPTS)/tests/scan/check_scan.sh $(DEEP_NETLIST) $(DEEP_BUILD)/scan_chains.txt $(DEEP_BUILD)/checks/scan 2>&1 \
		| tee $(DEEP_REPORTS)/check_scan.log; exit $${PIPESTATUS[0]}
	@echo "== reset X-propagation check, 1.3"
	@RTL_FILES="$(DEEP_RTL)" $(DEEP_SCRIPTS)/tests/xprop/check_xprop.sh $(DEEP_NETLIST) $(DEEP_BUILD)/checks/xprop 2>&1 \
		| tee $(DEEP_REPORTS)/check_xprop.log; exit $${PIPESTATUS[0]}
	@echo "== bit-slice check, 1.3"
	@BUILD_DIR=$(DEEP_BUILD) $(OPENROAD) -no_init -no_splash -exit $(DEEP_SCRIPTS)/scripts/check_bitslice.tcl 2>&1 \
		| tee $(DEEP_REPORTS)/check_bitslice.log | grep -E '^(PASS|FAIL|MISS|Bit slice)'; exit $${PIPESTATUS[0]}
	@for corner in $(CLOCK_CORNERS); do \
		echo "== merger path $$corner, 1.3"; \
		BUILD_DIR=$(DEEP_BUILD) MERGER_CORNER=$$corner MERGER_REPORT=$(DEEP_REPORTS)/merger_path_$$corner.rpt \
			$(PNR_RUN) $(DEEP_SCRIPTS)/scripts/merger_path.tcl > $(DEEP_REPORTS)/merger_path_$$corner.log 2>&1 \
			|| { grep -E '^(Merger path|PASS|FAIL)' $(DEEP_REPORTS)/merger_path_$$corner.log; tail -5 $(DEEP_REPORTS)/merger_path_$$corner.log; exit 1; }; \
		grep -E '^(Merger path|PASS|FAIL)' $(DEEP_REPORTS)/merger_path_$$corner.log; \
		echo "== clock latency $$corner, 1.3"; \
		BUILD_DIR=$(DEEP_BUILD) CLOCK_CORNER=$$corner CLOCK_REPORT=$(DEEP_REPORTS)/clock_latency_$$corner.rpt \
			$(PNR_RUN) $(DEEP_SCRIPTS)/scripts/clock_latency.tcl > $(DEEP_REPORTS)/clock_latency_$$corner.log 2>&1 \
			|| { tail -20 $(DEEP_REPORTS)/clock_latency_$$corner.log; exit 1; }; \
		grep -E '^Clock latency' $(DEEP_REPORTS)/clock_latency_$$corner.log; \
	done
	@echo "== SRAM clock offsets, 1.3"
	@$(MAKE) --no-print-directory deep-sram-offsets
	@for corner in $(CLOCK_CORNERS); do \
		echo "== SRAM paths $$corner, 1.3"; \
		BUILD_DIR=$(DEEP_BUILD) PATH_CORNER=$$corner $(PNR_RUN) deep/sram_paths.tcl > $(DEEP_REPORTS)/sram_paths_$$corner.log 2>&1 \
			|| { tail -5 $(DEEP_REPORTS)/sram_paths_$$corner.log; exit 1; }; \
		cat $(DEEP_REPORTS)/sram_paths_$$corner.rpt; \
	done
	@grep -h '^Design area' $(DEEP_REPORTS)/eco_area.rpt | sed 's/^/Final utilization, closure stage: /'
	@$(MAKE) --no-print-directory deep-check-spares
	@$(MAKE) --no-print-directory deep-antenna-strict
	@echo "== floorplan checks on the routed layout, 1.3"
	@CHECK_SETTINGS=deep/settings.tcl BUILD_DIR=$(DEEP_BUILD) CHECK_DEF=$(DEEP_DEF) \
		FLOORPLAN_DEF=$(DEEP_FLOORPLAN) CHECK_ITEMS="$(COMPACT_CHECK_ITEMS)" PIN_ORDER_DEF=$(LOWPOWER_DEF) \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(DEEP_REPORTS)/check_floorplan_final.log \
		| grep -E '^(PASS|FAIL|Floorplan)'; exit $${PIPESTATUS[0]}
	@awk '/^DIEAREA/ { printf "Floorplan: die %.2f x %.2f um, %.1f um2\n", $$7 / 1000, $$8 / 1000, $$7 * $$8 / 1e6 }' $(DEEP_DEF)

# Power of 1.2L and 1.3 side by side, from the two sign-off runs
deep-power: lowpower-load-duty
	@echo "== power of 1.2L and 1.3"
	@mkdir -p $(DEEP_BUILD)/power
	@$(PYTHON) scripts/power_breakdown.py --layout 1.2L $(LOWPOWER_SIGNOFF) $(LOWPOWER_DEF) \
		--layout 1.3 $(DEEP_SIGNOFF) $(DEEP_DEF) --duty $(LOWPOWER_DUTY)/load_duty.tsv --out $(DEEP_BUILD)/power \
		> $(DEEP_BUILD)/power/power.txt; \
	status=$$?; grep -E '^(1\.2L|1\.3|FAIL)' $(DEEP_BUILD)/power/power.txt; exit $$status

DEEP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# Sign-off of 1.3, then its views against that run, its power beside 1.2L and the project's own checks
deep-signoff: deep-layout
	@echo "== sign-off 1.3"
	$(SIGNOFF) run $(DEEP_CONFIG) $(DEEP_SIGNOFF_FLAGS) --out $(DEEP_SIGNOFF)
	@$(MAKE) --no-print-directory deep-check-views
	@$(MAKE) --no-print-directory deep-power

deep: deep-final-check deep-signoff deep-checks

# Global routing of four placements of 1.3, each from its own placer seed in a folder of its own, with
# copies of the pin order so that they do not visit the rules of the released builds. Run them side
# by side, for example make -j 4 deep-route-margin THREADS=3.
DEEP_SEEDS     = $(DEEP_BUILD)/seeds
DEEP_SEED_LIST ?= 1 2 3 4

.PHONY: deep-route-margin deep-copy-probe

deep-route-margin: deep-floorplan
	@mkdir -p $(DEEP_SEEDS)
	@cp $(LOWPOWER_DEF) $(DEEP_SEEDS)/pin_reference.def
	@$(MAKE) --no-print-directory $(addprefix deep-route-margin-,$(DEEP_SEED_LIST))
	@echo "== 1.3 global routing by seed"
	@failed=0; \
	for seed in $(DEEP_SEED_LIST); do \
		log=$(DEEP_SEEDS)/$$seed/reports/global_route.log; \
		if [ ! -f $$log ]; then echo "FAIL seed $$seed: stopped before global routing, see $(DEEP_SEEDS)/$$seed.log"; \
			failed=1; continue; fi; \
		overflow=$$(grep -hoE 'overflow of [0-9]+ tracks' $$log | tail -1); \
		timing=$$(grep -h '^Timing global_route_repair' $$log | sed 's/^Timing global_route_repair: //'); \
		verdict=PASS; \
		if [ "$$(cat $(DEEP_SEEDS)/$$seed.status)" != 0 ] || [ ! -f $(DEEP_SEEDS)/$$seed/groute/$(TOP).odb ]; then \
			verdict=FAIL; failed=1; fi; \
		echo "$$verdict seed $$seed: $${overflow:-no overflow figure}, $${timing:-no timing}"; \
	done; \
	exit $$failed

deep-route-margin-%:
	@mkdir -p $(DEEP_SEEDS)/$*
	@rm -rf $(DEEP_SEEDS)/$*/synth $(DEEP_SEEDS)/$*/groute $(DEEP_SEEDS)/$*/reports/global_route.log
	@cp -r $(DEEP_BUILD)/synth $(DEEP_SEEDS)/$*/synth
	@$(MAKE) --no-print-directory $(DEEP_SEEDS)/$*/groute/$(TOP).odb DEEP_BUILD=$(DEEP_SEEDS)/$* PLACE_SEED=$* \
		DEEP_PIN_DEF=$(DEEP_SEEDS)/pin_reference.def > $(DEEP_SEEDS)/$*.log 2>&1; \
	echo $$? > $(DEEP_SEEDS)/$*.status

# What CI runs of 1.3: its sources' checks and feed points, and the proof of function against 1.2L
deep-ci:
	@$(MAKE) --no-print-directory deep-signoff-checks
	@$(MAKE) --no-print-directory check-deep-feed-points
	@$(MAKE) --no-print-directory deep-copy-probe
	@$(MAKE) --no-print-directory deep-locked-bench-diff
	@$(MAKE) --no-print-directory deep-mutant-copies
	@$(MAKE) --no-print-directory deep-side-by-side
	@$(MAKE) --no-print-directory deep-side-by-side-probe

# The copy of a script must stop where the line that it replaces is missing or doubled
deep-copy-probe:
	@echo "== script copy probe"
	@mkdir -p $(DEEP_BUILD)/probe
	@printf 'source flow/settings.tcl\nsource flow/settings.tcl\n' > $(DEEP_BUILD)/probe/twice.tcl
	@printf 'source compact/settings.tcl\n' > $(DEEP_BUILD)/probe/none.tcl
	@for name in twice none; do \
		if $(PYTHON) deep/copy_script.py $(DEEP_BUILD)/probe/$$name.tcl $(DEEP_BUILD)/probe/$$name.copy > $(DEEP_BUILD)/probe/$$name.log 2>&1; then \
			echo "FAIL the copy of $$name.tcl did not stop"; exit 1; fi; \
		echo "PASS the copy stops on $$name.tcl: $$(tail -1 $(DEEP_BUILD)/probe/$$name.log)"; \
	done

ci: deep-ci

include tests/deep/deep_tests.mk

# Pin coordinates and spare groups of the routed derivative for the integration notes
.PHONY: deep-pin-table deep-spare-table

deep-pin-table: deep-eco
	$(PYTHON) scripts/pin_table.py $(DEEP_DEF) doc/pins_1_3.rst --release 1.3 --order 1.2L

deep-spare-table: deep-eco
	$(PYTHON) scripts/spare_table.py $(DEEP_DEF) doc/spares_1_3.rst --release 1.3
