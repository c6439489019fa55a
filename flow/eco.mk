# ============================================================================
# eco.mk  Functional ECO of the released quadrant and top
# ============================================================================

ECO           := build/eco
ECO_QUADRANT  := $(ECO)/mossbank_quadrant
ECO_TOP       := $(ECO)/mossbank
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH  ?= eco/tb.patch

# The released databases are inputs only. They are hashed into the stamps
# and never named as prerequisites, so that make can never rebuild them
# from the frozen flow's rules.
RELEASED_QUADRANT := $(QUADRANT)/final.odb $(QUADRANT)/synth.v $(QUADRANT)/reports/scan_chains.txt
RELEASED_TOP      := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.gds \
                     $(TOP)/views/mossbank.lef $(foreach corner,$(CORNERS),$(TOP)/views/mossbank_$(corner).lib)

ECO_SOURCES_QUADRANT = $(patsubst rtl/%,$(ECO)/rtl/%,$(QUADRANT_SOURCES))

ECO_STAGE_SCRIPTS := $(FLOW_LIBRARY) flow/lib/functional_eco.tcl flow/lib/eco_cones.py \
                     flow/mossbank_quadrant/setup.tcl flow/mossbank_quadrant/eco.tcl \
                     constraints/mossbank_quadrant_func.sdc

.PHONY: eco-sources eco-quadrant-synth eco-quadrant eco-quadrant-views eco-top

# A stamp as in flow.mk, with the released files hashed beside the
# prerequisites: $(call eco_stamp,FILES)
define eco_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(filter-out flow-force,$^)) $(1) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# The ECO runs at a thread count of its own, pinned so that its routes
# repeat exactly. make signoff runs it beside the released top's flow at
# FLOW_THREADS=10, and 10 and 6 threads together fill the 15 cores of the
# machine that the runs were made on without oversubscribing them.
ECO_THREADS ?= 6
eco_environment = FLOW_SETUP=$(ECO)/setup/setup.tcl FLOW_THREADS=$(ECO_THREADS)

# ============================================================================
# Patched sources
# ============================================================================

eco-sources: $(ECO)/sources.done

$(ECO_RTL_PATCH) $(ECO_TB_PATCH):
	@echo "eco: patch $@ is missing"; exit 1

$(ECO)/sources.stamp: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(wildcard rtl/*) $(shell find tb -type f) flow-force
	$(call eco_stamp,)

# The copies are made afresh each time, so that no earlier patch is left in
# them. An empty patch file stands for no change.
$(ECO)/sources.done: $(ECO)/sources.stamp
	@rm -rf $(ECO)/rtl $(ECO)/tb $@
	@mkdir -p $(ECO)
	@cp -r rtl tb $(ECO)/
	@for file in $(abspath $(ECO_RTL_PATCH) $(ECO_TB_PATCH)); do \
	  if [ -s $$file ]; then \
	    echo "eco: applying $$file"; \
	    patch -d $(ECO) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$file || exit 1; \
	  fi; \
	done
	@touch $@

# ============================================================================
# Set-up and synthesis
# ============================================================================

# The ECO generates its own set-up from the installed kit, the same script
# and macros as the release, so that it never writes the released build.
$(ECO)/setup/inputs.stamp: flow/lib/make_setup.tcl flow-force
	@mkdir -p $(dir $@)
	@{ sha256sum flow/lib/make_setup.tcl; echo "$(SETUP_MACROS)"; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO)/setup/setup.tcl: $(ECO)/setup/inputs.stamp
	$(call run_logged,$(ECO)/setup,setup,tclsh flow/lib/make_setup.tcl $(ECO)/setup $(SETUP_MACROS))

eco-quadrant-synth: $(ECO_QUADRANT)/synth.v

$(ECO_QUADRANT)/synth.stamp: $(ECO)/sources.stamp flow/lib/synth.tcl flow/mossbank_quadrant/setup.tcl flow-force
	$(call eco_stamp,)

$(ECO_QUADRANT)/synth.v: $(ECO_QUADRANT)/synth.stamp $(ECO)/sources.done $(ECO)/setup/setup.tcl
	$(call run_logged,$(ECO_QUADRANT),synth,env $(eco_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(ECO_QUADRANT) FLOW_SOURCES="$(ECO_SOURCES_QUADRANT)" $(YOSYS) -c flow/lib/synth.tcl)

# ============================================================================
# Quadrant ECO stage
# ============================================================================

eco-quadrant: $(ECO_QUADRANT)/final.odb $(ECO_QUADRANT)/final.gds eco-except-check

$(ECO_QUADRANT)/eco.stamp: $(ECO_STAGE_SCRIPTS) $(ECO_QUADRANT)/synth.v flow-force
	$(call eco_stamp,$(RELEASED_QUADRANT))

# The patch is computed from both synthesized netlists, then each step of
# the stage runs in a session of its own and writes its database.
ECO_STEPS := patch place repair route extract round

eco_step = $(call run_logged,$(ECO_QUADRANT),eco_$(1),env $(eco_environment) FLOW_BLOCK=mossbank_quadrant \
  FLOW_OUTPUT=$(ECO_QUADRANT) FLOW_ECO_START=$(QUADRANT)/final.odb FLOW_ECO_PATCH=$(ECO_QUADRANT)/eco_patch.tcl \
  FLOW_ECO_STEP=$(1) $(OPENROAD) -no_init -threads $(ECO_THREADS) -exit flow/lib/functional_eco.tcl)

$(ECO_QUADRANT)/eco_patch.tcl: $(ECO_QUADRANT)/eco.stamp
	@for file in $(RELEASED_QUADRANT); do test -f $$file || { echo "eco: released $$file is missing"; exit 1; }; done
	$(call run_logged,$(ECO_QUADRANT),eco_cones,$(PYTHON) flow/lib/eco_cones.py \
	  --released $(QUADRANT)/synth.v --patched $(ECO_QUADRANT)/synth.v \
	  $$(sed -n 's/^set setup(tech_lef) *//p' $(ECO)/setup/setup.tcl | sed 's/^/--lef /') \
	  $$(sed -n '/^set setup(cell_lefs)/,/}/p' $(ECO)/setup/setup.tcl | grep -o '/[^ ]*_L_[^ ]*\.lef' | sed 's/^/--lef /') \
	  $(foreach macro,$(SETUP_MACROS),--lef $$(sed -n 's/^set setup(lef,$(macro)) *//p' $(ECO)/setup/setup.tcl) --macro $(macro)) \
	  --liberty $(ECO)/setup/asap7_SS.lib --output $@)

$(ECO_QUADRANT)/eco_patch.odb: $(ECO_QUADRANT)/eco_patch.tcl
	$(call eco_step,patch)

$(ECO_QUADRANT)/eco_place.odb: $(ECO_QUADRANT)/eco_patch.odb
	$(call eco_step,place)

$(ECO_QUADRANT)/eco_repair.odb: $(ECO_QUADRANT)/eco_place.odb
	$(call eco_step,repair)

$(ECO_QUADRANT)/eco_route.odb: $(ECO_QUADRANT)/eco_repair.odb
	$(call eco_step,route)

$(ECO_QUADRANT)/eco_route.spef: $(ECO_QUADRANT)/eco_route.odb
	$(call eco_step,extract)

$(ECO_QUADRANT)/eco.odb: $(ECO_QUADRANT)/eco_route.spef
	$(call eco_step,round)

# The exceptions of the [frozen] check (new flops, twin leaves, removed
# gates) are generated from the stage's patch and clock reports. The list
# that the sign-off configuration includes is committed, so the check
# fails when the stage gives another list; eco-except writes it again.
ECO_EXCEPT := signoff/mossbank_quadrant_eco.except.toml

$(ECO_QUADRANT)/except.toml: $(ECO_QUADRANT)/eco.odb flow/lib/eco_except.py
	$(PYTHON) flow/lib/eco_except.py $(ECO_QUADRANT)/reports/eco_patch.txt $(ECO_QUADRANT)/reports/eco_clock.txt > $@.partial
	mv $@.partial $@

.PHONY: eco-except eco-except-check
eco-except: $(ECO_QUADRANT)/except.toml
	cp $< $(ECO_EXCEPT)

eco-except-check: $(ECO_QUADRANT)/except.toml
	@if cmp -s $< $(ECO_EXCEPT); then echo "eco: $(ECO_EXCEPT) is the stage's list"; \
	 else echo "eco: $(ECO_EXCEPT) is not the stage's list (make eco-except writes it):"; diff $(ECO_EXCEPT) $< | head -20; exit 1; fi

# Fill, DEF, netlist and SPEF by the flow's final stage, the GDS by its
# stream script, both pointed at the ECO's folder
$(ECO_QUADRANT)/final.odb: $(ECO_QUADRANT)/eco.odb flow/lib/final.tcl
	$(call run_logged,$(ECO_QUADRANT),final,env $(eco_environment) FLOW_BLOCK=mossbank_quadrant \
	  FLOW_OUTPUT=$(ECO_QUADRANT) $(OPENROAD) -no_init -threads $(ECO_THREADS) -exit flow/lib/final.tcl)

$(ECO_QUADRANT)/final.gds: $(ECO_QUADRANT)/final.odb flow/lib/stream.py
	$(call run_logged,$(ECO_QUADRANT),stream,$(KLAYOUT) -zz -r flow/lib/stream.py -rd level=mossbank_quadrant \
	  -rd output=$(ECO_QUADRANT) -rd setup=$(ECO)/setup/setup.tcl)

# ============================================================================
# Quadrant views
# ============================================================================

ECO_QUADRANT_VIEWS := $(ECO_QUADRANT)/views/mossbank_quadrant.lef \
                      $(foreach corner,$(CORNERS),$(ECO_QUADRANT)/views/mossbank_quadrant_$(corner).lib)

eco-quadrant-views: $(ECO_QUADRANT_VIEWS)

eco_view = env $(eco_environment) FLOW_BLOCK=mossbank_quadrant FLOW_OUTPUT=$(ECO_QUADRANT) \
  $(OPENROAD) -no_init -threads $(ECO_THREADS) -exit flow/lib/abstract.tcl

$(ECO_QUADRANT)/views/mossbank_quadrant.lef: $(ECO_QUADRANT)/final.odb flow/lib/abstract.tcl
	$(call run_logged,$(ECO_QUADRANT),views_lef,FLOW_CORNER=LEF $(eco_view))

# Each corner in a session of its own, its input slews measured first
$(ECO_QUADRANT)/views/mossbank_quadrant_%.slews: $(ECO_QUADRANT)/final.odb flow/lib/abstract.tcl
	$(call run_logged,$(ECO_QUADRANT),views_$*_slews,FLOW_CORNER=$* FLOW_VIEW_STEP=slews $(eco_view))

$(ECO_QUADRANT)/views/mossbank_quadrant_%.lib: $(ECO_QUADRANT)/views/mossbank_quadrant_%.slews
	$(call run_logged,$(ECO_QUADRANT),views_$*,FLOW_CORNER=$* $(eco_view))

# ============================================================================
# Top on the ECO'd quadrant
# ============================================================================

# The top is not rebuilt. Its released database, netlist and parasitics
# are copied, its views are written again on the ECO'd quadrant's views,
# its chain report takes the quadrant chains' new lengths, and its GDS is
# the released one with the quadrant cell's layout replaced.
ECO_TOP_VIEWS := $(ECO_TOP)/views/mossbank.lef $(foreach corner,$(CORNERS),$(ECO_TOP)/views/mossbank_$(corner).lib)

eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/reports/scan_chains.txt $(ECO_TOP_VIEWS)

$(ECO_TOP)/release.stamp: flow-force
	$(call eco_stamp,$(RELEASED_TOP))

$(ECO_TOP)/final.odb: $(ECO_TOP)/release.stamp
	@mkdir -p $(ECO_TOP)
	cp $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(ECO_TOP)/

# The top's timing views run through the quadrants' pins, so they are
# written by the flow's view script with the ECO'd quadrant's views, which
# it reads from the folder beside the top's output.
eco_top_view = env $(eco_environment) FLOW_BLOCK=mossbank FLOW_OUTPUT=$(ECO_TOP) \
  $(OPENROAD) -no_init -threads $(ECO_THREADS) -exit flow/lib/abstract.tcl

$(ECO_TOP)/views/mossbank.lef: $(ECO_TOP)/final.odb $(ECO_QUADRANT_VIEWS) flow/lib/abstract.tcl
	$(call run_logged,$(ECO_TOP),views_lef,FLOW_CORNER=LEF $(eco_top_view))

$(ECO_TOP)/views/mossbank_%.slews: $(ECO_TOP)/final.odb $(ECO_QUADRANT_VIEWS) flow/lib/abstract.tcl
	$(call run_logged,$(ECO_TOP),views_$*_slews,FLOW_CORNER=$* FLOW_VIEW_STEP=slews $(eco_top_view))

$(ECO_TOP)/views/mossbank_%.lib: $(ECO_TOP)/views/mossbank_%.slews
	$(call run_logged,$(ECO_TOP),views_$*,FLOW_CORNER=$* $(eco_top_view))

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_QUADRANT)/final.gds flow/lib/eco_gds.py
	$(call run_logged,$(ECO_TOP),stream,$(KLAYOUT) -zz -r flow/lib/eco_gds.py -rd released=$(TOP)/final.gds \
	  -rd block=$(ECO_QUADRANT)/final.gds -rd cell=mossbank_quadrant -rd output=$@)

$(ECO_TOP)/reports/scan_chains.txt: $(ECO_TOP)/release.stamp $(ECO_QUADRANT)/final.odb
	@mkdir -p $(dir $@)
	$(PYTHON) flow/lib/eco_chains.py $(TOP)/reports/scan_chains.txt $(ECO_QUADRANT)/reports/scan_chains.txt > $@.partial
	mv $@.partial $@
