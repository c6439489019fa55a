# ============================================================================
# flow.mk  Implementation targets of both levels to GDS
# ============================================================================

FLOW_THREADS ?= 8
PYTHON       ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
OPENROAD     ?= openroad
YOSYS        ?= yosys
KLAYOUT      ?= klayout

SETUP_DIR    := build/setup
SETUP        := $(SETUP_DIR)/setup.tcl
QUADRANT     := build/mossbank_quadrant
TOP          := build/mossbank
CORNERS      := SS TT FF

# Views of the routed quadrant that the top is built on
QUADRANT_VIEWS := $(QUADRANT)/views/mossbank_quadrant.lef \
                  $(foreach corner,$(CORNERS),$(QUADRANT)/views/mossbank_quadrant_$(corner).lib)

# Sources as listed in each level's design file
design_files  = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
QUADRANT_SOURCES ?= $(call design_files,designs/mossbank_quadrant.json)
TOP_SOURCES      ?= $(call design_files,designs/mossbank.json)

FLOW_LIBRARY := flow/lib/common.tcl flow/lib/checks.tcl

.PHONY: setup quadrant-synth quadrant-floorplan quadrant-place \
        quadrant-scan quadrant-cts quadrant-route quadrant-eco quadrant-markers quadrant-final quadrant-views \
        top-synth top-floorplan top-place top-scan top-cts top-route top-eco top-markers top-final \
        views flow-pictures flow-outline flow-checks flow-force

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns on new content whatever the file dates are.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(filter-out flow-force,$^)) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# One logged tool run: $(call run_logged,LEVEL,STAGE,COMMAND)
define run_logged
	@mkdir -p $(1)/logs
	@echo "flow: $(2) of $(notdir $(1)), log in $(1)/logs/$(2).log"
	@start=$$(date +%s); \
	set -o pipefail; \
	$(3) 2>&1 | tee $(1)/logs/$(2).log > /dev/null || { echo "flow: $(2) failed, see $(1)/logs/$(2).log"; tail -20 $(1)/logs/$(2).log; exit 1; }; \
	echo "flow: $(2) took $$(( $$(date +%s) - start )) s" | tee -a $(1)/logs/$(2).log
endef

flow_environment = FLOW_SETUP=$(SETUP) FLOW_THREADS=$(FLOW_THREADS)

# ============================================================================
# Set-up
# ============================================================================

setup: $(SETUP)

# Kit macros of both levels, as their settings list them, quadrant first
SETUP_MACROS := $(shell sed -n 's/^set block(macro_masters) *{\(.*\)}.*/\1/p' \
                  flow/mossbank_quadrant/setup.tcl flow/mossbank/setup.tcl)

# The macro list is hashed with the script, so that other settings of the
# levels leave the set-up alone.
$(SETUP_DIR)/inputs.stamp: flow/lib/make_setup.tcl flow-force
	@mkdir -p $(dir $@)
	@{ sha256sum flow/lib/make_setup.tcl; echo "$(SETUP_MACROS)"; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SETUP): $(SETUP_DIR)/inputs.stamp
	$(call run_logged,$(SETUP_DIR),setup,tclsh flow/lib/make_setup.tcl $(SETUP_DIR) $(SETUP_MACROS))

# ============================================================================
# Quadrant
# ============================================================================

quadrant-synth:     $(QUADRANT)/synth.v
quadrant-floorplan: $(QUADRANT)/floorplan.odb
quadrant-place:     $(QUADRANT)/place.odb
quadrant-scan:      $(QUADRANT)/scan.odb
quadrant-cts:       $(QUADRANT)/cts.odb
quadrant-route:     $(QUADRANT)/route.odb
quadrant-eco:       $(QUADRANT)/eco.odb
quadrant-markers:   $(QUADRANT)/markers.odb
quadrant-final:     $(QUADRANT)/final.odb $(QUADRANT)/final.gds
quadrant-views:     $(QUADRANT_VIEWS)

$(QUADRANT)/synth.stamp: $(QUADRANT_SOURCES) flow/lib/synth.tcl flow/mossbank_quadrant/setup.tcl flow-force
	$(content_stamp)

$(QUADRANT)/synth.v: $(QUADRANT)/synth.stamp $(SETUP)
	$(call run_logged,$(QUADRANT),synth,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(QUADRANT) FLOW_SOURCES="$(QUADRANT_SOURCES)" $(YOSYS) -c flow/lib/synth.tcl)

$(QUADRANT)/floorplan.stamp: $(FLOW_LIBRARY) flow/lib/floorplan.tcl flow/lib/scan.tcl \
    flow/mossbank_quadrant/setup.tcl flow/mossbank_quadrant/floorplan.tcl flow/mossbank_quadrant/power.tcl \
    constraints/mossbank_quadrant_func.sdc flow-force
	$(content_stamp)

$(QUADRANT)/floorplan.odb: $(QUADRANT)/floorplan.stamp $(QUADRANT)/synth.v
	$(call run_logged,$(QUADRANT),floorplan,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(QUADRANT) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/floorplan.tcl)

$(QUADRANT)/place.stamp: $(FLOW_LIBRARY) flow/lib/place.tcl flow/mossbank_quadrant/setup.tcl \
    constraints/mossbank_quadrant_func.sdc flow-force
	$(content_stamp)

$(QUADRANT)/place.odb: $(QUADRANT)/place.stamp $(QUADRANT)/floorplan.odb
	$(call run_logged,$(QUADRANT),place,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(QUADRANT) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/place.tcl)

# ============================================================================
# Top
# ============================================================================

top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place:     $(TOP)/place.odb
top-scan:      $(TOP)/scan.odb
top-cts:       $(TOP)/cts.odb
top-route:     $(TOP)/route.odb
top-eco:       $(TOP)/eco.odb
top-markers:   $(TOP)/markers.odb
top-final:     $(TOP)/final.odb $(TOP)/final.gds


$(TOP)/synth.stamp: $(TOP_SOURCES) flow/lib/synth.tcl flow/mossbank/setup.tcl flow-force
	$(content_stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp $(SETUP)
	$(call run_logged,$(TOP),synth,env $(flow_environment) FLOW_BLOCK=mossbank \
	  FLOW_OUTPUT=$(TOP) FLOW_SOURCES="$(TOP_SOURCES)" $(YOSYS) -c flow/lib/synth.tcl)

$(TOP)/floorplan.stamp: $(FLOW_LIBRARY) flow/lib/floorplan.tcl flow/lib/scan.tcl \
    flow/mossbank/setup.tcl flow/mossbank/floorplan.tcl flow/mossbank/power.tcl \
    constraints/mossbank_func.sdc flow-force
	$(content_stamp)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp $(TOP)/synth.v $(QUADRANT_VIEWS)
	$(call run_logged,$(TOP),floorplan,env $(flow_environment) FLOW_BLOCK=mossbank \
	  FLOW_OUTPUT=$(TOP) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/floorplan.tcl)

$(TOP)/place.stamp: $(FLOW_LIBRARY) flow/lib/place.tcl flow/lib/hold_padding.tcl flow/mossbank/setup.tcl \
    flow/mossbank/quadrant_latency.tcl constraints/mossbank_func.sdc flow-force
	$(content_stamp)

# The AXI4 read data registers take their hold buffers in a second session,
# with both corners loaded and the clock at the budget latency, which needs
# the routed quadrant's mean register latency.
$(TOP)/place.odb: $(TOP)/place.stamp $(TOP)/floorplan.odb $(QUADRANT)/final.odb
	$(call run_logged,$(TOP),place,env $(flow_environment) FLOW_BLOCK=mossbank \
	  FLOW_OUTPUT=$(TOP) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/place.tcl)
	@mkdir -p $(TOP)/reports
	$(call run_logged,$(TOP),quadrant_latency,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant FLOW_OUTPUT=$(QUADRANT) \
	  QUADRANT_LATENCY_OUTPUT=$(TOP)/reports/quadrant_clock.txt \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/mossbank/quadrant_latency.tcl)
	$(call run_logged,$(TOP),hold_padding,env $(flow_environment) FLOW_BLOCK=mossbank \
	  FLOW_OUTPUT=$(TOP) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/hold_padding.tcl)

# ============================================================================
# Scan chains, clock tree, routing and GDS of either level
# ============================================================================

# These stages are the same at both levels: build/LEVEL/STAGE.odb from the
# stage before, the level's own settings in flow/LEVEL/.
.PRECIOUS: build/%/scan.odb build/%/scan.stamp build/%/cts.odb build/%/route.odb build/%/eco.odb build/%/markers.odb build/%/final.odb build/%/final.gds \
           build/%/cts.stamp build/%/route.stamp build/%/eco.stamp build/%/markers.stamp build/%/final.stamp build/%/views.stamp

# Chains are stitched by location on the placed database. The top lists the
# quadrant's chains in its own report, so it waits for the quadrant's.
$(TOP)/scan.odb: $(QUADRANT)/scan.odb
build/%/scan.stamp: flow/lib/scan_chains.tcl flow/%/setup.tcl flow-force
	$(content_stamp)

build/%/scan.odb: build/%/scan.stamp build/%/place.odb
	$(call run_logged,build/$*,scan,env $(flow_environment) FLOW_BLOCK=$* FLOW_OUTPUT=build/$* \
	  FLOW_SCAN_INPUT=build/$*/place.odb FLOW_SCAN_OUTPUT=build/$*/scan.odb \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/scan_chains.tcl)

build/%/cts.stamp: $(FLOW_LIBRARY) flow/lib/cts.tcl flow/lib/clock_tree.tcl flow/lib/route_ceiling.tcl flow/%/setup.tcl flow/%/clock.tcl \
    constraints/%_func.sdc flow-force
	$(content_stamp)

build/%/cts.odb: build/%/cts.stamp build/%/scan.odb
	$(call run_logged,build/$*,cts,env $(flow_environment) FLOW_BLOCK=$* FLOW_OUTPUT=build/$* \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/cts.tcl)

# The top's own clock groups are matched to the quadrants' registers,
# whose latency behind their pins is taken first from the routed quadrant,
# and matched again in a second session on the tree after its repair and
# legalization.
$(TOP)/cts.stamp: flow/mossbank/clock_tap.tcl flow/mossbank/clock_groups.tcl flow/mossbank/quadrant_latency.tcl

$(TOP)/cts.odb: $(TOP)/cts.stamp $(TOP)/scan.odb $(QUADRANT)/final.odb
	@mkdir -p $(TOP)/reports
	$(call run_logged,$(TOP),quadrant_latency,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant FLOW_OUTPUT=$(QUADRANT) \
	  QUADRANT_LATENCY_OUTPUT=$(TOP)/reports/quadrant_clock.txt \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/mossbank/quadrant_latency.tcl)
	$(call run_logged,$(TOP),cts,env $(flow_environment) FLOW_BLOCK=mossbank FLOW_OUTPUT=$(TOP) \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/cts.tcl)
	$(call run_logged,$(TOP),clock_tap,env $(flow_environment) FLOW_BLOCK=mossbank FLOW_OUTPUT=$(TOP) \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/mossbank/clock_tap.tcl)

build/%/route.stamp: $(FLOW_LIBRARY) flow/lib/route.tcl flow/lib/upper_layers.tcl flow/lib/route_ceiling.tcl flow/lib/detail_route.tcl \
    flow/%/setup.tcl constraints/%_func.sdc flow-force
	$(content_stamp)

build/%/route.odb: build/%/route.stamp build/%/cts.odb
	$(call run_logged,build/$*,route,env $(flow_environment) FLOW_BLOCK=$* FLOW_OUTPUT=build/$* \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/route.tcl)
	$(call run_logged,build/$*,detail_route,env $(flow_environment) FLOW_BLOCK=$* FLOW_OUTPUT=build/$* \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/detail_route.tcl)

# One repair round on the extracted parasitics of the routed database, and
# the changed nets routed again
# The top's round matches its own clock groups first.
$(TOP)/eco.stamp: flow/mossbank/clock_match.tcl flow/mossbank/clock_groups.tcl

build/%/eco.stamp: $(FLOW_LIBRARY) flow/lib/eco.tcl flow/lib/route_ceiling.tcl flow/%/setup.tcl flow/%/eco.tcl constraints/%_func.sdc flow-force
	$(content_stamp)

build/%/eco.odb: build/%/eco.stamp build/%/route.odb
	$(call run_logged,build/$*,eco,env $(flow_environment) FLOW_BLOCK=$* FLOW_OUTPUT=build/$* \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/eco.tcl)

# Router markers that the repair round leaves, cleared on its database
build/%/markers.stamp: $(FLOW_LIBRARY) flow/lib/markers.tcl flow/%/setup.tcl constraints/%_func.sdc flow-force
	$(content_stamp)

build/%/markers.odb: build/%/markers.stamp build/%/eco.odb
	$(call run_logged,build/$*,markers,env $(flow_environment) FLOW_BLOCK=$* FLOW_OUTPUT=build/$* \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/markers.tcl)

build/%/final.stamp: $(FLOW_LIBRARY) flow/lib/final.tcl flow/lib/stream.py flow/%/setup.tcl flow-force
	$(content_stamp)

# Fill, the final database, its DEF, netlist and extracted SPEF
build/%/final.odb: build/%/final.stamp build/%/markers.odb
	$(call run_logged,build/$*,final,env $(flow_environment) FLOW_BLOCK=$* FLOW_OUTPUT=build/$* \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/final.tcl)

# The GDS is streamed from the DEF with the platform's layer map, the cells
# kept as instances of the kit's own layouts.
build/%/final.gds: build/%/final.odb
	$(call run_logged,build/$*,stream,$(KLAYOUT) -zz -r flow/lib/stream.py -rd level=$* -rd output=build/$* \
	  -rd setup=$(SETUP))

# ============================================================================
# Views
# ============================================================================

build/%/views.stamp: $(FLOW_LIBRARY) flow/lib/abstract.tcl constraints/%_func.sdc flow-force
	$(content_stamp)

# Each corner's Liberty is written in a session of its own, because with
# several corners loaded every view would get the slow corner's
# clock-to-output.
$(QUADRANT)/views/mossbank_quadrant.lef: $(QUADRANT)/views.stamp $(QUADRANT)/final.odb
	$(call run_logged,$(QUADRANT),views_lef,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(QUADRANT) FLOW_CORNER=LEF $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/abstract.tcl)

$(TOP)/views/mossbank.lef: $(TOP)/views.stamp $(TOP)/final.odb
	$(call run_logged,$(TOP),views_lef,env $(flow_environment) FLOW_BLOCK=mossbank \
	  FLOW_OUTPUT=$(TOP) FLOW_CORNER=LEF $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/abstract.tcl)

# The input slews of a corner's view are measured with the constraints'
# driving cells in a session before the view's own.
.PRECIOUS: %.slews

$(QUADRANT)/views/mossbank_quadrant_%.slews: $(QUADRANT)/views.stamp $(QUADRANT)/final.odb
	$(call run_logged,$(QUADRANT),views_$*_slews,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(QUADRANT) FLOW_CORNER=$* FLOW_VIEW_STEP=slews \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/abstract.tcl)

$(QUADRANT)/views/mossbank_quadrant_%.lib: $(QUADRANT)/views/mossbank_quadrant_%.slews
	$(call run_logged,$(QUADRANT),views_$*,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(QUADRANT) FLOW_CORNER=$* $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/abstract.tcl)

$(TOP)/views/mossbank_%.slews: $(TOP)/views.stamp $(TOP)/final.odb $(QUADRANT_VIEWS)
	$(call run_logged,$(TOP),views_$*_slews,env $(flow_environment) FLOW_BLOCK=mossbank \
	  FLOW_OUTPUT=$(TOP) FLOW_CORNER=$* FLOW_VIEW_STEP=slews \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/abstract.tcl)

$(TOP)/views/mossbank_%.lib: $(TOP)/views/mossbank_%.slews
	$(call run_logged,$(TOP),views_$*,env $(flow_environment) FLOW_BLOCK=mossbank \
	  FLOW_OUTPUT=$(TOP) FLOW_CORNER=$* $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/abstract.tcl)

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
HANDOFF := build/views
views: $(QUADRANT_VIEWS) $(QUADRANT)/final.gds $(TOP)/views/mossbank.lef $(TOP)/final.gds \
       $(foreach corner,$(CORNERS),$(TOP)/views/mossbank_$(corner).lib)
	@mkdir -p $(HANDOFF)
	@for level in mossbank_quadrant mossbank; do \
	  cp build/$$level/final.gds $(HANDOFF)/$$level.gds; \
	  cp build/$$level/final.v $(HANDOFF)/$$level.v; \
	  cp build/$$level/final.spef $(HANDOFF)/$$level.spef; \
	  cp build/$$level/views/$$level.lef $(HANDOFF)/$$level.lef; \
	  for corner in $(CORNERS); do cp build/$$level/views/$${level}_$$corner.lib $(HANDOFF)/; done; \
	  for mode in func shift; do cp constraints/$${level}_$$mode.sdc $(HANDOFF)/; done; \
	done
	@echo "flow: hand-off views in $(HANDOFF)"

# Layout pictures of both levels for the run records
flow-pictures: $(QUADRANT)/final.gds $(TOP)/final.gds
	for level in mossbank_quadrant mossbank; do \
	  $(KLAYOUT) -zz -r flow/lib/picture.py -rd gds=build/$$level/final.gds -rd png=runs/$$level.png -rd width=800; \
	done

# ============================================================================
# Top placement in CI
# ============================================================================

# CI places the top on views of the placed quadrant, so that the top's
# floorplan check runs without the quadrant's route. The quadrant's pins and
# outline are fixed at its floorplan, so the top's floorplan is the one that
# the routed views give, while its placement and timing are estimates. The
# build has a folder of its own, with the quadrant's views beside the top.
CI_BUILD    := build/ci
CI_QUADRANT := $(CI_BUILD)/mossbank_quadrant
CI_TOP      := $(CI_BUILD)/mossbank

.PHONY: ci-top-place

ci-top-place: $(CI_TOP)/scan.odb

$(CI_QUADRANT)/scan.odb: $(QUADRANT)/scan.odb
	@mkdir -p $(CI_QUADRANT)/reports
	cp $(QUADRANT)/scan.odb $@
	cp $(QUADRANT)/reports/scan_chains.txt $(CI_QUADRANT)/reports/

$(CI_QUADRANT)/views/mossbank_quadrant.lef: $(QUADRANT)/views.stamp $(CI_QUADRANT)/scan.odb
	$(call run_logged,$(CI_QUADRANT),views_lef,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(CI_QUADRANT) FLOW_CORNER=LEF FLOW_VIEW_STAGE=scan \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/abstract.tcl)

# The top's floorplan and placement read the slow corner, and its hold
# padding the fast one too.
$(CI_QUADRANT)/views/mossbank_quadrant_%.slews: $(QUADRANT)/views.stamp $(CI_QUADRANT)/scan.odb
	$(call run_logged,$(CI_QUADRANT),views_$*_slews,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(CI_QUADRANT) FLOW_CORNER=$* FLOW_VIEW_STAGE=scan FLOW_VIEW_STEP=slews \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/abstract.tcl)

$(CI_QUADRANT)/views/mossbank_quadrant_%.lib: $(CI_QUADRANT)/views/mossbank_quadrant_%.slews
	$(call run_logged,$(CI_QUADRANT),views_$*,env $(flow_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(CI_QUADRANT) FLOW_CORNER=$* FLOW_VIEW_STAGE=scan \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/abstract.tcl)

$(CI_TOP)/synth.v: $(TOP)/synth.v
	@mkdir -p $(CI_TOP)
	cp $(TOP)/synth.v $(TOP)/unscanned_flops.txt $(CI_TOP)/

$(CI_TOP)/floorplan.odb: $(TOP)/floorplan.stamp $(CI_TOP)/synth.v \
    $(CI_QUADRANT)/views/mossbank_quadrant.lef $(CI_QUADRANT)/views/mossbank_quadrant_SS.lib
	$(call run_logged,$(CI_TOP),floorplan,env $(flow_environment) FLOW_BLOCK=mossbank \
	  FLOW_OUTPUT=$(CI_TOP) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/floorplan.tcl)

$(CI_TOP)/place.odb: $(TOP)/place.stamp $(CI_TOP)/floorplan.odb $(CI_QUADRANT)/views/mossbank_quadrant_FF.lib
	$(call run_logged,$(CI_TOP),place,env $(flow_environment) FLOW_BLOCK=mossbank \
	  FLOW_OUTPUT=$(CI_TOP) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/place.tcl)
	$(call run_logged,$(CI_TOP),hold_padding,env $(flow_environment) FLOW_BLOCK=mossbank \
	  FLOW_OUTPUT=$(CI_TOP) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/hold_padding.tcl)

$(CI_TOP)/scan.odb: $(CI_TOP)/place.odb $(CI_QUADRANT)/scan.odb flow/lib/scan_chains.tcl flow/mossbank/setup.tcl
	$(call run_logged,$(CI_TOP),scan,env $(flow_environment) FLOW_BLOCK=mossbank FLOW_OUTPUT=$(CI_TOP) \
	  FLOW_SCAN_INPUT=$(CI_TOP)/place.odb FLOW_SCAN_OUTPUT=$@ \
	  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/scan_chains.tcl)

# ============================================================================
# Outline
# ============================================================================

# Sizes of both levels from the two syntheses, for the setup files
flow-outline: $(QUADRANT)/synth.v $(TOP)/synth.v
	tclsh flow/mossbank/outline.tcl $(QUADRANT)/reports/synth_stat.txt $(TOP)/reports/synth_stat.txt

# ============================================================================
# Failure demonstrations
# ============================================================================

# Each case must stop its check with the message named beside it.
FLOW_CASES := \
    sdc_missing_port:matches_nothing \
    sdc_unconstrained:unconstrained_endpoints \
    macro_outside_core:macro_outside_core \
    macro_off_grid:macro_off_grid \
    macro_overlap:macro_overlap \
    macro_rotated:macro_orientation \
    supply_unconnected:unconnected_supply

flow-checks: $(QUADRANT)/floorplan.odb
	@mkdir -p $(QUADRANT)/logs
	@for entry in $(FLOW_CASES); do \
	  name=$${entry%%:*}; message=$${entry#*:}; \
	  log=$(QUADRANT)/logs/case_$$name.log; \
	  if env $(flow_environment) FLOW_BLOCK=mossbank_quadrant FLOW_OUTPUT=$(QUADRANT) FLOW_CASE=$$name \
	       $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/lib/case.tcl > $$log 2>&1; then \
	    echo "flow-checks: $$name passed, but it must fail"; \
	  elif ! grep -q "FLOW-CHECK $$message" $$log; then \
	    echo "flow-checks: $$name failed without '$$message', see $$log"; \
	  else \
	    echo "flow-checks: $$name fails as it must: $$(grep -m1 "FLOW-CHECK $$message" $$log)"; \
	  fi; \
	done | tee $(QUADRANT)/logs/flow-checks.log; \
	! grep -q "must fail\|failed without" $(QUADRANT)/logs/flow-checks.log

flow-force:
