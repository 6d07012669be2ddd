# Hand-off views of release 1.2

METAL_VIEWS_DIR    = $(METAL_BUILD)/views
METAL_REPORTS     ?= $(METAL_BUILD)/reports
METAL_VIEW_LIBS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(METAL_VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
METAL_VIEW_LAYOUT  = $(METAL_VIEWS_DIR)/$(TOP).lef $(METAL_VIEWS_DIR)/$(TOP).v \
	$(foreach mode,$(VIEW_MODES),$(METAL_VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(foreach corner,$(CORNERS),$(METAL_VIEWS_DIR)/$(TOP).$(corner).spef)
METAL_VIEW_SOURCES = $(METAL_FINAL)/$(TOP).odb $(METAL_DEF) $(foreach corner,$(CORNERS),$(METAL_FINAL)/$(TOP).$(corner).spef)
METAL_VIEW_INPUTS  = $(METAL_VIEW_SOURCES) $(SDC_FILES) flow/settings.tcl flow/views.tcl flow/views_layout.tcl \
	scripts/lef_antenna.py
# The 1.1 abstract, whose pins and obstructions the 1.2 abstract must keep
METAL_REFERENCE_LEF ?= $(ECO_VIEWS_DIR)/$(TOP).lef
# Sign-off run that the timing views are compared with: VIEWS_SIGNOFF if it is given, else the 1.2 run
METAL_VIEWS_SIGNOFF = $(if $(filter command line environment,$(origin VIEWS_SIGNOFF)),$(VIEWS_SIGNOFF),$(METAL_SIGNOFF))

.PHONY: metal-views metal-check-views

# Hash the inputs of the views
# The changed layout is taken as it is and is no prerequisite, because its rule would reach back into
# the stages of 1.0 and 1.1, which the change must not run again.
$(METAL_BUILD)/stamps/metal_views.hash: FORCE
	@for file in $(METAL_VIEW_SOURCES); do \
		[ -s $$file ] || { echo "FAIL $$file is missing: run make metal-layout first"; exit 1; }; \
	done
	@mkdir -p $(METAL_REPORTS) $(dir $@)
	@{ sha256sum $(METAL_VIEW_INPUTS); $(PNR) -version; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "metal_views: inputs changed"; fi

# Timing views, one session for each mode and corner
$(METAL_VIEW_LIBS): $(METAL_VIEWS_DIR)/$(TOP)_%.lib: $(METAL_BUILD)/stamps/metal_views.hash
	@echo "== timing view 1.2 $*"
	@BUILD_DIR=$(METAL_BUILD) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	$(PNR_RUN) flow/views.tcl > $(METAL_REPORTS)/views_$*.log 2>&1 || { tail -20 $(METAL_REPORTS)/views_$*.log; exit 1; }
	@grep -E '^Views' $(METAL_REPORTS)/views_$*.log

# Abstract with antenna figures, netlist, parasitics and constraints
$(METAL_VIEW_LAYOUT) &: $(METAL_BUILD)/stamps/metal_views.hash
	@echo "== layout views 1.2"
	@BUILD_DIR=$(METAL_BUILD) $(PNR_RUN) flow/views_layout.tcl > $(METAL_REPORTS)/views_layout.log 2>&1 \
		|| { tail -20 $(METAL_REPORTS)/views_layout.log; exit 1; }
	@grep -E '^(Views|Antenna: [0-9]|Antenna: (largest|diffusion))' $(METAL_REPORTS)/views_layout.log

metal-views: $(METAL_VIEW_LIBS) $(METAL_VIEW_LAYOUT)

# Views against the notes, the 1.1 abstract, the sign-off run of the changed layout and the 1.2 RTL
metal-check-views: $(METAL_VIEW_LIBS) $(METAL_VIEW_LAYOUT)
	@echo "== view check 1.2"
	@RTL_FILES="$(METAL_RTL)" $(PYTHON) scripts/check_views.py --views $(METAL_VIEWS_DIR) --notes doc/integration.rst \
		--reference-lef $(METAL_REFERENCE_LEF) --signoff $(METAL_VIEWS_SIGNOFF) --def $(METAL_DEF) \
		--kit-liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib --modes $(VIEW_MODES) --corners $(CORNERS) \
		--equivalence $(EQUIVALENCE_RUN) --build $(METAL_BUILD) --equivalence-log $(METAL_REPORTS)/check_views_equiv.log \
		> $(METAL_REPORTS)/check_views.log 2>&1; \
	status=$$?; grep -E '^(Pins|Obstructions|Antenna|Timing|Netlist|PASS|FAIL)' $(METAL_REPORTS)/check_views.log; exit $$status
