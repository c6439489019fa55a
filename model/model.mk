# ============================================================================
# model.mk  Murphi protocol models run by make model
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
RUMUR         ?= rumur

# ----------------------------------------------------------------------------
# Runs: source, constants changed, expected result
# ----------------------------------------------------------------------------

# A run that expects an error passes only when the verifier reports one of
# the listed errors. The verifier's threads race, so a fault with several
# symptoms may show any of them first.

expander_pipeline_SOURCE       := model/expander_pipeline.m
expander_pipeline_CONSTANTS    :=
expander_pipeline_EXPECT       := pass

expander_no_retain_SOURCE      := model/expander_pipeline.m
expander_no_retain_CONSTANTS   := RETAIN=false
expander_no_retain_EXPECT      := write differs from the records applied in order

credit_loads_SOURCE            := model/credit_link.m
credit_loads_CONSTANTS         := SWAPS=false
credit_loads_EXPECT            := pass

credit_switch_SOURCE           := model/credit_link.m
credit_switch_CONSTANTS        := FAULTS=false
credit_switch_EXPECT           := pass

credit_plan_axi_SOURCE         := model/credit_link.m
credit_plan_axi_CONSTANTS      := VARIANT=1 SWAPS=false
credit_plan_axi_EXPECT         := done token|loads do not drain

credit_plan_length_SOURCE      := model/credit_link.m
credit_plan_length_CONSTANTS   := VARIANT=2 SWAPS=false
credit_plan_length_EXPECT      := done token

credit_plan_stage_SOURCE       := model/credit_link.m
credit_plan_stage_CONSTANTS    := VARIANT=3 SWAPS=false FAULTS=false
credit_plan_stage_EXPECT       := stage command while a stage reads

credit_swap_sampled_SOURCE     := model/credit_link.m
credit_swap_sampled_CONSTANTS  := VARIANT=4 FAULTS=false
credit_swap_sampled_EXPECT     := swap before the last tile_write without the flag

credit_top_reset_SOURCE        := model/credit_link.m
credit_top_reset_CONSTANTS     := VARIANT=5 SWAPS=false FAULTS=false
credit_top_reset_EXPECT        := credits conserved|FIFO full|done token

credit_quadrant_reset_SOURCE   := model/credit_link.m
credit_quadrant_reset_CONSTANTS := VARIANT=6 SWAPS=false FAULTS=false
credit_quadrant_reset_EXPECT   := credits conserved|loads do not drain|done token

MODEL_RUNS := expander_pipeline expander_no_retain credit_loads credit_switch credit_plan_axi \
              credit_plan_length credit_plan_stage credit_swap_sampled \
              credit_top_reset credit_quadrant_reset

# ----------------------------------------------------------------------------
# Build and check one run
# ----------------------------------------------------------------------------

define MODEL_RUN_RULE
$(MODEL_DIR)/$(1).verdict: $($(1)_SOURCE) model/model.mk
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rm -f $$@
	@cp $($(1)_SOURCE) $(MODEL_DIR)/$(1).m
	@for setting in $($(1)_CONSTANTS); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name *: *\)[^;]*;/\1$$$$value;/" $(MODEL_DIR)/$(1).m; \
	  grep -q "^  $$$$name *: *$$$$value;" $(MODEL_DIR)/$(1).m \
	    || { echo "model: $(1): constant $$$$name not found"; exit 1; }; \
	done
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
	  --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$(1).log | tail -n 1 | awk '{print $$$$1}'); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model: $(1): FAIL, out of time after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ -z "$$$$states" ]; then \
	  echo "model: $(1): FAIL, no state count in $(MODEL_DIR)/$(1).log (exit $$$$status)"; exit 1; \
	fi; \
	if [ "$($(1)_EXPECT)" = pass ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "model: $(1): PASS, no error in $$$$states states, $$$$seconds s" | tee $$@; \
	  else \
	    echo "model: $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$$$status -eq 1 ] && grep -qE '$($(1)_EXPECT)' $(MODEL_DIR)/$(1).log; then \
	    echo "model: $(1): PASS, expected error \"$($(1)_EXPECT)\" after $$$$states states, $$$$seconds s" | tee $$@; \
	  else \
	    echo "model: $(1): FAIL, expected error \"$($(1)_EXPECT)\" not reported"; exit 1; \
	  fi; \
	fi
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_RUN_RULE,$(run))))

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).verdict)
