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
