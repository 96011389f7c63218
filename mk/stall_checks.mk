# ----------------------------------------------------------------------------
# stall_checks.mk   Release 1.1 checks on the patched sources
# ----------------------------------------------------------------------------

# Included by the Makefile after its variables

STALL_PATCHES        ?= eco/stall_counters/rtl.patch eco/stall_counters/tb.patch
# Its own copy, since the ECO level reads build/shikoku_idu_stall/src while
# these checks run beside its sign-off
STALL_CHECK_SRC      := build/tb_work/stall_src
STALL_LATENCY_LIMIT  ?= 10
STALL_RANGE_DIR      ?= build/tb_work/stall_queue_range
STALL_RANGE_SELFTEST ?= build/tb_work/stall_queue_range_selftest

.PHONY: stall-check-queue-range stall-check-queue-range-selftest

# ============================================================================
# Patched copy
# ============================================================================

# rtl/, tb/ and model/ stay frozen in place. Each check copies them afresh
# and applies the patches in order, and a patch that is missing or does not
# apply stops the check.
define stall_copy
	rm -rf $(STALL_CHECK_SRC)
	mkdir -p $(STALL_CHECK_SRC)
	cp -r rtl tb model $(STALL_CHECK_SRC)/
	@for patch in $(STALL_PATCHES); do \
	  if [ ! -f $$patch ]; then echo "missing $$patch"; exit 1; fi; \
	  patch -d $(STALL_CHECK_SRC) -p1 --batch --forward --silent < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	  echo "applied $$patch"; \
	done
endef

# ============================================================================
# Check
# ============================================================================

# Stream cycles and acceptance-to-issue latency at every accepted queue size
stall-check-queue-range:
	$(stall_copy)
	$(QUEUE_RANGE_RUN) --root $(STALL_CHECK_SRC) --sizes "$(QUEUE_RANGE_SIZES)" --limit $(QUEUE_RANGE_LIMIT) \
	  --latency $(STALL_LATENCY_LIMIT) --work $(STALL_RANGE_DIR)

# ============================================================================
# Self-test
# ============================================================================

# Limits below the figures at 12 entries must fail both the stream and the
# latency item
stall-check-queue-range-selftest:
	$(stall_copy)
	rm -rf $(STALL_RANGE_SELFTEST)
	@mkdir -p $(STALL_RANGE_SELFTEST)
	@log=$(STALL_RANGE_SELFTEST)/limits_below_figures.log; \
	if $(QUEUE_RANGE_RUN) --root $(STALL_CHECK_SRC) --sizes 12 --limit 500 --latency 7 \
	     --work $(STALL_RANGE_SELFTEST)/limits_below_figures > $$log 2>&1; then \
	  echo "SELFTEST FAIL the check passed with limits of 500 and 7 cycles (see $$log)"; exit 1; \
	fi; \
	status=0; \
	for name in entries latency; do \
	  if grep -Eq "^FAIL +$$name 12 +.*over the limit" $$log; then \
	    echo "SELFTEST PASS $$(grep -E "^FAIL +$$name 12" $$log)"; \
	  else \
	    echo "SELFTEST FAIL no '$$name 12' item over its limit (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Planted faults
# ============================================================================

STALL_FAULTS_ROWS ?= tests/cases/stall_faults/rows.txt
STALL_FAULTS_DIR  ?= build/stall_faults
STALL_FAULTS_JOBS ?= 2

.PHONY: stall-check-faults

# Each fault patch goes on the patched copy, and one of its runs must fail
stall-check-faults:
	$(stall_copy)
	bash scripts/review_faults.sh --root $(STALL_CHECK_SRC) --rows $(STALL_FAULTS_ROWS) \
	  --work $(STALL_FAULTS_DIR) --jobs $(STALL_FAULTS_JOBS)
