# flow/pnr.sh's verdict on the committed seed, with a stand-in for nextpnr that copies hand-made seeds
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"

@pytest.fixture
def flow(pnr):
    # seeds 1, 3 and 4: core clock 4.1 % above its rate; seed 2: memory clock 2.3 % above it
    for seed in (1, 3, 4):
        shutil.copytree(CASES / "seed", pnr.cases / f"seed{seed}")
    shutil.copytree(CASES / "seed_thin", pnr.cases / "seed2")
    return lambda committed, margin=None: pnr("1 2 3 4", committed, margin)


def test_committed_seed_under_the_bar_fails(flow):
    code, output = flow(2, "5")
    assert code != 0, output
    assert "committed seed 2, margin bar 5 %" in output
    assert "seed 1: result: PASS (0 failures, 8 crossings, worst clock core +4.1%)" in output
    assert "seed 2: result: FAIL (2 failures, 8 crossings, worst clock memory +2.3%, margin bar 5%)" in output


def test_committed_seed_over_the_bar_passes(flow):
    code, output = flow(2, "2")
    assert code == 0, output
    assert "seed 2: result: PASS (0 failures, 8 crossings, worst clock memory +2.3%, margin bar 2%)" in output


def test_bar_applies_to_the_committed_seed_only(flow):
    code, output = flow(1, "5")
    assert code != 0, output
    assert "seed 1: result: FAIL (1 failures, 8 crossings, worst clock core +4.1%, margin bar 5%)" in output
    assert "seed 2: result: PASS (0 failures, 8 crossings, worst clock memory +2.3%)" in output


def test_without_a_bar_the_rates_decide(flow):
    code, output = flow(2)
    assert code == 0, output
    assert "margin bar" not in output


@pytest.mark.parametrize("target", ["fullsize", "release"])
def test_make_passes_the_default_bar(tmp_path, target):
    result = subprocess.run(["make", "-n", target, f"BUILD={tmp_path}"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "MARGIN=5 flow/pnr.sh" in result.stdout
