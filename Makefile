# ============================================================================
# Makefile  Mossbank-CCU build, checks and sign-off
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
LEVELS       := mossbank_quadrant mossbank
ECO_LEVELS   := mossbank_quadrant_eco mossbank_eco
SIGNOFF_JOBS ?= 12

.PHONY: all ci bench mutants mutants-eco early signoff-lock signoff signoff-scripts checks-faults

all: ci

-include flow/flow.mk
-include flow/eco.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include scripts/targets.mk
-include scripts/margins.mk
-include scripts/fit.mk

# Function checks at both levels
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/$$level.bench; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$$level.mutants; \
	done

# The same checks on the design of ECO 1, from its patched copies
mutants-eco: eco-sources
	for level in $(ECO_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$$level.mutants; \
	done

signoff-lock:
	signoff lock

# Early constraint and tap checks: the placed quadrant, the synthesized top
early: quadrant-scan top-synth
	signoff run signoff/mossbank_quadrant.toml -j $(SIGNOFF_JOBS) --early build/mossbank_quadrant/scan.odb \
	  --out build/signoff/mossbank_quadrant.early
	signoff run signoff/mossbank.toml -j $(SIGNOFF_JOBS) --early build/mossbank/synth.v \
	  --out build/signoff/mossbank.early

# Continuous integration: lock, design, bench, coverage and mutants at both levels
# of the released design and of ECO 1, the quadrant through global placement, the top placed on the placed
# quadrant's views, early checks and the floorplan check of both levels
ci: signoff-lock mutants mutants-eco quadrant-scan early ci-top-place
	$(MAKE) check-floorplan LEVEL=mossbank_quadrant CHECK_ODB=build/mossbank_quadrant/scan.odb
	$(MAKE) check-floorplan LEVEL=mossbank CHECK_ODB=$(CI_TOP)/scan.odb

# ============================================================================
# Sign-off
# ============================================================================

# Both levels of the released design are rebuilt to GDS with their repair
# rounds, then ECO 1 is made on the released quadrant. The command is run
# whole on each configuration, each quadrant before its top, with the
# figures written to runs/signoff.csv, and then the project's own scripts
# on both designs. Every step runs, and the target fails at the end unless
# all four configurations give SIGNOFF PASS and every script passes.
SIGNOFF_LOG := build/signoff_summary.txt

# The released quadrant comes first. The released top's flow and the
# quadrant's ECO stage then run side by side, since neither reads the
# other (ECO_THREADS beside FLOW_THREADS), and the ECO'd top last, on the
# released top and the ECO'd quadrant.
signoff:
	@mkdir -p build
	@rm -f $(SIGNOFF_LOG)
	$(MAKE) quadrant-final quadrant-views
	$(MAKE) -j2 signoff-released eco-quadrant-views eco-except-check
	$(MAKE) eco-views eco-pictures
	@for level in $(LEVELS) $(ECO_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee build/signoff_$$level.log || true; \
	  echo "$$level: $$(tail -1 build/signoff_$$level.log)" >> $(SIGNOFF_LOG); \
	done
	@$(MAKE) -k signoff-scripts || echo "own scripts: FAIL" >> $(SIGNOFF_LOG)
	@cat $(SIGNOFF_LOG)
	@! grep -v -x '.*: SIGNOFF PASS .*\|own scripts: PASS' $(SIGNOFF_LOG) | grep -q . \
	  && grep -q -x 'own scripts: PASS' $(SIGNOFF_LOG) \
	  && test $$(grep -c ': SIGNOFF PASS ' $(SIGNOFF_LOG)) -eq $(words $(LEVELS) $(ECO_LEVELS))

.PHONY: signoff-released
signoff-released: views flow-pictures

# Hand-off views and layout pictures of the design of ECO 1
.PHONY: eco-views eco-pictures

eco-views: eco-quadrant-views eco-top
	@mkdir -p build/eco/views
	@for level in mossbank_quadrant mossbank; do \
	  for kind in gds v spef; do cp build/eco/$$level/final.$$kind build/eco/views/$$level.$$kind; done; \
	  cp build/eco/$$level/views/$$level.lef build/eco/views/; \
	  for corner in $(CORNERS); do cp build/eco/$$level/views/$${level}_$$corner.lib build/eco/views/; done; \
	  for mode in func shift; do cp constraints/$${level}_$$mode.sdc build/eco/views/; done; \
	done
	@echo "eco: hand-off views in build/eco/views"

eco-pictures: eco-views
	for level in mossbank_quadrant mossbank; do \
	  $(KLAYOUT) -zz -r flow/lib/picture.py -rd gds=build/eco/$$level/final.gds -rd png=runs/$${level}_eco.png -rd width=800; \
	done

# The project's own scripts on the final databases, each a target of its
# own so that make -k runs them all
OWN_SCRIPTS := scan-shift-final-mossbank_quadrant scan-shift-final-mossbank \
               four-state-rtl four-state-synth flat-timing view-timing targets layer-rc stage-margins \
               scan-shift-eco-mossbank_quadrant scan-shift-eco-mossbank \
               four-state-eco-rtl four-state-eco-synth flat-timing-eco view-timing-eco targets-eco

.PHONY: $(OWN_SCRIPTS)

signoff-scripts: $(OWN_SCRIPTS)
	@echo "own scripts: PASS" >> $(SIGNOFF_LOG)

scan-shift-final-mossbank_quadrant scan-shift-final-mossbank:
	SCAN_STAGE=final CHECK_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh $(@:scan-shift-final-%=%)

four-state-rtl four-state-synth four-state-eco-rtl four-state-eco-synth:
	$(MAKE) four-state FOUR_STATE_SOURCE=$(@:four-state-%=%)

# Scripts on the design of ECO 1. The correlation judges stay on the
# released design, whose stages the ECO does not repeat.
scan-shift-eco-mossbank_quadrant scan-shift-eco-mossbank:
	SCAN_STAGE=eco CHECK_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh $(@:scan-shift-eco-%=%)

ECO_FLAT := FLAT=build/eco/flat FLAT_BLOCK_NETLIST=build/eco/mossbank_quadrant/final.v \
            FLAT_TOP_NETLIST=build/eco/mossbank/final.v \
            FLAT_BLOCK_RUN=build/signoff/mossbank_quadrant_eco FLAT_TOP_RUN=build/signoff/mossbank_eco

flat-timing-eco:
	$(MAKE) flat-timing $(ECO_FLAT)

view-timing-eco:
	$(MAKE) view-timing $(ECO_FLAT) VIEW=build/eco/view VIEW_LIBRARY=build/eco/mossbank/views

targets-eco:
	$(MAKE) targets TARGETS_DIR=build/eco/targets TARGETS_FINAL=build/eco/%/final.odb

# Each own check on its bad inputs
checks-faults: check-floorplan-faults scan-shift-faults four-state-faults flat-timing-faults \
               view-timing-faults targets-faults stage-margins-faults
