# flow/pnr.sh with a stand-in for nextpnr that copies hand-made seeds
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# Writes the report, log and routed dump of the case named for its seed into
# the folder of --report, as a finished run would leave them.
STAND_IN = f"""#!{sys.executable}
import os, shutil, sys
from pathlib import Path
args = sys.argv[1:]
seed = args[args.index("--seed") + 1]
folder = Path(args[args.index("--report") + 1]).parent
case = Path(os.environ["PNR_CASES"]) / ("seed" + seed)
for name in ("report.json", "nextpnr.log", "routed.txt"):
    shutil.copy(case / name, folder / name)
"""


@pytest.fixture
def pnr(tmp_path):
    """Runs flow/pnr.sh over the cases put in pnr.cases as seed<N>, giving its exit code and output."""
    tools = tmp_path / "bin"
    tools.mkdir()
    stand_in = tools / "nextpnr-ecp5"
    stand_in.write_text(STAND_IN)
    stand_in.chmod(0o755)

    def run(seeds, committed, margin=None):
        env = dict(os.environ, PATH=f"{tools}:{os.environ['PATH']}", PNR_CASES=str(run.cases))
        env.pop("MARGIN", None)
        if margin is not None:
            env["MARGIN"] = margin
        result = subprocess.run(["flow/pnr.sh", str(tmp_path / "netlist.json"), str(run.out), seeds, str(committed)],
                                cwd=ROOT, env=env, capture_output=True, text=True, timeout=600)
        return result.returncode, result.stdout

    run.cases = tmp_path / "cases"
    run.cases.mkdir()
    run.out = tmp_path / "pnr"
    return run
