# ===========================================================================
# test_bench_table.py
# Testbench table against the model as it stands
# ===========================================================================

from pathlib import Path

import bench_table

TABLE = Path(__file__).resolve().parents[2] / "tb" / "model_table.svh"


def test_table_matches_the_model():
    assert TABLE.read_text() == bench_table.table(), "run make model-table and commit tb/model_table.svh"
