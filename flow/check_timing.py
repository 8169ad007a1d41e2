#!/usr/bin/env python3
"""Check one place-and-route seed: exit status, clock rates, hold, and the routed delay of every clock crossing."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import estimate_paths  # noqa: E402

# Required clocks and the nextpnr clock nets that carry them. nextpnr prefixes
# a clock on the global network with $glbnet$, which is removed before matching.
CLOCKS = [
    ("core", 90.0, r"clk_core"),
    ("memory", 150.0, r"clk_mem"),
    ("memory 90", 150.0, r"clk_mem90"),
    ("pixel", 108.0, r"clk_pixel"),
    ("QSPI SCK", 25.0, r"qspi_sck(\$TRELLIS_IO_IN)?"),
]
for link in range(4):
    CLOCKS.append((f"link {link} edge", 300.0, rf"link{link}_clk(\$TRELLIS_IO_IN)?|receiver\[{link}\]\.rx\.eclk"))
    CLOCKS.append((f"link {link} word", 600.0 / 7.0, rf"receiver\[{link}\]\.rx\.clk_link"))

# Clocks of one PLL with a fixed phase between them, as (launch, capture) and
# the fraction of a period by which the capture clock lags. Paths between them
# are synchronous, so their bound is the time from the launch edge to the next
# capture edge (1.667 ns from a clk_mem rise to a clk_mem90 rise).
RELATED = {("memory", "memory 90"): 0.25, ("memory 90", "memory"): 0.75}

# Endpoints that may be reached from another clock without a flop at each end,
# by net name and endpoint port, with the reason. Anything else that crosses
# must go from a flop output straight to a flop data input.
#
# The DELAYF has no clock. LOADN low loads DEL_VALUE and a falling edge of
# MOVE steps one tap. The restart sequencer (rtl/link_restart.sv) drives them
# from the core only while ECLKSYNCB is stopped. The eye sweep
# (rtl/link_sweep.sv) drives them from the divided link clock while the link
# runs, but holds LOADN for four clocks and each MOVE for two, and judges no
# word until four have passed, so an early or late edge only moves the tap
# change among words it throws away. nextpnr still times every I/O logic
# input as a register input on the cell's clock (here the divided link
# clock) with a nominal 0.1 ns setup, so the sweep's path counts in the link
# word clock. Only nets that the report launches from the core show up here.
EXCEPTIONS = [
    (r"(.+\.)?(rst_\w+|(\w+_)?preset|hold_\w+)", r"LSR",
     "asynchronous reset assertion into a release chain, released on the destination clock"),
    (r"receiver\[\d\]\.rx\.divider_reset", r"LSR",
     "CLKDIVF and IDDR71B reset, changed from the core only while ECLKSYNCB is stopped"),
    (r"receiver\[\d\]\.rx\.(delay_loadn|delay_move(\[\d\])?)", r"LOADN|MOVE",
     "DELAYF LOADN and MOVE, from the core only while ECLKSYNCB is stopped, "
     "from the sweep as held pulses that the DELAYF takes without a clock"),
    (r"receiver\[\d\]\.rx\.fabric\.pass_buffer\..+", r"(DI|AD|CE|OCE|WE|CS|RST)[AB]\d*",
     "pass buffer, dual-clock RAM with its write and read ports on their own clocks"),
    (r"video\..*line_buffer.*", r"(DI|AD|CE|OCE|WE|CS|RST)[AB]\d*",
     "line buffer, dual-clock RAM with its write and read ports on their own clocks"),
]

FLOP_DATA_PORTS = {"DI", "M"}
# Q of a fabric flop, INFF of the input register in an I/O cell
FLOP_OUTPUT_PORTS = {"Q", "INFF"}
TOLERANCE = 1e-3
EXCERPT_CROSSINGS = 15


def clock_edge(event):
    """(edge, clock net) of a timing event such as 'posedge $glbnet$clk_core', or None."""
    match = re.fullmatch(r"(posedge|negedge) (.+)", (event or "").strip())
    return (match.group(1), match.group(2)) if match else None


def plain(net):
    return net[len("$glbnet$"):] if net.startswith("$glbnet$") else net


def classify(net):
    for name, mhz, pattern in CLOCKS:
        if re.fullmatch(pattern, plain(net)):
            return name, mhz
    return None


def exception_for(net, port):
    for net_pattern, port_pattern, reason in EXCEPTIONS:
        if re.fullmatch(net_pattern, net) and re.fullmatch(port_pattern, port):
            return reason
    return None


def bound_of(source, source_edge, target, target_edge):
    periods = {name: 1000.0 / mhz for name, mhz, _ in CLOCKS}
    lag = RELATED.get((source, target))
    if lag is None:
        return min(periods[source], periods[target])
    period = periods[source]
    launch = 0.5 if source_edge == "negedge" else 0.0
    capture = lag + (0.5 if target_edge == "negedge" else 0.0)
    return period * ((capture - launch) % 1.0 or 1.0)


def read_inputs(folder):
    exit_code = int((folder / "exit").read_text().strip())
    report = json.loads((folder / "report.json").read_text())
    log = (folder / "nextpnr.log").read_text(errors="replace")
    for key in ("fmax", "critical_paths", "detailed_net_timings", "utilization"):
        if key not in report:
            raise ValueError(f"report.json has no '{key}' (was --detailed-timing-report given?)")
    return exit_code, report, log


def margin_of(achieved, mhz):
    """Percent by which a clock's achieved frequency exceeds its rate."""
    return 100.0 * (achieved / mhz - 1.0)


def check_clocks(report, log, failures, min_margin=None):
    rows = []
    timed = {}
    for net, figures in sorted(report["fmax"].items()):
        kind = classify(net)
        if kind is None:
            failures.append(f"clock '{net}' is not in the required table")
            rows.append(("?", net, float(figures["constraint"]), float(figures["achieved"]), "UNKNOWN"))
            continue
        timed.setdefault(kind[0], []).append((net, float(figures["constraint"]), float(figures["achieved"])))

    # Clocks that only drive IO registers or other clocks (the link edge
    # clocks, often clk_mem90) have no fabric path and appear only in the log.
    constrained = {}
    for net, mhz in re.findall(r"constraining clock net '([^']+)' to ([\d.]+) MHz", log):
        constrained[net] = float(mhz)
    for mhz, net in re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", log):
        constrained[net] = float(mhz)

    for name, mhz, _ in CLOCKS:
        if name in timed:
            for net, constraint, achieved in timed[name]:
                verdict = "PASS"
                if abs(constraint - mhz) > mhz * TOLERANCE:
                    verdict = "FAIL"
                    failures.append(f"clock {name} ('{net}') constrained to {constraint:.3f} MHz, "
                                    f"expected {mhz:.3f} MHz")
                if achieved < mhz:
                    verdict = "FAIL"
                    failures.append(f"clock {name} ('{net}') reaches {achieved:.2f} MHz, needs {mhz:.3f} MHz")
                elif min_margin is not None and margin_of(achieved, mhz) < min_margin:
                    verdict = "FAIL"
                    failures.append(f"clock {name} ('{net}') margin {margin_of(achieved, mhz):+.2f}% "
                                    f"is under {min_margin:.2f}% ({achieved:.2f} MHz, needs "
                                    f"{mhz * (1.0 + min_margin / 100.0):.3f} MHz)")
                rows.append((name, net, mhz, achieved, verdict))
            continue
        nets = sorted(net for net in constrained if classify(net) and classify(net)[0] == name)
        if not nets:
            failures.append(f"required clock {name} ({mhz:.3f} MHz) is missing from the report and the log")
            rows.append((name, "-", mhz, None, "MISSING"))
            continue
        verdict = "no fabric paths"
        if abs(constrained[nets[0]] - mhz) > mhz * TOLERANCE:
            verdict = "FAIL"
            failures.append(f"clock {name} ('{nets[0]}') constrained to {constrained[nets[0]]:.3f} MHz, "
                            f"expected {mhz:.3f} MHz")
        rows.append((name, nets[0], mhz, None, verdict))

    if not re.search(r"Max frequency for clock\s+'[^']+': [\d.]+ MHz \((PASS|FAIL) at [\d.]+ MHz\)", log):
        failures.append("nextpnr.log has no 'Max frequency for clock' line, so timing analysis did not run")
    for line in re.findall(r".*Hold/min time violation.*", log):
        failures.append(f"hold: {line.strip()}")
    return rows


def check_crossings(report, failures):
    """Rows of (net, from, to, max ns, bound, slack, result), one per net, destination and kind of endpoint."""
    rows = []
    for entry in report["detailed_net_timings"]:
        net = entry.get("net", "?")
        launch = clock_edge(entry.get("event"))
        if launch is None:
            continue

        source = classify(launch[1])
        groups = {}
        for endpoint in entry.get("endpoints", []):
            capture = clock_edge(endpoint.get("event"))
            if capture is None or plain(capture[1]) == plain(launch[1]):
                continue
            target = classify(capture[1])
            port = endpoint.get("port", "?")
            reason = exception_for(net, port)
            if source is None or target is None:
                kind = "UNKNOWN CLOCK"
            elif (source[0], target[0]) in RELATED:
                kind = "related"
            elif reason:
                kind = "exception: " + reason
            elif port in FLOP_DATA_PORTS:
                kind = "data"
            else:
                kind = "other"
            groups.setdefault((capture, kind), []).append(endpoint)

        for (capture, kind), endpoints in sorted(groups.items()):
            worst = max(float(endpoint["delay"][1]) for endpoint in endpoints)
            target = classify(capture[1])
            source_name = source[0] if source else plain(launch[1])
            target_name = target[0] if target else plain(capture[1])
            row = [net, source_name, target_name, worst, None, None, kind]
            rows.append(row)
            if kind == "UNKNOWN CLOCK":
                failures.append(f"crossing {net}: clock not in the required table")
                continue
            if kind.startswith("exception"):
                continue

            row[4] = bound_of(source[0], launch[0], target[0], capture[0])
            row[5] = row[4] - worst
            ports = sorted({endpoint.get("port", "?") for endpoint in endpoints})
            if kind == "other":
                row[6] = "NOT FLOP TO FLOP"
                failures.append(f"crossing {net} ({source_name} to {target_name}): ends at port(s) "
                                f"{', '.join(ports)}, not a flop data input")
            elif kind == "data" and entry.get("port") not in FLOP_OUTPUT_PORTS:
                row[6] = "NOT FLOP TO FLOP"
                failures.append(f"crossing {net} ({source_name} to {target_name}): driven by "
                                f"{entry.get('driver')} port {entry.get('port')}, not a flop output")
            elif row[5] < 0:
                row[6] = "FAIL"
                failures.append(f"crossing {net} ({source_name} to {target_name}): {worst:.3f} ns "
                                f"exceeds its bound of {row[4]:.3f} ns")
            else:
                row[6] = "PASS" if kind == "data" else "PASS (related clocks)"

    # The report gives each net the launch clock of its first endpoint only, so
    # a second clock reaching the same net is invisible there. Every pair of
    # clocks that nextpnr found a path between must therefore show up above.
    seen = {(row[1], row[2]) for row in rows}
    for path in report["critical_paths"]:
        launch, capture = clock_edge(path.get("from")), clock_edge(path.get("to"))
        if launch is None or capture is None or plain(launch[1]) == plain(capture[1]):
            continue
        source, target = classify(launch[1]), classify(capture[1])
        pair = (source[0] if source else plain(launch[1]), target[0] if target else plain(capture[1]))
        if pair not in seen:
            failures.append(f"paths from {pair[0]} to {pair[1]} appear in the critical paths "
                            f"but in no crossing net, so they are unchecked")
            seen.add(pair)
    return rows


def check_storage(folder, failures):
    """Rows for the write-clock-to-read-flop paths through distributed RAM, from the routed dump."""
    dump = folder / "routed.txt"
    if not dump.is_file():
        failures.append(f"{dump.name} is missing, so the distributed-RAM crossings are unchecked")
        return []
    cells, nets = estimate_paths.read_dump(dump)
    delays = estimate_paths.load_delays("8")
    graph = estimate_paths.Graph(cells, nets, {}, delays)
    rows = []
    for start, write_net, endpoint, read_net, worst in graph.storage_crossings():
        source, target = classify(write_net), classify(read_net)
        if source is None or target is None:
            failures.append(f"storage crossing {start}: clock not in the required table")
            rows.append([start, plain(write_net), plain(read_net), worst, None, None, "UNKNOWN CLOCK"])
            continue
        bound = bound_of(source[0], "posedge", target[0], "posedge")
        row = [start, source[0], target[0], worst, bound, bound - worst, "PASS (storage)"]
        if bound - worst < 0:
            row[6] = "FAIL (storage)"
            failures.append(f"storage crossing {start} ({source[0]} to {target[0]}, at {endpoint}): "
                            f"{worst:.3f} ns exceeds its bound of {bound:.3f} ns")
        rows.append(row)
    if not rows:
        failures.append("no distributed-RAM crossing was found in the routed dump, "
                        "so the storage check saw nothing to check")
    return rows


def format_report(folder, exit_code, clock_rows, crossing_rows, utilisation, failures, limit=None,
                  min_margin=None):
    """The printed report, or with `limit` set the excerpt that keeps only the tightest crossings."""
    lines = [f"{folder.name}: nextpnr exit {exit_code}", ""]
    if min_margin is not None:
        lines += [f"every clock with fabric paths needs a margin of {min_margin:.2f}% over its rate", ""]
    lines.append(f"{'clock':14s} {'net':36s} {'required':>9s} {'achieved':>9s} {'margin':>8s}  result")
    for name, net, mhz, achieved, verdict in clock_rows:
        shown = f"{achieved:9.2f}" if achieved is not None else f"{'-':>9s}"
        margin = f"{margin_of(achieved, mhz):+7.2f}%" if achieved is not None else f"{'-':>8s}"
        lines.append(f"{name:14s} {net:36s} {mhz:9.3f} {shown} {margin}  {verdict}")

    lines += ["", f"{len(crossing_rows)} clock-domain crossings (max ns is the arrival at the endpoint)"]
    lines.append(f"{'net':64s} {'from':12s} {'to':12s} {'max ns':>7s} {'bound':>7s} {'slack':>7s}  result")
    order = sorted(crossing_rows, key=lambda row: (row[5] is None, row[5] if row[5] is not None else 0.0, row[0]))
    if limit is not None and len(order) > limit:
        order = order[:limit]
        lines[-2] += f", the {limit} with least slack"
    for net, source, target, worst, bound, slack, verdict in order:
        bound_text = f"{bound:7.3f}" if bound is not None else f"{'-':>7s}"
        slack_text = f"{slack:7.3f}" if slack is not None else f"{'-':>7s}"
        lines.append(f"{net:64s} {source:12s} {target:12s} {worst:7.3f} {bound_text} {slack_text}  {verdict}")

    lines += ["", "utilisation"]
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL"):
        if kind in utilisation:
            used, available = utilisation[kind]["used"], utilisation[kind]["available"]
            lines.append(f"{kind:14s} {used:6d} of {available:6d}  {100.0 * used / available:5.1f}%")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    margins = [(margin_of(achieved, mhz), name) for name, _, mhz, achieved, _ in clock_rows if achieved is not None]
    worst = f", worst clock {min(margins)[1]} {min(margins)[0]:+.1f}%" if margins else ""
    bar = f", margin bar {min_margin:g}%" if min_margin is not None else ""
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"result: {verdict} ({len(failures)} failures, {len(crossing_rows)} crossings{worst}{bar})")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seed_folder", type=Path)
    parser.add_argument("--min-margin", type=float, metavar="PERCENT",
                        help="fail when a clock's achieved frequency is less than this far above its rate")
    args = parser.parse_args()
    folder = args.seed_folder

    try:
        exit_code, report, log = read_inputs(folder)
    except (OSError, ValueError) as error:
        stopped = folder / "exit"
        if stopped.exists() and stopped.read_text().strip() == "124":
            print(f"check_timing: {folder}: nextpnr was stopped at the time limit (exit 124)")
        print(f"check_timing: {folder}: cannot read the run: {error}")
        print("result: FAIL")
        return 1

    failures = []
    if exit_code != 0:
        failures.append(f"nextpnr exited with {exit_code}")
    try:
        clock_rows = check_clocks(report, log, failures, args.min_margin)
        crossing_rows = check_crossings(report, failures)
        crossing_rows += check_storage(folder, failures)
    except (KeyError, TypeError, ValueError, IndexError) as error:
        print(f"check_timing: {folder}: malformed report.json or routed dump: {error!r}")
        print("result: FAIL")
        return 1

    figures = (folder, exit_code, clock_rows, crossing_rows, report["utilization"], failures)
    (folder / "report_excerpt.txt").write_text(format_report(*figures, limit=EXCERPT_CROSSINGS,
                                                             min_margin=args.min_margin))
    print(format_report(*figures, min_margin=args.min_margin), end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
