# Release 1.2L: power recovery of the compact variant

LOWPOWER_DIR      = build/lowpower
LOWPOWER_SRC      = $(LOWPOWER_DIR)/src
LOWPOWER_PATCHES  = $(METAL_PATCHES) lowpower/low_power.patch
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
	BUILD_DIR=$(LOWPOWER_BUILD) PIN_ORDER_DEF=$(METAL_DEF) $(PNR_RUN) $(2) > $(LOWPOWER_REPORTS)/$(1).log 2>&1 \
		|| { tail -30 $(LOWPOWER_REPORTS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(LOWPOWER_REPORTS)/$(1).time
	@grep -E '^(Floorplan|Pins|Bit slice|Scan|Placement|Repair|Checks|Spares|Clock tree|Antenna|Global route|Timing|Saved|Routing|ECO|Merger hold: [0-9]+ delay)' \
		$(LOWPOWER_REPORTS)/$(1).log || true
	@cat $(LOWPOWER_REPORTS)/$(1).time
endef

LOWPOWER_FLOORPLAN_INPUTS = $(LOWPOWER_SYNTH) $(METAL_DEF) constraints/$(TOP).func.sdc $(COMPACT_SETTINGS) \
	compact/run_floorplan.tcl flow/floorplan.tcl flow/macros.tcl compact/corner_strip.tcl compact/pins.tcl flow/scan_swap.tcl flow/pdn.tcl \
	flow/stages.tcl
LOWPOWER_PLACE_INPUTS = $(LOWPOWER_FLOORPLAN) constraints/$(TOP).func.sdc $(COMPACT_SETTINGS) compact/run_place.tcl \
	compact/bitslice.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/repair.tcl flow/checks.tcl flow/stages.tcl \
	$(wildcard $(PNR_HOOKS)/global_place.tcl)
LOWPOWER_SPARES_INPUTS = $(LOWPOWER_PLACE) $(COMPACT_SETTINGS) compact/run_spares.tcl compact/spares.tcl flow/stages.tcl
LOWPOWER_LATE_INPUTS = constraints/$(TOP).func.sdc $(LOWPOWER_SETTINGS) flow/stages.tcl compact/merger_hold.tcl
LOWPOWER_CTS_INPUTS = $(LOWPOWER_SPARES) $(LOWPOWER_LATE_INPUTS) lowpower/run_cts.tcl lowpower/cts.tcl flow/cts_repair.tcl \
	$(wildcard $(PNR_HOOKS)/clock_tree.tcl)
LOWPOWER_GROUTE_INPUTS = $(LOWPOWER_CTS) $(LOWPOWER_LATE_INPUTS) compact/run_global_route.tcl flow/global_route.tcl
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
	$(call lowpower_stage,spares,compact/run_spares.tcl)

$(LOWPOWER_CTS): $(LOWPOWER_BUILD)/stamps/cts.hash
	$(call lowpower_stage,cts,lowpower/run_cts.tcl)

$(LOWPOWER_GROUTE): $(LOWPOWER_BUILD)/stamps/groute.hash
	$(call lowpower_stage,global_route,compact/run_global_route.tcl)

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

-include tests/lowpower/lowpower_tests.mk
