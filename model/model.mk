# ===========================================================================
# model.mk
# Reference model test target
# ===========================================================================

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model-test
model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(MODEL_DIR)/tests

# The timing tests must fail on a model that frees entries and blocks only
# once their beats have left
MODEL_NEGATIVE := build/model_negative

.PHONY: model-negative
model-negative:
	@rm -rf $(MODEL_NEGATIVE) && mkdir -p $(MODEL_NEGATIVE)
	@cp -r $(MODEL_DIR) $(MODEL_NEGATIVE)/
	@patch -s -d $(MODEL_NEGATIVE) -p1 < tests/cases/model_free_after_beats.patch
	@if PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider -rf \
	    $(MODEL_NEGATIVE)/model/tests/test_free_timing.py > $(MODEL_NEGATIVE)/pytest.log 2>&1; \
	    then echo "model-negative: the timing tests passed late frees"; exit 1; fi
	@grep '^FAILED' $(MODEL_NEGATIVE)/pytest.log
	@test "$$(grep -c '^FAILED' $(MODEL_NEGATIVE)/pytest.log)" -eq 4 \
	    || { echo "model-negative: not every timing test failed"; exit 1; }
	@echo "model-negative: every timing test fails on late frees"
