# ----------------------------------------------------------------------------
# views.mk   Hand-off views and their read-back
# ----------------------------------------------------------------------------

# Included by the Makefile after its variables, which the rules below expand

VIEWS_NAME     := shikoku_idu
VIEWS_DB       ?= $(BUILD_DIR)/6_final.odb
VIEWS_DIR      ?= $(BUILD_DIR)/views
VIEWS_CORNERS  := ss ff tt
VIEWS_MODES    := func shift
VIEWS_SOURCES  := flow/settings.tcl flow/common.tcl flow/post_place.tcl
VIEWS_SELFTEST ?= /tmp/$(VIEWS_NAME)_views_selftest

VIEWS_RUN       = env VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
                  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

VIEWS_DATABASE := $(VIEWS_DIR)/gds/$(VIEWS_NAME).gds \
                  $(VIEWS_DIR)/lef/$(VIEWS_NAME).lef \
                  $(VIEWS_DIR)/netlist/$(VIEWS_NAME).v \
                  $(VIEWS_DIR)/netlist/$(VIEWS_NAME)_logic.v \
                  $(VIEWS_DIR)/spef/$(VIEWS_NAME)_ss.spef \
                  $(VIEWS_DIR)/spef/$(VIEWS_NAME)_ff.spef
VIEWS_SDC      := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                    $(VIEWS_DIR)/sdc/$(VIEWS_NAME)_$(mode)_$(corner).sdc))
VIEWS_LIB      := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(VIEWS_NAME)_$(corner).lib)
VIEWS_GDS      := $(basename $(VIEWS_DB)).gds
VIEWS_SPEF     := $(VIEWS_DIR)/spef/$(VIEWS_NAME)_ss.spef $(VIEWS_DIR)/spef/$(VIEWS_NAME)_ff.spef
VIEWS_STAMPS   := $(VIEWS_DIR)/stamps

# Sum inputs, with the stage sums' kit lists from the Makefile
VIEWS_DATABASE_INPUTS = $(VIEWS_DB) $(VIEWS_GDS) flow/views.tcl $(VIEWS_SOURCES) $(KIT_CORNER_VIEWS) \
                        $(KIT_DIR)/rcx_patterns.rules
VIEWS_TIMING_INPUTS   = $(VIEWS_DB) $(VIEWS_SPEF) flow/views_timing.tcl $(SDC_SOURCES) $(VIEWS_SOURCES) \
                        $(KIT_CORNER_VIEWS) $(call kit_libs,TT)

.PHONY: views check-views check-views-selftest
.NOTINTERMEDIATE: $(VIEWS_STAMPS)/%.sum

# ============================================================================
# Views
# ============================================================================

views: $(VIEWS_DATABASE) $(VIEWS_SDC) $(VIEWS_LIB)
	@cat $(VIEWS_DIR)/logs/*.time

$(VIEWS_STAMPS)/database.sum: $(VIEWS_DB) $(VIEWS_GDS) FORCE
	+@$(STAGE_SUM) $(VIEWS_DATABASE_INPUTS)

$(VIEWS_DATABASE) &: $(VIEWS_STAMPS)/database.sum
	@mkdir -p $(VIEWS_DIR)/logs
	/usr/bin/time -f "database %e s, %M kB" -o $(VIEWS_DIR)/logs/database.time \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/database.log flow/views.tcl

# One session for each mode and corner; the stem is MODE_CORNER
$(VIEWS_STAMPS)/sdc_%.sum: $(VIEWS_DATABASE) $(VIEWS_DB) FORCE
	+@$(STAGE_SUM) $(VIEWS_TIMING_INPUTS)

$(VIEWS_DIR)/sdc/$(VIEWS_NAME)_%.sdc: $(VIEWS_STAMPS)/sdc_%.sum
	VIEWS_STEP=constraints VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
	  /usr/bin/time -f "sdc $* %e s, %M kB" -o $(VIEWS_DIR)/logs/sdc_$*.time \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/sdc_$*.log flow/views_timing.tcl

$(VIEWS_STAMPS)/lib_%.sum: $(VIEWS_DIR)/sdc/$(VIEWS_NAME)_func_%.sdc $(VIEWS_DATABASE) $(VIEWS_DB) FORCE
	+@$(STAGE_SUM) $(VIEWS_DIR)/sdc/$(VIEWS_NAME)_func_$*.sdc $(VIEWS_TIMING_INPUTS)

$(VIEWS_DIR)/lib/$(VIEWS_NAME)_%.lib: $(VIEWS_STAMPS)/lib_%.sum
	VIEWS_STEP=model VIEWS_CORNER=$* \
	  /usr/bin/time -f "lib $* %e s, %M kB" -o $(VIEWS_DIR)/logs/lib_$*.time \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/lib_$*.log flow/views_timing.tcl

# ============================================================================
# Read-back
# ============================================================================

check-views:
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_views.tcl

# Each damaged copy of the views must fail the read-back on its own item
check-views-selftest:
	rm -rf $(VIEWS_SELFTEST)
	tclsh tests/cases/damage_views.tcl $(VIEWS_DIR) $(VIEWS_SELFTEST)
	@status=0; \
	for case in lef_pin_removed lib_pin_removed spef_missing period_cut; do \
	  log=$(VIEWS_SELFTEST)/$$case.log; \
	  if VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_SELFTEST)/$$case VIEWS_CHECKS="$$(cat $(VIEWS_SELFTEST)/$$case.checks)" \
	     $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_views.tcl > $$log 2>&1; then \
	    echo "SELFTEST FAIL $$case: the read-back passed"; status=1; \
	  elif ! grep -q "^VIEWS FAIL" $$log || ! grep -Eq "^FAIL +$$(cat $(VIEWS_SELFTEST)/$$case.expect) " $$log; then \
	    echo "SELFTEST FAIL $$case: no FAIL line for $$(cat $(VIEWS_SELFTEST)/$$case.expect) (see $$log)"; status=1; \
	  else \
	    echo "SELFTEST PASS $$case: the read-back failed on $$(cat $(VIEWS_SELFTEST)/$$case.expect)"; \
	  fi; \
	done; \
	exit $$status
