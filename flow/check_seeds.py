#!/usr/bin/env python3
"""Release gate over the seeds of one place-and-route run"""

import argparse
import re
import sys
from pathlib import Path

# The last line check_timing.py writes. A pass always carries its figures, a
# failure may be the bare line it prints when it cannot read the run.
PASS = re.compile(r"result: PASS \(0 failures, \d+ crossings.*\)")
FAIL = re.compile(r"result: FAIL( \(\d+ failures, \d+ crossings.*\))?")


def verdict(folder):
    """(True, False or None for no verdict, line to print) of one seed folder."""
    check = folder / "check.txt"
    try:
        lines = check.read_text(errors="replace").splitlines()
    except OSError as error:
        return None, f"no verdict, cannot read {check} ({error.strerror})"
    last = lines[-1] if lines else ""
    if PASS.fullmatch(last):
        return True, last
    if FAIL.fullmatch(last):
        return False, last
    return None, f"no verdict, the last line of {check} is {last!r}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_folder", type=Path, help="folder holding seed<N>/check.txt for every seed")
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--committed", required=True, help="the seed that is packed into the bitstream")
    parser.add_argument("--margin", type=float, metavar="PERCENT",
                        help="the bar the committed seed was checked with, which its verdict must name")
    args = parser.parse_args()
    seeds = list(dict.fromkeys(args.seeds))

    # every seed's verdict
    results, lines = {}, {}
    for seed in seeds:
        results[seed], lines[seed] = verdict(args.run_folder / f"seed{seed}")
        print(f"seed {seed}: {lines[seed]}")

    failures = [f"seed {seed} has no verdict" for seed in seeds if results[seed] is None]
    others = [seed for seed in seeds if seed != args.committed]
    passing = [seed for seed in others if results[seed]]

    # the committed seed
    if args.committed not in results:
        failures.append(f"committed seed {args.committed} was not run")
    elif results[args.committed] is False:
        failures.append(f"committed seed {args.committed} fails its check")
    elif results[args.committed] and args.margin is not None:
        # A check made without the bar must not pass for one made with it.
        if not lines[args.committed].endswith(f", margin bar {args.margin:g}%)"):
            failures.append(f"committed seed {args.committed} was not checked with the {args.margin:g} % bar")

    # the other seeds, of which at least three are run and reported
    if len(others) < 3:
        failures.append(f"{len(others)} other seeds were run, the gate needs at least three")
    if others and not passing:
        failures.append("no other seed passes")

    print("".join(f"FAIL {failure}\n" for failure in failures), end="")
    shown = f": {', '.join(passing)}" if passing else ""
    print(f"gate: {'FAIL' if failures else 'PASS'} (committed seed {args.committed}, "
          f"{len(passing)} of {len(others)} other seeds pass{shown})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
