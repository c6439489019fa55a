# ============================================================================
# flat.mk  Flat timing of both levels and its fault cases
# ============================================================================

FLAT_MAKEFILE      := $(lastword $(MAKEFILE_LIST))
FLAT               := build/flat
FLAT_SETUP         ?= build/setup/setup.tcl
FLAT_TOP_NETLIST   ?= build/mossbank/final.v
FLAT_BLOCK_NETLIST ?= build/mossbank_quadrant/final.v
FLAT_PARASITICS    ?= build/signoff
FLAT_TOP_RUN       ?= $(FLAT_PARASITICS)/mossbank
FLAT_BLOCK_RUN     ?= $(FLAT_PARASITICS)/mossbank_quadrant
FLAT_CORNERS       ?= SS TT FF
FLAT_MODES         ?= func shift
FLAT_JOBS          ?= 4
FLAT_THREADS       ?= 4
FLAT_PYTHON        ?= python3
STA                ?= sta

FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))

.PHONY: flat-timing flat-timing-faults flat-force

# ============================================================================
# Set-up
# ============================================================================

# The setup names its Liberty files by absolute path in the folder where it
# was generated. The copy read here points them at the folder of the setup
# given, so that a snapshot is timed with its own Liberty.
$(FLAT)/setup.tcl: flat-force
	@mkdir -p $(FLAT)
	@test -f $(FLAT_SETUP) || { echo "flat-timing: FAIL inputs, $(FLAT_SETUP) is missing"; exit 1; }
	@generated=$$(sed -n 's#^set setup(lib,SS) *\(/.*\)/asap7_SS\.lib *$$#\1#p' $(FLAT_SETUP)); \
	here=$$(cd $(dir $(FLAT_SETUP)) && pwd -P); \
	test -n "$$generated" || { echo "flat-timing: FAIL inputs, $(FLAT_SETUP) names no asap7_SS.lib"; exit 1; }; \
	sed "s#$$generated/#$$here/#g" $(FLAT_SETUP) > $@

# ============================================================================
# Sessions
# ============================================================================

# One session times one corner in one mode: $(1) corner, $(2) mode,
# $(3) output folder, $(4) inputs that replace the defaults.
flat_session = env FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUTPUT=$(3) FLAT_SETUP=$(FLAT)/setup.tcl \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
    FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(1).spef \
    FLAT_BLOCK_SPEF=$(FLAT_BLOCK_RUN)/parasitics/$(1).spef \
    FLAT_THREADS=$(FLAT_THREADS) FLAT_PYTHON=$(FLAT_PYTHON) $(4) \
    $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

# A session that fails still writes its figures, and a crash leaves no
# RESULT line, which the summary counts as a failure.
$(FLAT)/%/figures.txt: $(FLAT)/setup.tcl flat-force
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "flat-timing: $* started, log in $(@D)/flat.log"
	@start=$$(date +%s); status=0; \
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D)) > $(@D)/flat.log 2>&1 || status=$$?; \
	echo $$status > $(@D)/exit_status; \
	echo "flat-timing: $* took $$(( $$(date +%s) - start )) s, exit status $$status"

flat-timing: $(FLAT)/setup.tcl
	@case " $(FLAT_CORNERS) " in *" SS "*) ;; *) \
	  echo "flat-timing: FAIL, the insertion shares of the clocking budget are judged at SS, which FLAT_CORNERS leaves out"; exit 1;; esac
	@$(MAKE) -f $(FLAT_MAKEFILE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_RUNS:%=$(FLAT)/%/figures.txt)
	@for run in $(FLAT_RUNS); do \
	  file=$(FLAT)/$$run/figures.txt; \
	  if ! grep -q "^RESULT " $$file 2>/dev/null; then \
	    printf "%-3s %-6s FAIL  session stopped or crashed, see %s\n" $${run%_*} $${run#*_} $(FLAT)/$$run/flat.log; \
	  fi; \
	  { grep -v "^RESULT " $$file 2>/dev/null || true; } | sed "s/^/$$(printf '%-3s %-6s ' $${run%_*} $${run#*_})/"; \
	done > $(FLAT)/summary.txt
	@passed=$$(grep -c "^... ...... PASS" $(FLAT)/summary.txt || true); \
	failed=$$(grep -c "^... ...... FAIL" $(FLAT)/summary.txt || true); \
	echo "flat-timing: $$passed passed, $$failed failed" | tee -a $(FLAT)/summary.txt; \
	grep "FAIL" $(FLAT)/summary.txt | grep -v "passed, " || true; \
	echo "flat-timing: summary in $(FLAT)/summary.txt"; \
	test $$failed -eq 0

flat-force:

# ============================================================================
# Fault cases
# ============================================================================

# Each case replaces one input of an SS session in func mode and must fail
# on the items named beside it (a dot stands for a space or a bracket),
# with the text given, while the untouched session does not fail them. SS
# is taken because the budget's insertion shares are judged there alone.
FLAT_FAULTS      := $(FLAT)/faults
FLAT_FAULT_SPEF  := $(FLAT_PARASITICS)/mossbank/parasitics/SS.spef
FLAT_FAULT_CASES := \
    missing_spef:inputs:missing.or.empty \
    wrong_level_spef:inputs:extraction.of.mossbank,.not.of.mossbank_quadrant \
    removed_net:unannotated.drivers: \
    broken_clock:register.clock.pins.unclocked: \
    slow_trunk:trunk,.u_quadrant0..ps.: \
    slow_trunk:trunk,.u_quadrant1..ps.: \
    slow_trunk:trunk,.u_quadrant2..ps.: \
    slow_trunk:trunk,.u_quadrant3..ps.: \
    slow_trunk:insertion.delay..ps.: \
    slow_tap:skew,.trunk.taps..ps.: \
    slow_quadrant_root:quadrant.tree,.u_quadrant0..ps.: \
    slow_quadrant_root:quadrant.tree,.u_quadrant1..ps.: \
    slow_quadrant_root:quadrant.tree,.u_quadrant2..ps.: \
    slow_quadrant_root:quadrant.tree,.u_quadrant3..ps.: \
    slow_quadrant_root:top.mean.against.quadrants..ps.: \
    slow_quadrant_root:setup.slack..ps.: \
    slow_quadrant_leaf:skew,.u_quadrant0..ps.: \
    slow_quadrant_leaf:skew,.u_quadrant1..ps.: \
    slow_quadrant_leaf:skew,.u_quadrant2..ps.: \
    slow_quadrant_leaf:skew,.u_quadrant3..ps.: \
    slow_quadrant_leaf:skew,.both.levels..ps.: \
    slow_quadrant_leaf:hold.slack..ps.: \
    slow_top_group:skew,.top..ps.:
FLAT_FAULT_NAMES := $(sort $(foreach entry,$(FLAT_FAULT_CASES),$(firstword $(subst :, ,$(entry)))))

$(FLAT_FAULTS)/clean/figures.txt:              FLAT_CASE_INPUTS :=
$(FLAT_FAULTS)/missing_spef/figures.txt:       FLAT_CASE_INPUTS := FLAT_BLOCK_SPEF=$(FLAT_FAULTS)/missing.spef
$(FLAT_FAULTS)/wrong_level_spef/figures.txt:   FLAT_CASE_INPUTS := FLAT_BLOCK_SPEF=$(FLAT_FAULT_SPEF)
$(FLAT_FAULTS)/removed_net/figures.txt:        FLAT_CASE_INPUTS := FLAT_TOP_SPEF=$(FLAT_FAULTS)/removed_net.spef
$(FLAT_FAULTS)/broken_clock/figures.txt:       FLAT_CASE_INPUTS := FLAT_TOP_NETLIST=$(FLAT_FAULTS)/broken_clock.v
$(FLAT_FAULTS)/slow_trunk/figures.txt:         FLAT_CASE_INPUTS := FLAT_TOP_NETLIST=$(FLAT_FAULTS)/slow_trunk.v
$(FLAT_FAULTS)/slow_tap/figures.txt:           FLAT_CASE_INPUTS := FLAT_TOP_NETLIST=$(FLAT_FAULTS)/slow_tap.v
$(FLAT_FAULTS)/slow_top_group/figures.txt:     FLAT_CASE_INPUTS := FLAT_TOP_NETLIST=$(FLAT_FAULTS)/slow_top_group.v
$(FLAT_FAULTS)/slow_quadrant_root/figures.txt: FLAT_CASE_INPUTS := FLAT_BLOCK_NETLIST=$(FLAT_FAULTS)/slow_quadrant_root.v
$(FLAT_FAULTS)/slow_quadrant_leaf/figures.txt: FLAT_CASE_INPUTS := FLAT_BLOCK_NETLIST=$(FLAT_FAULTS)/slow_quadrant_leaf.v

$(FLAT_FAULTS)/removed_net/figures.txt:        $(FLAT_FAULTS)/removed_net.spef
$(FLAT_FAULTS)/broken_clock/figures.txt:       $(FLAT_FAULTS)/broken_clock.v
$(FLAT_FAULTS)/slow_trunk/figures.txt:         $(FLAT_FAULTS)/slow_trunk.v
$(FLAT_FAULTS)/slow_tap/figures.txt:           $(FLAT_FAULTS)/slow_tap.v
$(FLAT_FAULTS)/slow_top_group/figures.txt:     $(FLAT_FAULTS)/slow_top_group.v
$(FLAT_FAULTS)/slow_quadrant_root/figures.txt: $(FLAT_FAULTS)/slow_quadrant_root.v
$(FLAT_FAULTS)/slow_quadrant_leaf/figures.txt: $(FLAT_FAULTS)/slow_quadrant_leaf.v

# The top's first driven net is left out of its SPEF.
$(FLAT_FAULTS)/removed_net.spef: flat-force
	@mkdir -p $(@D)
	@awk '/^\*D_NET/ { net = 1; held = "" } \
	  net { held = held $$0 "\n"; if (/^\*I .* O( |$$)/) driven = 1 } \
	  net && /^\*END/ { net = 0; if (driven && !dropped) dropped = 1; else printf "%s", held; driven = 0; next } \
	  !net { print }' $(FLAT_FAULT_SPEF) > $@
	@! cmp -s $@ $(FLAT_FAULT_SPEF) || { echo "flat-timing-faults: removed_net: the edit did not apply"; exit 1; }

# The clock pin of the first quadrant is left unconnected in the top.
$(FLAT_FAULTS)/broken_clock.v: flat-force
	@mkdir -p $(@D)
	@sed 's/^\( *mossbank_quadrant u_quadrant0 (\.clk(\)[^)]*)/\1)/' $(FLAT_TOP_NETLIST) > $@
	@! cmp -s $@ $(FLAT_TOP_NETLIST) || { echo "flat-timing-faults: broken_clock: the edit did not apply"; exit 1; }

# One clock buffer takes the cell of a hold buffer, which is far slower:
# $(1) netlist, $(2) instance, $(3) cell.
define flat_slow_cell
@mkdir -p $(@D)
@sed 's/^\( *\)[A-Za-z0-9_]* $(2) (/\1$(3) $(2) (/' $(1) > $@
@test $$(diff $@ $(1) | grep -c '^>') -eq 1 || \
  { echo "flat-timing-faults: $(basename $(@F)): $(2) was not found once in $(1)"; exit 1; }
endef

# The trunk's root at the clock pin
$(FLAT_FAULTS)/slow_trunk.v: flat-force
	$(call flat_slow_cell,$(FLAT_TOP_NETLIST),clock_trunk_root,HB4xp67_ASAP7_75t_L)

# The tap of the first quadrant alone
$(FLAT_FAULTS)/slow_tap.v: flat-force
	$(call flat_slow_cell,$(FLAT_TOP_NETLIST),clock_tap_0,HB4xp67_ASAP7_75t_L)

# The feed of the top's switch command port group alone
$(FLAT_FAULTS)/slow_top_group.v: flat-force
	$(call flat_slow_cell,$(FLAT_TOP_NETLIST),clock_own_switch_feed,HB1xp67_ASAP7_75t_L)

# The quadrant's root at its clock pin, in all four quadrants
$(FLAT_FAULTS)/slow_quadrant_root.v: flat-force
	$(call flat_slow_cell,$(FLAT_BLOCK_NETLIST),clock_root,HB4xp67_ASAP7_75t_L)

# One register leaf of the quadrant's north band, in all four quadrants
$(FLAT_FAULTS)/slow_quadrant_leaf.v: flat-force
	$(call flat_slow_cell,$(FLAT_BLOCK_NETLIST),clock_leaf_north_0,HB4xp67_ASAP7_75t_L)

$(FLAT_FAULTS)/%/figures.txt: $(FLAT)/setup.tcl flat-force
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@status=0; \
	$(call flat_session,SS,func,$(@D),$(FLAT_CASE_INPUTS)) > $(@D)/flat.log 2>&1 || status=$$?; \
	echo $$status > $(@D)/exit_status; \
	echo "flat-timing-faults: $* ran, exit status $$status"

flat-timing-faults: $(FLAT)/setup.tcl
	@$(MAKE) -f $(FLAT_MAKEFILE) --no-print-directory -j $(FLAT_JOBS) \
	  $(FLAT_FAULTS)/clean/figures.txt $(FLAT_FAULT_NAMES:%=$(FLAT_FAULTS)/%/figures.txt)
	@for entry in $(FLAT_FAULT_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; item=$${rest%%:*}; text=$${rest#*:}; \
	  folder=$(FLAT_FAULTS)/$$name; \
	  found=$$(grep -m1 -E "^FAIL  $$item +.*$$text" $$folder/figures.txt 2>/dev/null || true); \
	  if [ "$$(cat $$folder/exit_status 2>/dev/null)" = 0 ]; then \
	    echo "flat-timing-faults: $$name passed, but it must fail"; \
	  elif [ -z "$$found" ]; then \
	    echo "flat-timing-faults: $$name failed without '$$item', see $$folder/flat.log"; \
	  elif grep -q -E "^FAIL  $$item " $(FLAT_FAULTS)/clean/figures.txt; then \
	    echo "flat-timing-faults: $$name failed on '$$item', which the untouched session fails too"; \
	  else \
	    echo "flat-timing-faults: $$name fails as it must: $$(echo $$found | tr -s ' ')"; \
	  fi; \
	done | tee $(FLAT_FAULTS)/faults.log
	@grep -q "RESULT " $(FLAT_FAULTS)/clean/figures.txt || { echo "flat-timing-faults: the untouched session did not finish"; exit 1; }
	@! grep -q "must fail\|failed without\|fails too" $(FLAT_FAULTS)/faults.log

# ============================================================================
# Liberty view against flat
# ============================================================================

# The top's interfaces are timed on its Liberty view in a one-instance
# wrapper and on the flat netlists of both levels, with the same func SDC,
# and the worst slacks of each interface must agree within the tolerance.
VIEW               := build/view
VIEW_CORNERS       ?= SS FF
VIEW_TOLERANCE     ?= 10
VIEW_JOBS          ?= 2
VIEW_THREADS       ?= 2
VIEW_LIBRARY       ?= build/mossbank/views

view_session = env VIEW_SIDE=$(1) VIEW_CORNER=$(2) VIEW_OUTPUT=$(3) VIEW_SETUP=$(FLAT)/setup.tcl \
    VIEW_TOP_NETLIST=$(FLAT_TOP_NETLIST) VIEW_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
    VIEW_LIBERTY=$(VIEW_LIBRARY)/mossbank_$(2).lib \
    VIEW_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(2).spef \
    VIEW_BLOCK_SPEF=$(FLAT_BLOCK_RUN)/parasitics/$(2).spef \
    VIEW_THREADS=$(VIEW_THREADS) VIEW_PYTHON=$(FLAT_PYTHON) $(4) \
    $(STA) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/view_timing.tcl

.PHONY: view-timing view-timing-faults

$(VIEW)/%/figures.txt: $(FLAT)/setup.tcl flat-force
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@status=0; \
	$(call view_session,$(word 2,$(subst _, ,$(notdir $*))),$(word 1,$(subst _, ,$(notdir $*))),$(@D),$(VIEW_CASE_INPUTS)) \
	  > $(@D)/view.log 2>&1 || status=$$?; \
	echo $$status > $(@D)/exit_status; \
	echo "view-timing: $* exit status $$status, log in $(@D)/view.log"

view-timing: $(FLAT)/setup.tcl
	@$(MAKE) -f $(FLAT_MAKEFILE) --no-print-directory -j $(VIEW_JOBS) \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW)/$(corner)_view/figures.txt $(VIEW)/$(corner)_flat/figures.txt)
	@status=0; \
	for run in $(foreach corner,$(VIEW_CORNERS),$(corner)_view $(corner)_flat); do \
	  grep -q "^RESULT PASS" $(VIEW)/$$run/figures.txt 2>/dev/null || { \
	    echo "view-timing: FAIL $$run, see $(VIEW)/$$run/view.log"; \
	    grep "^FAIL" $(VIEW)/$$run/figures.txt 2>/dev/null || true; status=1; }; \
	done; \
	tclsh scripts/view_compare.tcl $(VIEW_TOLERANCE) \
	  $(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEW)/$(corner)_view $(VIEW)/$(corner)_flat) \
	  | tee $(VIEW)/summary.txt || status=1; \
	test $$status -eq 0

# Each case must fail on the item named beside it (a dot stands for a
# space), which the untouched sessions pass.
VIEW_FAULTS      := $(VIEW)/faults
VIEW_FAULT_CASES := \
    wrong_corner:FF_view:view.corner \
    slow_clock_to_output:FF_view:compare \
    untimed_ring_outputs:SS_view:ring.outputs.timed

$(VIEW_FAULTS)/wrong_corner/FF_view/figures.txt:         VIEW_CASE_INPUTS := VIEW_LIBERTY=$(VIEW_LIBRARY)/mossbank_SS.lib
$(VIEW_FAULTS)/slow_clock_to_output/FF_view/figures.txt: VIEW_CASE_INPUTS := VIEW_LIBERTY=$(VIEW_FAULTS)/slow_FF.lib
$(VIEW_FAULTS)/untimed_ring_outputs/SS_view/figures.txt: VIEW_CASE_INPUTS := VIEW_SDC=$(VIEW_FAULTS)/untimed_ring.sdc

$(VIEW_FAULTS)/slow_clock_to_output/FF_view/figures.txt: $(VIEW_FAULTS)/slow_FF.lib
$(VIEW_FAULTS)/untimed_ring_outputs/SS_view/figures.txt: $(VIEW_FAULTS)/untimed_ring.sdc

# The SS view under the FF name and operating point, as a session with
# both corners loaded would write the FF view.
$(VIEW_FAULTS)/slow_FF.lib: flat-force
	@mkdir -p $(@D)
	@sed -e 's/^library (mossbank_SS)/library (mossbank_FF)/' \
	  -e 's/^\( *nom_temperature *: *\)100.0;/\10.0;/' \
	  -e 's/^\( *nom_voltage *: *\)0.63;/\10.77;/' $(VIEW_LIBRARY)/mossbank_SS.lib > $@
	@test $$(grep -c "mossbank_FF\|: 0.0;\|: 0.77;" $@) -ge 3 || { echo "view-timing-faults: slow_FF.lib: the edit did not apply"; exit 1; }

# The ring outputs lose their output delays.
$(VIEW_FAULTS)/untimed_ring.sdc: flat-force
	@mkdir -p $(@D)
	@grep -v 'set_output_delay.*\$$ring_outputs' constraints/mossbank_func.sdc > $@
	@! cmp -s $@ constraints/mossbank_func.sdc || { echo "view-timing-faults: untimed_ring.sdc: the edit did not apply"; exit 1; }

view-timing-faults: $(FLAT)/setup.tcl
	@$(MAKE) -f $(FLAT_MAKEFILE) --no-print-directory -j $(VIEW_JOBS) \
	  $(VIEW)/FF_view/figures.txt $(VIEW)/FF_flat/figures.txt $(VIEW)/SS_view/figures.txt \
	  $(foreach entry,$(VIEW_FAULT_CASES),$(VIEW_FAULTS)/$(word 1,$(subst :, ,$(entry)))/$(word 2,$(subst :, ,$(entry)))/figures.txt)
	@tclsh scripts/view_compare.tcl $(VIEW_TOLERANCE) FF $(VIEW)/FF_view $(VIEW)/FF_flat > $(VIEW_FAULTS)/clean_FF.txt || true
	@for entry in $(VIEW_FAULT_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; item=$$(echo $${rest#*:} | tr . ' '); \
	  folder=$(VIEW_FAULTS)/$$name/$$run; \
	  if [ "$$item" = compare ]; then \
	    tclsh scripts/view_compare.tcl $(VIEW_TOLERANCE) FF $$folder $(VIEW)/FF_flat > $$folder/compare.txt || true; \
	    over=$$(grep "FAIL over" $$folder/compare.txt | cut -c1-30 | while read -r key; do \
	      grep -q "^$$key.*PASS$$" $(VIEW_FAULTS)/clean_FF.txt && echo "$$key"; done | wc -l); \
	    if grep -q "PASS, tolerance" $$folder/compare.txt; then \
	      echo "view-timing-faults: $$name passed the comparison, but it must fail"; \
	    elif [ $$over -eq 0 ]; then \
	      echo "view-timing-faults: $$name failed without a figure over $(VIEW_TOLERANCE) ps that the untouched view passes, see $$folder/compare.txt"; \
	    else \
	      echo "view-timing-faults: $$name fails as it must: $$over figures over $(VIEW_TOLERANCE) ps that the untouched view keeps within it"; \
	    fi; \
	  elif [ "$$(cat $$folder/exit_status 2>/dev/null)" = 0 ]; then \
	    echo "view-timing-faults: $$name passed, but it must fail"; \
	  elif ! grep -q "^FAIL  $$item" $$folder/figures.txt; then \
	    echo "view-timing-faults: $$name failed without '$$item', see $$folder/view.log"; \
	  elif grep -q "^FAIL  $$item" $(VIEW)/$$run/figures.txt; then \
	    echo "view-timing-faults: $$name failed on '$$item', which the untouched session fails too"; \
	  else \
	    echo "view-timing-faults: $$name fails as it must: $$(grep -m1 "^FAIL  $$item" $$folder/figures.txt | tr -s ' ')"; \
	  fi; \
	done | tee $(VIEW_FAULTS)/faults.log
	@! grep -q "must fail\|failed without\|fails too" $(VIEW_FAULTS)/faults.log
