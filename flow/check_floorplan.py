#!/usr/bin/env python3
"""Check that every floorplan region holds what the synthesized netlist confines to it."""

import argparse
import collections
import os
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

LOGIC_MARGIN = 1.3
RESOURCES = ["lut", "ff", "dp16kd", "mult18"]


def load_netlist(path):
    path = Path(path)
    if path.is_dir():
        path = path / "daloa_top.json"
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        raise ValueError(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]["cells"]


def demand_of(cell_type):
    # A CCU2C fills a whole slice, and a TRELLIS_DPR16X4 takes slices A and B
    # as RAM and slice C for its write port.
    return {
        "LUT4": {"lut": 1},
        "CCU2C": {"lut": 2},
        "TRELLIS_DPR16X4": {"lut": 6, "dpram": 1},
        "TRELLIS_FF": {"ff": 1},
        "DP16KD": {"dp16kd": 1},
        "MULT18X18D": {"mult18": 1},
    }.get(cell_type, {})


# The cell type that nextpnr packs each synthesized cell into
PACKED_TYPE = {"LUT4": "TRELLIS_COMB", "CCU2C": "TRELLIS_COMB", "TRELLIS_DPR16X4": "TRELLIS_COMB"}


def confined(cells, plan):
    usage = collections.defaultdict(collections.Counter)
    prefix_hits = collections.Counter()
    for name, cell in cells.items():
        region = floorplan.region_of(name, plan, PACKED_TYPE.get(cell["type"], cell["type"]))
        key = region.name if region else None
        usage[key].update(demand_of(cell["type"]))
        if region:
            prefix_hits[next(p for p in region.prefixes if name.startswith(p))] += 1
        for prefix in floorplan.FREE_PREFIXES:
            if name.startswith(prefix):
                prefix_hits[prefix] += 1
    return usage, prefix_hits


def max_flow(capacity, source, sink):
    flow = 0
    while True:
        parent = {source: None}
        queue = collections.deque([source])
        while queue and sink not in parent:
            node = queue.popleft()
            for neighbour, room in capacity[node].items():
                if room > 0 and neighbour not in parent:
                    parent[neighbour] = node
                    queue.append(neighbour)
        if sink not in parent:
            return flow
        step, node = None, sink
        while parent[node] is not None:
            room = capacity[parent[node]][node]
            step = room if step is None else min(step, room)
            node = parent[node]
        node = sink
        while parent[node] is not None:
            capacity[parent[node]][node] -= step
            capacity[node][parent[node]] += step
            node = parent[node]
        flow += step


def joint_fit(grid, plan, usage, resource, margin):
    """True when all regions, and the free cells on the whole die, fit at once."""
    sites = {"lut": grid.logic, "ff": grid.logic, "dp16kd": grid.dp16kd, "mult18": grid.mult18}[resource]
    per_site = 8 if resource in ("lut", "ff") else 1

    # Sites that lie in the same set of regions form one pool.
    pools = collections.Counter()
    for x, y in sites:
        inside = frozenset(r.name for r in plan if r.x0 <= x <= r.x1 and r.y0 <= y <= r.y1)
        pools[inside] += per_site

    capacity = collections.defaultdict(collections.Counter)
    total = 0
    scale = 10
    for key, counts in usage.items():
        need = int(counts[resource] * margin * scale + 0.999)
        if need == 0:
            continue
        node = ("region", key)
        capacity["source"][node] += need
        total += need
        for members, size in pools.items():
            if key is None or key in members:
                capacity[node][("pool", members)] = 10 ** 12
    for members, size in pools.items():
        capacity[("pool", members)]["sink"] += size * scale
    return max_flow(capacity, "source", "sink") >= total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist, or the synthesis folder holding daloa_top.json")
    args = parser.parse_args()

    try:
        cells = load_netlist(args.netlist)
        grid = floorplan.TileGrid()
    except (OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: cannot read input: {error}")
        return 1

    plan = floorplan.regions(grid)
    usage, prefix_hits = confined(cells, plan)
    failures = []

    print(f"{'region':16s} {'x':>8s} {'y':>6s}  {'LUT':>13s}  {'FF':>13s}  {'DP16KD':>7s}  {'MULT18':>7s}")
    for region in plan:
        have = grid.capacity(*region.box)
        need = usage[region.name]
        print(f"{region.name:16s} {region.x0:3d}..{region.x1:<3d} {region.y0:2d}..{region.y1:<2d}  "
              f"{need['lut']:6d}/{have['lut']:<6d}  {need['ff']:6d}/{have['ff']:<6d}  "
              f"{need['dp16kd']:3d}/{have['dp16kd']:<3d}  {need['mult18']:3d}/{have['mult18']:<3d}")
        for resource in RESOURCES:
            margin = LOGIC_MARGIN if resource in ("lut", "ff") else 1.0
            if need[resource] * margin > have[resource]:
                failures.append(f"{region.name}: {need[resource]} {resource} x {margin} "
                                f"does not fit in {have[resource]}")
        if need["dpram"] > have["tiles"]:
            failures.append(f"{region.name}: {need['dpram']} distributed RAMs for {have['tiles']} tiles")
        for prefix in region.prefixes:
            if prefix_hits[prefix] == 0:
                failures.append(f"{region.name}: no cell of the netlist starts with '{prefix}'")
        if region.flops is not None:
            others = need["lut"] + need["dp16kd"] + need["mult18"]
            if need["ff"] != region.flops or others:
                failures.append(f"{region.name}: holds {need['ff']} flip-flops and {others} other sites, "
                                f"expected {region.flops} flip-flop{'' if region.flops == 1 else 's'} and nothing else")

    free = usage[None]
    print(f"{'(not confined)':16s} {'':15s}  {free['lut']:6d}        {free['ff']:6d}        "
          f"{free['dp16kd']:3d}      {free['mult18']:3d}")
    for prefix in floorplan.FREE_PREFIXES:
        print(f"free: {prefix_hits[prefix]:6d} cells under {prefix}")
        if prefix_hits[prefix] == 0:
            failures.append(f"free: no cell of the netlist starts with '{prefix}'")

    # Pinned block RAMs: every DP16KD has one site of its own, inside its
    # region when it has one.
    if os.environ.get("RAM_PINS", "1") != "0":
        sites = floorplan.ram_sites()
        unlisted, stale = floorplan.compare_ram_sites(
            [name for name, cell in cells.items() if cell["type"] == "DP16KD"], sites)
        used = collections.Counter(site for name, site in sites.items() if name not in stale)
        for name in unlisted:
            if floorplan.RAM_PARTIAL:
                print(f"ram sites: {name} has no site, placed freely (RAM_PARTIAL)")
            else:
                failures.append(f"ram sites: {name} has no site")
        for name in stale:
            if floorplan.RAM_PARTIAL:
                print(f"ram sites: {name} is no block RAM of the netlist, ignored (RAM_PARTIAL)")
            else:
                failures.append(f"ram sites: {name} is not in the netlist")
        for name, cell in cells.items():
            if cell["type"] != "DP16KD" or name not in sites:
                continue
            x, y = (int(part[1:]) for part in sites[name].split("/")[:2])
            if (x, y) not in grid.dp16kd:
                failures.append(f"ram sites: {name} at {sites[name]} is not a block RAM site")
            region = floorplan.region_of(name, plan, "DP16KD")
            if region and not (region.x0 <= x <= region.x1 and region.y0 <= y <= region.y1):
                failures.append(f"ram sites: {name} at {sites[name]} lies outside region {region.name}")
        failures.extend(f"ram sites: {site} holds {count} cells" for site, count in used.items() if count > 1)
        pinned = sum(1 for name, cell in cells.items()
                     if cell["type"] == "DP16KD" and name in sites and floorplan.pinned_here(name))
        print(f"ram sites: {pinned} pinned from {floorplan.RAM_SITES}")

    # Overlapping regions compete for the same sites, so every resource is
    # also checked for all regions at once.
    for resource in RESOURCES:
        margin = LOGIC_MARGIN if resource in ("lut", "ff") else 1.0
        if not joint_fit(grid, plan, usage, resource, margin):
            failures.append(f"{resource}: the regions together do not fit (margin {margin})")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"floorplan fits: {len(plan)} regions, logic margin {LOGIC_MARGIN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
