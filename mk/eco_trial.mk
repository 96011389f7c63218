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
