# ============================================================================
# fit.mk  Layer RC and stage margins fitted to extraction
# ============================================================================

OPENROAD     ?= openroad
FIT_DIR      := build/fit
FIT_LEVELS   := mossbank_quadrant mossbank
FIT_THREADS  ?= 4

# The same inputs as make layer-rc and make stage-margins
FIT_BUILD    ?= build
FIT_SETUP    ?= $(FIT_BUILD)/setup/setup.tcl
FIT_FINAL    ?= $(FIT_BUILD)/%/final.odb
FIT_SPEF     ?= $(FIT_BUILD)/%/final.spef
FIT_MARGINS  ?= build/margins

.PHONY: fit-layer-rc fit-margins

# ============================================================================
# Layer RC
# ============================================================================

# One session a level writes its direct figures and nets as the judge reads
# them, and the fit then takes each level's layer values from its own file.
fit-layer-rc:
	@mkdir -p $(FIT_DIR)
	@for level in $(FIT_LEVELS); do \
	  database='$(FIT_FINAL)'; database=$${database//%/$$level}; \
	  spef='$(FIT_SPEF)'; spef=$${spef//%/$$level}; \
	  log=$(FIT_DIR)/nets_$$level.log; \
	  env RC_LEVEL=$$level RC_ODB=$$database RC_SPEF=$$spef RC_SETUP=$(FIT_SETUP) RC_REPORT=$(FIT_DIR)/nets_$$level.txt \
	    $(OPENROAD) -no_init -threads $(FIT_THREADS) -exit scripts/fit_layer_rc.tcl > $$log 2>&1 \
	    || { grep "fit_layer_rc" $$log || tail -20 $$log; exit 1; }; \
	  grep "^fit_layer_rc" $$log; \
	done
	tclsh scripts/fit_layer_rc.tcl $(FIT_DIR) $(FIT_LEVELS:%=$(FIT_DIR)/nets_%.txt)

# ============================================================================
# Stage margins
# ============================================================================

# The stage reports of make stage-margins, with the worst extracted path of
# each endpoint checked for cells that the stage database does not hold.
fit-margins:
	@mkdir -p $(FIT_DIR)
	@for level in $(FIT_LEVELS); do \
	  log=$(FIT_DIR)/paths_$$level.log; \
	  env FLOW_SETUP=$(FIT_MARGINS)/setup.tcl FLOW_BLOCK=$$level FLOW_OUTPUT=$(FIT_MARGINS)/$$level \
	    MARGINS_INPUT=$(FIT_BUILD)/$$level MARGINS_VIEWS=$(FIT_BUILD) \
	    MARGINS_SPEF=$(FIT_BUILD)/signoff/$$level/parasitics/SS.spef MARGINS_PATHS=$(FIT_DIR)/paths_$$level.txt \
	    $(OPENROAD) -no_init -threads $(FIT_THREADS) -exit scripts/fit_margins.tcl > $$log 2>&1 \
	    || { grep "fit_margins" $$log || tail -20 $$log; exit 1; }; \
	  grep "^fit_margins" $$log; \
	done
	tclsh scripts/fit_margins.tcl $(FIT_DIR) $(foreach level,$(FIT_LEVELS),$(FIT_MARGINS)/$(level) $(FIT_DIR)/paths_$(level).txt)
