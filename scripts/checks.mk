# ============================================================================
# checks.mk  Floorplan, scan shift and four-state checks
# ============================================================================

LEVEL         ?= mossbank_quadrant
CHECKS        := build/checks
CHECK_ODB     ?= build/$(LEVEL)/place.odb
CHECK_SETUP   ?= build/setup/setup.tcl
CHECK_THREADS ?= 4

.PHONY: check-floorplan check-floorplan-faults scan-stitch scan-shift scan-shift-faults \
        four-state four-state-faults

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check_environment = CHECK_LEVEL=$(1) CHECK_ODB=$(2) \
    CHECK_QUADRANT_STAT=build/mossbank_quadrant/reports/synth_stat.txt \
    CHECK_TOP_STAT=build/mossbank/reports/synth_stat.txt

check-floorplan:
	@mkdir -p $(CHECKS)
	@env $(call check_environment,$(LEVEL),$(CHECK_ODB)) openroad -no_init -exit scripts/check_floorplan.tcl \
	  2>&1 | grep -v '^OpenROAD\|^Features\|^This program\|^Components' | tee $(CHECKS)/check_floorplan_$(LEVEL).log

# Each case edits a stitched copy of its level and must turn its item from
# PASS in the untouched database to FAIL.
FLOORPLAN_CASES := \
    pin_wrong_edge:'pins scan_\*' \
    macro_facing:'macro g_bank\[0\]' \
    macro_rotated:'macro g_bank\[1\]' \
    cell_in_halo:halos \
    mouth_open:'channel mouths' \
    cell_density:'cell density' \
    pin_high_layer:'pin layers' \
    wire_high_layer:'signal shapes' \
    routing_layer:'routing layer setting' \
    flop_unscanned:'scan flops' \
    chain_cut:'chain 0' \
    chain_mixed_clock:'chain 0' \
    chain_first_stage:'chain 0'

FLOORPLAN_TOP_CASES := \
    top_start_utilization:'start utilization' \
    top_cell_in_halo:halos \
    top_mouth_open:'channel mouths' \
    top_quadrant_row:'quadrant row' \
    top_quadrant_channel:'channel 2' \
    top_tile_pin_south:'pins tile_\*' \
    top_tile_pin_shifted:'pins tile_\*' \
    top_axi_pin_west:'pins axi_\*' \
    top_ring_pin_east:'pins ring_in_\*' \
    top_scan_pin_south:'pins scan_\*' \
    top_clock_pin_moved:'pins clk' \
    top_pin_unruled:'pins without a rule' \
    top_buffer_facing:'macro u_image_buffer.u_sram_0' \
    top_quadrant_rotated:'macro u_quadrant1' \
    top_chain_cut:'chain 4' \
    top_routing_layer:'routing layer setting' \
    top_pin_high_layer:'pin layers' \
    top_wire_high_layer:'signal shapes' \
    top_supply_layer:'supply layers'

FAULTS := $(CHECKS)/faults

# $(call floorplan_faults,LEVEL,CASES): each case's verdict, appended to the log
define floorplan_faults
	$(call stitch_copy,$(1))
	@mkdir -p $(FAULTS)
	@env $(call check_environment,$(1),$(CHECKS)/$(1)/scan.odb) openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(FAULTS)/baseline_$(1).log 2>&1 || true
	@for entry in $(2); do \
	  name=$${entry%%:*}; item=$${entry#*:}; \
	  if ! CASE_INPUT=$(CHECKS)/$(1)/scan.odb CASE_OUTPUT=$(FAULTS)/$$name.odb openroad -no_init -exit tests/cases/checks/$$name.tcl \
	       > $(FAULTS)/$$name.edit.log 2>&1 || [ ! -f $(FAULTS)/$$name.odb ]; then \
	    echo "check-floorplan-faults: $$name: the edit did not run, see $(FAULTS)/$$name.edit.log"; continue; \
	  fi; \
	  status=0; \
	  env $(call check_environment,$(1),$(FAULTS)/$$name.odb) openroad -no_init -exit \
	    scripts/check_floorplan.tcl > $(FAULTS)/$$name.log 2>&1 || status=$$?; \
	  before=$$(grep -E "^(PASS|FAIL)  $$item" $(FAULTS)/baseline_$(1).log | head -1 || true); \
	  after=$$(grep -E "^FAIL  $$item" $(FAULTS)/$$name.log | head -1 || true); \
	  if [ $$status -eq 0 ] || [ -z "$$after" ] || [ "$$before" = "$$after" ]; then \
	    echo "check-floorplan-faults: $$name was not caught"; \
	  else \
	    echo "check-floorplan-faults: $$name caught: $$after"; \
	  fi; \
	  rm -f $(FAULTS)/$$name.odb; \
	done | tee -a $(CHECKS)/check_floorplan_faults.log
endef

check-floorplan-faults:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/check_floorplan_faults.log
	$(call floorplan_faults,mossbank_quadrant,$(FLOORPLAN_CASES))
	$(call floorplan_faults,mossbank,$(FLOORPLAN_TOP_CASES))
	@! grep -q "not caught\|did not run" $(CHECKS)/check_floorplan_faults.log

# ============================================================================
# Scan chains on a copy of the placed database
# ============================================================================

# Until the flow stitches its own chains, a copy of each placed database is
# stitched here. Stitching again gives the same chains, so a database that
# the flow has stitched already serves as well. The flow's databases are
# read, never made, from these targets, so a missing one stops the check.
PLACED_mossbank_quadrant ?= build/mossbank_quadrant/place.odb
PLACED_mossbank          ?= build/mossbank/place.odb

define stitch_copy
	@test -f $(PLACED_$(1)) || { echo "checks: $(PLACED_$(1)) is missing"; exit 1; }
	@mkdir -p $(CHECKS)/$(1)
	@env FLOW_SETUP=$(CHECK_SETUP) FLOW_BLOCK=$(1) FLOW_OUTPUT=$(CHECKS)/$(1) \
	  FLOW_SCAN_INPUT=$(PLACED_$(1)) FLOW_SCAN_OUTPUT=$(CHECKS)/$(1)/scan.odb \
	  openroad -no_init -exit flow/lib/scan_chains.tcl > $(CHECKS)/$(1)/scan_chains.log 2>&1 \
	  || { tail -5 $(CHECKS)/$(1)/scan_chains.log; exit 1; }
	@echo "checks: stitched a copy of $(PLACED_$(1)), chains in $(CHECKS)/$(1)/reports/scan_chains.txt"
endef

scan-stitch:
	$(call stitch_copy,mossbank_quadrant)
	$(if $(filter mossbank,$(LEVEL)),$(call stitch_copy,mossbank))

# ============================================================================
# Scan shift simulation
# ============================================================================

scan-shift: scan-stitch
	CHECK_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh $(LEVEL) 2>&1 | tee $(CHECKS)/scan_shift_$(LEVEL).log

# A copy of the quadrant with one SI left open must fail the shift.
scan-shift-faults:
	$(call stitch_copy,mossbank_quadrant)
	@if CHECK_THREADS=$(CHECK_THREADS) scripts/scan_shift.sh mossbank_quadrant chain_cut \
	     > $(CHECKS)/scan_shift_faults.log 2>&1; then \
	  echo "scan-shift-faults: chain_cut was not caught"; exit 1; \
	elif grep -q "^scan_shift: chain 0 .* [1-9][0-9]* wrong" $(CHECKS)/scan_shift_faults.log; then \
	  echo "scan-shift-faults: chain_cut caught: $$(grep -m1 '^scan_shift: chain 0 length' $(CHECKS)/scan_shift_faults.log)"; \
	else \
	  echo "scan-shift-faults: chain_cut failed for another reason, see $(CHECKS)/scan_shift_faults.log"; exit 1; \
	fi

# ============================================================================
# Four-state simulation
# ============================================================================

# FOUR_STATE_SOURCE=synth runs the synthesized netlists of both levels.
FOUR_STATE_SOURCE ?= rtl

four-state:
	@mkdir -p $(CHECKS)
	scripts/four_state.sh $(FOUR_STATE_SOURCE) 2>&1 | tee $(CHECKS)/four_state_$(FOUR_STATE_SOURCE).log

# A copy of the RTL whose axi_arvalid has no reset must fail.
four-state-faults:
	@mkdir -p $(CHECKS)
	@if scripts/four_state.sh rtl arvalid_no_reset > $(CHECKS)/four_state_faults.log 2>&1; then \
	  echo "four-state-faults: arvalid_no_reset was not caught"; exit 1; \
	elif grep -q "^four_state: .* axi_arvalid is" $(CHECKS)/four_state_faults.log; then \
	  echo "four-state-faults: arvalid_no_reset caught: $$(grep -m1 'axi_arvalid is' $(CHECKS)/four_state_faults.log)"; \
	else \
	  echo "four-state-faults: arvalid_no_reset failed for another reason, see $(CHECKS)/four_state_faults.log"; exit 1; \
	fi
