# ===========================================================================
# model.mk
# Reference model test target
# ===========================================================================

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model-test
model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(MODEL_DIR)/tests

# ---------------------------------------------------------------------------
# Testbench table
# ---------------------------------------------------------------------------
# The model run of the testbench compares the design with the table of its
# CLASSES, 3 for the 48-queue block and 4 for the 64-queue block
.PHONY: model-table
model-table:
	python3 $(MODEL_DIR)/bench_table.py --classes 3 --out tb/model_table.svh
	python3 $(MODEL_DIR)/bench_table.py --classes 4 --out tb/model_table_q64.svh

# Tables of the bench of the ingress hold, from the model's release 1.5, into
# TABLE_DIR. They equal the frozen bench's tables, and a model test says so.
.PHONY: model-table-hold
model-table-hold:
	@test -n "$(TABLE_DIR)" || { echo "model-table-hold: give TABLE_DIR, the folder of the tables"; exit 1; }
	@mkdir -p $(TABLE_DIR)
	python3 $(MODEL_DIR)/bench_table.py --release 1.5 --classes 3 --out $(TABLE_DIR)/model_table.svh
	python3 $(MODEL_DIR)/bench_table.py --release 1.5 --classes 4 --out $(TABLE_DIR)/model_table_q64.svh

# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------
# The timing tests and the table must fail on a model that frees entries and
# blocks only once their beats have left, and so must the bench's model run
# against a table from that model
MODEL_NEGATIVE      := build/model_negative
MODEL_RUN_NEGATIVE  := build/model_run_negative
MODEL_HOLD_NEGATIVE := build/model_hold_negative

.PHONY: model-negative model-tests-negative model-hold-negative
model-tests-negative:
	@rm -rf $(MODEL_NEGATIVE) && mkdir -p $(MODEL_NEGATIVE)/tb
	@cp -r $(MODEL_DIR) $(MODEL_NEGATIVE)/
	@cp tb/model_table.svh tb/model_table_q64.svh $(MODEL_NEGATIVE)/tb/
	@patch -s -d $(MODEL_NEGATIVE) -p1 < tests/cases/model_free_after_beats.patch
	@if PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider -rf \
	    $(MODEL_NEGATIVE)/model/tests/test_free_timing.py $(MODEL_NEGATIVE)/model/tests/test_bench_table.py \
	    > $(MODEL_NEGATIVE)/pytest.log 2>&1; then echo "model-tests-negative: the tests passed late frees"; exit 1; fi
	@grep '^FAILED' $(MODEL_NEGATIVE)/pytest.log
	@test "$$(grep -c '^FAILED' $(MODEL_NEGATIVE)/pytest.log)" -eq 6 \
	    || { echo "model-tests-negative: not every test failed"; exit 1; }
	@echo "model-tests-negative: the timing tests and the table fail on late frees"

# The hold tests must fail on a model whose core reset clears HOLD and on one
# whose hold acts an edge early
model-hold-negative:
	@rm -rf $(MODEL_HOLD_NEGATIVE) && mkdir -p $(MODEL_HOLD_NEGATIVE)
	@cp -r $(MODEL_DIR) $(MODEL_HOLD_NEGATIVE)/reset_clears_hold
	@cp -r $(MODEL_DIR) $(MODEL_HOLD_NEGATIVE)/hold_acts_early
	@sed -i 's/self.hold = int(self.ingress)/self.hold = 0/' $(MODEL_HOLD_NEGATIVE)/reset_clears_hold/registers.py
	@sed -i 's/return self.registers.hold if .*/return self.registers.hold/' \
	    $(MODEL_HOLD_NEGATIVE)/hold_acts_early/valance_sched_model.py
	@for mutant in reset_clears_hold hold_acts_early; do \
	    if PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider -rf -k "not table" \
	        $(MODEL_HOLD_NEGATIVE)/$$mutant/tests/test_ingress_hold.py > $(MODEL_HOLD_NEGATIVE)/$$mutant.log 2>&1; \
	        then echo "model-hold-negative: the hold tests passed $$mutant"; exit 1; fi; \
	    grep '^FAILED' $(MODEL_HOLD_NEGATIVE)/$$mutant.log | sed 's/ - .*//'; \
	done
	@grep -q 'test_core_reset_sets_the_hold' $(MODEL_HOLD_NEGATIVE)/reset_clears_hold.log
	@grep -q 'test_set_stops_acceptance_from_the_second_edge\[0-True\]' $(MODEL_HOLD_NEGATIVE)/hold_acts_early.log
	@echo "model-hold-negative: the hold tests fail on a reset that clears HOLD and on a hold an edge early"

model-negative: model-tests-negative model-hold-negative
	@rm -rf $(MODEL_RUN_NEGATIVE) && mkdir -p $(MODEL_RUN_NEGATIVE)
	@cp -r tb $(MODEL_RUN_NEGATIVE)/tb
	@cp design.json $(MODEL_RUN_NEGATIVE)/
	@ln -s $(abspath rtl) $(MODEL_RUN_NEGATIVE)/rtl
	@python3 $(MODEL_NEGATIVE)/model/bench_table.py --out $(MODEL_RUN_NEGATIVE)/tb/model_table.svh
	@if $(MODEL_RUN_NEGATIVE)/tb/run.sh model > $(MODEL_RUN_NEGATIVE)/run.log 2>&1; \
	    then echo "model-negative: the model run passed a table of late frees"; exit 1; fi
	@grep -q '^model .*FAIL' $(MODEL_RUN_NEGATIVE)/run.log \
	    || { echo "model-negative: the bench did not build or run"; cat $(MODEL_RUN_NEGATIVE)/run.log; exit 1; }
	@grep 'BENCH ERROR' $(MODEL_RUN_NEGATIVE)/build/tb/logs/model.log | head -4
	@grep -q 'entries\] .*PICKS while the framer is held is 5, expected 2' $(MODEL_RUN_NEGATIVE)/build/tb/logs/model.log
	@grep -q 'blocks\] .*PICKS while the framer is held is 499, expected 498' $(MODEL_RUN_NEGATIVE)/build/tb/logs/model.log
	@echo "model-negative: the model run fails against a table of late frees"
