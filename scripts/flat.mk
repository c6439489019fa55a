# ============================================================================
# flat.mk  Flat timing of both levels and its fault cases
# ============================================================================

FLAT_MAKEFILE      := $(lastword $(MAKEFILE_LIST))
FLAT               := build/flat
FLAT_SETUP         ?= build/setup/setup.tcl
FLAT_TOP_NETLIST   ?= build/mossbank/final.v
FLAT_BLOCK_NETLIST ?= build/mossbank_quadrant/final.v
FLAT_PARASITICS    ?= build/signoff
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
    FLAT_TOP_SPEF=$(FLAT_PARASITICS)/mossbank/parasitics/$(1).spef \
    FLAT_BLOCK_SPEF=$(FLAT_PARASITICS)/mossbank_quadrant/parasitics/$(1).spef \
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

# Each case replaces one input of a TT session in func mode and must fail
# on the item named beside it (a dot stands for a space), with the text
# given, while the untouched session does not fail that item.
FLAT_FAULTS      := $(FLAT)/faults
FLAT_FAULT_SPEF  := $(FLAT_PARASITICS)/mossbank/parasitics/TT.spef
FLAT_FAULT_CASES := \
    missing_spef:inputs:missing.or.empty \
    wrong_level_spef:inputs:extraction.of.mossbank,.not.of.mossbank_quadrant \
    removed_net:unannotated.drivers: \
    broken_clock:register.clock.pins.unclocked:

$(FLAT_FAULTS)/clean/figures.txt:            FLAT_CASE_INPUTS :=
$(FLAT_FAULTS)/missing_spef/figures.txt:     FLAT_CASE_INPUTS := FLAT_BLOCK_SPEF=$(FLAT_FAULTS)/missing.spef
$(FLAT_FAULTS)/wrong_level_spef/figures.txt: FLAT_CASE_INPUTS := FLAT_BLOCK_SPEF=$(FLAT_FAULT_SPEF)
$(FLAT_FAULTS)/removed_net/figures.txt:      FLAT_CASE_INPUTS := FLAT_TOP_SPEF=$(FLAT_FAULTS)/removed_net.spef
$(FLAT_FAULTS)/broken_clock/figures.txt:     FLAT_CASE_INPUTS := FLAT_TOP_NETLIST=$(FLAT_FAULTS)/broken_clock.v

$(FLAT_FAULTS)/removed_net/figures.txt:  $(FLAT_FAULTS)/removed_net.spef
$(FLAT_FAULTS)/broken_clock/figures.txt: $(FLAT_FAULTS)/broken_clock.v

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

$(FLAT_FAULTS)/%/figures.txt: $(FLAT)/setup.tcl flat-force
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@status=0; \
	$(call flat_session,TT,func,$(@D),$(FLAT_CASE_INPUTS)) > $(@D)/flat.log 2>&1 || status=$$?; \
	echo $$status > $(@D)/exit_status; \
	echo "flat-timing-faults: $* ran, exit status $$status"

flat-timing-faults: $(FLAT)/setup.tcl
	@$(MAKE) -f $(FLAT_MAKEFILE) --no-print-directory -j $(FLAT_JOBS) \
	  $(FLAT_FAULTS)/clean/figures.txt $(foreach entry,$(FLAT_FAULT_CASES),$(FLAT_FAULTS)/$(firstword $(subst :, ,$(entry)))/figures.txt)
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
