# ============================================================================
# Makefile  Mossbank-CCU build, checks and sign-off
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
LEVELS       := mossbank_quadrant mossbank
SIGNOFF_JOBS ?= 12

.PHONY: all ci bench mutants early signoff-lock

all: ci

-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk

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

# Continuous integration: lock, design, bench, coverage and mutants at both levels,
# the quadrant through global placement, early checks and the floorplan check
ci: signoff-lock mutants quadrant-scan early
	$(MAKE) check-floorplan LEVEL=mossbank_quadrant CHECK_ODB=build/mossbank_quadrant/scan.odb
