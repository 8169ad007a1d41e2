# The release gate of flow/pnr.sh: the committed seed and at least one of three others must pass
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"
HOLD = "Warning: Hold/min time violation for video.meta_TRELLIS_FF_Q.M: -0.12 ns\n"


@pytest.fixture
def run(pnr):
    # seed 1: core 4.1 % over its rate; seed 2: memory 2.3 % over; seeds 3 to 5: seed 1 with a hold violation
    shutil.copytree(CASES / "seed", pnr.cases / "seed1")
    shutil.copytree(CASES / "seed_thin", pnr.cases / "seed2")
    for seed in (3, 4, 5):
        shutil.copytree(CASES / "seed", pnr.cases / f"seed{seed}")
        log = pnr.cases / f"seed{seed}" / "nextpnr.log"
        log.write_text(log.read_text() + HOLD)
    return pnr


def gate(out, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_seeds.py"), str(out), *arguments],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_committed_seed_alone_fails(run):
    code, output = run("1 3 4 5", 1, "2")
    assert code != 0, output
    assert "seed 1: result: PASS (0 failures, 8 crossings, worst clock core +4.1%, margin bar 2%)" in output
    assert "seed 3: result: FAIL (1 failures, 8 crossings, worst clock core +4.1%)" in output
    assert "FAIL no other seed passes" in output
    assert "gate: FAIL (committed seed 1, 0 of 3 other seeds pass)" in output


def test_committed_seed_and_one_other_pass(run):
    code, output = run("1 2 3 4", 1, "2")
    assert code == 0, output
    assert "seed 2: result: PASS (0 failures, 8 crossings, worst clock memory +2.3%)" in output
    assert "seed 3: result: FAIL" in output
    assert "gate: PASS (committed seed 1, 1 of 3 other seeds pass: 2)" in output
    assert output.rstrip().endswith("placement in " + str(run.out / "placement.png"))


def test_other_seed_passing_does_not_cover_the_committed_seed(run):
    code, output = run("3 1 2 4", 3, "2")
    assert code != 0, output
    assert "FAIL committed seed 3 fails its check" in output
    assert "gate: FAIL (committed seed 3, 2 of 3 other seeds pass: 1, 2)" in output


def test_one_seed_is_not_enough(run):
    code, output = run("1", 1, "2")
    assert code != 0, output
    assert "seed 1: result: PASS" in output
    assert "FAIL 0 other seeds were run, the gate needs at least three" in output


def test_three_seeds_are_not_enough(run):
    code, output = run("1 2 3", 1, "2")
    assert code != 0, output
    assert "FAIL 2 other seeds were run, the gate needs at least three" in output
    assert "gate: FAIL (committed seed 1, 1 of 2 other seeds pass: 2)" in output


def test_missing_check(run):
    code, output = run("1 2 3 4", 1, "2")
    assert code == 0, output
    (run.out / "seed3" / "check.txt").unlink()
    code, output = gate(run.out, "1", "2", "3", "4", "--committed", "1", "--margin", "2")
    assert code == 1, output
    assert "seed 3: no verdict, cannot read" in output
    assert "FAIL seed 3 has no verdict" in output
    assert output.endswith("gate: FAIL (committed seed 1, 1 of 3 other seeds pass: 2)\n")


@pytest.mark.parametrize("text", [
    "",
    "Traceback (most recent call last):\n  File \"flow/check_timing.py\"\nKeyError: 'fmax'\n",
    "result: PASS (0 failures, 8 crossings)\n\n",
    "result: PASS\n",
    "result: PASS (2 failures, 8 crossings)\n",
    "result: pass (0 failures, 8 crossings)\n",
])
def test_unparsable_check(run, text):
    code, output = run("1 2 3 4", 1, "2")
    assert code == 0, output
    for seed in ("1", "2"):
        check = run.out / f"seed{seed}" / "check.txt"
        kept = check.read_text()
        check.write_text(text)
        code, output = gate(run.out, "1", "2", "3", "4", "--committed", "1")
        assert code == 1, output
        assert f"seed {seed}: no verdict, the last line of {check} is" in output
        assert f"FAIL seed {seed} has no verdict" in output
        check.write_text(kept)


def test_committed_seed_checked_without_its_bar(run):
    code, output = run("1 2 3 4", 1)
    assert code == 0, output
    code, output = gate(run.out, "1", "2", "3", "4", "--committed", "1", "--margin", "2")
    assert code == 1, output
    assert "FAIL committed seed 1 was not checked with the 2 % bar" in output


def test_committed_seed_not_run(run):
    code, output = run("1 2 3 4", 1, "2")
    assert code == 0, output
    code, output = gate(run.out, "1", "2", "3", "4", "--committed", "5")
    assert code == 1, output
    assert "FAIL committed seed 5 was not run" in output
