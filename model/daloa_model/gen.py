"""Write a test case for the top-level testbench: python3 -m daloa_model.gen --case NAME --out DIR"""

import argparse
import os
import sys

import numpy as np

from . import casefile, cases_frames, cases_link, cases_reset, stimulus
from .stimulus import CASES, check_timing
from .top import Timing, run, settle


CASES = {**CASES, **cases_link.CASES, **cases_frames.CASES}


class CaseError(Exception):
    pass


def build(name, first_edge_us=None):
    case = CASES[name]()
    if first_edge_us is not None:
        case.first_edge_ps = round(first_edge_us * 1e6)
    problems = check_timing(case)
    outcome = settle(case)
    problems += outcome.problems
    if problems:
        raise CaseError(f"case {name} depends on timing:\n  " + "\n  ".join(problems))
    return case, outcome


def verify(directory, case, outcome):
    """Run the model again on the files as written, word by word."""
    again = run(casefile.read_case(directory, case.name, case.bounds),
                Timing(case.bounds, "nominal"))
    first = outcome.nominal
    if again.complete() != first.complete() or again.discarded() != first.discarded():
        raise CaseError(f"{directory}: frames differ when read back")
    if again.counters != first.counters:
        raise CaseError(f"{directory}: counters differ when read back")
    for number in first.complete():
        if not np.array_equal(again.image(number), first.image(number)):
            raise CaseError(f"{directory}: frame {number} differs when read back")


def generate(name, directory, check=True, first_edge_us=None):
    if name in cases_reset.CASES:
        case, outcome = cases_reset.generate(name, directory, check, CaseError)
        cases_link.write_extras(directory, case)
    else:
        case, outcome = build(name, first_edge_us)
        casefile.write_case(directory, case, outcome)
        cases_link.write_extras(directory, case)
        if check:
            verify(directory, case, outcome)
    result = outcome.nominal
    print(f"{name}: {case.end_ns / 1000:.0f} us simulated, "
          f"{(case.end_ns - case.edge_ns(0)) / 1000:.0f} us from the first edge, complete {result.complete()}, "
          f"discarded {result.discarded()}, shown {outcome.shown}")
    left_out = sorted(set(result.counters) - set(outcome.counters))
    if left_out:
        print(f"{name}: counters that depend on latency, left out: {', '.join(left_out)}")
    return case, outcome


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="case name, or all")
    parser.add_argument("--out", required=True, help="output directory (a folder per case for all)")
    parser.add_argument("--first-edge-us", type=float,
                        help="time of the first house-sync edge, default 300 us")
    parser.add_argument("--no-verify", action="store_true",
                        help="skip reading the files back through the model")
    parser.add_argument("--sweep-window", type=int, default=stimulus.sweep_window_words,
                        help="words per tap of the link sweep in the simulated design "
                             "(SWEEP_WINDOW_WORDS), default %(default)s")
    args = parser.parse_args(argv)
    stimulus.sweep_window_words = args.sweep_window

    known = list(CASES) + list(cases_reset.CASES)
    names = known if args.case == "all" else [args.case]
    for name in names:
        if name not in known:
            parser.error(f"unknown case {name}, known: {', '.join(known)}")
    try:
        for name in names:
            directory = os.path.join(args.out, name) if args.case == "all" else args.out
            generate(name, directory, check=not args.no_verify,
                     first_edge_us=args.first_edge_us)
    except CaseError as error:
        print(error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
