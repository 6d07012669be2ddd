# Vertex selector implementation

TOP       = vertex_selector
BUILD_DIR = build/$(TOP)
REPORTS   = $(BUILD_DIR)/reports
PDK_ROOT ?= /opt/pdk
SIGNOFF_SDC_DIR ?= /opt/signoff
OPENROAD ?= openroad
KLAYOUT  ?= klayout
SHELL     = /bin/bash

include tools/tools.mk

RTL_FILES = rtl/vs_pkg.sv $(filter-out rtl/vs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
SETTINGS  = flow/settings.tcl flow/setup.tcl

# Create the cache folder that the build link points to, if it is not there yet
$(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; fi)

# A trial may let detailed routing start despite some overflow of the global routes
ROUTE_OVERFLOW_LIMIT ?= 0

export BUILD_DIR PDK_ROOT SIGNOFF_SDC_DIR THREADS SYNTHESIS EQUIVALENCE ROUTE_OVERFLOW_LIMIT PLACE_SEED
export RTL_FILES := $(RTL_FILES)

.PHONY: all synth floorplan place equiv check-floorplan picture ci-flow clean FORCE \
	cts groute route eco final final-picture views check-bitslice layout feed-points check-feed-points
.DELETE_ON_ERROR:

all: ci-flow

ci-flow: synth floorplan place equiv check-floorplan

layout: final final-picture views check-bitslice clock-latency merger-path

SYNTH_NETLIST = $(BUILD_DIR)/synth/$(TOP).v
FLOORPLAN_DEF = $(BUILD_DIR)/floorplan/$(TOP).def
PLACE_DEF     = $(BUILD_DIR)/place/$(TOP).def
PLACE_NETLIST = $(BUILD_DIR)/place/$(TOP).v
EQUIV_LOG     = $(REPORTS)/equiv.log
PICTURE       = $(BUILD_DIR)/place/$(TOP).png
CTS_DEF       = $(BUILD_DIR)/cts/$(TOP).def
GROUTE_ODB    = $(BUILD_DIR)/groute/$(TOP).odb
ROUTE_ODB     = $(BUILD_DIR)/route/$(TOP).odb
FINAL_DIR     = $(BUILD_DIR)/final
FINAL_ODB     = $(FINAL_DIR)/$(TOP).odb
FINAL_DEF     = $(FINAL_DIR)/$(TOP).def
FINAL_GDS     = $(FINAL_DIR)/$(TOP).gds
FINAL_PICTURE = $(FINAL_DIR)/$(TOP).png
CORNERS       = slow typ fast
FINAL_SPEF    = $(foreach corner,$(CORNERS),$(FINAL_DIR)/$(TOP).$(corner).spef)
VIEWS_DIR     = $(BUILD_DIR)/views
VIEW_MODES    = func shift
VIEW_LIBS     = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_LAYOUT   = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).spef)
# Sign-off run that check-views compares the timing views with
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)/$(TOP)

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)
equiv: $(EQUIV_LOG)
picture: $(PICTURE)
cts: $(CTS_DEF)
groute: $(GROUTE_ODB)
route: $(ROUTE_ODB)
eco: $(FINAL_ODB)
final: $(FINAL_GDS)
final-picture: $(FINAL_PICTURE)
views: $(VIEW_LIBS) $(VIEW_LAYOUT)

# Stamps hold the hashes of a stage's inputs and change only with their content, so that dates never
# trigger a stage and a fresh checkout over an old build redoes only what changed
define stamp
$(BUILD_DIR)/stamps/$(1).hash: $(2) FORCE
	@mkdir -p $(REPORTS) $(BUILD_DIR)/stamps
	@{ sha256sum $(2); $(3); } > $$@.new 2>&1
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SYNTH_INPUTS = $(RTL_FILES) constraints/$(TOP).func.sdc tools/synth.tcl tools/tools.mk flow/settings.tcl
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) constraints/$(TOP).func.sdc $(SETTINGS) \
	flow/run_floorplan.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl \
	flow/stages.tcl
PLACE_INPUTS = $(FLOORPLAN_DEF) constraints/$(TOP).func.sdc $(SETTINGS) \
	flow/run_place.tcl flow/bitslice.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/repair.tcl \
	flow/checks.tcl flow/stages.tcl $(wildcard $(PNR_HOOKS)/global_place.tcl)
EQUIV_INPUTS = $(PLACE_NETLIST) $(RTL_FILES) tools/equiv.sh tools/tools.mk flow/settings.tcl
PICTURE_INPUTS = $(PLACE_DEF) flow/settings.tcl flow/picture.tcl
LATE_INPUTS = constraints/$(TOP).func.sdc $(SETTINGS) flow/stages.tcl
CTS_INPUTS = $(PLACE_DEF) $(LATE_INPUTS) flow/run_cts.tcl flow/cts.tcl flow/cts_repair.tcl \
	$(wildcard $(PNR_HOOKS)/clock_tree.tcl)
GROUTE_INPUTS = $(CTS_DEF) $(LATE_INPUTS) flow/run_global_route.tcl flow/global_route.tcl
ROUTE_INPUTS = $(GROUTE_ODB) $(LATE_INPUTS) flow/run_route.tcl flow/detail_route.tcl
ECO_INPUTS = $(ROUTE_ODB) $(LATE_INPUTS) flow/run_eco.tcl flow/eco.tcl
GDS_INPUTS = $(FINAL_DEF) flow/settings.tcl flow/merge_gds.py
FINAL_PICTURE_INPUTS = $(FINAL_DEF) flow/settings.tcl flow/final_picture.tcl
VIEWS_INPUTS = $(FINAL_ODB) $(FINAL_DEF) $(FINAL_SPEF) constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc \
	flow/settings.tcl flow/views.tcl flow/views_layout.tcl scripts/lef_antenna.py

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTHESIS) --version))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(PNR) -version))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(PNR) -version; echo PLACE_SEED=$(PLACE_SEED)))
$(eval $(call stamp,equiv,$(EQUIV_INPUTS),$(EQUIVALENCE) --version))
$(eval $(call stamp,picture,$(PICTURE_INPUTS),$(OPENROAD) -version))
$(eval $(call stamp,cts,$(CTS_INPUTS),$(PNR) -version))
$(eval $(call stamp,groute,$(GROUTE_INPUTS),$(PNR) -version; echo ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT)))
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(PNR) -version))
$(eval $(call stamp,eco,$(ECO_INPUTS),$(PNR) -version))
$(eval $(call stamp,gds,$(GDS_INPUTS),$(KLAYOUT) -v))
$(eval $(call stamp,final_picture,$(FINAL_PICTURE_INPUTS),$(OPENROAD) -version))
$(eval $(call stamp,views,$(VIEWS_INPUTS),$(PNR) -version))

# Synthesis
$(SYNTH_NETLIST): $(BUILD_DIR)/stamps/synth.hash
	@echo "== synthesis"
	@start=$$(date +%s); \
	$(SYNTHESIS_RUN) > $(REPORTS)/synth.log 2>&1 || { tail -30 $(REPORTS)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(REPORTS)/synth.time
	@grep -E '^(Keeping|Synthesis:)' $(REPORTS)/synth.log || true
	@cat $(REPORTS)/synth.time

# Floorplan, macros, pins, scan flops and power grid
$(FLOORPLAN_DEF): $(BUILD_DIR)/stamps/floorplan.hash
	@echo "== floorplan"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/run_floorplan.tcl > $(REPORTS)/floorplan.log 2>&1 || { tail -30 $(REPORTS)/floorplan.log; exit 1; }; \
	echo "floorplan $$(( $$(date +%s) - start )) s" > $(REPORTS)/floorplan.time
	@grep -E '^(Floorplan|Scan|Saved)' $(REPORTS)/floorplan.log || true
	@cat $(REPORTS)/floorplan.time

# Bit-sliced lane, global placement, scan stitching and repair
$(PLACE_DEF) $(PLACE_NETLIST) $(BUILD_DIR)/bitslice_sites.txt $(BUILD_DIR)/scan_chains.txt &: $(BUILD_DIR)/stamps/place.hash
	@echo "== placement"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/run_place.tcl > $(REPORTS)/place.log 2>&1 || { tail -30 $(REPORTS)/place.log; exit 1; }; \
	echo "place $$(( $$(date +%s) - start )) s" > $(REPORTS)/place.time
	@grep -E '^(Bit slice|Scan|Placement|Repair|Checks|Saved)' $(REPORTS)/place.log || true
	@cat $(REPORTS)/place.time

# Equivalence of the placed netlist with the RTL, in functional mode
$(EQUIV_LOG): $(BUILD_DIR)/stamps/equiv.hash
	@echo "== equivalence"
	@start=$$(date +%s); \
	$(EQUIVALENCE_RUN) $(BUILD_DIR) > $(REPORTS)/equiv.run 2>&1 || { tail -30 $(REPORTS)/equiv.run; exit 1; }; \
	echo "equiv $$(( $$(date +%s) - start )) s" > $(REPORTS)/equiv.time
	@mv $(REPORTS)/equiv.run $@
	@tail -3 $@
	@cat $(REPORTS)/equiv.time

# Floorplan and scan targets, checked on every run
check-floorplan: $(PLACE_DEF)
	@echo "== floorplan checks"
	@$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.log | grep -E '^(PASS|FAIL|Floorplan)'; \
	exit $${PIPESTATUS[0]}

# Picture of the placed layout
$(PICTURE): $(BUILD_DIR)/stamps/picture.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(REPORTS)/picture.log 2>&1 \
		|| { tail -20 $(REPORTS)/picture.log; exit 1; }
	@echo "Picture in $@"

# Clock trees and timing repair with the trees
$(CTS_DEF): $(BUILD_DIR)/stamps/cts.hash
	@echo "== clock tree"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/run_cts.tcl > $(REPORTS)/cts.log 2>&1 || { tail -30 $(REPORTS)/cts.log; exit 1; }; \
	echo "cts $$(( $$(date +%s) - start )) s" > $(REPORTS)/cts.time
	@grep -E '^(Clock tree|Timing|Saved)' $(REPORTS)/cts.log || true
	@cat $(REPORTS)/cts.time

# Global routing, repair on the global routes and antenna repair
$(GROUTE_ODB): $(BUILD_DIR)/stamps/groute.hash
	@echo "== global routing"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/run_global_route.tcl > $(REPORTS)/groute.log 2>&1 || { tail -30 $(REPORTS)/groute.log; exit 1; }; \
	echo "groute $$(( $$(date +%s) - start )) s" > $(REPORTS)/groute.time
	@grep -E '^(Antenna|Global route|Timing|Saved)' $(REPORTS)/groute.log || true
	@cat $(REPORTS)/groute.time

# Fill and detailed routing
$(ROUTE_ODB): $(BUILD_DIR)/stamps/route.hash
	@echo "== detailed routing"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/run_route.tcl > $(REPORTS)/route.log 2>&1 || { tail -30 $(REPORTS)/route.log; exit 1; }; \
	echo "route $$(( $$(date +%s) - start )) s" > $(REPORTS)/route.time
	@grep -E '^(Antenna|Timing|Routing|Saved)' $(REPORTS)/route.log || true
	@cat $(REPORTS)/route.time

# Repair on extracted parasitics, final database, layout, netlist and parasitics
$(FINAL_ODB) $(FINAL_DEF) $(FINAL_DIR)/$(TOP).v $(FINAL_SPEF) &: $(BUILD_DIR)/stamps/eco.hash
	@echo "== engineering change"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/run_eco.tcl > $(REPORTS)/eco.log 2>&1 || { tail -30 $(REPORTS)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" > $(REPORTS)/eco.time
	@grep -E '^(ECO|Timing)' $(REPORTS)/eco.log || true
	@cat $(REPORTS)/eco.time

# Cells and SRAMs merged from the kit's GDS
$(FINAL_GDS): $(BUILD_DIR)/stamps/gds.hash
	@echo "== GDS"
	@sram_masters=$$(tclsh <<< 'source flow/settings.tcl; puts $$sram_masters'); \
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file_out=$@ \
		-rd "sram_masters=$$(echo $$sram_masters)" > $(REPORTS)/gds.log 2>&1 || { tail -20 $(REPORTS)/gds.log; exit 1; }
	@grep -E '^GDS: wrote' $(REPORTS)/gds.log

# Picture of the routed layout
$(FINAL_PICTURE): $(BUILD_DIR)/stamps/final_picture.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/final_picture.tcl > $(REPORTS)/final_picture.log 2>&1 \
		|| { tail -20 $(REPORTS)/final_picture.log; exit 1; }
	@echo "Picture in $@"

# Timing views, one session for each mode and corner
$(VIEWS_DIR)/$(TOP)_%.lib: $(BUILD_DIR)/stamps/views.hash
	@echo "== timing view $*"
	@VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	$(PNR_RUN) flow/views.tcl > $(REPORTS)/views_$*.log 2>&1 || { tail -20 $(REPORTS)/views_$*.log; exit 1; }
	@grep -E '^Views' $(REPORTS)/views_$*.log

# Abstract with antenna figures, netlist, parasitics and constraints
$(VIEW_LAYOUT) &: $(BUILD_DIR)/stamps/views.hash
	@echo "== layout views"
	@$(PNR_RUN) flow/views_layout.tcl > $(REPORTS)/views_layout.log 2>&1 || { tail -20 $(REPORTS)/views_layout.log; exit 1; }
	@grep -E '^(Views|Antenna: [0-9]|Antenna: (largest|diffusion))' $(REPORTS)/views_layout.log

# Views against the integration notes, the sign-off run of the same layout and the RTL
.PHONY: check-views
check-views: $(VIEW_LIBS) $(VIEW_LAYOUT)
	@echo "== view check"
	@$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --notes doc/integration.rst --signoff $(VIEWS_SIGNOFF) \
		--def $(FINAL_DEF) --kit-liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib \
		--modes $(VIEW_MODES) --corners $(CORNERS) --equivalence $(EQUIVALENCE_RUN) --build $(BUILD_DIR) \
		--equivalence-log $(REPORTS)/check_views_equiv.log > $(REPORTS)/check_views.log 2>&1; \
	status=$$?; grep -E '^(Pins|Obstructions|Timing|Netlist|PASS|FAIL)' $(REPORTS)/check_views.log; exit $$status

# Clock insertion delay and skew, one session for each corner
CLOCK_CORNERS  = slow fast
CLOCK_REPORTS  = $(foreach corner,$(CLOCK_CORNERS),$(REPORTS)/clock_latency_$(corner).rpt)
CLOCK_INPUTS   = $(FINAL_ODB) $(FINAL_SPEF) constraints/$(TOP).func.sdc flow/settings.tcl scripts/clock_latency.tcl
MERGER_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(REPORTS)/merger_path_$(corner).rpt)
MERGER_INPUTS  = $(FINAL_ODB) $(FINAL_SPEF) constraints/$(TOP).func.sdc flow/settings.tcl scripts/merger_path.tcl

$(eval $(call stamp,clock_latency,$(CLOCK_INPUTS),$(PNR) -version))
$(eval $(call stamp,merger_path,$(MERGER_INPUTS),$(PNR) -version))

.PHONY: clock-latency merger-path
clock-latency: $(CLOCK_REPORTS)
merger-path: $(MERGER_REPORTS)

$(REPORTS)/clock_latency_%.rpt: $(BUILD_DIR)/stamps/clock_latency.hash
	@echo "== clock latency $*"
	@CLOCK_CORNER=$* CLOCK_REPORT=$@ $(PNR_RUN) scripts/clock_latency.tcl > $(REPORTS)/clock_latency_$*.log 2>&1 \
		|| { tail -20 $(REPORTS)/clock_latency_$*.log; exit 1; }
	@grep -E '^Clock latency' $(REPORTS)/clock_latency_$*.log

# Merger read into the queue SRAM addresses, setup and hold in each corner
$(REPORTS)/merger_path_%.rpt: $(BUILD_DIR)/stamps/merger_path.hash
	@echo "== merger path $*"
	@MERGER_CORNER=$* MERGER_REPORT=$@ $(PNR_RUN) scripts/merger_path.tcl > $(REPORTS)/merger_path_$*.log 2>&1 \
		|| { tail -20 $(REPORTS)/merger_path_$*.log; exit 1; }
	@grep -E '^(Merger path|PASS|FAIL)' $(REPORTS)/merger_path_$*.log

# Antennas of the final layout by a stricter copy of the kit's deck
# The kit's deck passes a net that has a diode anywhere on it, also one that only a higher metal
# joins to its gate. The copy, written at run time, counts a diode only where it is large enough and
# judges every other net by the ratio without a diode. It takes about ten minutes.
ANTENNA_DIR  = $(BUILD_DIR)/antenna
ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

ANTENNA_GDS ?= $(FINAL_GDS)

.PHONY: antenna-strict antenna-strict-run
antenna-strict: $(FINAL_GDS)
	@$(MAKE) --no-print-directory antenna-strict-run

# Judge the GDS that ANTENNA_GDS names, in ANTENNA_DIR
antenna-strict-run:
	@echo "== antennas, stricter deck, $(ANTENNA_GDS)"
	@mkdir -p $(ANTENNA_DIR)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK)'|" $(ANTENNA_DECK)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@cmp -s $(ANTENNA_DECK)/antenna.drc $(ANTENNA_DIR)/strict.drc && { echo "FAIL the deck did not change"; exit 1; } || true
	@[ -s $(ANTENNA_GDS) ] || { echo "FAIL $(ANTENNA_GDS) is missing"; exit 1; }
	@$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP) \
		-rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/antenna.log 2>&1 \
		|| { tail -20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	@$(PYTHON) scripts/count_markers.py $(ANTENNA_DIR)/antenna.lyrdb | tee $(ANTENNA_DIR)/antenna_strict.txt; \
	exit $${PIPESTATUS[0]}

# Lane registers at their sites after routing, checked on every run
check-bitslice: $(FINAL_DEF)
	@echo "== bit-slice check"
	@$(OPENROAD) -no_init -no_splash -exit scripts/check_bitslice.tcl 2>&1 | tee $(REPORTS)/check_bitslice.log | grep -E '^(PASS|FAIL|MISS|Bit slice)'; \
	exit $${PIPESTATUS[0]}

# Global routing of other placements, each from its own placer seed in a folder of its own
# Run them side by side with make -j and fewer threads, for example make -j 3 route-margin THREADS=4.
SEEDS ?= 1 2 3 4
SEED_DIR = build/seeds

.PHONY: route-margin
route-margin: $(addprefix route-margin-,$(SEEDS))
	@echo "== global routing by seed"
	@failed=0; \
	for seed in $(SEEDS); do \
		log=$(SEED_DIR)/$$seed/$(TOP)/reports/groute.log; \
		overflow=$$(grep -hoE 'overflow of [0-9]+ tracks' $$log | tail -1); \
		timing=$$(grep -h '^Timing global_route_repair' $$log | sed 's/^Timing global_route_repair: //'); \
		echo "seed $$seed: $${overflow:-no overflow figure}, $${timing:-no timing}"; \
		if [ ! -f $(SEED_DIR)/$$seed/$(TOP)/groute/$(TOP).odb ]; then failed=1; fi; \
	done; \
	exit $$failed

route-margin-%:
	@$(MAKE) --no-print-directory groute BUILD_DIR=$(SEED_DIR)/$*/$(TOP) PLACE_SEED=$* > /dev/null 2>&1 || true

# Feed points of the supply nets for the sign-off configuration, from the floorplan settings
FEED_POINTS = signoff/$(TOP).feeds.toml

feed-points:
	$(PYTHON) scripts/feed_points.py flow/settings.tcl $(FEED_POINTS)

# Check that the committed feed points follow the settings
check-feed-points:
	@echo "== feed points"
	@mkdir -p $(BUILD_DIR)
	@$(PYTHON) scripts/feed_points.py flow/settings.tcl $(BUILD_DIR)/feeds.toml
	@diff -u $(FEED_POINTS) $(BUILD_DIR)/feeds.toml > /dev/null || \
		{ echo "FAIL $(FEED_POINTS) differs from the settings: run make feed-points"; exit 1; }
	@echo "PASS $(FEED_POINTS) follows the settings"

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Scan shift and reset checks on the newest stitched netlist
STITCHED = $(wildcard $(BUILD_DIR)/final/$(TOP).v $(BUILD_DIR)/route/$(TOP).v $(PLACE_NETLIST))
STITCHED_NETLIST ?= $(if $(STITCHED),$(firstword $(shell ls -t $(STITCHED))),$(PLACE_NETLIST))
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
CHECK_DIR = $(BUILD_DIR)/checks

export SIMULATOR SIMULATE

.PHONY: check-scan check-xprop

check-scan: $(STITCHED_NETLIST) $(SCAN_CHAINS)
	@echo "== scan shift check"
	@mkdir -p $(REPORTS)
	@start=$$(date +%s); \
	tests/scan/check_scan.sh $(STITCHED_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan 2>&1 | tee $(REPORTS)/check_scan.log; \
	status=$${PIPESTATUS[0]}; \
	echo "check-scan $$(( $$(date +%s) - start )) s"; \
	exit $$status

check-xprop: $(STITCHED_NETLIST)
	@echo "== reset X-propagation check"
	@mkdir -p $(REPORTS)
	@start=$$(date +%s); \
	tests/xprop/check_xprop.sh $(STITCHED_NETLIST) $(CHECK_DIR)/xprop 2>&1 | tee $(REPORTS)/check_xprop.log; \
	status=$${PIPESTATUS[0]}; \
	echo "check-xprop $$(( $$(date +%s) - start )) s"; \
	exit $$status

include signoff.mk

# The 1.1 and 1.2 changes and the compact variant, left out where a stage of the 1.0 flow runs again in
# a folder of its own
ifeq ($(BUILD_DIR),build/$(TOP))
include eco/eco.mk
include eco/metal.mk
include compact/compact.mk
include lowpower/lowpower.mk
include deep/deep.mk
include fast/fast.mk
include tests/survivors/survivors.mk
endif
