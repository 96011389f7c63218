# ----------------------------------------------------------------------------
# eco_trial.mk   Trial ECO round on the routed v1.0 database
# ----------------------------------------------------------------------------

ECO_TRIAL_DIR     := build/eco_trial
ECO_TRIAL_SOURCE  := $(BUILD_DIR)/5_3_eco.odb
ECO_TRIAL_INPUT   := $(ECO_TRIAL_DIR)/5_3_eco.odb
ECO_TRIAL_OUTPUT  := $(ECO_TRIAL_DIR)/5_4_eco_trial.odb
ECO_TRIAL_EDITS   := eco/trial_round/trial_edits.tcl
ECO_TRIAL_THREADS ?= 5

ECO_TRIAL_ENV      = BUILD_DIR=$(ECO_TRIAL_DIR) THREADS=$(ECO_TRIAL_THREADS)
ECO_TRIAL_RUN      = $(OPENROAD) -no_init -no_splash -exit -threads $(ECO_TRIAL_THREADS)

.PHONY: eco-trial eco-trial-timing

eco-trial: $(ECO_TRIAL_OUTPUT)

# The round works on a copy, so the release database stays as signed off.
# The source is checked, not made: its stage rule would run the chain from
# synthesis.
$(ECO_TRIAL_INPUT):
	@test -f $(ECO_TRIAL_SOURCE) || { echo "missing $(ECO_TRIAL_SOURCE), the routed database before fill"; exit 1; }
	@mkdir -p $(ECO_TRIAL_DIR)/logs
	cp $(ECO_TRIAL_SOURCE) $@

$(ECO_TRIAL_OUTPUT): $(ECO_TRIAL_INPUT) $(ECO_TRIAL_EDITS) eco/eco_round.tcl $(SETTINGS) $(POST_PLACE)
	$(ECO_TRIAL_ENV) ECO_INPUT=$(ECO_TRIAL_INPUT) ECO_EDITS=$(ECO_TRIAL_EDITS) ECO_OUTPUT=$@ \
	  ECO_REPORTS=$(ECO_TRIAL_DIR)/reports \
	  /usr/bin/time -f "eco trial %e s, %M kB" -o $(ECO_TRIAL_DIR)/logs/eco_round.time \
	  $(ECO_TRIAL_RUN) -log $(ECO_TRIAL_DIR)/logs/eco_round.log eco/eco_round.tcl
	@cat $(ECO_TRIAL_DIR)/logs/eco_round.time

# Setup and hold on extracted parasitics, before and after the round
eco-trial-timing: $(ECO_TRIAL_OUTPUT)
	$(ECO_TRIAL_ENV) ECO_TIMING_DB=$(ECO_TRIAL_INPUT) ECO_TIMING_NAME=eco_trial_before \
	  $(ECO_TRIAL_RUN) -log $(ECO_TRIAL_DIR)/logs/eco_trial_before.log eco/eco_timing.tcl
	$(ECO_TRIAL_ENV) ECO_TIMING_DB=$(ECO_TRIAL_OUTPUT) ECO_TIMING_NAME=eco_trial_after \
	  $(ECO_TRIAL_RUN) -log $(ECO_TRIAL_DIR)/logs/eco_trial_after.log eco/eco_timing.tcl
	@paste $(ECO_TRIAL_DIR)/reports/eco_trial_before_timing.txt $(ECO_TRIAL_DIR)/reports/eco_trial_after_timing.txt

# ============================================================================
# Self-test: each bad input stops the round on its own message
# ============================================================================

ECO_SELFTEST_DIR  := $(ECO_TRIAL_DIR)/selftest

# Runs the round as case $(1) on input $(3) with edits $(4), and expects $(2) in its log
define eco_round_case
  log=$(ECO_SELFTEST_DIR)/$(1).log; \
  if $(ECO_TRIAL_ENV) ECO_INPUT=$(3) ECO_EDITS=$(4) ECO_OUTPUT=$(ECO_SELFTEST_DIR)/$(1).odb \
     ECO_REPORTS=$(ECO_SELFTEST_DIR)/$(1) DROUTE_END_ITER=1 \
     $(ECO_TRIAL_RUN) -log $$log eco/eco_round.tcl > /dev/null 2>&1; then \
    echo "SELFTEST FAIL $(1): the round passed"; status=1; \
  elif ! grep -q "$(2)" $$log; then \
    echo "SELFTEST FAIL $(1): no $(2) in $$log"; status=1; \
  else \
    echo "SELFTEST PASS $(1): the round stopped on $(2)"; \
  fi
endef

.PHONY: eco-round-selftest

# A filled database, and a start cell moved one site by the edits
eco-round-selftest: $(ECO_TRIAL_INPUT)
	@mkdir -p $(ECO_SELFTEST_DIR)
	@status=0; \
	$(call eco_round_case,filled_input,FLW-0173,$(BUILD_DIR)/6_final.odb,$(ECO_TRIAL_EDITS)); \
	$(call eco_round_case,moved_cell,FLW-0177,$(ECO_TRIAL_INPUT),tests/cases/eco_round/move_start_cell.tcl); \
	exit $$status
