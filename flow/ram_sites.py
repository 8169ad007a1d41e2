"""Block RAM sites of a finished placement, for flow/floorplan.py to pin.

Reads the placement dump of one seed (flow/dump_placement.py, placement.txt)
and writes one line per DP16KD: cell name, x, y and the EBR index.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

POOL_PREFIX = "writer.pool."
POOL_RAM = re.compile(r"writer\.pool\.g_buffer\[(\d+)\]\.(memory\..+)")


class GroupingError(Exception):
    pass


def read_placement(path):
    """{cell: (x, y, ebr)} of every DP16KD in a placement dump."""
    sites = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "C" and fields[2] == "DP16KD":
                sites[fields[1]] = (int(fields[3]), int(fields[4]), int(fields[5]))
    return sites


def pool_buffers(sites):
    """{buffer number: [cell, ...]} of the pool's block RAMs, each buffer with the same parts."""
    buffers = {}
    for name in sorted(sites):
        if not name.startswith(POOL_PREFIX):
            continue
        match = POOL_RAM.fullmatch(name)
        if match is None:
            raise GroupingError(f"{name} is a pool block RAM outside any g_buffer[N].memory")
        buffers.setdefault(int(match.group(1)), []).append(name)
    if not buffers:
        raise GroupingError(f"the placement has no block RAM under {POOL_PREFIX}")

    parts = {number: sorted(POOL_RAM.fullmatch(name).group(2) for name in names)
             for number, names in buffers.items()}
    first = min(parts)
    for number in sorted(parts):
        if parts[number] != parts[first]:
            raise GroupingError(f"buffer {number} has block RAMs {', '.join(parts[number])}, "
                                f"buffer {first} has {', '.join(parts[first])}")
    return buffers


def window_cost(cells, sites, row, columns):
    """Tiles moved when the cells, taken left to right, go to these columns of a row."""
    ordered = sorted(cells, key=lambda name: (sites[name][0], sites[name][1], name))
    moves = [(name, column) for name, column in zip(ordered, columns)]
    cost = sum(abs(sites[name][0] - column) + abs(sites[name][1] - row) for name, column in moves)
    return cost, moves


def group_pool(sites, grid, by_index=False):
    """Sites with each pool buffer's block RAMs moved into adjacent block RAM columns of one row.

    The pool keeps to the rows it was placed in. Its own sites and the free
    sites of those rows are open to it, and every other block RAM stays put.
    The buffers keep their left-to-right order (by the mean column of their
    block RAMs, or by buffer number with by_index), and among the groupings
    that allows we take the one that moves the block RAMs the fewest tiles in
    all.
    """
    for name, (x, y, index) in sorted(sites.items()):
        if grid.ebr_index.get((x, y)) != index:
            raise GroupingError(f"{name} at X{x}/Y{y}/EBR{index} is not a block RAM site")
    taken = {}
    for name, (x, y, _) in sorted(sites.items()):
        if (x, y) in taken:
            raise GroupingError(f"{name} and {taken[(x, y)]} share X{x}/Y{y}")
        taken[(x, y)] = name

    buffers = pool_buffers(sites)
    size = len(next(iter(buffers.values())))
    pool = {name for names in buffers.values() for name in names}
    rows = sorted({sites[name][1] for name in pool})
    open_site = lambda site: site in grid.dp16kd and (site not in taken or taken[site] in pool)

    # Every block RAM column of the pool's rows, row after row. A window is
    # `size` neighbouring columns of one row, all open to the pool.
    slots = [(column, row) for row in rows for column in sorted(x for x, y in grid.dp16kd if y == row)]
    windows = {}
    for start in range(len(slots) - size + 1):
        run = slots[start:start + size]
        if len({row for _, row in run}) == 1 and all(open_site(slot) for slot in run):
            windows[start] = run

    def centre(number):
        names = buffers[number]
        return (sum(sites[name][1] for name in names) / size, sum(sites[name][0] for name in names) / size, number)

    order = sorted(buffers, key=int) if by_index else sorted(buffers, key=centre)

    # best[j][i]: least cost of the first j buffers in windows that end before slot i
    unreachable = float("inf")
    best = [[unreachable] * (len(slots) + 1) for _ in range(len(order) + 1)]
    choice = [[None] * (len(slots) + 1) for _ in range(len(order) + 1)]
    best[0][0] = 0
    for i in range(len(slots) + 1):
        for j in range(len(order) + 1):
            if best[j][i] == unreachable:
                continue
            if i < len(slots) and best[j][i] < best[j][i + 1]:
                best[j][i + 1], choice[j][i + 1] = best[j][i], ("skip", i)
            if j < len(order) and i in windows:
                row = windows[i][0][1]
                cost, moves = window_cost(buffers[order[j]], sites, row, [column for column, _ in windows[i]])
                if best[j][i] + cost < best[j + 1][i + size]:
                    best[j + 1][i + size], choice[j + 1][i + size] = best[j][i] + cost, ("place", i, moves)

    end = min(range(len(slots) + 1), key=lambda i: (best[len(order)][i], i))
    if best[len(order)][end] == unreachable:
        room = 0
        i = 0
        while i < len(slots):
            if i in windows:
                room += 1
                i += size
            else:
                i += 1
        raise GroupingError(f"{len(order)} pool buffers of {size} block RAMs do not fit: rows "
                            f"{', '.join(map(str, rows))} have room for {room} groups of {size} neighbouring "
                            f"columns on the pool's own sites and the free ones")

    grouped = dict(sites)
    j, i = len(order), end
    while j > 0 or i > 0:
        step = choice[j][i]
        if step[0] == "skip":
            i = step[1]
            continue
        start, moves = step[1], step[2]
        row = windows[start][0][1]
        for name, column in moves:
            grouped[name] = (column, row, grid.ebr_index[(column, row)])
        j, i = j - 1, start
    return grouped, best[len(order)][end], size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placement", help="placement.txt of a seed folder")
    parser.add_argument("--source", required=True, help="run and seed named in the header")
    parser.add_argument("--group-pool", action="store_true",
                        help="put the block RAMs of each pool buffer in neighbouring columns of one row")
    parser.add_argument("--by-index", action="store_true",
                        help="with --group-pool, order the buffers by number from left to right, so the "
                             "lower half of them, which the pool merges first, shares one side of the row")
    args = parser.parse_args()

    sites = read_placement(args.placement)
    if not sites:
        print(f"ram_sites: no DP16KD in {args.placement}", file=sys.stderr)
        return 1

    source = args.source
    if args.group_pool:
        try:
            grouped, moved, size = group_pool(sites, floorplan.TileGrid(), args.by_index)
        except GroupingError as error:
            print(f"ram_sites: cannot group the pool: {error}", file=sys.stderr)
            return 1
        changed = sorted(name for name in sites if grouped[name] != sites[name])
        taken = {site[:2] for site in sites.values()}
        fresh = sorted({grouped[name][:2] for name in changed} - taken)
        buffers = len({POOL_RAM.fullmatch(name).group(1) for name in grouped if name.startswith(POOL_PREFIX)})
        print(f"ram_sites: {buffers} pool buffers of {size} block RAMs grouped, {len(changed)} block RAMs moved "
              f"{moved} tiles in all, {len(fresh)} free sites taken", file=sys.stderr)
        sites = grouped
        source += ", pool buffers grouped by --group-pool" + (" --by-index" if args.by_index else "")

    print(f"# Generated by flow/ram_sites.py from {source}; do not edit.")
    print("# cell x y ebr")
    for name, (x, y, z) in sorted(sites.items()):
        print(f"{name} {x} {y} {z}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
