# ============================================================================
# Makefile  Mossbank-CCU build, checks and sign-off
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
LEVELS       := mossbank_quadrant mossbank
SIGNOFF_JOBS ?= 12

.PHONY: all ci bench mutants early signoff-lock signoff signoff-scripts checks-faults

all: ci

-include flow/flow.mk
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

signoff-lock:
	signoff lock

# Early constraint and tap checks: the placed quadrant, the synthesized top
early: quadrant-scan top-synth
	signoff run signoff/mossbank_quadrant.toml -j $(SIGNOFF_JOBS) --early build/mossbank_quadrant/scan.odb \
	  --out build/signoff/mossbank_quadrant.early
	signoff run signoff/mossbank.toml -j $(SIGNOFF_JOBS) --early build/mossbank/synth.v \
	  --out build/signoff/mossbank.early

# Continuous integration: lock, design, bench, coverage and mutants at both
# levels, the quadrant through global placement, the top placed on the placed
# quadrant's views, early checks and the floorplan check of both levels
ci: signoff-lock mutants quadrant-scan early ci-top-place
	$(MAKE) check-floorplan LEVEL=mossbank_quadrant CHECK_ODB=build/mossbank_quadrant/scan.odb
	$(MAKE) check-floorplan LEVEL=mossbank CHECK_ODB=$(CI_TOP)/scan.odb

# ============================================================================
# Sign-off
# ============================================================================

# Both levels are rebuilt to GDS with their repair rounds and hand-off
# views. The command is run whole on each level, the quadrant before its
# top, with the figures written to runs/signoff.csv, and then the project's
# own scripts. Every step runs, and the target fails at the end unless both
# levels give SIGNOFF PASS and every script passes.
SIGNOFF_LOG := build/signoff_summary.txt

signoff:
	@mkdir -p build
	@rm -f $(SIGNOFF_LOG)
	$(MAKE) views flow-pictures
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee build/signoff_$$level.log || true; \
	  echo "$$level: $$(tail -1 build/signoff_$$level.log)" >> $(SIGNOFF_LOG); \
	done
	@$(MAKE) -k signoff-scripts || echo "own scripts: FAIL" >> $(SIGNOFF_LOG)
	@cat $(SIGNOFF_LOG)
	@! grep -v -x '.*: SIGNOFF PASS .*\|own scripts: PASS' $(SIGNOFF_LOG) | grep -q . \
	  && grep -q -x 'own scripts: PASS' $(SIGNOFF_LOG) \
	  && test $$(grep -c ': SIGNOFF PASS ' $(SIGNOFF_LOG)) -eq $(words $(LEVELS))

# The project's own scripts on the final databases, each a target of its
# own so that make -k runs them all
OWN_SCRIPTS := scan-shift-final-mossbank_quadrant scan-shift-final-mossbank \
               four-state-rtl four-state-synth flat-timing view-timing targets layer-rc stage-margins

.PHONY: $(OWN_SCRIPTS)

signoff-scripts: $(OWN_SCRIPTS)
	@echo "own scripts: PASS" >> $(SIGNOFF_LOG)

scan-shift-final-mossbank_quadrant scan-shift-final-mossbank:
	SCAN_STAGE=final CHECK_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh $(@:scan-shift-final-%=%)

four-state-rtl four-state-synth:
	$(MAKE) four-state FOUR_STATE_SOURCE=$(@:four-state-%=%)

# Each own check on its bad inputs
checks-faults: check-floorplan-faults scan-shift-faults four-state-faults flat-timing-faults \
               view-timing-faults targets-faults stage-margins-faults
