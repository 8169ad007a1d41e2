# check_synth.py on netlists built from tests/cases/flow/netlist_counts.json
import subprocess
import sys

from netlists import ROOT, counts, write_netlist


def run(folder):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_synth.py"), str(folder)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_counts_printed(tmp_path):
    code, output = run(write_netlist(tmp_path, counts()))
    assert code == 0, output
    for line in ("LUT4               34768", "TRELLIS_FF         37370", "DP16KD               187",
                 "MULT18X18D            25"):
        assert line in output


def test_too_many_block_rams(tmp_path):
    table = counts()
    table["video."]["DP16KD"] = 22
    code, output = run(write_netlist(tmp_path, table))
    assert code == 1 and "FAIL DP16KD: 209 exceeds the 208 of the LFE5U-85F" in output


def test_too_many_multipliers(tmp_path):
    table = counts()
    table["video."]["MULT18X18D"] = 133
    code, output = run(write_netlist(tmp_path, table))
    assert code == 1 and "FAIL MULT18X18D: 157 exceeds the 156 of the LFE5U-85F" in output


def test_too_much_logic(tmp_path):
    table = counts()
    table["frames."]["LUT4"] = 60000
    code, output = run(write_netlist(tmp_path, table))
    assert code == 1 and "exceeds the 83640 of the LFE5U-85F" in output


def test_missing_netlist(tmp_path):
    code, output = run(tmp_path)
    assert code == 1 and "cannot read input" in output
