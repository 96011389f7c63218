# ----------------------------------------------------------------------------
# review_faults.mk   Review findings shown failing on planted faults
# ----------------------------------------------------------------------------

# Included by the Makefile after its variables

REVIEW_FAULTS_ROWS     ?= tests/cases/review_faults/rows.txt
REVIEW_FAULTS_DIR      ?= build/review_faults
REVIEW_FAULTS_SELFTEST ?= build/review_faults_selftest
REVIEW_FAULTS_JOBS     ?= 2

REVIEW_FAULTS_RUN       = bash scripts/review_faults.sh --jobs $(REVIEW_FAULTS_JOBS) --db $(BUILD_DIR)/3_place.odb

.PHONY: check-review-faults check-review-faults-selftest

# ============================================================================
# Check
# ============================================================================

# R10 and R11 damage the placed database, so placement comes first
check-review-faults: $(BUILD_DIR)/3_place.odb
	$(REVIEW_FAULTS_RUN) --rows $(REVIEW_FAULTS_ROWS) --work $(REVIEW_FAULTS_DIR)

# ============================================================================
# Self-test
# ============================================================================

# A patch without logic change must leave its row uncaught, and a patch that
# does not apply must fail its row
check-review-faults-selftest:
	rm -rf $(REVIEW_FAULTS_SELFTEST)
	@mkdir -p $(REVIEW_FAULTS_SELFTEST)
	@log=$(REVIEW_FAULTS_SELFTEST)/selftest.log; \
	if $(REVIEW_FAULTS_RUN) --rows tests/cases/review_faults/selftest/rows.txt \
	     --work $(REVIEW_FAULTS_SELFTEST) > $$log 2>&1; then \
	  echo "SELFTEST FAIL the check passed on its bad inputs (see $$log)"; exit 1; \
	fi; \
	status=0; \
	for expect in "S2: memorder passed on the fault" "R3: reversed.patch does not apply"; do \
	  if grep -q "^FAIL $$expect" $$log; then \
	    echo "SELFTEST PASS row failed as it should: $$(grep "^FAIL $$expect" $$log | cut -c6-)"; \
	  else \
	    echo "SELFTEST FAIL no line 'FAIL $$expect' (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
