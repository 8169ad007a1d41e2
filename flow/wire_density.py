#!/usr/bin/env python3
"""Wire demand of a placed design per area, from net bounding boxes."""

# Each net spreads its half-perimeter evenly over its bounding box (the
# RUDY estimate). The sum per tile ranks areas by the wiring they ask of the
# router, so placements can be compared before a run of an hour. Clock
# nets are left out, because they use the global network.

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from estimate_paths import read_dump, unit_of  # noqa: E402


def density(cells, nets, block):
    demand = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for net in nets.values():
        if "$glbnet$" in net["name"]:
            continue
        points = [cells[net["driver"][0]]["xy"]] + [cells[cell]["xy"] for cell, _, _ in net["users"]]
        points = [p for p in points if p[0] >= 0]
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        width, height = x1 - x0 + 1, y1 - y0 + 1
        per_tile = (width + height) / (width * height)
        unit = unit_of(net["driver"][0])
        for bx in range(x0 // block, x1 // block + 1):
            for by in range(y0 // block, y1 // block + 1):
                overlap_x = min(x1, bx * block + block - 1) - max(x0, bx * block) + 1
                overlap_y = min(y1, by * block + block - 1) - max(y0, by * block) + 1
                share = per_tile * overlap_x * overlap_y
                demand[(bx, by)] += share
                by_unit[(bx, by)][unit] += share
    return demand, by_unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="placement dump from flow/dump_placement.py")
    parser.add_argument("--block", type=int, default=8, help="tiles per side of an area")
    parser.add_argument("--top", type=int, default=8, help="areas listed")
    args = parser.parse_args()

    cells, nets = read_dump(args.dump)
    demand, by_unit = density(cells, nets, args.block)
    area = args.block * args.block
    values = sorted(demand.values(), reverse=True)
    print(f"wire demand per tile, areas of {args.block}x{args.block} tiles")
    print(f"  peak {values[0] / area:.1f}, mean of the top ten {sum(values[:10]) / 10 / area:.1f}, "
          f"die mean {sum(values) / len(values) / area:.1f}")
    for (bx, by), value in demand.most_common(args.top):
        units = ", ".join(f"{unit} {share / value:.0%}" for unit, share in by_unit[(bx, by)].most_common(3))
        print(f"  x {bx * args.block:3d}..{bx * args.block + args.block - 1:3d}  "
              f"y {by * args.block:2d}..{by * args.block + args.block - 1:2d}  "
              f"{value / area:6.1f}  {units}")


if __name__ == "__main__":
    main()
