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
DEEP_ECO_INPUTS = $(DEEP_ROUTE) $(DEEP_LATE_INPUTS) deep/run_eco.tcl flow/eco.tcl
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
