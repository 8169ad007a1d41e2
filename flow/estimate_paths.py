#!/usr/bin/env python3
"""Worst register-to-register paths of a placed, unrouted design."""

# nextpnr prints critical paths only after routing, so a design that does
# not route gives no path at all. flow/dump_placement.py writes the packed
# netlist with the placer's predicted net delays; this script adds cell
# delays from the Trellis timing database and finds the longest paths per
# clock. Figures are estimates and rank paths, they do not sign anything off.

import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

DATABASE = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))

CLOCKS = [
    (re.compile(r"clk_core"), "core", 90.0),
    (re.compile(r"clk_mem90"), "memory 90", 150.0),
    (re.compile(r"clk_mem"), "memory", 150.0),
    (re.compile(r"clk_pixel"), "pixel", 108.0),
    (re.compile(r"receiver\[(\d)\]\.rx\.clk_link"), "link", 85.714),
    (re.compile(r"qspi_sck"), "QSPI SCK", 25.0),
    (re.compile(r"^clk$"), "clk", 300.0),
]


def clock_of(net):
    for pattern, name, mhz in CLOCKS:
        match = pattern.search(net)
        if match:
            if name == "link":
                return f"link {match.group(1)}", mhz
            return name, mhz
    return None


def ns(entry):
    return entry[2] / 1000.0


def load_delays(speed):
    with open(DATABASE / "ECP5" / "timing" / f"speed_{speed}" / "cells.json") as handle:
        cells = json.load(handle)

    def path(kind, source, sink):
        for entry in cells[kind]:
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return ns(entry["rising"])
        raise KeyError(f"{kind} {source}->{sink} missing from the timing database")

    def setup(kind, pin):
        for entry in cells[kind]:
            if entry["type"] == "SetupHold" and entry["pin"] == pin:
                return ns(entry["setup"])
        raise KeyError(f"{kind} setup of {pin} missing from the timing database")

    noreg = "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG"
    outreg = "DP16KD:REGMODE_A=OUTREG,REGMODE_B=OUTREG"
    return {
        "lut": path("SLOGICB", "A0", "F0"),
        "lut_carry": path("SCCU2C", "A0", "FCO"),
        "carry_sum": path("SCCU2C", "FCI", "F1"),
        "carry": path("SCCU2C", "FCI", "FCO"),
        "ff_q": path("SLOGICB", "CLK", "Q0"),
        "ff_lsr": setup("SLOGICB", "LSR"),
        "lutram_q": path("SDPRAME", "WCK", "F1"),
        "lutram_setup": setup("SDPRAME", "WRE"),
        "ebr_noreg_a": path(noreg, "CLKA", "DOA0"),
        "ebr_noreg_b": path(noreg, "CLKB", "DOB0"),
        "ebr_outreg_a": path(outreg, "CLKA", "DOA0"),
        "ebr_outreg_b": path(outreg, "CLKB", "DOB0"),
        "ebr_setup": setup(noreg, "ADA5"),
        "mult_none": path("MULT18X18D:REGS=NONE", "A", "P"),
        "mult_input": path("MULT18X18D:REGS=INPUT", "CLK0", "P"),
        "mult_output": path("MULT18X18D:REGS=OUTPUT", "CLK0", "P"),
        "mult_output_setup": setup("MULT18X18D:REGS=OUTPUT", "A"),
        "mult_input_setup": setup("MULT18X18D:REGS=INPUT", "A"),
    }


def read_dump(path):
    cells = {}
    nets = {}
    cell = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            tag = parts[0]
            if tag == "C":
                cell = {"name": parts[1], "type": parts[2], "xy": (int(parts[3]), int(parts[4])),
                        "ports": {}}
                cells[parts[1]] = cell
            elif tag == "P":
                cell["ports"][parts[1]] = (int(parts[2]), parts[3])
            elif tag == "N":
                net = {"name": parts[1], "driver": (parts[2], parts[3]), "users": []}
                nets[parts[1]] = net
            elif tag == "U":
                net["users"].append((parts[1], parts[2], float(parts[3])))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not cells or not nets:
        raise ValueError(f"{path}: no cells or nets")
    return cells, nets


def read_params(netlist):
    """REGMODE of every DP16KD and the register set of every MULT18X18D, from the synthesis netlist."""
    with open(netlist) as handle:
        design = json.load(handle)
    params = {}
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            if cell["type"] in ("DP16KD", "MULT18X18D"):
                params[name] = cell.get("parameters", {})
    return params


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and "[" in parts[0]:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


class Graph:
    """Pins as nodes, nets and combinational cell arcs as edges."""

    def __init__(self, cells, nets, params, delays):
        self.edges = collections.defaultdict(list)
        self.sources = []    # (pin, clock net, launch delay)
        self.endpoints = {}  # pin -> (clock net, setup)
        self.cells = cells
        unknown = collections.Counter()

        for net in nets.values():
            driver = net["driver"]
            for cell, port, delay in net["users"]:
                if delay < 0:
                    raise SystemExit(f"net {net['name']}: no predicted delay to {cell}.{port}")
                self.edges[driver].append(((cell, port), delay, net["name"]))

        for name, cell in cells.items():
            ports = cell["ports"]
            inputs = [p for p, (direction, _) in ports.items() if direction == 0]
            outputs = [p for p, (direction, _) in ports.items() if direction == 1]
            kind = cell["type"]
            net_of = lambda port: ports[port][1] if port in ports else None

            if kind == "TRELLIS_FF":
                clock = net_of("CLK")
                self.sources.append(((name, "Q"), clock, delays["ff_q"]))
                for port in inputs:
                    if port != "CLK":
                        setup = delays["ff_lsr"] if port == "LSR" else 0.0
                        self.endpoints[(name, port)] = (clock, setup)
            elif kind == "TRELLIS_COMB":
                clock = net_of("WCK")
                for port in inputs:
                    if port in ("WCK",):
                        continue
                    if clock and (port.startswith("WD") or port.startswith("WAD") or port == "WRE"):
                        self.endpoints[(name, port)] = (clock, delays["lutram_setup"])
                        continue
                    for out in outputs:
                        if out == "FCO":
                            delay = delays["carry"] if port == "FCI" else delays["lut_carry"]
                        elif port == "FCI":
                            delay = delays["carry_sum"]
                        else:
                            delay = delays["lut"]
                        self.edges[(name, port)].append(((name, out), delay, None))
                if clock:
                    for out in outputs:
                        if out.startswith("F"):
                            self.sources.append(((name, out), clock, delays["lutram_q"]))
            elif kind == "TRELLIS_RAMW":
                for port in inputs:
                    for out in outputs:
                        self.edges[(name, port)].append(((name, out), 0.0, None))
            elif kind == "DP16KD":
                parameters = params.get(name, {})
                for side in "AB":
                    clock = net_of(f"CLK{side}")
                    if not clock:
                        continue
                    registered = str(parameters.get(f"REGMODE_{side}", "NOREG")) == "OUTREG"
                    launch = delays[f"ebr_{'outreg' if registered else 'noreg'}_{side.lower()}"]
                    for out in outputs:
                        if out.startswith(f"DO{side}"):
                            self.sources.append(((name, out), clock, launch))
                    for port in inputs:
                        if port.endswith(side) or re.match(rf"(AD|DI|CS){side}\d+$", port) or \
                                port in (f"CE{side}", f"OCE{side}", f"WE{side}", f"RST{side}"):
                            if port != f"CLK{side}":
                                self.endpoints[(name, port)] = (clock, delays["ebr_setup"])
            elif kind == "MULT18X18D":
                parameters = params.get(name, {})
                clock = net_of("CLK0") or net_of("CLK1") or net_of("CLK2") or net_of("CLK3")
                regs_in = str(parameters.get("REG_INPUTA_CLK", "NONE")) != "NONE"
                regs_out = str(parameters.get("REG_OUTPUT_CLK", "NONE")) != "NONE"
                data_in = [p for p in inputs if not p.startswith("CLK")]
                data_out = [p for p in outputs if p.startswith("P")]
                if clock is None or (not regs_in and not regs_out):
                    for port in data_in:
                        for out in data_out:
                            self.edges[(name, port)].append(((name, out), delays["mult_none"], None))
                else:
                    setup = delays["mult_input_setup"] if regs_in else delays["mult_output_setup"]
                    launch = delays["mult_output"] if regs_out else delays["mult_input"]
                    for port in data_in:
                        self.endpoints[(name, port)] = (clock, setup)
                    for out in data_out:
                        self.sources.append(((name, out), clock, launch))
            else:
                unknown[kind] += 1
        self.unknown = unknown

    def longest(self, clock_net, only=None):
        """Longest arrivals from the sources of one clock, or from the listed source pins only."""
        arrival = {}
        previous = {}
        for pin, clock, launch in self.sources:
            if clock == clock_net and (only is None or pin in only):
                arrival[pin] = launch
                previous[pin] = None

        # Kahn order over the part of the graph reached from these sources
        reached = set(arrival)
        stack = list(arrival)
        while stack:
            pin = stack.pop()
            if pin in self.endpoints and pin not in arrival:
                continue
            for target, _, _ in self.edges.get(pin, ()):
                if target not in reached:
                    reached.add(target)
                    stack.append(target)
        indegree = collections.Counter()
        for pin in reached:
            if pin in self.endpoints and pin not in arrival:
                continue
            for target, _, _ in self.edges.get(pin, ()):
                indegree[target] += 1
        ready = [pin for pin in reached if indegree[pin] == 0]
        done = 0
        while ready:
            pin = ready.pop()
            done += 1
            if pin in self.endpoints and previous.get(pin, 0) is not None:
                continue
            for target, delay, net in self.edges.get(pin, ()):
                time = arrival.get(pin, 0.0) + delay
                if time > arrival.get(target, -1.0):
                    arrival[target] = time
                    previous[target] = (pin, delay, net)
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        looped = len(reached) - done

        results = []
        for pin, (clock, setup) in self.endpoints.items():
            if (clock == clock_net or only is not None) and pin in arrival and previous.get(pin) is not None:
                results.append((arrival[pin] + setup, pin))
        results.sort(reverse=True)
        return results, previous, arrival, looped

    def storage_crossings(self):
        """Paths from the write clock of a distributed RAM to a flop on another clock, through its read port.

        An asynchronous FIFO keeps its words in distributed RAM, written on one
        clock and read on the other, so this path crosses clocks without a flop
        at its start. Rows of (RAM cell, write clock net, endpoint, capture clock net, ns).
        """
        rows = []
        by_clock = collections.defaultdict(set)
        for pin, clock, _ in self.sources:
            cell = self.cells[pin[0]]
            if cell["type"] == "TRELLIS_COMB" and "WCK" in cell["ports"]:
                by_clock[clock].add(pin)
        for clock, pins in sorted(by_clock.items()):
            results, previous, arrival, _ = self.longest(clock, only=pins)
            worst = {}
            for time, pin in results:
                capture = self.endpoints[pin][0]
                if capture == clock:
                    continue
                start = self.trace(pin, previous, arrival)[0][0][0]
                key = (start, capture)
                if time > worst.get(key, (0.0, None))[0]:
                    worst[key] = (time, pin)
            for (start, capture), (time, pin) in sorted(worst.items()):
                rows.append((start, clock, f"{pin[0]}.{pin[1]}", capture, time))
        return rows

    def trace(self, pin, previous, arrival):
        steps = []
        while pin is not None:
            step = previous.get(pin)
            steps.append((pin, arrival.get(pin, 0.0), step[2] if step else None))
            pin = step[0] if step else None
        return list(reversed(steps))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="placement dump from flow/dump_placement.py")
    parser.add_argument("--netlist", help="synthesis JSON, for block RAM and multiplier modes")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--paths", type=int, default=5, help="paths printed per clock")
    parser.add_argument("--pairs", type=int, default=12, help="unit pairs listed per clock")
    parser.add_argument("--pair-paths", action="store_true", help="print the worst path of every listed unit pair")
    args = parser.parse_args()

    delays = load_delays(args.speed)
    cells, nets = read_dump(args.dump)
    params = read_params(args.netlist) if args.netlist else {}
    graph = Graph(cells, nets, params, delays)

    clock_nets = sorted({clock for _, clock, _ in graph.sources if clock})
    known = [(net, clock_of(net)) for net in clock_nets]
    known = [(net, found) for net, found in known if found]
    if not known:
        raise SystemExit("no known clock among the source clocks")

    print("estimate from placement, before routing")
    if graph.unknown:
        print("cells without a timing model: " +
              ", ".join(f"{kind} {count}" for kind, count in sorted(graph.unknown.items())))
    summary = []
    for net, (name, mhz) in known:
        results, previous, arrival, looped = graph.longest(net)
        if not results:
            print(f"\n{name}: no register-to-register path")
            continue
        period = 1000.0 / mhz
        worst = results[0][0]
        failing = [r for r in results if r[0] > period]
        summary.append((name, mhz, 1000.0 / worst, len(failing)))
        print(f"\n== {name} ({net}): worst {worst:.2f} ns against {period:.2f} ns, "
              f"{1000.0 / worst:.1f} MHz, {len(failing)} endpoints over the period"
              + (f", {looped} pins in loops skipped" if looped else ""))

        pairs = collections.Counter()
        pair_worst = {}
        for time, pin in failing:
            steps = graph.trace(pin, previous, arrival)
            key = (unit_of(steps[0][0][0]), unit_of(pin[0]))
            pairs[key] += 1
            if time > pair_worst.get(key, (0.0, None))[0]:
                pair_worst[key] = (time, pin)
        ranked = sorted(pairs, key=lambda key: -pair_worst[key][0])[:args.pairs]
        if ranked:
            print("failing endpoints by start and end unit:")
            for key in ranked:
                print(f"  {pair_worst[key][0]:6.2f} ns {pairs[key]:6d}  {key[0]} -> {key[1]}")

        # worst path of each unit pair first, then the worst paths overall
        chosen = [pair_worst[key][1] for key in ranked] if args.pair_paths else []

        shown = set()
        times = dict((pin, time) for time, pin in results)
        for time, pin in [(times[pin], pin) for pin in chosen] + results[:200]:
            if len(shown) >= args.paths + len(chosen):
                break
            steps = graph.trace(pin, previous, arrival)
            key = (steps[0][0][0], pin[0])
            if key in shown:
                continue
            shown.add(key)
            print(f"path {time:.2f} ns")
            # Only the start, the end and every hop between tiles are printed.
            last_xy = None
            skipped = 0
            for index, ((cell, port), at, net) in enumerate(steps):
                xy = cells[cell]["xy"]
                moved = last_xy is not None and xy != last_xy
                if index in (0, len(steps) - 1) or moved:
                    hop = f"  <- {abs(xy[0] - last_xy[0]) + abs(xy[1] - last_xy[1])} tiles" if moved else ""
                    more = f"  (+{skipped} pins)" if skipped else ""
                    print(f"  {at:6.2f}  X{xy[0]:>3} Y{xy[1]:>3}  {cell}.{port}{hop}{more}")
                    skipped = 0
                else:
                    skipped += 1
                last_xy = xy

    print("\nsummary")
    for name, mhz, estimate, failing in summary:
        print(f"  {name:10s} {estimate:7.1f} MHz estimated, {mhz:7.3f} required, {failing} endpoints over")


if __name__ == "__main__":
    main()
