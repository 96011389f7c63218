# ----------------------------------------------------------------------------
# Makefile   Implementation flow of the dispatch unit
# ----------------------------------------------------------------------------

DESIGN        := shikoku_idu
BUILD_DIR     := build/$(DESIGN)
THREADS       ?= 8
QUEUE_ENTRIES ?=
YOSYS         ?= yosys
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3

export BUILD_DIR THREADS QUEUE_ENTRIES

RTL           := $(wildcard rtl/*.sv)
SDC           := $(wildcard constraints/*.sdc)
SETTINGS      := flow/settings.tcl flow/common.tcl

OPENROAD_RUN   = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth floorplan place cts route finish ci-flow clean

# ============================================================================
# Stages
# ============================================================================

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/1_synth.v: $(RTL) flow/synth.tcl flow/settings.tcl
	@mkdir -p $(BUILD_DIR)/logs
	/usr/bin/time -f "synth %e s, %M kB" -o $(BUILD_DIR)/logs/1_synth.time \
	  $(YOSYS) -q -l $(BUILD_DIR)/logs/1_synth.log -c flow/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(SDC) $(SETTINGS) flow/floorplan.tcl \
                              flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_replace.tcl
	/usr/bin/time -f "floorplan %e s, %M kB" -o $(BUILD_DIR)/logs/2_floorplan.time \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl \
                          scripts/layout_picture.py
	/usr/bin/time -f "place %e s, %M kB" -o $(BUILD_DIR)/logs/3_place.time \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/logs/3_place.log flow/place.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_place.png

cts route finish:
	@echo "$@: not built yet"
	@exit 1

# ============================================================================
# Continuous integration: synthesis through placement with every check
# ============================================================================

ci-flow: place
	@cat $(BUILD_DIR)/logs/*.time

clean:
	rm -rf $(BUILD_DIR)
