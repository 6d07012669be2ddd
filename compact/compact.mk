# Release 1.2C: the 1.2 function as a new layout at 65% starting utilization

COMPACT_BUILD    = build/compact
COMPACT_REPORTS  = $(COMPACT_BUILD)/reports
COMPACT_CONFIG   = signoff/$(TOP)_compact.toml
COMPACT_FEEDS    = signoff/$(TOP)_compact.feeds.toml
COMPACT_SETTINGS = compact/settings.tcl flow/settings.tcl flow/setup.tcl
COMPACT_SIGNOFF  = $(SIGNOFF_OUT)/$(TOP)_compact
# The routed 1.2 layout whose pin order the variant keeps, as the 1.2 record run gave it
METAL_FINAL_SHA  = 4d72f9e30a5924ff3ae71af61146dae9706590617a3eb537e0c17fe1bbfdfc56
# Layout whose pin order the floorplan takes; the seed runs take a copy of it, made after the check
COMPACT_PIN_DEF ?= $(METAL_DEF)

COMPACT_SYNTH     = $(COMPACT_BUILD)/synth/$(TOP).v
COMPACT_FLOORPLAN = $(COMPACT_BUILD)/floorplan/$(TOP).def
COMPACT_PLACE     = $(COMPACT_BUILD)/place/$(TOP).def
COMPACT_SPARES    = $(COMPACT_BUILD)/spares/$(TOP).def
COMPACT_CTS       = $(COMPACT_BUILD)/cts/$(TOP).def
COMPACT_GROUTE    = $(COMPACT_BUILD)/groute/$(TOP).odb
COMPACT_ROUTE     = $(COMPACT_BUILD)/route/$(TOP).odb
COMPACT_FINAL     = $(COMPACT_BUILD)/final
COMPACT_DEF       = $(COMPACT_FINAL)/$(TOP).def
COMPACT_ODB       = $(COMPACT_FINAL)/$(TOP).odb
COMPACT_NETLIST   = $(COMPACT_FINAL)/$(TOP).v
COMPACT_SPEF      = $(foreach corner,$(CORNERS),$(COMPACT_FINAL)/$(TOP).$(corner).spef)
COMPACT_GDS       = $(COMPACT_FINAL)/$(TOP).gds
COMPACT_PICTURE   = $(COMPACT_FINAL)/$(TOP).png
COMPACT_EQUIV     = $(COMPACT_REPORTS)/equiv.log
COMPACT_SEEDS     = $(COMPACT_BUILD)/seeds

.PHONY: metal-final compact-synth compact-floorplan compact-place compact-spares compact-cts compact-groute \
	compact-route compact-eco compact-gds compact-route-seeds \
	compact-equiv compact-check-floorplan compact-pictures compact-early compact-feed-points \
	check-compact-feed-points compact-route-margin compact-probe-checks compact-ci compact compact-placed-timing

# The released 1.2 layout, checked against its record as the 1.0 and 1.1 starts are
# The 1.1 and 1.2 rules leave the synthesis of each patched source to its own target, so a clean
# build runs them one after the other here
metal-final:
	@$(MAKE) --no-print-directory eco-layout
	@$(MAKE) --no-print-directory metal-layout
	@echo "== released 1.2 layout"
	@sum=$$(sha256sum $(METAL_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(METAL_FINAL_SHA)" ]; then \
		echo "FAIL $(METAL_DEF) is not the 1.2 layout (sha256 $$sum)"; exit 1; fi; \
	echo "PASS $(METAL_DEF) is the 1.2 layout (sha256 $$sum)"

metal: metal-final

# Stamps of the variant's stages, in its own folder
define compact_stamp
$(COMPACT_BUILD)/stamps/$(1).hash: $(2) FORCE
	@mkdir -p $(COMPACT_REPORTS) $(COMPACT_BUILD)/stamps
	@{ sha256sum $(2); $(3); } > $$@.new 2>&1
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "compact $(1): inputs changed"; fi
endef

# Run one stage script of the variant
define compact_stage
	@echo "== compact $(1)"
	@mkdir -p $(COMPACT_REPORTS)
	@start=$$(date +%s); \
	BUILD_DIR=$(COMPACT_BUILD) PIN_ORDER_DEF=$(COMPACT_PIN_DEF) $(PNR_RUN) compact/run_$(1).tcl > $(COMPACT_REPORTS)/$(1).log 2>&1 \
		|| { tail -30 $(COMPACT_REPORTS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(COMPACT_REPORTS)/$(1).time
	@grep -E '^(Floorplan|Pins|Bit slice|Scan|Placement|Repair|Checks|Spares|Clock tree|Antenna|Global route|Timing|Saved|Routing|ECO|Merger hold: [0-9]+ delay)' \
		$(COMPACT_REPORTS)/$(1).log || true
	@cat $(COMPACT_REPORTS)/$(1).time
endef

COMPACT_FLOORPLAN_INPUTS = $(COMPACT_SYNTH) $(COMPACT_PIN_DEF) constraints/$(TOP).func.sdc $(COMPACT_SETTINGS) \
	compact/run_floorplan.tcl flow/floorplan.tcl flow/macros.tcl compact/corner_strip.tcl compact/pins.tcl flow/scan_swap.tcl flow/pdn.tcl \
	flow/stages.tcl
COMPACT_PLACE_INPUTS = $(COMPACT_FLOORPLAN) constraints/$(TOP).func.sdc $(COMPACT_SETTINGS) compact/run_place.tcl \
	compact/bitslice.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/repair.tcl flow/checks.tcl flow/stages.tcl \
	$(wildcard $(PNR_HOOKS)/global_place.tcl)
COMPACT_SPARES_INPUTS = $(COMPACT_PLACE) $(COMPACT_SETTINGS) compact/run_spares.tcl compact/spares.tcl flow/stages.tcl
COMPACT_LATE_INPUTS = constraints/$(TOP).func.sdc $(COMPACT_SETTINGS) flow/stages.tcl compact/merger_hold.tcl
COMPACT_CTS_INPUTS = $(COMPACT_SPARES) $(COMPACT_LATE_INPUTS) compact/run_cts.tcl flow/cts.tcl flow/cts_repair.tcl \
	$(wildcard $(PNR_HOOKS)/clock_tree.tcl)
COMPACT_GROUTE_INPUTS = $(COMPACT_CTS) $(COMPACT_LATE_INPUTS) compact/run_global_route.tcl \
	flow/global_route.tcl
COMPACT_ROUTE_INPUTS = $(COMPACT_GROUTE) $(COMPACT_LATE_INPUTS) compact/run_route.tcl compact/detail_route.tcl
COMPACT_ECO_INPUTS = $(COMPACT_ROUTE) $(COMPACT_LATE_INPUTS) compact/run_eco.tcl flow/eco.tcl
COMPACT_GDS_INPUTS = $(COMPACT_DEF) flow/settings.tcl flow/merge_gds.py
COMPACT_EQUIV_INPUTS = $(COMPACT_BUILD)/place/$(TOP).v $(METAL_RTL) tools/equiv.sh tools/tools.mk flow/settings.tcl

$(eval $(call compact_stamp,floorplan,$(COMPACT_FLOORPLAN_INPUTS),$(PNR) -version))
$(eval $(call compact_stamp,place,$(COMPACT_PLACE_INPUTS),$(PNR) -version; echo PLACE_SEED=$(PLACE_SEED)))
$(eval $(call compact_stamp,spares,$(COMPACT_SPARES_INPUTS),$(PNR) -version))
$(eval $(call compact_stamp,cts,$(COMPACT_CTS_INPUTS),$(PNR) -version))
$(eval $(call compact_stamp,groute,$(COMPACT_GROUTE_INPUTS),$(PNR) -version; echo ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT)))
$(eval $(call compact_stamp,route,$(COMPACT_ROUTE_INPUTS),$(PNR) -version))
$(eval $(call compact_stamp,eco,$(COMPACT_ECO_INPUTS),$(PNR) -version))
$(eval $(call compact_stamp,gds,$(COMPACT_GDS_INPUTS),$(KLAYOUT) -v))
$(eval $(call compact_stamp,equiv,$(COMPACT_EQUIV_INPUTS),$(EQUIVALENCE) --version))

# Synthesis of the 1.2 sources, with the script and settings of 1.x
compact-synth: $(METAL_DESIGN)
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(COMPACT_BUILD) RTL_FILES="$(METAL_RTL)"

$(COMPACT_FLOORPLAN): $(COMPACT_BUILD)/stamps/floorplan.hash
	$(call compact_stage,floorplan)

$(COMPACT_PLACE) $(COMPACT_BUILD)/place/$(TOP).v &: $(COMPACT_BUILD)/stamps/place.hash
	$(call compact_stage,place)

$(COMPACT_SPARES): $(COMPACT_BUILD)/stamps/spares.hash
	$(call compact_stage,spares)

$(COMPACT_CTS): $(COMPACT_BUILD)/stamps/cts.hash
	$(call compact_stage,cts)

$(COMPACT_GROUTE): $(COMPACT_BUILD)/stamps/groute.hash
	$(call compact_stage,global_route)

$(COMPACT_ROUTE): $(COMPACT_BUILD)/stamps/route.hash
	$(call compact_stage,route)

$(COMPACT_ODB) $(COMPACT_DEF) $(COMPACT_NETLIST) $(COMPACT_SPEF) &: $(COMPACT_BUILD)/stamps/eco.hash
	$(call compact_stage,eco)

# Cells and SRAMs merged from the kit's GDS
$(COMPACT_GDS): $(COMPACT_BUILD)/stamps/gds.hash
	@echo "== compact GDS"
	@sram_masters=$$(tclsh <<< 'source flow/settings.tcl; puts $$sram_masters'); \
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(COMPACT_DEF) -rd gds_file_out=$@ \
		-rd "sram_masters=$$(echo $$sram_masters)" > $(COMPACT_REPORTS)/gds.log 2>&1 || { tail -20 $(COMPACT_REPORTS)/gds.log; exit 1; }
	@grep -E '^GDS: wrote' $(COMPACT_REPORTS)/gds.log

# The stages in order, each after the 1.2 layout and the synthesis exist
compact-floorplan:
	@$(MAKE) --no-print-directory metal-final
	@$(MAKE) --no-print-directory compact-synth
	@$(MAKE) --no-print-directory $(COMPACT_FLOORPLAN)

compact-place: compact-floorplan
	@$(MAKE) --no-print-directory $(COMPACT_PLACE)

compact-spares: compact-place
	@$(MAKE) --no-print-directory $(COMPACT_SPARES)

compact-cts: compact-spares
	@$(MAKE) --no-print-directory $(COMPACT_CTS)

compact-groute: compact-cts
	@$(MAKE) --no-print-directory $(COMPACT_GROUTE)

compact-route: compact-groute
	@$(MAKE) --no-print-directory $(COMPACT_ROUTE)

compact-eco: compact-route
	@$(MAKE) --no-print-directory $(COMPACT_DEF)

compact-gds: compact-eco
	@$(MAKE) --no-print-directory $(COMPACT_GDS)

# Equivalence of the placed netlist with the 1.2 RTL
$(COMPACT_EQUIV): $(COMPACT_BUILD)/stamps/equiv.hash
	@echo "== compact equivalence"
	@start=$$(date +%s); \
	RTL_FILES="$(METAL_RTL)" $(EQUIVALENCE_RUN) $(COMPACT_BUILD) > $(COMPACT_REPORTS)/equiv.run 2>&1 \
		|| { tail -30 $(COMPACT_REPORTS)/equiv.run; exit 1; }; \
	echo "equiv $$(( $$(date +%s) - start )) s" > $(COMPACT_REPORTS)/equiv.time
	@mv $(COMPACT_REPORTS)/equiv.run $@
	@tail -3 $@
	@cat $(COMPACT_REPORTS)/equiv.time

compact-equiv: compact-place
	@$(MAKE) --no-print-directory $(COMPACT_EQUIV)

# Floorplan, lane column, pin order and scan checks on the placed variant with its spares
COMPACT_CHECK_ITEMS = floorplan bitslice scan columns pin_order

compact-check-floorplan: compact-spares
	@echo "== compact floorplan checks"
	@CHECK_SETTINGS=compact/settings.tcl BUILD_DIR=$(COMPACT_BUILD) CHECK_DEF=$(COMPACT_SPARES) \
		FLOORPLAN_DEF=$(COMPACT_FLOORPLAN) CHECK_ITEMS="$(COMPACT_CHECK_ITEMS)" PIN_ORDER_DEF=$(METAL_DEF) \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(COMPACT_REPORTS)/check_floorplan.log \
		| grep -E '^(PASS|FAIL|Floorplan)'; exit $${PIPESTATUS[0]}

# The new check items, each seen to fail on a bad input
compact-probe-checks: compact-spares
	@echo "== compact floorplan check probes"
	@OPENROAD=$(OPENROAD) compact/probe_floorplan_check.sh $(COMPACT_BUILD) $(METAL_DEF) | tee $(COMPACT_REPORTS)/probe_checks.log; \
	exit $${PIPESTATUS[0]}

# Feed points of the variant's outline, and a check that the committed ones follow its settings
compact-feed-points:
	$(PYTHON) scripts/feed_points.py compact/settings.tcl $(COMPACT_FEEDS) --target compact-feed-points

check-compact-feed-points:
	@echo "== compact feed points"
	@mkdir -p $(COMPACT_BUILD)
	@$(PYTHON) scripts/feed_points.py compact/settings.tcl $(COMPACT_BUILD)/feeds.toml --target compact-feed-points
	@diff -u $(COMPACT_FEEDS) $(COMPACT_BUILD)/feeds.toml > /dev/null || \
		{ echo "FAIL $(COMPACT_FEEDS) differs from the settings: run make compact-feed-points"; exit 1; }
	@echo "PASS $(COMPACT_FEEDS) follows the settings"

# Constraints and taps of the placed variant, before routing
compact-early: compact-spares
	@echo "== compact early sign-off"
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_SPARES) --out $(SIGNOFF_OUT)/compact_early

# Global routing of four placements of the variant, each from its own placer seed in a folder of its own
# Run them side by side with make -j and fewer threads, for example make -j 4 compact-route-margin THREADS=4.
# Each seed starts from a copy of the synthesis and of the checked 1.2 layout, so that the seed runs do not
# visit the rules of the released builds side by side.
COMPACT_SEED_LIST ?= 1 2 3 4

compact-route-margin: compact-floorplan
	@mkdir -p $(COMPACT_SEEDS)
	@cp $(METAL_DEF) $(COMPACT_SEEDS)/pin_reference.def
	@$(MAKE) --no-print-directory $(addprefix compact-route-margin-,$(COMPACT_SEED_LIST))
	@echo "== compact global routing by seed"
	@failed=0; \
	for seed in $(COMPACT_SEED_LIST); do \
		log=$(COMPACT_SEEDS)/$$seed/reports/global_route.log; \
		if [ ! -f $$log ]; then echo "FAIL seed $$seed: stopped before global routing, see $(COMPACT_SEEDS)/$$seed.log"; \
			failed=1; continue; fi; \
		overflow=$$(grep -hoE 'overflow of [0-9]+ tracks' $$log | tail -1); \
		timing=$$(grep -h '^Timing global_route_repair' $$log | sed 's/^Timing global_route_repair: //'); \
		verdict=PASS; \
		if [ "$$(cat $(COMPACT_SEEDS)/$$seed.status)" != 0 ] || [ ! -f $(COMPACT_SEEDS)/$$seed/groute/$(TOP).odb ]; then \
			verdict=FAIL; failed=1; fi; \
		echo "$$verdict seed $$seed: $${overflow:-no overflow figure}, $${timing:-no timing}"; \
	done; \
	exit $$failed

compact-route-margin-%:
	@mkdir -p $(COMPACT_SEEDS)/$*
	@rm -rf $(COMPACT_SEEDS)/$*/synth $(COMPACT_SEEDS)/$*/groute $(COMPACT_SEEDS)/$*/reports/global_route.log
	@cp -r $(COMPACT_BUILD)/synth $(COMPACT_SEEDS)/$*/synth
	@$(MAKE) --no-print-directory $(COMPACT_SEEDS)/$*/groute/$(TOP).odb COMPACT_BUILD=$(COMPACT_SEEDS)/$* PLACE_SEED=$* \
		COMPACT_PIN_DEF=$(COMPACT_SEEDS)/pin_reference.def > $(COMPACT_SEEDS)/$*.log 2>&1; \
	echo $$? > $(COMPACT_SEEDS)/$*.status

# Detailed routing and closure of the four placements, each in its seed's folder (R10-4 of the
# design review), with the violations after each of the router's iterations and at the end, setup
# and hold after closure and the merger read path. Run side by side as make -j 4 compact-route-seeds
# THREADS=4, after compact-route-margin.
compact-route-seeds: $(addprefix compact-route-seed-,$(COMPACT_SEED_LIST))
	@echo "== compact detailed routing by seed"
	@failed=0; \
	for seed in $(COMPACT_SEED_LIST); do \
		dir=$(COMPACT_SEEDS)/$$seed; \
		if [ "$$(cat $$dir.route_status 2>/dev/null)" != 0 ] || [ ! -f $$dir/final/$(TOP).def ]; then \
			echo "FAIL seed $$seed: stopped before the closure stage was saved, see $$dir.route.log"; failed=1; continue; fi; \
		iterations=$$(grep -hoE '$(ROUTER_ITERATION_LINE)' $$dir/reports/route.log | grep -oE '[0-9]+$$' | paste -sd' '); \
		routed=$$(grep -h '^Routing:' $$dir/reports/route.log | tail -1); \
		final=$$(grep -h '^ECO: saved with' $$dir/reports/eco.log | tail -1 | sed 's/^ECO: saved with //'); \
		timing=$$(grep -h '^Timing eco' $$dir/reports/eco.log | sed 's/^Timing eco: //'); \
		merger=$$(grep -h 'merger_budget' $$dir/reports/merger_path_slow.log); \
		echo "seed $$seed: router iterations $${iterations:-none found}; $${routed:-no routing line}; final $${final:-no figure}; $${timing:-no timing}"; \
		echo "seed $$seed: $${merger:-no merger figure}"; \
		if [ -z "$$iterations" ] || [ -z "$$final" ] || ! echo "$$final" | grep -q '^0 routing violations and 0 antenna'; then failed=1; fi; \
		if ! echo "$$merger" | grep -q '^PASS'; then failed=1; fi; \
	done; \
	exit $$failed

compact-route-seed-%:
	@$(MAKE) --no-print-directory $(COMPACT_SEEDS)/$*/final/$(TOP).def COMPACT_BUILD=$(COMPACT_SEEDS)/$* PLACE_SEED=$* \
		COMPACT_PIN_DEF=$(COMPACT_SEEDS)/pin_reference.def > $(COMPACT_SEEDS)/$*.route.log 2>&1; \
	echo $$? > $(COMPACT_SEEDS)/$*.route_status
	@BUILD_DIR=$(COMPACT_SEEDS)/$* MERGER_CORNER=slow MERGER_REPORT=$(COMPACT_SEEDS)/$*/reports/merger_path_slow.rpt \
		$(PNR_RUN) scripts/merger_path.tcl > $(COMPACT_SEEDS)/$*/reports/merger_path_slow.log 2>&1 || true

# Setup at the slow corner on the placed variant, worst paths by class and the merger read path estimate
# PLACED_STAGES names the stages to time: spares with ideal clocks, cts and groute with the built tree.
PLACED_STAGES ?= spares cts

compact-placed-timing: compact-groute
	@for stage in $(PLACED_STAGES); do \
		echo "== compact placed timing, $$stage"; \
		BUILD_DIR=$(COMPACT_BUILD) PLACED_STAGE=$$stage $(PNR_RUN) compact/placed_timing.tcl \
			> $(COMPACT_REPORTS)/placed_timing_$$stage.log 2>&1 || { tail -20 $(COMPACT_REPORTS)/placed_timing_$$stage.log; exit 1; }; \
		grep -E '^(PASS|FAIL|Placed timing|Merger)' $(COMPACT_REPORTS)/placed_timing_$$stage.log; \
	done

# What CI runs of the variant: through placement and global routing, with its checks, one after the other
compact-ci:
	@$(MAKE) --no-print-directory compact-groute
	@$(MAKE) --no-print-directory compact-equiv
	@$(MAKE) --no-print-directory check-compact-feed-points
	@$(MAKE) --no-print-directory compact-check-floorplan
	@$(MAKE) --no-print-directory compact-probe-checks
	@$(MAKE) --no-print-directory compact-placed-timing
	@$(MAKE) --no-print-directory compact-early

ci: compact-ci

# Pictures of the floorplan and of the placed layout with its spares, and the congestion map of the
# clock tree layout, in build/compact/pictures
COMPACT_PICTURES = $(COMPACT_BUILD)/pictures

compact-pictures: compact-cts
	@mkdir -p $(COMPACT_PICTURES)
	@for stage in floorplan spares; do \
		QT_QPA_PLATFORM=offscreen BUILD_DIR=$(COMPACT_BUILD) PICTURE_STAGE=$$stage \
			$(OPENROAD) -no_init -no_splash -exit compact/picture.tcl > $(COMPACT_PICTURES)/$$stage.log 2>&1 \
			|| { tail -20 $(COMPACT_PICTURES)/$$stage.log; exit 1; }; \
		grep '^Saved' $(COMPACT_PICTURES)/$$stage.log; \
	done
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(COMPACT_BUILD) PICTURE_STAGE=congestion \
		timeout 600 $(OPENROAD) -gui -no_init -no_splash compact/picture.tcl > $(COMPACT_PICTURES)/congestion.log 2>&1 \
		|| { tail -20 $(COMPACT_PICTURES)/congestion.log; exit 1; }
	@$(PYTHON) compact/congestion_map.py $(COMPACT_PICTURES)/congestion.csv $(COMPACT_REPORTS)/floorplan.log \
		$(COMPACT_BUILD)/spare_groups.txt $(COMPACT_PICTURES)/congestion.png | tee $(COMPACT_PICTURES)/congestion.txt

# Picture of the routed variant
$(eval $(call compact_stamp,final_picture,$(COMPACT_DEF) flow/settings.tcl flow/final_picture.tcl,$(OPENROAD) -version))

$(COMPACT_PICTURE): $(COMPACT_BUILD)/stamps/final_picture.hash
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(COMPACT_BUILD) $(OPENROAD) -no_init -no_splash -exit flow/final_picture.tcl \
		> $(COMPACT_REPORTS)/final_picture.log 2>&1 || { tail -20 $(COMPACT_REPORTS)/final_picture.log; exit 1; }
	@echo "Picture in $@"

# Hand-off views of 1.2C, one session for each mode and corner, and the abstract, netlist, parasitics
# and constraints
COMPACT_VIEWS_DIR   = $(COMPACT_BUILD)/views
COMPACT_VIEW_LIBS   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),$(COMPACT_VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
COMPACT_VIEW_LAYOUT = $(COMPACT_VIEWS_DIR)/$(TOP).lef $(COMPACT_VIEWS_DIR)/$(TOP).v \
	$(foreach mode,$(VIEW_MODES),$(COMPACT_VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	$(foreach corner,$(CORNERS),$(COMPACT_VIEWS_DIR)/$(TOP).$(corner).spef)
COMPACT_VIEW_INPUTS = $(COMPACT_ODB) $(COMPACT_DEF) $(COMPACT_SPEF) $(SDC_FILES) flow/settings.tcl flow/views.tcl \
	flow/views_layout.tcl scripts/lef_antenna.py
# Sign-off run that the timing views are compared with: VIEWS_SIGNOFF if it is given, else the 1.2C run
COMPACT_VIEWS_SIGNOFF = $(if $(filter command line environment,$(origin VIEWS_SIGNOFF)),$(VIEWS_SIGNOFF),$(COMPACT_SIGNOFF))

$(eval $(call compact_stamp,views,$(COMPACT_VIEW_INPUTS),$(PNR) -version))

$(COMPACT_VIEW_LIBS): $(COMPACT_VIEWS_DIR)/$(TOP)_%.lib: $(COMPACT_BUILD)/stamps/views.hash
	@echo "== timing view 1.2C $*"
	@BUILD_DIR=$(COMPACT_BUILD) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	$(PNR_RUN) flow/views.tcl > $(COMPACT_REPORTS)/views_$*.log 2>&1 || { tail -20 $(COMPACT_REPORTS)/views_$*.log; exit 1; }
	@grep -E '^Views' $(COMPACT_REPORTS)/views_$*.log

$(COMPACT_VIEW_LAYOUT) &: $(COMPACT_BUILD)/stamps/views.hash
	@echo "== layout views 1.2C"
	@BUILD_DIR=$(COMPACT_BUILD) $(PNR_RUN) flow/views_layout.tcl > $(COMPACT_REPORTS)/views_layout.log 2>&1 \
		|| { tail -20 $(COMPACT_REPORTS)/views_layout.log; exit 1; }
	@grep -E '^(Views|Antenna: [0-9]|Antenna: (largest|diffusion))' $(COMPACT_REPORTS)/views_layout.log

.PHONY: compact-layout compact-views compact-check-views compact-checks compact-signoff compact-final-check \
	compact-antenna-strict compact-check-spares compact-probe-spares compact-pin-table compact-corner-picture compact-merger-stages compact-spare-table

compact-views: compact-eco
	@$(MAKE) --no-print-directory $(COMPACT_VIEW_LIBS) $(COMPACT_VIEW_LAYOUT)

# Views against the notes, the sign-off run of the variant and the 1.2 RTL
compact-check-views: compact-views
	@echo "== view check 1.2C"
	@RTL_FILES="$(METAL_RTL)" $(PYTHON) scripts/check_views.py --views $(COMPACT_VIEWS_DIR) --notes doc/integration.rst \
		--signoff $(COMPACT_VIEWS_SIGNOFF) --def $(COMPACT_DEF) \
		--kit-liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib --modes $(VIEW_MODES) --corners $(CORNERS) \
		--equivalence $(EQUIVALENCE_RUN) --build $(COMPACT_BUILD) --equivalence-log $(COMPACT_REPORTS)/check_views_equiv.log \
		> $(COMPACT_REPORTS)/check_views.log 2>&1; \
	status=$$?; grep -E '^(Pins|Obstructions|Antenna|Timing|Netlist|PASS|FAIL)' $(COMPACT_REPORTS)/check_views.log; exit $$status

# The routed variant, checked against the layout of its record run
COMPACT_FINAL_SHA ?= de26713907341c86cddc34708df1cf73f7ec7c15796c26a0f4cd2d7db578f2b8

compact-final-check: compact-eco
	@echo "== 1.2C layout"
	@sum=$$(sha256sum $(COMPACT_DEF) | cut -d' ' -f1); \
	if [ -z "$(COMPACT_FINAL_SHA)" ]; then echo "FAIL no recorded layout of 1.2C to compare with (sha256 $$sum)"; exit 1; fi; \
	if [ "$$sum" != "$(COMPACT_FINAL_SHA)" ]; then echo "FAIL $(COMPACT_DEF) is not the 1.2C layout (sha256 $$sum)"; exit 1; fi; \
	echo "PASS $(COMPACT_DEF) is the 1.2C layout (sha256 $$sum)"

compact-layout: compact-gds
	@$(MAKE) --no-print-directory $(COMPACT_PICTURE) $(COMPACT_VIEW_LIBS) $(COMPACT_VIEW_LAYOUT)

# The stricter antenna deck on the variant's GDS
compact-antenna-strict: compact-gds
	@$(MAKE) --no-print-directory antenna-strict-run ANTENNA_GDS=$(COMPACT_GDS) ANTENNA_DIR=$(COMPACT_BUILD)/antenna

# Pin access of every spare input and the tie nets as trees, on the routed variant
SPARE_LEFS = $(KIT_LEFS) $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef)

compact-check-spares: compact-eco
	@echo "== spare access and tie nets, 1.2C"
	@$(PYTHON) scripts/check_spares.py --def $(COMPACT_DEF) --lef $(SPARE_LEFS) --report $(COMPACT_REPORTS)/check_spares.rpt \
		> $(COMPACT_REPORTS)/check_spares.log 2>&1; \
	status=$$?; grep -E '^(Spares|PASS|FAIL)' $(COMPACT_REPORTS)/check_spares.log; exit $$status

# The same check on the routed 1.1 layout, whose groups 1 and 8 and three tie rings it must flag
compact-probe-spares:
	@echo "== spare access and tie nets, probe on the 1.1 layout (must fail)"
	@[ -s $(ECO_DEF) ] || { echo "FAIL $(ECO_DEF) is missing: run make eco-layout first"; exit 1; }
	@$(PYTHON) scripts/check_spares.py --def $(ECO_DEF) --lef $(SPARE_LEFS) --report $(COMPACT_REPORTS)/probe_spares.rpt \
		> $(COMPACT_REPORTS)/probe_spares.log 2>&1; \
	status=$$?; grep -E '^(Spares|PASS|FAIL)' $(COMPACT_REPORTS)/probe_spares.log; \
	if [ $$status -eq 0 ]; then echo "FAIL the check passed the 1.1 layout"; exit 1; fi; \
	for group in g01 g08; do grep -q "spare_$${group}_" $(COMPACT_REPORTS)/probe_spares.log \
		|| { echo "FAIL the check did not flag group $$group of the 1.1 layout"; exit 1; }; done; \
	for net in spare_g21_ spare_g32_ spare_g51_; do grep -qE "ring.*$$net|$$net.*ring" $(COMPACT_REPORTS)/probe_spares.log \
		|| { echo "FAIL the check did not flag the tie ring of $$net in the 1.1 layout"; exit 1; }; done; \
	echo "PASS the check flags groups 1 and 8 and the tie rings of groups 21, 32 and 51 in the 1.1 layout"

# The project's own checks of the routed variant
compact-checks: compact-layout
	@echo "== scan shift check, 1.2C"
	@tests/scan/check_scan.sh $(COMPACT_NETLIST) $(COMPACT_BUILD)/scan_chains.txt $(COMPACT_BUILD)/checks/scan 2>&1 \
		| tee $(COMPACT_REPORTS)/check_scan.log; exit $${PIPESTATUS[0]}
	@echo "== reset X-propagation check, 1.2C"
	@RTL_FILES="$(METAL_RTL)" tests/xprop/check_xprop.sh $(COMPACT_NETLIST) $(COMPACT_BUILD)/checks/xprop 2>&1 \
		| tee $(COMPACT_REPORTS)/check_xprop.log; exit $${PIPESTATUS[0]}
	@echo "== floorplan checks on the routed layout, 1.2C"
	@CHECK_SETTINGS=compact/settings.tcl BUILD_DIR=$(COMPACT_BUILD) CHECK_DEF=$(COMPACT_DEF) \
		FLOORPLAN_DEF=$(COMPACT_FLOORPLAN) CHECK_ITEMS="$(COMPACT_CHECK_ITEMS)" PIN_ORDER_DEF=$(METAL_DEF) \
		$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(COMPACT_REPORTS)/check_floorplan_final.log \
		| grep -E '^(PASS|FAIL|Floorplan)'; exit $${PIPESTATUS[0]}
	@OPENROAD=$(OPENROAD) compact/probe_signal_layers.sh $(COMPACT_BUILD) $(METAL_DEF)
	@echo "== bit-slice check, 1.2C"
	@BUILD_DIR=$(COMPACT_BUILD) $(OPENROAD) -no_init -no_splash -exit scripts/check_bitslice.tcl 2>&1 \
		| tee $(COMPACT_REPORTS)/check_bitslice.log | grep -E '^(PASS|FAIL|MISS|Bit slice)'; exit $${PIPESTATUS[0]}
	@for corner in $(CLOCK_CORNERS); do \
		echo "== merger path $$corner, 1.2C"; \
		BUILD_DIR=$(COMPACT_BUILD) MERGER_CORNER=$$corner MERGER_REPORT=$(COMPACT_REPORTS)/merger_path_$$corner.rpt \
			$(PNR_RUN) scripts/merger_path.tcl > $(COMPACT_REPORTS)/merger_path_$$corner.log 2>&1 \
			|| { grep -E '^(Merger path|PASS|FAIL)' $(COMPACT_REPORTS)/merger_path_$$corner.log; tail -5 $(COMPACT_REPORTS)/merger_path_$$corner.log; exit 1; }; \
		grep -E '^(Merger path|PASS|FAIL)' $(COMPACT_REPORTS)/merger_path_$$corner.log; \
		echo "== clock latency $$corner, 1.2C"; \
		BUILD_DIR=$(COMPACT_BUILD) CLOCK_CORNER=$$corner CLOCK_REPORT=$(COMPACT_REPORTS)/clock_latency_$$corner.rpt \
			$(PNR_RUN) scripts/clock_latency.tcl > $(COMPACT_REPORTS)/clock_latency_$$corner.log 2>&1 \
			|| { tail -20 $(COMPACT_REPORTS)/clock_latency_$$corner.log; exit 1; }; \
		grep -E '^Clock latency' $(COMPACT_REPORTS)/clock_latency_$$corner.log; \
	done
	@grep -h '^Design area' $(COMPACT_REPORTS)/eco_area.rpt | sed 's/^/Final utilization, closure stage: /'
	@$(MAKE) --no-print-directory compact-check-spares
	@$(MAKE) --no-print-directory compact-probe-spares
	@$(MAKE) --no-print-directory compact-antenna-strict

COMPACT_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# Sign-off of 1.2C, then its views against that run and the project's own checks
compact-signoff: compact-layout
	@echo "== sign-off 1.2C"
	$(SIGNOFF) run $(COMPACT_CONFIG) $(COMPACT_SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF)
	@$(MAKE) --no-print-directory compact-check-views

compact: compact-final-check compact-signoff compact-checks

# Pin coordinates of the routed variant for the integration notes
compact-pin-table: compact-eco
	$(PYTHON) scripts/pin_table.py $(COMPACT_DEF) doc/pins_1_2c.rst

# Close picture of the routed variant at the west end of the queue channel
compact-corner-picture: compact-eco
	@mkdir -p $(COMPACT_PICTURES)
	@QT_QPA_PLATFORM=offscreen BUILD_DIR=$(COMPACT_BUILD) PICTURE_STAGE=corner \
		$(OPENROAD) -no_init -no_splash -exit compact/picture.tcl > $(COMPACT_PICTURES)/corner.log 2>&1 \
		|| { tail -20 $(COMPACT_PICTURES)/corner.log; exit 1; }
	@grep '^Saved' $(COMPACT_PICTURES)/corner.log

# Merger read path and the hold slack of the port and of the write pointer at every stage from the tree on
compact-merger-stages: compact-eco
	@for stage in cts groute route final; do \
		BUILD_DIR=$(COMPACT_BUILD) MERGER_STAGE=$$stage $(PNR_RUN) compact/merger_stages.tcl \
			> $(COMPACT_REPORTS)/merger_stages_$$stage.log 2>&1 || { tail -20 $(COMPACT_REPORTS)/merger_stages_$$stage.log; exit 1; }; \
		grep -E '^(Merger stages [a-z]+: longest|FAIL)' $(COMPACT_REPORTS)/merger_stages_$$stage.log; \
	done

# Spare groups of the routed variant for the integration notes
compact-spare-table: compact-eco
	$(PYTHON) scripts/spare_table.py $(COMPACT_DEF) doc/spares_1_2c.rst
