# ----------------------------------------------------------------------------
# queue_range.mk   Stream cycles over the accepted queue sizes
# ----------------------------------------------------------------------------

# Included by the Makefile after its variables

QUEUE_RANGE_SIZES    ?= 12 16 32
QUEUE_RANGE_LIMIT    ?= 520
QUEUE_RANGE_JOBS     ?= 3
QUEUE_RANGE_DIR      ?= build/tb_work/queue_range
QUEUE_RANGE_SELFTEST ?= build/tb_work/queue_range_selftest
QUEUE_SIZE_SELFTEST  ?= build/tb_work/queue_size_selftest

QUEUE_RANGE_RUN       = bash scripts/queue_range.sh --jobs $(QUEUE_RANGE_JOBS)

.PHONY: check-queue-range check-queue-range-selftest

# ============================================================================
# Check
# ============================================================================

check-queue-range:
	$(QUEUE_RANGE_RUN) --sizes "$(QUEUE_RANGE_SIZES)" --limit $(QUEUE_RANGE_LIMIT) --work $(QUEUE_RANGE_DIR)

# ============================================================================
# Self-test
# ============================================================================

# A limit below the stream figure at 12 entries, and each size that the
# queue rejects, must fail the check on that size. A rejected size must stop
# the bench build through the RTL's size check, then synthesis and the
# Icarus compile as well.
check-queue-range-selftest:
	rm -rf $(QUEUE_RANGE_SELFTEST)
	@mkdir -p $(QUEUE_RANGE_SELFTEST)
	@status=0; \
	for case in "limit_below_figure 12 500 over the limit" "size_below_range 11 520 build failed" \
	            "odd_size 13 520 build failed" "size_above_range 33 520 build failed" \
	            "even_size_above_range 34 520 build failed"; do \
	  set -- $$case; name=$$1; size=$$2; limit=$$3; shift 3; expect="$$*"; \
	  log=$(QUEUE_RANGE_SELFTEST)/$$name.log; \
	  if $(QUEUE_RANGE_RUN) --sizes $$size --limit $$limit --work $(QUEUE_RANGE_SELFTEST)/$$name > $$log 2>&1; then \
	    echo "SELFTEST FAIL $$name: the check passed at $$size entries, limit $$limit"; status=1; \
	  elif ! grep -q "^QUEUE RANGE FAIL" $$log || ! grep -Eq "^FAIL +entries $$size +.*$$expect" $$log; then \
	    echo "SELFTEST FAIL $$name: no FAIL line with '$$expect' for $$size entries (see $$log)"; status=1; \
	  elif [ "$$expect" = "build failed" ] && \
	       ! grep -q "Cannot find file containing module: 'queue_entries_must_be_even_within_12_to_32'" $$log; then \
	    echo "SELFTEST FAIL $$name: the build failed at $$size entries, but not on the size check (see $$log)"; status=1; \
	  else \
	    echo "SELFTEST PASS $$name: $$(grep -E "^FAIL +entries $$size" $$log)"; \
	  fi; \
	done; \
	bash scripts/queue_size_selftest.sh --work $(QUEUE_SIZE_SELFTEST) || status=1; \
	exit $$status
