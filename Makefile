# ----------------------------------------------------------------------------
# Makefile   Implementation flow of the dispatch unit
# ----------------------------------------------------------------------------

DESIGN        := shikoku_idu
BUILD_DIR     := build/$(DESIGN)
THREADS       ?= 8
YOSYS         ?= yosys
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3

export BUILD_DIR THREADS

# The queue size is set in the package alone, so that synthesis and the
# bench always build the same size
ifneq ($(origin QUEUE_ENTRIES),undefined)
  $(error QUEUE_ENTRIES is not taken from make: the queue size is QUEUE_ENTRIES_DEFAULT in rtl/idu_pkg.sv)
endif

RTL           := $(wildcard rtl/*.sv)
SDC           := $(wildcard constraints/*.sdc)
SETTINGS      := flow/settings.tcl flow/common.tcl
POST_PLACE    := flow/post_place.tcl
CLOCK_SLEW    := scripts/clock_slew.tcl

OPENROAD_RUN   = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# ============================================================================
# Stage sums
# ============================================================================

# Each stage depends on a sum file of its inputs' checksums. The sum rule
# always runs and rewrites the file only when a checksum differs, so file
# dates outside the build folder never start a stage. Its line carries '+'
# because make -n must still run it to know which stages would follow.
STAMP_DIR      := $(BUILD_DIR)/stamps
SYNTH_OUTPUTS  := $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/sync_first_stages.txt
FINAL_OUTPUTS  := $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef

DRY_RUN         = $(findstring n,$(firstword -$(MAKEFLAGS)))
STAGE_SUM       = $(PYTHON_EXE) scripts/stage_sum.py $(if $(DRY_RUN),--dry-run --built "$(filter-out FORCE,$^)") $@

# common.sdc sources the sign-off command's clock arrival helpers
SDC_SOURCES    := $(SDC) /opt/signoff/sdc.tcl

KIT_DIR        := $(FLOW_HOME)/platforms/asap7
KIT_LEFS       := $(addprefix $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                    fakeregfile_64x64.lef fakeram_256x64.lef fakeregfile_32x46.lef)

# Liberty of one kit corner, as corner_libs in flow/settings.tcl names them
kit_libs        = $(foreach vt,LVT RVT SLVT,\
                    $(foreach group,AO OA SIMPLE,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
                    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

KIT_VIEWS       = $(KIT_LEFS) $(call kit_libs,SS) $(MACRO_LIBS) \
                  $(KIT_DIR)/liberty_suppressions.tcl $(KIT_DIR)/setRC.tcl
KIT_CORNER_VIEWS = $(KIT_VIEWS) $(call kit_libs,FF)

.PHONY: synth floorplan place cts route eco finish ci-flow ci clean clock-report signoff power-sources
.PHONY: macro-power-views pin-tables
.PHONY: check-floorplan check-floorplan-selftest check-scan check-scan-selftest
.PHONY: check-xprop check-xprop-selftest check-shares check-fill check-fill-selftest own-checks

# ============================================================================
# Stages
# ============================================================================

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

SYNTH_INPUTS     = $(RTL) flow/synth.tcl flow/settings.tcl $(call kit_libs,SS) $(MACRO_LIBS)

$(STAMP_DIR)/1_synth.sum: FORCE
	+@$(STAGE_SUM) $(SYNTH_INPUTS)

$(SYNTH_OUTPUTS) &: $(STAMP_DIR)/1_synth.sum
	@mkdir -p $(BUILD_DIR)/logs
	/usr/bin/time -f "synth %e s, %M kB" -o $(BUILD_DIR)/logs/1_synth.time \
	  $(YOSYS) -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/synth.tcl

FLOORPLAN_INPUTS = $(SYNTH_OUTPUTS) $(SDC_SOURCES) $(SETTINGS) flow/floorplan.tcl flow/macros.tcl \
                   flow/pins.tcl flow/pdn.tcl flow/scan_replace.tcl $(KIT_VIEWS) \
                   $(KIT_DIR)/openRoad/make_tracks.tcl

$(STAMP_DIR)/2_floorplan.sum: $(SYNTH_OUTPUTS) FORCE
	+@$(STAGE_SUM) $(FLOORPLAN_INPUTS)

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.sum
	/usr/bin/time -f "floorplan %e s, %M kB" -o $(BUILD_DIR)/logs/2_floorplan.time \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/2_floorplan.log flow/floorplan.tcl

PLACE_INPUTS     = $(BUILD_DIR)/2_floorplan.odb $(SDC_SOURCES) $(SETTINGS) flow/place.tcl \
                   flow/scan_stitch.tcl scripts/layout_picture.py $(KIT_VIEWS)

$(STAMP_DIR)/3_place.sum: $(BUILD_DIR)/2_floorplan.odb FORCE
	+@$(STAGE_SUM) $(PLACE_INPUTS)

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/3_place.sum
	/usr/bin/time -f "place %e s, %M kB" -o $(BUILD_DIR)/logs/3_place.time \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/3_place.log flow/place.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.png

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
finish: $(BUILD_DIR)/6_final.gds

CTS_INPUTS       = $(BUILD_DIR)/3_place.odb $(SDC_SOURCES) $(SETTINGS) $(POST_PLACE) flow/cts.tcl $(CLOCK_SLEW) \
                   $(KIT_CORNER_VIEWS) CTS_REPAIR_PASSES=$(CTS_REPAIR_PASSES) CTS_REPAIR_TNS=$(CTS_REPAIR_TNS)

$(STAMP_DIR)/4_cts.sum: $(BUILD_DIR)/3_place.odb FORCE
	+@$(STAGE_SUM) $(CTS_INPUTS)

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/4_cts.sum
	/usr/bin/time -f "cts %e s, %M kB" -o $(BUILD_DIR)/logs/4_cts.time \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/4_cts.log flow/cts.tcl

GRT_INPUTS       = $(BUILD_DIR)/4_cts.odb $(SDC_SOURCES) $(SETTINGS) $(POST_PLACE) flow/route.tcl \
                   $(KIT_CORNER_VIEWS) GRT_REPAIR_PASSES=$(GRT_REPAIR_PASSES) GRT_REPAIR_TNS=$(GRT_REPAIR_TNS) \
                   GRT_REPAIR_ROUNDS=$(GRT_REPAIR_ROUNDS) GRT_CONGESTION_ROUNDS=$(GRT_CONGESTION_ROUNDS)

$(STAMP_DIR)/5_1_grt.sum: $(BUILD_DIR)/4_cts.odb FORCE
	+@$(STAGE_SUM) $(GRT_INPUTS)

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/5_1_grt.sum
	ROUTE_STEP=global /usr/bin/time -f "grt %e s, %M kB" -o $(BUILD_DIR)/logs/5_1_grt.time \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_1_grt.log flow/route.tcl

ROUTE_INPUTS     = $(BUILD_DIR)/5_1_grt.odb $(SDC_SOURCES) $(SETTINGS) $(POST_PLACE) flow/route.tcl $(CLOCK_SLEW) \
                   $(KIT_CORNER_VIEWS) $(KIT_DIR)/rcx_patterns.rules DROUTE_END_ITER=$(DROUTE_END_ITER)

$(STAMP_DIR)/5_route.sum: $(BUILD_DIR)/5_1_grt.odb FORCE
	+@$(STAGE_SUM) $(ROUTE_INPUTS)

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/5_route.sum
	ROUTE_STEP=detail /usr/bin/time -f "route %e s, %M kB" -o $(BUILD_DIR)/logs/5_2_route.time \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_2_route.log flow/route.tcl

# Threshold swaps on the routed wires: the list, then the routed database
# with the list applied
ECO_INPUTS       = $(BUILD_DIR)/5_route.odb $(SDC_SOURCES) $(SETTINGS) $(POST_PLACE) flow/eco.tcl $(CLOCK_SLEW) \
                   $(KIT_CORNER_VIEWS) $(KIT_DIR)/rcx_patterns.rules ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
                   ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) ECO_PATH_COUNT=$(ECO_PATH_COUNT) \
                   ECO_PARASITICS=$(ECO_PARASITICS)

$(STAMP_DIR)/5_3_eco.sum: $(BUILD_DIR)/5_route.odb FORCE
	+@$(STAGE_SUM) $(ECO_INPUTS)

$(BUILD_DIR)/5_3_eco.odb: $(STAMP_DIR)/5_3_eco.sum
	/usr/bin/time -f "eco %e s, %M kB" -o $(BUILD_DIR)/logs/5_3_eco.time \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_3_eco.log flow/eco.tcl
	ECO_STEP=apply $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/5_3_eco_apply.log flow/eco.tcl

FINISH_INPUTS    = $(BUILD_DIR)/5_3_eco.odb $(SDC_SOURCES) $(SETTINGS) $(POST_PLACE) flow/finish.tcl $(CLOCK_SLEW) \
                   scripts/stream_gds.py scripts/layout_picture.py $(KIT_CORNER_VIEWS) \
                   $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/KLayout/asap7.lyt \
                   $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMP_DIR)/6_final.sum: $(BUILD_DIR)/5_3_eco.odb FORCE
	+@$(STAGE_SUM) $(FINISH_INPUTS)

$(FINAL_OUTPUTS) &: $(STAMP_DIR)/6_final.sum
	/usr/bin/time -f "finish %e s, %M kB" -o $(BUILD_DIR)/logs/6_finish.time \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/6_finish.log flow/finish.tcl

.PHONY: FORCE
FORCE:

# Feed points of the drop analysis, written into the sign-off configuration
# from the floorplan's M9 straps
power-sources: $(BUILD_DIR)/2_floorplan.odb
	POWER_DB=$(BUILD_DIR)/2_floorplan.odb POWER_TOML=signoff/$(DESIGN).toml \
	  $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

# Macro Liberty copies without power for the sign-off power and drop, whose
# macro power comes from the requirements' figures in power.macro_mw
MACRO_LIBS := $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeregfile_32x46,\
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

macro-power-views:
	$(PYTHON_EXE) scripts/macro_power_views.py $(BUILD_DIR)/lib/macros $(MACRO_LIBS)

# Fill-bus and engine pin tables of the integration notes, from the final
# database
pin-tables:
	PIN_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) -no_init -no_splash -exit scripts/pin_tables.tcl

# Skew and insertion at every flop and macro clock pin, on the final database
# unless CLOCK_DB names another
clock-report:
	CLOCK_DB=$(CLOCK_DB) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
	  CLOCK_CORNERS="$(CLOCK_CORNERS)" $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/clock_report.tcl

# ============================================================================
# Continuous integration: synthesis through placement with every check
# ============================================================================

ci-flow: place
	@cat $(BUILD_DIR)/logs/*.time

ci:
	bash scripts/ci.sh

# ============================================================================
# Sign-off: the command on the final database, then every own check on it,
# for release 1.0 and then for the release 1.1 ECO on its database
# (mk/stall_eco.mk). SIGNOFF_ARGS=--record renews runs/signoff.csv.
# ============================================================================

signoff: $(BUILD_DIR)/6_final.gds
	$(MAKE) power-sources
	$(MAKE) macro-power-views
	$(MAKE) -j 4 views
	status=0; \
	$(MAKE) -k own-checks DB=$(BUILD_DIR)/6_final.odb CLOCK_DB=$(BUILD_DIR)/6_final.odb \
	  > $(BUILD_DIR)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	grep -E "PASS|FAIL|Error" $(BUILD_DIR)/logs/own_checks.log; \
	$(MAKE) signoff-stall-eco || status=1; \
	exit $$status

# Every own check, on DB (the placed database unless given)
own-checks: check-floorplan check-floorplan-selftest check-scan check-scan-selftest \
            check-xprop check-xprop-selftest check-shares check-fill check-fill-selftest clock-report \
            check-views check-views-selftest check-queue-range check-queue-range-selftest

# ============================================================================
# Own checks, on the placed database until the final one exists
# ============================================================================

DB ?= $(BUILD_DIR)/3_place.odb

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-selftest: $(BUILD_DIR)/3_place.odb
	bash scripts/check_floorplan_selftest.sh

check-scan:
	$(PYTHON_EXE) scripts/scan_shift_sim.py $(DB) --chains $(BUILD_DIR)/scan_chains.txt --work $(BUILD_DIR)/scan_shift

# A chain cut in one place must fail the shift simulation
check-scan-selftest:
	CUT_IN=$(DB) CUT_CHAINS=$(BUILD_DIR)/scan_chains.txt CUT_OUT=$(BUILD_DIR)/scan_cut.v \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/cut_scan_chain.tcl
	! $(PYTHON_EXE) scripts/scan_shift_sim.py $(BUILD_DIR)/scan_cut.v --chains $(BUILD_DIR)/scan_chains.txt \
	  --work $(BUILD_DIR)/scan_cut

check-xprop:
	bash scripts/xprop_check.sh --work $(BUILD_DIR)/xprop

# A run that never applies core_rst_n must fail the four-state check
check-xprop-selftest:
	! bash scripts/xprop_check.sh --work $(BUILD_DIR)/xprop_bad --args tests/cases/xprop_core_reset_unapplied.args

check-shares:
	SHARES_DB=$(DB) $(OPENROAD) -no_init -no_splash -exit scripts/cell_shares.tcl

# Extracted parasitics when the final database is checked
FILL_SPEF ?= $(if $(filter %6_final.odb,$(DB)),$(BUILD_DIR)/6_final.spef)

check-fill:
	FILL_DB=$(DB) FILL_SPEF=$(FILL_SPEF) FILL_CORNER=SS $(OPENROAD) -no_init -no_splash -exit scripts/fill_bus_check.tcl
	FILL_DB=$(DB) FILL_SPEF=$(FILL_SPEF) FILL_CORNER=FF $(OPENROAD) -no_init -no_splash -exit scripts/fill_bus_check.tcl

# A hold margin beyond the fill bus's slack must fail its hold item
check-fill-selftest:
	FILL_DB=$(DB) FILL_SPEF=$(FILL_SPEF) FILL_CORNER=FF FILL_HOLD_MARGIN_PS=1000 \
	  $(OPENROAD) -no_init -no_splash -exit scripts/fill_bus_check.tcl > $(BUILD_DIR)/logs/fill_selftest.log 2>&1; \
	  status=$$?; grep -E "^FAIL|FILL BUS" $(BUILD_DIR)/logs/fill_selftest.log; \
	  test $$status -ne 0 && grep -q "^FAIL  fill_in_to_west_hold" $(BUILD_DIR)/logs/fill_selftest.log \
	  && echo "SELFTEST PASS fill-bus hold check failed as it should"

clean:
	rm -rf $(BUILD_DIR)

# Hand-off views and other rule sets
-include mk/*.mk
