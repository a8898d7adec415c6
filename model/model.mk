# ===========================================================================
# model.mk
# Reference model test target
# ===========================================================================

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model-test
model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(MODEL_DIR)/tests
