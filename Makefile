# Vertex selector implementation

TOP       = vertex_selector
BUILD_DIR = build/$(TOP)
REPORTS   = $(BUILD_DIR)/reports
PDK_ROOT ?= /opt/pdk
SIGNOFF_SDC_DIR ?= /opt/signoff
OPENROAD ?= openroad
SHELL     = /bin/bash

include tools/tools.mk

RTL_FILES = rtl/vs_pkg.sv $(filter-out rtl/vs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES = constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
SETTINGS  = flow/settings.tcl flow/setup.tcl

# Create the cache folder that the build link points to, if it is not there yet
$(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; fi)

export BUILD_DIR PDK_ROOT SIGNOFF_SDC_DIR THREADS SYNTHESIS EQUIVALENCE
export RTL_FILES := $(RTL_FILES)

.PHONY: all synth floorplan place equiv check-floorplan picture ci-flow clean FORCE
.DELETE_ON_ERROR:

all: ci-flow

ci-flow: synth floorplan place equiv check-floorplan

SYNTH_NETLIST = $(BUILD_DIR)/synth/$(TOP).v
FLOORPLAN_DEF = $(BUILD_DIR)/floorplan/$(TOP).def
PLACE_DEF     = $(BUILD_DIR)/place/$(TOP).def
PLACE_NETLIST = $(BUILD_DIR)/place/$(TOP).v
EQUIV_LOG     = $(REPORTS)/equiv.log
PICTURE       = $(BUILD_DIR)/place/$(TOP).png

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)
equiv: $(EQUIV_LOG)
picture: $(PICTURE)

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
	flow/run_floorplan.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOORPLAN_DEF) constraints/$(TOP).func.sdc $(SETTINGS) \
	flow/run_place.tcl flow/bitslice.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/repair.tcl \
	flow/checks.tcl
EQUIV_INPUTS = $(PLACE_NETLIST) $(RTL_FILES) tools/equiv.sh tools/tools.mk flow/settings.tcl
PICTURE_INPUTS = $(PLACE_DEF) flow/settings.tcl flow/picture.tcl

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTHESIS) --version))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(PNR) -version))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(PNR) -version))
$(eval $(call stamp,equiv,$(EQUIV_INPUTS),$(EQUIVALENCE) --version))
$(eval $(call stamp,picture,$(PICTURE_INPUTS),$(OPENROAD) -version))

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

clean:
	rm -rf $(BUILD_DIR)

FORCE:
