#!/usr/bin/env python3
"""Run the top-level testbench on several cases side by side and sum the results."""
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


def run(sim, cases, name, timeout):
    folder = os.path.join(cases, name)
    log = os.path.join(folder, "sim.log")
    extra = os.path.join(folder, "plusargs.txt")
    plusargs = [word for line in open(extra) if not line.startswith("#")
                for word in line.split()] if os.path.exists(extra) else []
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run([sim, f"+case={folder}"] + plusargs, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    text = open(log).read()
    closing = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    good = code == 0 and closing and closing[-1][1] == "0"
    return name, good, code, closing[-1] if closing else None, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda n: run(arguments.sim, arguments.cases, n, arguments.timeout),
                                arguments.names))
    failed = 0
    for name, good, code, closing, seconds, log in results:
        detail = f"{closing[0]} passed, {closing[1]} failed" if closing else "no closing line"
        print(f"case {name}: {'pass' if good else 'FAIL'} (exit {code}, {detail}, {seconds:.0f} s)")
        if not good:
            failed += 1
            os.system(f"grep -E 'FAIL|Error|error|fatal' {log} | head -20")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
