# ============================================================================
# margins.mk  Stage margin correlation at both levels
# ============================================================================

MARGINS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MARGINS          := build/margins
MARGINS_ROOT     ?= build
MARGINS_SETUP    ?= $(MARGINS_ROOT)/setup/setup.tcl
MARGINS_LEVELS   := mossbank_quadrant mossbank
MARGINS_STAGES   ?= synth place cts global_route route
MARGINS_JOBS     ?= 4
MARGINS_THREADS  ?= 4
OPENROAD         ?= openroad

.PHONY: stage-margins stage-margins-faults margins-level margins-force

# ============================================================================
# Set-up
# ============================================================================

# The setup names its Liberty and layer RC files by absolute path in the
# folder where it was generated. The copy read here points them at the
# folder of the setup given, so that a snapshot is timed with its own files.
$(MARGINS)/setup.tcl: margins-force
	@mkdir -p $(MARGINS)
	@test -f $(MARGINS_SETUP) || { echo "MARGIN-CHECK missing_input: $(MARGINS_SETUP) is missing"; exit 1; }
	@generated=$$(sed -n 's#^set setup(layer_rc) *\(/.*\)/layer_rc\.tcl *$$#\1#p' $(MARGINS_SETUP)); \
	here=$$(cd $(dir $(MARGINS_SETUP)) && pwd -P); \
	test -n "$$generated" || { echo "MARGIN-CHECK unparsed_line: $(MARGINS_SETUP) names no layer_rc.tcl"; exit 1; }; \
	sed "s#$$generated/#$$here/#g" $(MARGINS_SETUP) > $@

# ============================================================================
# Stage sessions
# ============================================================================

# One session times one stage of one level: build/margins/LEVEL/STAGE.txt.
# The reports are remade on every call, because they read databases that
# this file does not build.
margin_session = env FLOW_SETUP=$(MARGINS)/setup.tcl FLOW_BLOCK=$(1) FLOW_OUTPUT=$(MARGINS)/$(1) \
    FLOW_THREADS=$(MARGINS_THREADS) MARGINS_STAGE=$(2) MARGINS_INPUT=$(MARGINS_ROOT)/$(1) \
    MARGINS_VIEWS=$(MARGINS_ROOT) MARGINS_SPEF=$(MARGINS_ROOT)/signoff/$(1)/parasitics/SS.spef \
    $(OPENROAD) -no_init -threads $(MARGINS_THREADS) -exit scripts/stage_margins.tcl

$(MARGINS)/%.txt: $(MARGINS)/setup.tcl margins-force
	@mkdir -p $(@D)/logs
	@echo "stage-margins: $(*F) of $(*D), log in $(@D)/logs/$(*F).log"
	@start=$$(date +%s); \
	if ! $(call margin_session,$(*D),$(*F)) > $(@D)/logs/$(*F).log 2>&1; then \
	  grep "MARGIN-CHECK" $(@D)/logs/$(*F).log || tail -20 $(@D)/logs/$(*F).log; \
	  echo "stage-margins: $(*F) of $(*D) failed"; exit 1; \
	fi; \
	echo "stage-margins: $(*F) of $(*D) took $$(( $$(date +%s) - start )) s"

# Every stage times the endpoints that the extracted report lists. The
# route report is always made, because it tells which cells of the
# extracted paths the repair round put in or resized.
MARGINS_REPORTS = $(sort $(MARGINS_STAGES) route)

ifdef MARGINS_LEVEL
margins-level: $(MARGINS_REPORTS:%=$(MARGINS)/$(MARGINS_LEVEL)/%.txt)
$(MARGINS_REPORTS:%=$(MARGINS)/$(MARGINS_LEVEL)/%.txt): $(MARGINS)/$(MARGINS_LEVEL)/final.txt
endif

# The quadrant first, each level's stages in parallel after its extracted
# report. A level that fails is still compared, so every miss is listed.
stage-margins: $(MARGINS)/setup.tcl
	@status=0; \
	for level in $(MARGINS_LEVELS); do \
	  start=$$(date +%s); \
	  $(MAKE) -f $(MARGINS_MAKEFILE) --no-print-directory -k -j $(MARGINS_JOBS) margins-level MARGINS_LEVEL=$$level || status=1; \
	  tclsh scripts/stage_margins.tcl $(MARGINS)/$$level $(MARGINS_STAGES) || status=1; \
	  echo "stage-margins: $$level took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

margins-force:

# ============================================================================
# Failure demonstrations
# ============================================================================

# A made-up extracted report of 240 endpoints and stage reports that sit
# exactly on it with a 50 ps margin, except one endpoint at the 10 ps limit
# and one 40 ps pessimistic. The fifth endpoint's path holds a repeater of
# the repair round, the tenth a hold buffer that synthesis and placement
# lack, and both are 8 ps optimistic there. Synthesis lacks every path's
# placement buffer and holds its launch register before scan. The clean
# case must pass on both sets with those two left out of the comparable
# set (seven times in all). A case named with "fail" must fail with the
# message beside it, and one named with "note" must pass on the 200 worst
# endpoints and give the comparable set's note. The case of a foreign
# netlist reads the quadrant's netlist and floorplan from MARGINS_ROOT.
MARGINS_FAULTS       := $(MARGINS)/faults
MARGINS_FAULT_STAGES := synth place cts global_route route
MARGINS_FAULT_CASES  := \
    clean:pass:none \
    optimistic:fail:optimistic \
    missing_endpoint:fail:missing_endpoint \
    unconstrained:fail:unconstrained_endpoint \
    unlisted_endpoint:fail:endpoint_count \
    short_reference:fail:endpoint_count \
    garbled_line:fail:unparsed_line \
    missing_report:fail:missing_input \
    missing_database:fail:missing_input \
    missing_floorplan:fail:missing_input \
    left_out_optimistic:fail:optimistic \
    refilled_optimistic:note:comparable_optimistic \
    foreign_cell:fail:path_cells \
    synthesis_buffers:fail:optimistic \
    hold_held:fail:comparable_optimistic \
    missing_paths:fail:path_cells \
    missing_lacks:fail:path_cells \
    exhausted_pool:note:comparable_count \
    unsorted_reference:fail:endpoint_order \
    foreign_netlist:fail:netlist_mismatch \
    missing_quadrant_latency:fail:missing_input

stage-margins-faults: $(MARGINS)/setup.tcl
	@rm -rf $(MARGINS_FAULTS)
	@mkdir -p $(MARGINS_FAULTS)/base
	@{ printf 'level mossbank_quadrant\nstage final\ncorner SS\nmode func\nmargin_ps 0\nendpoints 240\n'; \
	  for index in $$(seq 0 239); do echo "endpoint fault_word[$$index]_reg/D -$$(( 240 - index )).5"; done; \
	  for index in $$(seq 0 239); do \
	    case $$index in 4) extra=" slew_repeater_4 BUFx4_ASAP7_75t_L" ;; 9) extra=" hold_9 HB4xp67_ASAP7_75t_L" ;; *) extra="" ;; esac; \
	    echo "path fault_word[$$index]_reg/D fault_source[$$index]_reg SDFHx1_ASAP7_75t_L fault_buffer_$$index BUFx4_ASAP7_75t_L$$extra fault_word[$$index]_reg SDFHx1_ASAP7_75t_L"; \
	  done; \
	} > $(MARGINS_FAULTS)/base/final.txt
	@for stage in $(MARGINS_FAULT_STAGES); do \
	  awk -v stage=$$stage 'BEGIN { early = stage == "synth" || stage == "place" } \
	    $$1 == "stage" { $$2 = stage } $$1 == "margin_ps" { $$2 = 50 } \
	    $$1 == "endpoint" { count++; offset = count == 1 ? 10 : count == 2 ? -40 : count == 5 ? 8 : count == 10 && early ? 8 : 0; \
	      $$3 = sprintf("%.1f", $$3 + 50 + offset) } \
	    $$1 == "path" { line = "lacks " $$2; if (stage == "synth") line = line " " $$3 " DFFHQNx1_ASAP7_75t_L " $$5 " -"; \
	      for (field = 3; field < NF; field += 2) if ($$field ~ /^slew_repeater/ || ($$field ~ /^hold/ && early)) line = line " " $$field " -"; \
	      $$0 = line } \
	    { print }' $(MARGINS_FAULTS)/base/final.txt > $(MARGINS_FAULTS)/base/$$stage.txt; \
	done
	@rewrite() { awk "$$2" $$folder/$$1.txt > $$folder/$$1.new && mv $$folder/$$1.new $$folder/$$1.txt; }; \
	for entry in $(MARGINS_FAULT_CASES); do \
	  name=$${entry%%:*}; expect=$${entry#*:}; message=$${expect#*:}; expect=$${expect%%:*}; \
	  folder=$(MARGINS_FAULTS)/$$name; log=$$folder/run.log; \
	  cp -r $(MARGINS_FAULTS)/base $$folder; \
	  case $$name in \
	    optimistic)          rewrite place '$$1 == "endpoint" && ++count == 37 { $$3 = sprintf("%.1f", $$3 + 10.1) } { print }' ;; \
	    missing_endpoint)    rewrite cts '$$1 == "endpoint" && ++count == 6 { print "missing", $$2; next } { print }' ;; \
	    unconstrained)       rewrite route '$$1 == "endpoint" && ++count == 9 { print "unconstrained", $$2; next } { print }' ;; \
	    unlisted_endpoint)   rewrite global_route '$$2 == "fault_word[99]_reg/D" { next } $$1 == "endpoints" { $$2 = 239 } { print }' ;; \
	    short_reference)     rewrite final '($$1 == "endpoint" || $$1 == "path") && ++count[$$1] > 150 { next } $$1 == "endpoints" { $$2 = 150 } { print }' ;; \
	    garbled_line)        echo "endpoint fault_word[7]_reg/D slack" >> $$folder/place.txt ;; \
	    missing_report)      rm $$folder/cts.txt ;; \
	    left_out_optimistic) rewrite route '$$1 == "endpoint" && ++count == 5 { $$3 = sprintf("%.1f", $$3 + 52) } { print }' ;; \
	    refilled_optimistic) rewrite route '$$1 == "endpoint" && ++count == 201 { $$3 = sprintf("%.1f", $$3 + 10.1) } { print }' ;; \
	    foreign_cell)        rewrite route '$$1 == "endpoint" && ++count == 37 { $$3 = sprintf("%.1f", $$3 + 10.1) } \
	                           $$2 == "fault_word[36]_reg/D" && $$1 == "lacks" { $$0 = $$0 " fault_buffer_99 -" } { print }' ;; \
	    synthesis_buffers)   rewrite synth '$$1 == "endpoint" && ++count == 37 { $$3 = sprintf("%.1f", $$3 + 10.1) } { print }' ;; \
	    hold_held)           rewrite cts '$$1 == "endpoint" && ++count == 10 { $$3 = sprintf("%.1f", $$3 + 40) } { print }' ;; \
	    missing_paths)       rewrite final '$$1 != "path" { print }' ;; \
	    missing_lacks)       rewrite cts '$$1 != "lacks" { print }' ;; \
	    exhausted_pool)      for report in final $(MARGINS_FAULT_STAGES); do \
	                           rewrite $$report '$$2 ~ /^fault_word\[2[0-9][0-9]\]/ { next } $$1 == "endpoints" { $$2 = 200 } { print }'; \
	                         done ;; \
	    unsorted_reference)  rewrite final '$$1 == "endpoint" && ++count == 3 { $$3 = "-250.5" } { print }' ;; \
	    foreign_netlist)     ln -s $(abspath $(MARGINS_ROOT))/mossbank_quadrant/floorplan.odb $$folder/floorplan.odb; \
	                         sed '0,/^ *DFFHQNx1_ASAP7_75t_L [^ ]*  *($$/s//  DFFHQNx1_ASAP7_75t_L stray_flop (/' \
	                           $(MARGINS_ROOT)/mossbank_quadrant/synth.v > $$folder/synth.v ;; \
	  esac; \
	  if [ $$name = missing_database ]; then \
	    command="env FLOW_BLOCK=mossbank_quadrant FLOW_OUTPUT=$$folder MARGINS_STAGE=place MARGINS_INPUT=$$folder/none \
	      $(OPENROAD) -no_init -threads 1 -exit scripts/stage_margins.tcl"; \
	  elif [ $$name = missing_floorplan ]; then \
	    touch $$folder/synth.v; \
	    command="env FLOW_BLOCK=mossbank_quadrant FLOW_OUTPUT=$$folder MARGINS_STAGE=synth MARGINS_INPUT=$$folder \
	      $(OPENROAD) -no_init -threads 1 -exit scripts/stage_margins.tcl"; \
	  elif [ $$name = foreign_netlist ]; then \
	    command="env FLOW_SETUP=$(MARGINS)/setup.tcl FLOW_BLOCK=mossbank_quadrant FLOW_OUTPUT=$$folder MARGINS_STAGE=synth \
	      MARGINS_INPUT=$$folder MARGINS_VIEWS=$(MARGINS_ROOT) $(OPENROAD) -no_init -threads 1 -exit scripts/stage_margins.tcl"; \
	  elif [ $$name = missing_quadrant_latency ]; then \
	    touch $$folder/synth.v $$folder/floorplan.odb; \
	    command="env FLOW_SETUP=$(MARGINS)/setup.tcl FLOW_BLOCK=mossbank FLOW_OUTPUT=$$folder MARGINS_STAGE=synth \
	      MARGINS_INPUT=$$folder MARGINS_VIEWS=$(MARGINS_ROOT) $(OPENROAD) -no_init -threads 1 -exit scripts/stage_margins.tcl"; \
	  else \
	    command="tclsh scripts/stage_margins.tcl $$folder $(MARGINS_FAULT_STAGES)"; \
	  fi; \
	  if $$command > $$log 2>&1; then passed=1; else passed=0; fi; \
	  if [ $$expect = pass ]; then \
	    if [ $$passed = 1 ] && ! grep -q "MARGIN-CHECK\|MARGIN-NOTE" $$log && grep -q "^endpoints left out of the comparable set: 7$$" $$folder/summary.txt; then \
	      echo "stage-margins-faults: $$name passes as it must, with 7 endpoints left out"; \
	    else \
	      echo "stage-margins-faults: $$name failed, but it must pass with 7 endpoints left out, see $$log"; \
	    fi; \
	  elif [ $$expect = note ]; then \
	    if [ $$passed = 0 ]; then \
	      echo "stage-margins-faults: $$name failed, but it must pass on the 200 worst endpoints, see $$log"; \
	    elif ! grep -q "MARGIN-NOTE $$message" $$log; then \
	      echo "stage-margins-faults: $$name passed without the note '$$message', see $$log"; \
	    else \
	      echo "stage-margins-faults: $$name passes with its note as it must: $$(grep -m1 "MARGIN-NOTE $$message" $$log)"; \
	    fi; \
	  elif [ $$passed = 1 ]; then \
	    echo "stage-margins-faults: $$name passed, but it must fail"; \
	  elif ! grep -q "MARGIN-\(CHECK\|NOTE\) $$message" $$log; then \
	    echo "stage-margins-faults: $$name failed without '$$message', see $$log"; \
	  else \
	    echo "stage-margins-faults: $$name fails as it must: $$(grep -m1 "MARGIN-\(CHECK\|NOTE\) $$message" $$log)"; \
	  fi; \
	done | tee $(MARGINS_FAULTS)/faults.log
	@! grep -q "must fail\|must pass \|failed without\|without the note" $(MARGINS_FAULTS)/faults.log
