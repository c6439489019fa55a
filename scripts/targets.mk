# ============================================================================
# targets.mk  Layout targets and layer RC correlation
# ============================================================================

OPENROAD        ?= openroad
TARGETS_DIR     := build/targets
TARGETS_FAULTS  := $(TARGETS_DIR)/faults
TARGETS_LEVELS  := mossbank_quadrant mossbank
TARGETS_THREADS ?= 4

# Inputs, with % standing for the level. Development runs point them at a
# copy, for example TARGETS_BUILD=build/snapshot.
TARGETS_BUILD   ?= build
TARGETS_SETUP   ?= $(TARGETS_BUILD)/setup/setup.tcl
TARGETS_FINAL   ?= $(TARGETS_BUILD)/%/final.odb
TARGETS_PLACED  ?= $(TARGETS_BUILD)/%/place.odb
LAYER_RC_SPEF   ?= $(TARGETS_BUILD)/%/final.spef

.PHONY: targets layer-rc targets-faults

# ============================================================================
# Runs
# ============================================================================

# $(call targets_run,LEVEL,DATABASE,LOG)
targets_run = env TARGETS_LEVEL=$(1) TARGETS_ODB=$(2) \
    TARGETS_START_ODB=$(subst %,mossbank,$(TARGETS_PLACED)) \
    TARGETS_QUADRANT_START_ODB=$(subst %,mossbank_quadrant,$(TARGETS_PLACED)) \
    $(OPENROAD) -no_init -threads $(TARGETS_THREADS) -exit scripts/targets.tcl > $(3) 2>&1

# $(call layer_rc_run,LEVEL,DATABASE,SPEF,REPORT,LOG[,SETUP])
layer_rc_run = env RC_LEVEL=$(1) RC_ODB=$(2) RC_SPEF=$(3) RC_SETUP=$(if $(6),$(6),$(TARGETS_SETUP)) RC_REPORT=$(4) \
    $(OPENROAD) -no_init -threads $(TARGETS_THREADS) -exit scripts/layer_rc.tcl > $(5) 2>&1

# A run passes only with a zero exit and at least one verdict in its log.
targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	for level in $(TARGETS_LEVELS); do \
	  database='$(TARGETS_FINAL)'; database=$${database//%/$$level}; \
	  log=$(TARGETS_DIR)/targets_$$level.log; \
	  $(call targets_run,$$level,$$database,$$log) || status=1; \
	  grep -E '^(PASS|FAIL|INFO|SKIP)  ' $$log || { echo "FAIL  targets  no verdict, see $$log"; status=1; }; \
	done; \
	exit $$status

layer-rc:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	for level in $(TARGETS_LEVELS); do \
	  database='$(TARGETS_FINAL)'; database=$${database//%/$$level}; \
	  spef='$(LAYER_RC_SPEF)'; spef=$${spef//%/$$level}; \
	  log=$(TARGETS_DIR)/layer_rc_$$level.log; \
	  $(call layer_rc_run,$$level,$$database,$$spef,$(TARGETS_DIR)/layer_rc_$$level.txt,$$log) || status=1; \
	  grep -E '^(PASS|FAIL|SKIP|INFO)  ' $$log || { echo "FAIL  layer_rc  no verdict, see $$log"; status=1; }; \
	done; \
	exit $$status

# ============================================================================
# Bad inputs
# ============================================================================

QUADRANT_FINAL := $(subst %,mossbank_quadrant,$(TARGETS_FINAL))
TOP_FINAL      := $(subst %,mossbank,$(TARGETS_FINAL))
QUADRANT_SPEF  := $(subst %,mossbank_quadrant,$(LAYER_RC_SPEF))
TOP_SPEF       := $(subst %,mossbank,$(LAYER_RC_SPEF))

# Three in ten standard cells of the quadrant move to their SLVT twins.
define TARGETS_SLVT_EDIT
read_db $::env(EDIT_INPUT)
set database [ord::get_db]
set cells {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $instance
}
set wanted [expr {int(0.3 * [llength $cells]) + 1}]
set swapped 0
foreach instance $cells {
    if {$swapped >= $wanted} break
    set twin [$database findMaster [regsub {_L$} [[$instance getMaster] getName] _SL]]
    if {$twin ne "NULL" && [$instance swapMaster $twin]} { incr swapped }
}
if {$swapped < $wanted} { error "only $swapped cells have an SLVT twin" }
puts "edit: $swapped of [llength $cells] cells swapped to SLVT"
write_db $::env(EDIT_OUTPUT)
endef

# The last quadrant moves 9 um east, which widens its west channel to 12.024 um.
define TARGETS_CHANNEL_EDIT
read_db $::env(EDIT_INPUT)
set chip_block [ord::get_db_block]
set instance [$chip_block findInst u_quadrant3]
if {$instance eq "NULL"} { error "no u_quadrant3" }
lassign [$instance getLocation] x y
$instance setPlacementStatus PLACED
$instance setLocation [expr {$x + 9 * [$chip_block getDefUnits]}] $y
$instance setPlacementStatus FIRM
puts "edit: u_quadrant3 moved 9 um east"
write_db $::env(EDIT_OUTPUT)
endef

$(TARGETS_FAULTS):
	@mkdir -p $@

$(TARGETS_FAULTS)/%.tcl: scripts/targets.mk | $(TARGETS_FAULTS)
	$(file >$@,$(value TARGETS_$(shell echo $* | tr a-z A-Z)_EDIT))

$(TARGETS_FAULTS)/slvt.odb: $(TARGETS_FAULTS)/slvt.tcl $(QUADRANT_FINAL)
	EDIT_INPUT=$(QUADRANT_FINAL) EDIT_OUTPUT=$@ $(OPENROAD) -no_init -exit $< > $@.log 2>&1

$(TARGETS_FAULTS)/channel.odb: $(TARGETS_FAULTS)/channel.tcl $(TOP_FINAL)
	EDIT_INPUT=$(TOP_FINAL) EDIT_OUTPUT=$@ $(OPENROAD) -no_init -exit $< > $@.log 2>&1

# Total capacitance of every net up by 10%
$(TARGETS_FAULTS)/capacitance.spef: $(QUADRANT_SPEF) | $(TARGETS_FAULTS)
	awk '/^\*D_NET / { $$3 = $$3 * 1.10 } { print }' $< > $@

# Every resistor up by 10%
$(TARGETS_FAULTS)/resistance.spef: $(QUADRANT_SPEF) | $(TARGETS_FAULTS)
	awk '/^\*RES/ { resistors = 1; print; next } /^\*/ { resistors = 0 } \
	  resistors && NF == 4 { $$4 = $$4 * 1.10 } { print }' $< > $@

# Alternate nets' total capacitance up by 30% and down by 23%, which
# leaves a layer's summed capacitance within 5% while every net is wrong
$(TARGETS_FAULTS)/scatter.spef: $(QUADRANT_SPEF) | $(TARGETS_FAULTS)
	awk '/^\*D_NET / { $$3 = $$3 * (++nets % 2 ? 1.30 : 0.77) } { print }' $< > $@

# The first half of the file, so that later nets are missing
$(TARGETS_FAULTS)/truncated.spef: $(QUADRANT_SPEF) | $(TARGETS_FAULTS)
	head -n $$(( $$(wc -l < $<) / 2 )) $< > $@

# $(call setup_copy,FOLDER,RANGE,LAYER): a copy of the set-up with the
# capacitance of one layer of one signal layer range up by 10%
define setup_copy
	rm -rf $(1) && mkdir -p $(1)
	cp $(dir $(TARGETS_SETUP))*.tcl $(1)/
	ln -s $(abspath $(dir $(TARGETS_SETUP)))/asap7_SS.lib $(1)/asap7_SS.lib
	awk '$$1 == "set_layer_rc" && $$3 == "$(3)" { $$7 = $$7 * 1.10 } { print }' \
	  $(dir $(TARGETS_SETUP))layer_rc_$(2).tcl > $(1)/layer_rc_$(2).tcl
endef

# The quadrant has too few nets on M2 alone for the nets alone to see it.
$(TARGETS_FAULTS)/setup/setup.tcl: $(TARGETS_SETUP) | $(TARGETS_FAULTS)
	$(call setup_copy,$(@D),M2-M5,M2)

# Few of the top's nets lie on M7 (22 with half their length on it and 4
# alone in R32), too few for the nets to decide it, while its direct figure
# rests on all of the top's M7 signal wire.
$(TARGETS_FAULTS)/setup_top/setup.tcl: $(TARGETS_SETUP) | $(TARGETS_FAULTS)
	$(call setup_copy,$(@D),M2-M7,M7)

# $(call recorded,COMMAND,LOG): a run whose exit status is kept in its log
recorded = status=0; $(1) || status=$$?; echo "exit $$status" >> $(2)

# $(call targets_expect,CASE,LOG,BASELINE_LOG,ITEM): the case's run must exit
# non-zero with FAIL on ITEM, where the untouched input passes that item.
define targets_expect
	@if ! grep -q '^exit [1-9]' $(2) || ! grep -Eq '^FAIL  $(4)' $(2); then \
	  echo "targets-faults: $(1) was not caught, see $(2)"; \
	elif grep -Eq '^FAIL  $(4)' $(3); then \
	  echo "targets-faults: $(1) fails in the untouched input too, see $(3)"; \
	else \
	  echo "targets-faults: $(1) caught: $$(grep -Em1 '^FAIL  $(4)' $(2))"; \
	fi | tee -a $(TARGETS_FAULTS)/summary.log
endef

FAULT_SPEFS := capacitance resistance truncated scatter

targets-faults: $(TARGETS_FAULTS)/slvt.odb $(TARGETS_FAULTS)/channel.odb \
                $(TARGETS_FAULTS)/setup/setup.tcl $(TARGETS_FAULTS)/setup_top/setup.tcl \
                $(foreach name,$(FAULT_SPEFS),$(TARGETS_FAULTS)/$(name).spef)
	@rm -f $(TARGETS_FAULTS)/summary.log $(TARGETS_FAULTS)/missing.odb
	@$(call recorded,$(call targets_run,mossbank_quadrant,$(QUADRANT_FINAL),$(TARGETS_FAULTS)/baseline_quadrant.log),$(TARGETS_FAULTS)/baseline_quadrant.log)
	@$(call recorded,$(call targets_run,mossbank,$(TOP_FINAL),$(TARGETS_FAULTS)/baseline_top.log),$(TARGETS_FAULTS)/baseline_top.log)
	@$(call recorded,$(call targets_run,mossbank_quadrant,$(TARGETS_FAULTS)/slvt.odb,$(TARGETS_FAULTS)/slvt.log),$(TARGETS_FAULTS)/slvt.log)
	@$(call recorded,$(call targets_run,mossbank,$(TARGETS_FAULTS)/channel.odb,$(TARGETS_FAULTS)/channel.log),$(TARGETS_FAULTS)/channel.log)
	@$(call recorded,$(call targets_run,mossbank,$(TARGETS_FAULTS)/missing.odb,$(TARGETS_FAULTS)/missing.log),$(TARGETS_FAULTS)/missing.log)
	$(call targets_expect,slvt,$(TARGETS_FAULTS)/slvt.log,$(TARGETS_FAULTS)/baseline_quadrant.log,slvt share)
	$(call targets_expect,channel,$(TARGETS_FAULTS)/channel.log,$(TARGETS_FAULTS)/baseline_top.log,channel 2)
	$(call targets_expect,missing,$(TARGETS_FAULTS)/missing.log,$(TARGETS_FAULTS)/baseline_top.log,targets .*no database)
	@$(call recorded,$(call layer_rc_run,mossbank_quadrant,$(QUADRANT_FINAL),$(QUADRANT_SPEF),$(TARGETS_FAULTS)/baseline_rc.txt,$(TARGETS_FAULTS)/baseline_rc.log),$(TARGETS_FAULTS)/baseline_rc.log)
	@for name in $(FAULT_SPEFS); do \
	  $(call recorded,$(call layer_rc_run,mossbank_quadrant,$(QUADRANT_FINAL),$(TARGETS_FAULTS)/$$name.spef,$(TARGETS_FAULTS)/$$name.txt,$(TARGETS_FAULTS)/$$name.log),$(TARGETS_FAULTS)/$$name.log); \
	done
	$(call targets_expect,capacitance,$(TARGETS_FAULTS)/capacitance.log,$(TARGETS_FAULTS)/baseline_rc.log,spef match .*C of)
	$(call targets_expect,resistance,$(TARGETS_FAULTS)/resistance.log,$(TARGETS_FAULTS)/baseline_rc.log,spef match .*R of)
	$(call targets_expect,truncated,$(TARGETS_FAULTS)/truncated.log,$(TARGETS_FAULTS)/baseline_rc.log,spef match .*not in)
	$(call targets_expect,scatter,$(TARGETS_FAULTS)/scatter.log,$(TARGETS_FAULTS)/baseline_rc.log,spef match .*C of)
	@$(call recorded,$(call layer_rc_run,mossbank_quadrant,$(QUADRANT_FINAL),$(QUADRANT_SPEF),$(TARGETS_FAULTS)/setup.txt,$(TARGETS_FAULTS)/setup.log,$(TARGETS_FAULTS)/setup/setup.tcl),$(TARGETS_FAULTS)/setup.log)
	$(call targets_expect,setup,$(TARGETS_FAULTS)/setup.log,$(TARGETS_FAULTS)/baseline_rc.log,M2 .*C outside 5% of the direct)
	@$(call recorded,$(call layer_rc_run,mossbank,$(TOP_FINAL),$(TOP_SPEF),$(TARGETS_FAULTS)/baseline_rc_top.txt,$(TARGETS_FAULTS)/baseline_rc_top.log),$(TARGETS_FAULTS)/baseline_rc_top.log)
	@$(call recorded,$(call layer_rc_run,mossbank,$(TOP_FINAL),$(TOP_SPEF),$(TARGETS_FAULTS)/setup_top.txt,$(TARGETS_FAULTS)/setup_top.log,$(TARGETS_FAULTS)/setup_top/setup.tcl),$(TARGETS_FAULTS)/setup_top.log)
	$(call targets_expect,setup_top,$(TARGETS_FAULTS)/setup_top.log,$(TARGETS_FAULTS)/baseline_rc_top.log,M7 .*C outside 5% of the direct)
	@! grep -q "not caught\|untouched" $(TARGETS_FAULTS)/summary.log
