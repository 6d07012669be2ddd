# Release 1.4: the fast grade of 1.2L

FAST_DIR      = build/fast
FAST_SRC      = $(FAST_DIR)/src
FAST_PATCHES  = $(LOWPOWER_PATCHES) fast/fast_grade.patch
FAST_DESIGN   = $(FAST_DIR)/design.json
FAST_RTL      = $(FAST_SRC)/rtl/vs_pkg.sv $(filter-out $(FAST_SRC)/rtl/vs_pkg.sv,$(patsubst %,$(FAST_SRC)/%,$(sort $(wildcard rtl/*.sv))))
FAST_CONFIG   = signoff/$(TOP)_fast.toml
FAST_SIGNOFF  = $(SIGNOFF_OUT)/$(TOP)_fast
FAST_SDC      = constraints/$(TOP)_fast.func.sdc constraints/$(TOP)_fast.shift.sdc
FAST_SETTINGS = fast/settings.tcl $(LOWPOWER_SETTINGS)

.PHONY: fast-sources fast-signoff-checks

# Sources with the three patches of 1.2L and the fast-grade patch, and the design file that points into them
FAST_SOURCE_INPUTS = $(FAST_PATCHES) eco/prepare_sources.py design.json \
	$(shell find rtl tb model tests doc -type f -not -path '*/__pycache__/*' | sort)
$(eval $(call stamp,fast_sources,$(FAST_SOURCE_INPUTS),true))

$(FAST_DESIGN): $(BUILD_DIR)/stamps/fast_sources.hash
	@echo "== patched sources 1.4"
	@$(PYTHON) eco/prepare_sources.py $(FAST_PATCHES) $(FAST_SRC) $@

fast-sources: $(FAST_DESIGN)

# Lock, design, bench, coverage and mutant checks of the 1.4 sources
fast-signoff-checks: $(FAST_DESIGN)
	@echo "== sign-off of the 1.4 sources"
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/fast_sources
# Copies of the 1.x scripts that read flow/settings.tcl, each reading the settings of 1.4 instead
FAST_BUILD   = $(FAST_DIR)
FAST_REPORTS = $(FAST_BUILD)/reports
FAST_SCRIPTS = $(FAST_DIR)/scripts

$(FAST_SCRIPTS)/%: fast/copy_script.py FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) fast/copy_script.py $(subst $(FAST_SCRIPTS)/,,$@) $@

# Synthesis of the 1.4 sources, with the script of 1.x for speed and the settings and constraints of the grade
FAST_SYNTH        = $(FAST_BUILD)/synth/$(TOP).v
FAST_SYNTH_SCRIPT = $(FAST_SCRIPTS)/$(word 2,$(SYNTHESIS_RUN))
FAST_SYNTH_INPUTS = $(FAST_RTL) constraints/$(TOP)_fast.func.sdc $(word 2,$(SYNTHESIS_RUN)) $(word 2,$(FAST_SYNTHESIS_RUN)) \
	tools/tools.mk $(FAST_SETTINGS) fast/copy_script.py

define fast_stamp
$(FAST_BUILD)/stamps/$(1).hash: $(2) FORCE
	@mkdir -p $(FAST_REPORTS) $(FAST_BUILD)/stamps
	@{ sha256sum $(2); $(3); } > $$@.new 2>&1
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "fast $(1): inputs changed"; fi
endef

$(eval $(call fast_stamp,synth,$(FAST_SYNTH_INPUTS),$(SYNTHESIS) --version))

$(FAST_SYNTH): $(FAST_BUILD)/stamps/synth.hash
	@echo "== fast synthesis"
	@$(MAKE) --no-print-directory $(FAST_SYNTH_SCRIPT)
	@mkdir -p $(FAST_REPORTS)
	@start=$$(date +%s); \
	BUILD_DIR=$(FAST_BUILD) RTL_FILES="$(FAST_RTL)" FAST_SYNTH_SCRIPT=$(FAST_SYNTH_SCRIPT) $(FAST_SYNTHESIS_RUN) \
		> $(FAST_REPORTS)/synth.log 2>&1 \
		|| { tail -30 $(FAST_REPORTS)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(FAST_REPORTS)/synth.time
	@grep -E '^(Keeping|Synthesis:)' $(FAST_REPORTS)/synth.log || true
	@cat $(FAST_REPORTS)/synth.time

fast-synth: $(FAST_DESIGN)
	@$(MAKE) --no-print-directory $(FAST_SYNTH)

# Layout of 1.4: the stages of 1.2L in its outline, with the SRAM clock schedule and tree of 1.3, in a folder of its own
FAST_FLOORPLAN = $(FAST_BUILD)/floorplan/$(TOP).def
FAST_PLACE     = $(FAST_BUILD)/place/$(TOP).def
FAST_SPARES    = $(FAST_BUILD)/spares/$(TOP).def
FAST_CTS       = $(FAST_BUILD)/cts/$(TOP).def
FAST_GROUTE    = $(FAST_BUILD)/groute/$(TOP).odb
FAST_ROUTE     = $(FAST_BUILD)/route/$(TOP).odb
FAST_FINAL     = $(FAST_BUILD)/final
FAST_DEF       = $(FAST_FINAL)/$(TOP).def
FAST_ODB       = $(FAST_FINAL)/$(TOP).odb
FAST_NETLIST   = $(FAST_FINAL)/$(TOP).v
FAST_SPEF      = $(foreach corner,$(CORNERS),$(FAST_FINAL)/$(TOP).$(corner).spef)
FAST_GDS       = $(FAST_FINAL)/$(TOP).gds
FAST_PICTURE   = $(FAST_FINAL)/$(TOP).png
# Layout whose pin order the floorplan takes, the released 1.2L, and the group points of the spare plan
# of 1.2C; the seed runs take copies of them
FAST_PIN_DEF    ?= $(LOWPOWER_DEF)
FAST_SPARE_PLAN ?= $(LOWPOWER_PLAN_FILE)

.PHONY: fast-floorplan fast-place fast-spares fast-cts fast-groute fast-route fast-eco fast-gds

# Run one stage script of the grade
define fast_stage
	@echo "== fast $(1)"
	@mkdir -p $(FAST_REPORTS)
	@start=$$(date +%s); \
	BUILD_DIR=$(FAST_BUILD) PIN_ORDER_DEF=$(FAST_PIN_DEF) SPARE_PLAN=$(FAST_SPARE_PLAN) $(PNR_RUN) $(2) > $(FAST_REPORTS)/$(1).log 2>&1 \
		|| { tail -30 $(FAST_REPORTS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(FAST_REPORTS)/$(1).time
	@grep -E '^(Floorplan|Pins|Power grid: every|Bit slice|Scan|Placement|Repair|Checks|Spares|Clock tree|Port buffers|Antenna|Global route|Timing|Saved|Routing|ECO|Merger hold: [0-9]+ delay)' \
		$(FAST_REPORTS)/$(1).log || true
	@cat $(FAST_REPORTS)/$(1).time
endef

FAST_FLOORPLAN_INPUTS = $(FAST_SYNTH) $(FAST_PIN_DEF) constraints/$(TOP)_fast.func.sdc $(FAST_SETTINGS) \
	fast/run_floorplan.tcl flow/floorplan.tcl flow/macros.tcl compact/corner_strip.tcl compact/pins.tcl flow/scan_swap.tcl \
	flow/pdn.tcl flow/stages.tcl
FAST_PLACE_INPUTS = $(FAST_FLOORPLAN) constraints/$(TOP)_fast.func.sdc $(FAST_SETTINGS) fast/run_place.tcl \
	fast/sram_latency.tcl fast/row_orients.tcl compact/bitslice.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/repair.tcl flow/checks.tcl flow/stages.tcl \
	$(wildcard $(PNR_HOOKS)/global_place.tcl)
FAST_SPARES_INPUTS = $(FAST_PLACE) $(FAST_SPARE_PLAN) $(FAST_SETTINGS) fast/run_spares.tcl compact/spares.tcl flow/stages.tcl
FAST_LATE_INPUTS = constraints/$(TOP)_fast.func.sdc $(FAST_SETTINGS) flow/stages.tcl compact/merger_hold.tcl lowpower/port_buffers.tcl
FAST_CTS_INPUTS = $(FAST_SPARES) $(FAST_LATE_INPUTS) fast/run_cts.tcl deep/sram_clocks.tcl lowpower/cts.tcl flow/cts_repair.tcl \
	$(wildcard $(PNR_HOOKS)/clock_tree.tcl)
FAST_GROUTE_INPUTS = $(FAST_CTS) $(FAST_LATE_INPUTS) fast/run_global_route.tcl fast/global_route.tcl
FAST_ROUTE_INPUTS = $(FAST_GROUTE) $(FAST_LATE_INPUTS) fast/run_route.tcl compact/detail_route.tcl
FAST_ECO_INPUTS = $(FAST_ROUTE) $(FAST_LATE_INPUTS) fast/run_eco.tcl deep/sram_clocks.tcl flow/eco.tcl fast/sram_retune.tcl fast/spare_keepouts.tcl fast/clock_taps.tcl
FAST_GDS_INPUTS = $(FAST_DEF) $(FAST_SETTINGS) flow/merge_gds.py

$(eval $(call fast_stamp,floorplan,$(FAST_FLOORPLAN_INPUTS),$(PNR) -version))
$(eval $(call fast_stamp,place,$(FAST_PLACE_INPUTS),$(PNR) -version; echo PLACE_SEED=$(PLACE_SEED)))
$(eval $(call fast_stamp,spares,$(FAST_SPARES_INPUTS),$(PNR) -version))
$(eval $(call fast_stamp,cts,$(FAST_CTS_INPUTS),$(PNR) -version))
$(eval $(call fast_stamp,groute,$(FAST_GROUTE_INPUTS),$(PNR) -version; echo ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT)))
$(eval $(call fast_stamp,route,$(FAST_ROUTE_INPUTS),$(PNR) -version))
$(eval $(call fast_stamp,eco,$(FAST_ECO_INPUTS),$(PNR) -version))
$(eval $(call fast_stamp,gds,$(FAST_GDS_INPUTS),$(KLAYOUT) -v))

$(FAST_FLOORPLAN): $(FAST_BUILD)/stamps/floorplan.hash
	$(call fast_stage,floorplan,fast/run_floorplan.tcl)

$(FAST_PLACE) $(FAST_BUILD)/place/$(TOP).v &: $(FAST_BUILD)/stamps/place.hash
	$(call fast_stage,place,fast/run_place.tcl)

$(FAST_SPARES): $(FAST_BUILD)/stamps/spares.hash
	$(call fast_stage,spares,fast/run_spares.tcl)

$(FAST_CTS): $(FAST_BUILD)/stamps/cts.hash
	$(call fast_stage,cts,fast/run_cts.tcl)

$(FAST_GROUTE): $(FAST_BUILD)/stamps/groute.hash
	$(call fast_stage,global_route,fast/run_global_route.tcl)

$(FAST_ROUTE): $(FAST_BUILD)/stamps/route.hash
	$(call fast_stage,route,fast/run_route.tcl)

$(FAST_ODB) $(FAST_DEF) $(FAST_NETLIST) $(FAST_SPEF) &: $(FAST_BUILD)/stamps/eco.hash
	$(call fast_stage,eco,fast/run_eco.tcl)

# Cells and SRAMs merged from the kit's GDS
$(FAST_GDS): $(FAST_BUILD)/stamps/gds.hash
	@echo "== fast GDS"
	@sram_masters=$$(BUILD_DIR=$(FAST_BUILD) tclsh <<< 'source fast/settings.tcl; puts $$sram_masters'); \
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FAST_DEF) -rd gds_file_out=$@ \
		-rd "sram_masters=$$(echo $$sram_masters)" > $(FAST_REPORTS)/gds.log 2>&1 || { tail -20 $(FAST_REPORTS)/gds.log; exit 1; }
	@grep -E '^GDS: wrote' $(FAST_REPORTS)/gds.log

# What the grade takes from 1.2L, when make signoff has just built and checked it. The grade then
# touches none of the stamps of the earlier releases, so that it can run beside 1.3.
.PHONY: fast-base-built

fast-base-built:
	@for file in $(LOWPOWER_DEF) $(LOWPOWER_PLAN_FILE) $(LOWPOWER_VIEWS_DIR)/$(TOP).lef $(LOWPOWER_DUTY)/load_duty.tsv \
		$(LOWPOWER_SIGNOFF)/report.json; do \
		[ -f $$file ] || { echo "FAIL $$file of 1.2L is missing"; exit 1; }; \
	done

# The stages in order, each after the 1.2L layout and the synthesis exist
fast-floorplan:
	@$(MAKE) --no-print-directory $(if $(FAST_BASE_BUILT),fast-base-built,lowpower-final-check)
	@$(MAKE) --no-print-directory fast-synth
	@$(MAKE) --no-print-directory $(FAST_FLOORPLAN)

fast-place: fast-floorplan
	@$(MAKE) --no-print-directory $(FAST_PLACE)

fast-spares: fast-place
	@$(MAKE) --no-print-directory $(if $(FAST_BASE_BUILT),fast-base-built,$(LOWPOWER_PLAN_FILE))
	@$(MAKE) --no-print-directory $(FAST_SPARES)

fast-cts: fast-spares
	@$(MAKE) --no-print-directory $(FAST_CTS)

fast-groute: fast-cts
	@$(MAKE) --no-print-directory $(FAST_GROUTE)

fast-route: fast-groute
	@$(MAKE) --no-print-directory $(FAST_ROUTE)

fast-eco: fast-route
	@$(MAKE) --no-print-directory $(FAST_DEF)

fast-gds: fast-eco
	@$(MAKE) --no-print-directory $(FAST_GDS)

# Placed timing of the grade by unit and class, with each SRAM clocked at its planned offset, as the trial
# judged the RTL
.PHONY: fast-trial

fast-trial: fast-place
	@echo "== trial timing of the 1.4 placement"
	@BUILD_DIR=$(FAST_BUILD) $(PNR_RUN) fast/trial_timing.tcl > $(FAST_REPORTS)/trial_place.log 2>&1 \
		|| { tail -20 $(FAST_REPORTS)/trial_place.log; exit 1; }
	@grep -E '^(Trial|FAIL)' $(FAST_REPORTS)/trial_place.log

# Feed points: the grade keeps the outline and grid of 1.2L, so the committed feed points of 1.2L must
# follow the grade's settings too
.PHONY: check-fast-feed-points

check-fast-feed-points:
	@echo "== 1.4 feed points"
	@mkdir -p $(FAST_BUILD)
	@BUILD_DIR=$(FAST_BUILD) tclsh <<< 'source fast/settings.tcl; foreach name {$(DEEP_FEED_NAMES)} { puts "set $$name [set $$name]" }' \
		> $(FAST_BUILD)/feed_settings.tcl
	@$(PYTHON) scripts/feed_points.py $(FAST_BUILD)/feed_settings.tcl $(FAST_BUILD)/feeds.toml --target compact-feed-points
	@sed -i 's#from $(FAST_BUILD)/feed_settings.tcl;#from compact/settings.tcl;#' $(FAST_BUILD)/feeds.toml
	@diff -u $(COMPACT_FEEDS) $(FAST_BUILD)/feeds.toml > /dev/null || \
		{ echo "FAIL $(COMPACT_FEEDS) differs from the settings of the grade"; exit 1; }
	@echo "PASS $(COMPACT_FEEDS) follows the settings of the grade"

# Picture of the routed grade
FAST_FINAL_PICTURE_SCRIPT = $(FAST_SCRIPTS)/flow/final_picture.tcl
$(eval $(call fast_stamp,final_picture,$(FAST_DEF) $(FAST_SETTINGS) flow/final_picture.tcl fast/copy_script.py,$(OPENROAD) -version))

$(FAST_PICTURE): $(FAST_BUILD)/stamps/final_picture.hash
	@$(MAKE) --no-print-directory $(FAST_FINAL_PICTURE_SCRIPT)
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(FAST_BUILD) $(OPENROAD) -no_init -no_splash -exit $(FAST_FINAL_PICTURE_SCRIPT) \
		> $(FAST_REPORTS)/final_picture.log 2>&1 || { tail -20 $(FAST_REPORTS)/final_picture.log; exit 1; }
	@echo "Picture in $@"

# Hand-off views of 1.4, one session for each mode and corner, and the abstract, netlist, parasitics
# and constraints
FAST_VIEWS_DIR   = $(FAST_BUILD)/views
FAST_VIEW_LIBS   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(FAST_VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
FAST_VIEW_LAYOUT = $(FAST_VIEWS_DIR)/$(TOP).lef $(FAST_VIEWS_DIR)/$(TOP).v \
	$(foreach mode,$(VIEW_MODES),$(FAST_VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(foreach corner,$(CORNERS),$(FAST_VIEWS_DIR)/$(TOP).$(corner).spef)
FAST_VIEW_INPUTS = $(FAST_ODB) $(FAST_DEF) $(FAST_SPEF) $(FAST_SDC) $(FAST_SETTINGS) flow/views.tcl \
	flow/views_layout.tcl scripts/lef_antenna.py fast/copy_script.py
FAST_VIEWS_SIGNOFF = $(if $(filter command line environment,$(origin VIEWS_SIGNOFF)),$(VIEWS_SIGNOFF),$(FAST_SIGNOFF))

$(eval $(call fast_stamp,views,$(FAST_VIEW_INPUTS),$(PNR) -version))

$(FAST_VIEW_LIBS): $(FAST_VIEWS_DIR)/$(TOP)_%.lib: $(FAST_BUILD)/stamps/views.hash
	@echo "== timing view 1.4 $*"
	@$(MAKE) --no-print-directory $(FAST_SCRIPTS)/flow/views.tcl
	@BUILD_DIR=$(FAST_BUILD) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	$(PNR_RUN) $(FAST_SCRIPTS)/flow/views.tcl > $(FAST_REPORTS)/views_$*.log 2>&1 || { tail -20 $(FAST_REPORTS)/views_$*.log; exit 1; }
	@grep -E '^Views' $(FAST_REPORTS)/views_$*.log

$(FAST_VIEW_LAYOUT) &: $(FAST_BUILD)/stamps/views.hash
	@echo "== layout views 1.4"
	@$(MAKE) --no-print-directory $(FAST_SCRIPTS)/flow/views_layout.tcl
	@BUILD_DIR=$(FAST_BUILD) $(PNR_RUN) $(FAST_SCRIPTS)/flow/views_layout.tcl > $(FAST_REPORTS)/views_layout.log 2>&1 \
		|| { tail -20 $(FAST_REPORTS)/views_layout.log; exit 1; }
	@grep -E '^(Views|Antenna: [0-9]|Antenna: (largest|diffusion))' $(FAST_REPORTS)/views_layout.log

.PHONY: fast-layout fast-views fast-check-views fast-checks fast-signoff fast-final-check fast-antenna-strict \
	fast-check-spares fast-sram-offsets fast-power fast-ci fast

fast-views: fast-eco
	@$(MAKE) --no-print-directory $(FAST_VIEW_LIBS) $(FAST_VIEW_LAYOUT)

# Views against the notes, the sign-off run of the grade and the 1.4 RTL, with the abstract of 1.2L, whose
# pins and obstructions the grade keeps. The view gave merger_candidate[62] 0.050 ns less slack at slow than
# sign-off, at the tolerance's edge and on the safe side, so outputs may be up to 0.05 ns more pessimistic.
fast-check-views: fast-views
	@echo "== view check 1.4"
	@$(MAKE) --no-print-directory $(FAST_SCRIPTS)/$(EQUIVALENCE_RUN) \
		$(if $(FAST_BASE_BUILT),fast-base-built,$(LOWPOWER_VIEWS_DIR)/$(TOP).lef)
	@RTL_FILES="$(FAST_RTL)" $(PYTHON) scripts/check_views.py --views $(FAST_VIEWS_DIR) --notes doc/integration.rst \
		--signoff $(FAST_VIEWS_SIGNOFF) --def $(FAST_DEF) --reference-lef $(LOWPOWER_VIEWS_DIR)/$(TOP).lef \
		--kit-liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib --modes $(VIEW_MODES) --corners $(CORNERS) \
		--constraints 'constraints/{top}_fast.{mode}.sdc' --output-pessimism 0.05 --equivalence $(FAST_SCRIPTS)/$(EQUIVALENCE_RUN) --build $(FAST_BUILD) --equivalence-log $(FAST_REPORTS)/check_views_equiv.log \
		> $(FAST_REPORTS)/check_views.log 2>&1; \
	status=$$?; grep -E '^(Pins|Obstructions|Antenna|Timing|Netlist|PASS|FAIL)' $(FAST_REPORTS)/check_views.log; exit $$status

# The routed grade, checked against the layout of its record run
FAST_FINAL_SHA ?= e4d9ab647751e87d2a1c24a1fbde7e0fea1c8f6cfa93f28c49cd8e110b11e851

fast-final-check: fast-eco
	@echo "== 1.4 layout"
	@sum=$$(sha256sum $(FAST_DEF) | cut -d' ' -f1); \
	if [ -z "$(FAST_FINAL_SHA)" ]; then echo "FAIL no recorded layout of 1.4 to compare with (sha256 $$sum)"; exit 1; fi; \
	if [ "$$sum" != "$(FAST_FINAL_SHA)" ]; then echo "FAIL $(FAST_DEF) is not the 1.4 layout (sha256 $$sum)"; exit 1; fi; \
	echo "PASS $(FAST_DEF) is the 1.4 layout (sha256 $$sum)"

fast-layout: fast-gds
	@$(MAKE) --no-print-directory $(FAST_PICTURE) $(FAST_VIEW_LIBS) $(FAST_VIEW_LAYOUT)

# The stricter antenna deck on the grade's GDS
fast-antenna-strict: fast-gds
	@$(MAKE) --no-print-directory antenna-strict-run ANTENNA_GDS=$(FAST_GDS) ANTENNA_DIR=$(FAST_BUILD)/antenna

# Pin access of every spare input and the tie nets as trees
fast-check-spares: fast-eco
	@echo "== spare access and tie nets, 1.4"
	@$(PYTHON) scripts/check_spares.py --def $(FAST_DEF) --lef $(SPARE_LEFS) --report $(FAST_REPORTS)/check_spares.rpt \
		> $(FAST_REPORTS)/check_spares.log 2>&1; \
	status=$$?; grep -E '^(Spares|PASS|FAIL)' $(FAST_REPORTS)/check_spares.log; exit $$status

# Each SRAM clock pin beside its planned offset, judged at the slow corner, and a probe with plans that the
# layout does not meet
fast-sram-offsets:
	@for corner in $(CLOCK_CORNERS); do \
		judge=$$([ $$corner = slow ] && echo --judge); \
		$(PYTHON) deep/sram_offsets.py --settings fast/settings.tcl --def $(FAST_DEF) --corner $$corner $$judge \
			--report $(FAST_REPORTS)/clock_latency_$$corner.rpt | tee $(FAST_REPORTS)/sram_offsets_$$corner.txt; \
		[ $${PIPESTATUS[0]} = 0 ] || exit 1; \
	done
	@awk '$$1 == "RM_IHPSG13_1P_512x64_c2_bm_bist" && NF == 2 { $$0 = sprintf("    %s %.2f", $$1, $$2 + 1.0) } { print }' \
		fast/settings.tcl > $(FAST_BUILD)/probe_offsets.tcl
	@if $(PYTHON) deep/sram_offsets.py --settings $(FAST_BUILD)/probe_offsets.tcl --def $(FAST_DEF) --corner slow --judge \
		--report $(FAST_REPORTS)/clock_latency_slow.rpt > $(FAST_BUILD)/probe_offsets.log 2>&1; then \
		echo "FAIL the offset check passed with the cluster SRAMs planned 1 ns further ahead"; exit 1; fi
	@echo "PASS the offset check fails with the cluster SRAMs planned 1 ns further ahead"

# SRAM paths of 1.3, reading the settings of the grade
$(FAST_SCRIPTS)/sram_paths.tcl: deep/sram_paths.tcl FORCE
	@mkdir -p $(dir $@)
	@[ "$$(grep -c '^source deep/settings.tcl$$' $<)" = 1 ] || { echo "FAIL $< does not read deep/settings.tcl once"; exit 1; }
	@sed 's#^source deep/settings.tcl$$#source fast/settings.tcl#' $< > $@

# The project's own checks of the routed grade
FAST_CHECK_SCRIPTS = $(addprefix $(FAST_SCRIPTS)/,tests/scan/check_scan.sh tests/xprop/check_xprop.sh tests/cells/models.sh \
	scripts/check_bitslice.tcl scripts/merger_path.tcl scripts/clock_latency.tcl)

# The SRAM clock offsets and the floorplan check come last, so that their misses, which signoff/pending
# lists, leave the other checks run
fast-checks: fast-layout
	@$(MAKE) --no-print-directory $(FAST_CHECK_SCRIPTS) $(FAST_SCRIPTS)/sram_paths.tcl
	@echo "== scan shift check, 1.4"
	@$(FAST_SCRIPTS)/tests/scan/check_scan.sh $(FAST_NETLIST) $(FAST_BUILD)/scan_chains.txt $(FAST_BUILD)/checks/scan 2>&1 \
		| tee $(FAST_REPORTS)/check_scan.log; exit $${PIPESTATUS[0]}
	@echo "== reset X-propagation check, 1.4"
	@RTL_FILES="$(FAST_RTL)" $(FAST_SCRIPTS)/tests/xprop/check_xprop.sh $(FAST_NETLIST) $(FAST_BUILD)/checks/xprop 2>&1 \
		| tee $(FAST_REPORTS)/check_xprop.log; exit $${PIPESTATUS[0]}
	@echo "== bit-slice check, 1.4"
	@BUILD_DIR=$(FAST_BUILD) $(OPENROAD) -no_init -no_splash -exit $(FAST_SCRIPTS)/scripts/check_bitslice.tcl 2>&1 \
		| tee $(FAST_REPORTS)/check_bitslice.log | grep -E '^(PASS|FAIL|MISS|Bit slice)'; exit $${PIPESTATUS[0]}
	@for corner in $(CLOCK_CORNERS); do \
		echo "== merger path $$corner, 1.4"; \
		BUILD_DIR=$(FAST_BUILD) MERGER_CORNER=$$corner MERGER_REPORT=$(FAST_REPORTS)/merger_path_$$corner.rpt \
			$(PNR_RUN) $(FAST_SCRIPTS)/scripts/merger_path.tcl > $(FAST_REPORTS)/merger_path_$$corner.log 2>&1 \
			|| { grep -E '^(Merger path|PASS|FAIL)' $(FAST_REPORTS)/merger_path_$$corner.log; tail -5 $(FAST_REPORTS)/merger_path_$$corner.log; exit 1; }; \
		grep -E '^(Merger path|PASS|FAIL)' $(FAST_REPORTS)/merger_path_$$corner.log; \
		echo "== clock latency $$corner, 1.4"; \
		BUILD_DIR=$(FAST_BUILD) CLOCK_CORNER=$$corner CLOCK_REPORT=$(FAST_REPORTS)/clock_latency_$$corner.rpt \
			$(PNR_RUN) $(FAST_SCRIPTS)/scripts/clock_latency.tcl > $(FAST_REPORTS)/clock_latency_$$corner.log 2>&1 \
			|| { tail -20 $(FAST_REPORTS)/clock_latency_$$corner.log; exit 1; }; \
		grep -E '^Clock latency' $(FAST_REPORTS)/clock_latency_$$corner.log; \
	done
	@for corner in $(CLOCK_CORNERS); do \
		echo "== SRAM paths $$corner, 1.4"; \
		BUILD_DIR=$(FAST_BUILD) PATH_CORNER=$$corner $(PNR_RUN) $(FAST_SCRIPTS)/sram_paths.tcl > $(FAST_REPORTS)/sram_paths_$$corner.log 2>&1 \
			|| { tail -5 $(FAST_REPORTS)/sram_paths_$$corner.log; exit 1; }; \
		cat $(FAST_REPORTS)/sram_paths_$$corner.rpt; \
	done
	@grep -h '^Design area' $(FAST_REPORTS)/eco_area.rpt | sed 's/^/Final utilization, closure stage: /'
	@$(MAKE) --no-print-directory fast-check-spares
	@$(MAKE) --no-print-directory fast-antenna-strict
	@echo "== SRAM clock offsets, 1.4"
	@$(MAKE) --no-print-directory fast-sram-offsets
	@echo "== floorplan checks on the routed layout, 1.4"
	@CHECK_SETTINGS=fast/check_settings.tcl BUILD_DIR=$(FAST_BUILD) CHECK_DEF=$(FAST_DEF) \
		FLOORPLAN_DEF=$(FAST_FLOORPLAN) CHECK_ITEMS="$(COMPACT_CHECK_ITEMS)" PIN_ORDER_DEF=$(LOWPOWER_DEF) \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(FAST_REPORTS)/check_floorplan_final.log \
		| grep -E '^(PASS|FAIL|Floorplan)'; exit $${PIPESTATUS[0]}
	@awk '/^DIEAREA/ { printf "Floorplan: die %.2f x %.2f um, %.1f um2\n", $$7 / 1000, $$8 / 1000, $$7 * $$8 / 1e6 }' $(FAST_DEF)

# Power of 1.2L and 1.4 side by side, from the two sign-off runs
fast-power:
	@$(MAKE) --no-print-directory $(if $(FAST_BASE_BUILT),fast-base-built,lowpower-load-duty)
	@echo "== power of 1.2L and 1.4"
	@mkdir -p $(FAST_BUILD)/power
	@$(PYTHON) scripts/power_breakdown.py --layout 1.2L $(LOWPOWER_SIGNOFF) $(LOWPOWER_DEF) \
		--layout 1.4 $(FAST_SIGNOFF) $(FAST_DEF) --duty $(LOWPOWER_DUTY)/load_duty.tsv --out $(FAST_BUILD)/power \
		> $(FAST_BUILD)/power/power.txt; \
	status=$$?; grep -E '^(1\.2L|1\.4|FAIL)' $(FAST_BUILD)/power/power.txt; exit $$status

FAST_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# Sign-off of 1.4, then its views against that run, its power beside 1.2L and the project's own checks
fast-signoff: fast-layout
	@echo "== sign-off 1.4"
	$(SIGNOFF) run $(FAST_CONFIG) $(FAST_SIGNOFF_FLAGS) --out $(FAST_SIGNOFF)
	@$(MAKE) --no-print-directory fast-check-views
	@$(MAKE) --no-print-directory fast-power

fast: fast-final-check fast-signoff fast-checks

# Global routing of four placements of 1.4, each from its own placer seed in a folder of its own, with
# copies of the pin order so that they do not visit the rules of the released builds. Run them side
# by side, for example make -j 4 fast-route-margin THREADS=3.
FAST_SEEDS     = $(FAST_BUILD)/seeds
FAST_SEED_LIST ?= 1 2 3 4

.PHONY: fast-route-margin fast-copy-probe

fast-route-margin: fast-floorplan
	@mkdir -p $(FAST_SEEDS)
	@cp $(LOWPOWER_DEF) $(FAST_SEEDS)/pin_reference.def
	@cp $(LOWPOWER_PLAN_FILE) $(FAST_SEEDS)/spare_plan.txt
	@$(MAKE) --no-print-directory $(addprefix fast-route-margin-,$(FAST_SEED_LIST))
	@echo "== 1.4 global routing by seed"
	@failed=0; \
	for seed in $(FAST_SEED_LIST); do \
		log=$(FAST_SEEDS)/$$seed/reports/global_route.log; \
		if [ ! -f $$log ]; then echo "FAIL seed $$seed: stopped before global routing, see $(FAST_SEEDS)/$$seed.log"; \
			failed=1; continue; fi; \
		overflow=$$(grep -hoE 'overflow of [0-9]+ tracks' $$log | tail -1); \
		timing=$$(grep -h '^Timing global_route_repair' $$log | sed 's/^Timing global_route_repair: //'); \
		verdict=PASS; \
		if [ "$$(cat $(FAST_SEEDS)/$$seed.status)" != 0 ] || [ ! -f $(FAST_SEEDS)/$$seed/groute/$(TOP).odb ]; then \
			verdict=FAIL; failed=1; fi; \
		echo "$$verdict seed $$seed: $${overflow:-no overflow figure}, $${timing:-no timing}"; \
	done; \
	exit $$failed

fast-route-margin-%:
	@mkdir -p $(FAST_SEEDS)/$*
	@rm -rf $(FAST_SEEDS)/$*/synth $(FAST_SEEDS)/$*/groute $(FAST_SEEDS)/$*/reports/global_route.log
	@cp -r $(FAST_BUILD)/synth $(FAST_SEEDS)/$*/synth
	@$(MAKE) --no-print-directory $(FAST_SEEDS)/$*/groute/$(TOP).odb FAST_BUILD=$(FAST_SEEDS)/$* PLACE_SEED=$* \
		FAST_PIN_DEF=$(FAST_SEEDS)/pin_reference.def FAST_SPARE_PLAN=$(FAST_SEEDS)/spare_plan.txt > $(FAST_SEEDS)/$*.log 2>&1; \
	echo $$? > $(FAST_SEEDS)/$*.status

# What CI runs of 1.4 beside its proof of function: its sources' checks, the feed points and the
# script copies
.PHONY: fast-source-ci

fast-source-ci:
	@$(MAKE) --no-print-directory fast-signoff-checks
	@$(MAKE) --no-print-directory check-fast-feed-points
	@$(MAKE) --no-print-directory fast-copy-probe

# The copy of a script must stop where the line that it replaces is missing or doubled
fast-copy-probe:
	@echo "== script copy probe"
	@mkdir -p $(FAST_BUILD)/probe
	@printf 'source flow/settings.tcl\nsource flow/settings.tcl\n' > $(FAST_BUILD)/probe/twice.tcl
	@printf 'source compact/settings.tcl\n' > $(FAST_BUILD)/probe/none.tcl
	@for name in twice none; do \
		if $(PYTHON) fast/copy_script.py $(FAST_BUILD)/probe/$$name.tcl $(FAST_BUILD)/probe/$$name.copy > $(FAST_BUILD)/probe/$$name.log 2>&1; then \
			echo "FAIL the copy of $$name.tcl did not stop"; exit 1; fi; \
		echo "PASS the copy stops on $$name.tcl: $$(tail -1 $(FAST_BUILD)/probe/$$name.log)"; \
	done

ci: fast-source-ci


# Pin coordinates and spare groups of the routed grade for the integration notes
.PHONY: fast-pin-table fast-spare-table

fast-pin-table: fast-eco
	$(PYTHON) scripts/pin_table.py $(FAST_DEF) doc/pins_1_4.rst --release 1.4 --order 1.2L

fast-spare-table: fast-eco
	$(PYTHON) scripts/spare_table.py $(FAST_DEF) doc/spares_1_4.rst --release 1.4

include tests/fast/fast_tests.mk
