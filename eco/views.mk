# Hand-off views of release 1.1

ECO_VIEWS_DIR    = $(ECO_BUILD)/views
ECO_REPORTS     ?= $(ECO_BUILD)/reports
ECO_VIEW_LIBS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(ECO_VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
ECO_VIEW_LAYOUT  = $(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).v \
	$(foreach mode,$(VIEW_MODES),$(ECO_VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(foreach corner,$(CORNERS),$(ECO_VIEWS_DIR)/$(TOP).$(corner).spef)
ECO_VIEW_SOURCES = $(ECO_FINAL)/$(TOP).odb $(ECO_DEF) $(foreach corner,$(CORNERS),$(ECO_FINAL)/$(TOP).$(corner).spef)
ECO_VIEW_INPUTS  = $(ECO_VIEW_SOURCES) $(SDC_FILES) flow/settings.tcl flow/views.tcl flow/views_layout.tcl \
	scripts/lef_antenna.py
# The 1.0 abstract, whose pins and obstructions the 1.1 abstract must keep
ECO_REFERENCE_LEF ?= build/$(TOP)/views/$(TOP).lef
# Sign-off run that the timing views are compared with: VIEWS_SIGNOFF if it is given, else the 1.1 run
ECO_VIEWS_SIGNOFF = $(if $(filter command line environment,$(origin VIEWS_SIGNOFF)),$(VIEWS_SIGNOFF),$(ECO_SIGNOFF))

.PHONY: eco-views eco-check-views

# Hash the inputs of the views
# The changed layout is taken as it is and is no prerequisite, because its rule would reach back into
# the stages of 1.0, which the change must not run again.
$(ECO_BUILD)/stamps/eco_views.hash: FORCE
	@for file in $(ECO_VIEW_SOURCES); do \
		[ -s $$file ] || { echo "FAIL $$file is missing: run make eco-layout first"; exit 1; }; \
	done
	@mkdir -p $(ECO_REPORTS) $(dir $@)
	@{ sha256sum $(ECO_VIEW_INPUTS); $(PNR) -version; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco_views: inputs changed"; fi

# Timing views, one session for each mode and corner
$(ECO_VIEW_LIBS): $(ECO_VIEWS_DIR)/$(TOP)_%.lib: $(ECO_BUILD)/stamps/eco_views.hash
	@echo "== timing view 1.1 $*"
	@BUILD_DIR=$(ECO_BUILD) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	$(PNR_RUN) flow/views.tcl > $(ECO_REPORTS)/views_$*.log 2>&1 || { tail -20 $(ECO_REPORTS)/views_$*.log; exit 1; }
	@grep -E '^Views' $(ECO_REPORTS)/views_$*.log

# Abstract with antenna figures, netlist, parasitics and constraints
$(ECO_VIEW_LAYOUT) &: $(ECO_BUILD)/stamps/eco_views.hash
	@echo "== layout views 1.1"
	@BUILD_DIR=$(ECO_BUILD) $(PNR_RUN) flow/views_layout.tcl > $(ECO_REPORTS)/views_layout.log 2>&1 \
		|| { tail -20 $(ECO_REPORTS)/views_layout.log; exit 1; }
	@grep -E '^(Views|Antenna: [0-9]|Antenna: (largest|diffusion))' $(ECO_REPORTS)/views_layout.log

eco-views: $(ECO_VIEW_LIBS) $(ECO_VIEW_LAYOUT)

# Views against the notes, the 1.0 abstract, the sign-off run of the changed layout and the 1.1 RTL
eco-check-views: $(ECO_VIEW_LIBS) $(ECO_VIEW_LAYOUT)
	@echo "== view check 1.1"
	@RTL_FILES="$(ECO_RTL)" $(PYTHON) scripts/check_views.py --views $(ECO_VIEWS_DIR) --notes doc/integration.rst \
		--reference-lef $(ECO_REFERENCE_LEF) --signoff $(ECO_VIEWS_SIGNOFF) --def $(ECO_DEF) \
		--kit-liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib --modes $(VIEW_MODES) --corners $(CORNERS) \
		--equivalence $(EQUIVALENCE_RUN) --build $(ECO_BUILD) --equivalence-log $(ECO_REPORTS)/check_views_equiv.log \
		> $(ECO_REPORTS)/check_views.log 2>&1; \
	status=$$?; grep -E '^(Pins|Obstructions|Antenna|Timing|Netlist|PASS|FAIL)' $(ECO_REPORTS)/check_views.log; exit $$status
