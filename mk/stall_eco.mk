# ----------------------------------------------------------------------------
# stall_eco.mk   Release 1.1 patched sources and their synthesis
# ----------------------------------------------------------------------------

# Included by the Makefile after its variables

STALL_DIR        := build/shikoku_idu_stall
STALL_SRC        := $(STALL_DIR)/src
STALL_STAMPS     := $(STALL_DIR)/stamps
STALL_PATCHES    := $(sort $(wildcard eco/stall_counters/*.patch))

STALL_FLOW       := flow/synth.tcl flow/settings.tcl
STALL_SOURCES    := $(sort $(shell find rtl tb model constraints -type f)) $(STALL_FLOW)
STALL_COPY       := $(addprefix $(STALL_SRC)/,$(STALL_SOURCES))
STALL_RTL        := $(addprefix $(STALL_SRC)/,$(RTL))
STALL_SRC_FLOW   := $(addprefix $(STALL_SRC)/,$(STALL_FLOW))
STALL_RTL_SUMS   := $(STALL_DIR)/rtl_sums.txt
STALL_APPLIED    := $(STALL_DIR)/applied_patches.txt

STALL_SYNTH_OUTPUTS := $(STALL_DIR)/1_synth.v $(STALL_DIR)/sync_first_stages.txt

.PHONY: stall-src stall-synth

# ============================================================================
# Patched copy
# ============================================================================

stall-src: $(STALL_APPLIED)

$(STALL_STAMPS)/src.sum: FORCE
	+@$(STAGE_SUM) $(STALL_SOURCES) $(STALL_PATCHES) mk/stall_eco.mk

# The patches are made against the frozen files, so every line that patch
# prints other than the file names (an offset, fuzz, a reject, a skipped
# file) stops the copy. The list of applied patches is written last, so a
# failed copy is never taken as built. The checksums of the patched rtl/
# also cover a file that a patch adds, which the synthesis sum could not
# name in advance.
$(STALL_COPY) $(STALL_RTL_SUMS) $(STALL_APPLIED) &: $(STALL_STAMPS)/src.sum
	rm -rf $(STALL_SRC) $(STALL_APPLIED)
	@mkdir -p $(STALL_SRC)/flow $(STALL_DIR)/logs
	cp -R rtl tb model constraints $(STALL_SRC)/
	cp $(STALL_FLOW) $(STALL_SRC)/flow/
	@if [ -z "$(STALL_PATCHES)" ]; then \
	  echo "stall-src: no patch in eco/stall_counters"; exit 1; \
	fi
	@for file in $(STALL_PATCHES); do \
	  log=$(STALL_DIR)/logs/patch_$$(basename $$file .patch).log; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(STALL_SRC) < $$file > $$log 2>&1; \
	  status=$$?; \
	  cat $$log; \
	  if [ $$status -ne 0 ] || grep -qv "^patching file " $$log; then \
	    echo "stall-src: $$file does not apply cleanly (exit $$status), see $$log"; exit 1; \
	  fi; \
	done
	cd $(STALL_SRC) && sha256sum rtl/*.sv > ../$(notdir $(STALL_RTL_SUMS))
	sha256sum $(STALL_PATCHES) > $(STALL_APPLIED).new
	mv $(STALL_APPLIED).new $(STALL_APPLIED)

# ============================================================================
# Synthesis of the copy
# ============================================================================

stall-synth: $(STALL_DIR)/1_synth.v

STALL_SYNTH_INPUTS = $(STALL_RTL_SUMS) $(STALL_RTL) $(STALL_SRC_FLOW) $(call kit_libs,SS) $(MACRO_LIBS)

$(STALL_STAMPS)/1_synth.sum: $(STALL_RTL_SUMS) $(STALL_RTL) $(STALL_SRC_FLOW) FORCE
	+@$(STAGE_SUM) $(STALL_SYNTH_INPUTS)

# synth.tcl reads rtl/ and flow/ from the folder it runs in, so it runs in
# the copy with the build folder one level up
$(STALL_SYNTH_OUTPUTS) &: $(STALL_STAMPS)/1_synth.sum
	@mkdir -p $(STALL_DIR)/logs
	cmp flow/synth.tcl $(STALL_SRC)/flow/synth.tcl
	cd $(STALL_SRC) && BUILD_DIR=.. /usr/bin/time -f "synth %e s, %M kB" -o ../logs/1_synth.time \
	  $(YOSYS) -q -l ../logs/1_synth.log -c flow/synth.tcl

# ============================================================================
# Functional ECO on the routed v1.0 database
# ============================================================================

# The round starts from v1.0's routed database before fill, whose chain
# list it extends, and ends with the threshold-swap stage and the finish
# stage of the v1.0 flow, run on the ECO's own build folder
STALL_START      := $(BUILD_DIR)/5_3_eco.odb
STALL_BASE_SYNTH := $(BUILD_DIR)/1_synth.v
STALL_CHAINS_IN  := $(BUILD_DIR)/scan_chains.txt
STALL_RUN         = env BUILD_DIR=$(STALL_DIR) THREADS=$(THREADS) ECO_ROUTE=inplace $(OPENROAD_RUN)
STALL_FINAL      := $(STALL_DIR)/6_final.gds $(STALL_DIR)/6_final.odb $(STALL_DIR)/6_final.spef
STALL_KIT_LEFS   := $(filter-out %asap7_tech_1x_201209.lef,$(KIT_LEFS))
STALL_KIT_LIBS   := $(call kit_libs,SS)

.PHONY: stall-eco stall-cones stall-picture

stall-eco: $(STALL_DIR)/6_final.gds
stall-cones: $(STALL_DIR)/eco_cones.tcl

# Instances of the start database, for the cone copy
$(STALL_STAMPS)/start_cells.sum: $(STALL_START) FORCE
	+@$(STAGE_SUM) $(STALL_START) eco/stall_counters/list_cells.tcl

$(STALL_DIR)/start_cells.txt: $(STALL_STAMPS)/start_cells.sum
	ECO_START=$(STALL_START) ECO_CELL_LIST=$@ $(OPENROAD) -no_init -no_splash -exit \
	  -log $(STALL_DIR)/logs/start_cells.log eco/stall_counters/list_cells.tcl

# Cells, connections and rewired registers from the two netlists
STALL_CONES_INPUTS = $(STALL_BASE_SYNTH) $(STALL_DIR)/1_synth.v $(STALL_DIR)/start_cells.txt \
                     eco/stall_counters/cone_copy.py $(STALL_KIT_LEFS) $(STALL_KIT_LIBS)

$(STALL_STAMPS)/eco_cones.sum: $(STALL_DIR)/1_synth.v $(STALL_DIR)/start_cells.txt FORCE
	+@$(STAGE_SUM) $(STALL_CONES_INPUTS)

$(STALL_DIR)/eco_cones.tcl: $(STALL_STAMPS)/eco_cones.sum
	@mkdir -p $(STALL_DIR)/reports
	$(PYTHON_EXE) eco/stall_counters/cone_copy.py --base $(STALL_BASE_SYNTH) --patched $(STALL_DIR)/1_synth.v \
	  --db-cells $(STALL_DIR)/start_cells.txt --lef $(STALL_KIT_LEFS) --liberty $(filter %.gz,$(STALL_KIT_LIBS)) \
	  --out $@ --report $(STALL_DIR)/reports/eco_diff.txt

# Cones, scan, clock and repair in one round, routed incrementally. No
# 10 um bin that the new cells fill by 1% or more may exceed a standard-cell
# density of 0.70. Release 1.0 reads a mean of 0.46 outside macros, 0.57 at
# the 90th percentile of its bins and 0.81 in its densest bin, beside the
# macro pins; r17's new cells filled 40% of two bins, which read 0.83 and
# 0.80 and held most of its router violations.
STALL_DENSITY_LIMIT := 0.70
STALL_ROUND_INPUTS = $(STALL_START) $(STALL_CHAINS_IN) $(STALL_DIR)/eco_cones.tcl eco/eco_round.tcl \
                     eco/stall_counters/apply_cones.tcl eco/placement_report.tcl ECO_ROUTE=inplace \
                     ECO_DENSITY_LIMIT=$(STALL_DENSITY_LIMIT) $(SDC_SOURCES) $(SETTINGS) \
                     $(POST_PLACE) $(KIT_CORNER_VIEWS)

$(STALL_STAMPS)/5_1_cones.sum: $(STALL_START) $(STALL_DIR)/eco_cones.tcl FORCE
	+@$(STAGE_SUM) $(STALL_ROUND_INPUTS)

$(STALL_DIR)/5_1_cones.odb $(STALL_DIR)/scan_chains.txt &: $(STALL_STAMPS)/5_1_cones.sum
	/usr/bin/time -f "cones %e s, %M kB" -o $(STALL_DIR)/logs/5_1_cones.time \
	  env ECO_INPUT=$(STALL_START) ECO_EDITS=eco/stall_counters/apply_cones.tcl ECO_DENSITY_LIMIT=$(STALL_DENSITY_LIMIT) \
	  ECO_OUTPUT=$(STALL_DIR)/5_1_cones.odb ECO_REPORTS=$(STALL_DIR)/reports \
	  ECO_CONES=$(STALL_DIR)/eco_cones.tcl ECO_CHAINS_IN=$(STALL_CHAINS_IN) \
	  ECO_CHAINS_OUT=$(STALL_DIR)/scan_chains.txt \
	  $(STALL_RUN) -log $(STALL_DIR)/logs/5_1_cones.log eco/eco_round.tcl

# Threshold swaps on the extracted parasitics, as in v1.0
STALL_SWAP_INPUTS = $(STALL_DIR)/5_1_cones.odb $(SDC_SOURCES) $(SETTINGS) $(POST_PLACE) flow/eco.tcl \
                    $(CLOCK_SLEW) $(KIT_CORNER_VIEWS) $(KIT_DIR)/rcx_patterns.rules

$(STALL_STAMPS)/5_3_eco.sum: $(STALL_DIR)/5_1_cones.odb FORCE
	+@$(STAGE_SUM) $(STALL_SWAP_INPUTS)

$(STALL_DIR)/5_3_eco.odb: $(STALL_STAMPS)/5_3_eco.sum
	/usr/bin/time -f "eco %e s, %M kB" -o $(STALL_DIR)/logs/5_3_eco.time \
	  env ECO_INPUT=$(STALL_DIR)/5_1_cones.odb ECO_OUTPUT=$@ \
	  $(STALL_RUN) -log $(STALL_DIR)/logs/5_3_eco.log flow/eco.tcl
	env ECO_INPUT=$(STALL_DIR)/5_1_cones.odb ECO_OUTPUT=$@ ECO_STEP=apply \
	  $(STALL_RUN) -log $(STALL_DIR)/logs/5_3_eco_apply.log flow/eco.tcl

# Fill, final views, GDS and picture, as in v1.0
STALL_FINISH_INPUTS = $(STALL_DIR)/5_3_eco.odb $(SDC_SOURCES) $(SETTINGS) $(POST_PLACE) flow/finish.tcl \
                      $(CLOCK_SLEW) scripts/stream_gds.py scripts/layout_picture.py $(KIT_CORNER_VIEWS) \
                      $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/KLayout/asap7.lyt \
                      $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STALL_STAMPS)/6_final.sum: $(STALL_DIR)/5_3_eco.odb FORCE
	+@$(STAGE_SUM) $(STALL_FINISH_INPUTS)

$(STALL_FINAL) &: $(STALL_STAMPS)/6_final.sum
	/usr/bin/time -f "finish %e s, %M kB" -o $(STALL_DIR)/logs/6_finish.time \
	  env FINISH_INPUT=$(STALL_DIR)/5_3_eco.odb FINISH_OUTPUT=$(STALL_DIR)/6_final \
	  $(STALL_RUN) -log $(STALL_DIR)/logs/6_finish.log flow/finish.tcl

# ============================================================================
# Sign-off of the ECO level
# ============================================================================

STALL_TOML     := signoff/shikoku_idu_stall.toml
STALL_DB       := $(STALL_DIR)/6_final.odb
STALL_CHAINS   := $(STALL_DIR)/scan_chains.txt
STALL_VIEWS    := $(STALL_DIR)/views
# RTL files that the patches change, run in place of the frozen ones
STALL_CHANGED  = $(shell cd $(STALL_SRC) 2> /dev/null && for file in rtl/*.sv; do \
                   cmp -s $$file ../../../$$file || echo $(STALL_SRC)/$$file; done)

.PHONY: signoff-stall-eco stall-frozen-except stall-power-sources stall-own-checks
.PHONY: stall-check-floorplan stall-check-floorplan-selftest stall-check-scan stall-check-scan-selftest
.PHONY: stall-check-xprop stall-check-shares stall-check-fill stall-clock-report stall-check-views
.PHONY: stall-check-views-selftest stall-check-lef stall-check-lef-selftest

# The removed start cells of the [frozen] exceptions, written from the
# round's cell list
stall-frozen-except: $(STALL_DIR)/5_1_cones.odb
	$(PYTHON_EXE) eco/stall_counters/frozen_except.py --cells $(STALL_DIR)/reports/eco_cone_cells.txt \
	  --toml $(STALL_TOML) --start $(STALL_START)

stall-power-sources: $(BUILD_DIR)/2_floorplan.odb
	POWER_DB=$(BUILD_DIR)/2_floorplan.odb POWER_TOML=$(STALL_TOML) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

signoff-stall-eco: $(STALL_DIR)/6_final.gds
	$(MAKE) stall-power-sources
	$(MAKE) macro-power-views
	$(PYTHON_EXE) eco/stall_counters/frozen_except.py --check --cells $(STALL_DIR)/reports/eco_cone_cells.txt \
	  --toml $(STALL_TOML) --start $(STALL_START)
	$(MAKE) -j 4 views VIEWS_DB=$(STALL_DB) VIEWS_DIR=$(STALL_VIEWS)
	status=0; \
	$(MAKE) -k stall-own-checks > $(STALL_DIR)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run $(STALL_TOML) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	grep -E "PASS|FAIL|Error" $(STALL_DIR)/logs/own_checks.log; \
	exit $$status

# ============================================================================
# Own checks on the ECO's final database
# ============================================================================

stall-own-checks: stall-check-floorplan stall-check-floorplan-selftest stall-check-scan \
                  stall-check-scan-selftest stall-check-xprop check-xprop-selftest stall-check-shares \
                  stall-check-fill check-fill-selftest stall-clock-report stall-check-views \
                  stall-check-views-selftest stall-check-queue-range stall-check-queue-range-selftest \
                  stall-check-lef stall-check-lef-selftest stall-check-placement stall-check-placement-selftest \
                  stall-recheck-selftest

stall-check-floorplan:
	FLOORPLAN_DB=$(STALL_DB) SCAN_CHAINS=$(STALL_CHAINS) BUILD_DIR=$(STALL_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

stall-check-floorplan-selftest:
	FLOORPLAN_DB=$(STALL_DB) SCAN_CHAINS=$(STALL_CHAINS) SELFTEST_DIR=$(STALL_DIR)/check_selftest \
	  bash scripts/check_floorplan_selftest.sh

stall-check-scan:
	$(PYTHON_EXE) scripts/scan_shift_sim.py $(STALL_DB) --chains $(STALL_CHAINS) --work $(STALL_DIR)/scan_shift

stall-check-scan-selftest:
	CUT_IN=$(STALL_DB) CUT_CHAINS=$(STALL_CHAINS) CUT_OUT=$(STALL_DIR)/scan_cut.v \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/cut_scan_chain.tcl
	! $(PYTHON_EXE) scripts/scan_shift_sim.py $(STALL_DIR)/scan_cut.v --chains $(STALL_CHAINS) \
	  --work $(STALL_DIR)/scan_cut

stall-check-xprop: $(STALL_APPLIED)
	bash scripts/xprop_check.sh $(foreach file,$(STALL_CHANGED),--replace $(file)) --work $(STALL_DIR)/xprop

stall-check-shares:
	SHARES_DB=$(STALL_DB) $(OPENROAD) -no_init -no_splash -exit scripts/cell_shares.tcl

stall-check-fill:
	$(MAKE) check-fill DB=$(STALL_DB) FILL_SPEF=$(STALL_DIR)/6_final.spef BUILD_DIR=$(STALL_DIR)

stall-clock-report:
	$(MAKE) clock-report CLOCK_DB=$(STALL_DB) BUILD_DIR=$(STALL_DIR)

stall-check-views:
	$(MAKE) check-views VIEWS_DB=$(STALL_DB) VIEWS_DIR=$(STALL_VIEWS)

stall-check-views-selftest:
	$(MAKE) check-views-selftest VIEWS_DB=$(STALL_DB) VIEWS_DIR=$(STALL_VIEWS) \
	  VIEWS_SELFTEST=/tmp/shikoku_idu_stall_views_selftest

# Layout picture of the ECO level with the round's new cells ringed
stall-picture: $(STALL_DIR)/6_final.odb
	$(PYTHON_EXE) eco/eco_picture.py $(STALL_DIR)/6_final.odb $(STALL_DIR)/reports/eco_cells.txt \
	  $(STALL_DIR)/6_final_eco_cells.png

# The ECO's LEF keeps release 1.0's outline and pins
STALL_FROZEN_LEF := $(BUILD_DIR)/views/lef/shikoku_idu.lef
STALL_ECO_LEF    := $(STALL_VIEWS)/lef/shikoku_idu.lef

stall-check-lef:
	$(PYTHON_EXE) eco/stall_counters/lef_compare.py $(STALL_FROZEN_LEF) $(STALL_ECO_LEF)

# One pin shape moved by a grid step must fail the comparison
stall-check-lef-selftest:
	$(PYTHON_EXE) eco/stall_counters/lef_compare.py $(STALL_FROZEN_LEF) $(STALL_ECO_LEF) \
	  --damage $(STALL_DIR)/lef_damaged.lef
	! $(PYTHON_EXE) eco/stall_counters/lef_compare.py $(STALL_FROZEN_LEF) $(STALL_DIR)/lef_damaged.lef
	@echo "SELFTEST PASS the LEF comparison failed on a moved pin shape"

# The new cells' placement on the final database, by the round's report
# and limit (reports/eco_placement.txt at the round); the self-test moves
# every new cell onto one point and requires the report to fail
.PHONY: stall-check-placement stall-check-placement-selftest
stall-check-placement:
	PLACE_DB=$(STALL_DB) PLACE_CELLS=$(STALL_DIR)/reports/eco_cone_cells.txt \
	  PLACE_REPORT=$(STALL_DIR)/reports/final_placement.txt PLACE_LIMIT=$(STALL_DENSITY_LIMIT) \
	  $(OPENROAD) -no_init -no_splash -exit eco/placement_report_run.tcl

stall-check-placement-selftest:
	! PLACE_DB=$(STALL_DB) PLACE_CELLS=$(STALL_DIR)/reports/eco_cone_cells.txt PLACE_PLANT_CLUSTER=1 \
	  PLACE_REPORT=$(STALL_DIR)/reports/final_placement_selftest.txt PLACE_LIMIT=$(STALL_DENSITY_LIMIT) \
	  $(OPENROAD) -no_init -no_splash -exit eco/placement_report_run.tcl
	@echo "SELFTEST PASS the placement report failed on the new cells moved onto one point"

# The round's fresh check of router markers (ECO_RECHECK=1, eco/marker_recheck.tcl)
# must see a planted fault: one new cell moved a site onto its neighbour in
# a 12 um box round it, against the same box unchanged
STALL_RECHECK_DIR := $(STALL_DIR)/recheck_selftest
.PHONY: stall-recheck-selftest
stall-recheck-selftest:
	rm -rf $(STALL_RECHECK_DIR) && mkdir -p $(STALL_RECHECK_DIR)
	awk '$$1 == "new" && $$3 !~ /^(SDF|DFF|BUF)/ { printf "%.3f %.3f %.3f %.3f\n", $$4 - 6, $$5 - 6, $$4 + 6, $$5 + 6; print $$2 > "$(STALL_RECHECK_DIR)/plant_cell.txt"; exit }' \
	  $(STALL_DIR)/reports/eco_cells.txt > $(STALL_RECHECK_DIR)/boxes.txt
	test -s $(STALL_RECHECK_DIR)/plant_cell.txt
	for mode in clean plant; do \
	  plant=""; [ $$mode = plant ] && plant=$$(cat $(STALL_RECHECK_DIR)/plant_cell.txt); \
	  BUILD_DIR=$(STALL_RECHECK_DIR) RECHECK_DB=$(STALL_DIR)/5_1_cones.odb RECHECK_BOXES=$(STALL_RECHECK_DIR)/boxes.txt \
	    RECHECK_OUT=$(STALL_RECHECK_DIR)/$$mode.txt RECHECK_PLANT="$$plant" \
	    $(OPENROAD) -no_init -no_splash -exit -threads 4 eco/marker_recheck.tcl || exit 1; \
	done
	sort $(STALL_RECHECK_DIR)/clean.txt > $(STALL_RECHECK_DIR)/clean.sorted
	sort $(STALL_RECHECK_DIR)/plant.txt > $(STALL_RECHECK_DIR)/plant.sorted
	test -n "$$(comm -13 $(STALL_RECHECK_DIR)/clean.sorted $(STALL_RECHECK_DIR)/plant.sorted)"
	@echo "SELFTEST PASS the fresh marker check found new markers round the moved cell $$(cat $(STALL_RECHECK_DIR)/plant_cell.txt)"

# Worst setup path at SS into the stall counters on the final database:
# levels, cell and wire delay (a report, not a check)
.PHONY: stall-counter-path
stall-counter-path:
	BUILD_DIR=$(STALL_DIR) PATH_DB=$(STALL_DB) PATH_SPEF=$(STALL_DIR)/6_final.spef \
	  PATH_TO='u_regport.u_core.stall_counter*/D' PATH_REPORT=$(STALL_DIR)/reports/counter_path.txt \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) eco/path_breakdown.tcl
