# ===========================================================================
# test_bench_table.py
# Testbench table against the model as it stands
# ===========================================================================

from pathlib import Path

import pytest

import bench_table

BENCH = Path(__file__).resolve().parents[2] / "tb"


@pytest.mark.parametrize("classes", sorted(bench_table.TABLES))
def test_table_matches_the_model(classes):
    name = bench_table.TABLES[classes]
    assert (BENCH / name).read_text() == bench_table.table(classes), f"run make model-table and commit tb/{name}"
