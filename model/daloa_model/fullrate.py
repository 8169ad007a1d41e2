"""Full-rate run: the case, the per-frame CRC of the expected image, and the files
for tb/fullrate: python3 -m daloa_model.fullrate --frames N --out DIR

The nodes make their words themselves in the testbench, so no link stream is
written. Colors depend on the frame, the pass, the pixel and one of eight tile
classes, and depth on every field, so the expected image needs eight resolves
of 1024 pixels per frame, and the depth minimum over the whole frame in numpy.
Tiles that a node cut short (--withhold) are resolved one by one.
"""

import argparse
import dataclasses
import os
import sys
import zlib

import numpy as np

from . import arith, casefile, registers
from .display import color_crc
from .link import WORD_NS
from .stimulus import LINKS, PASSES, SMOKE_RASTER, Builder, check_timing, interleave, weight, words
from .top import FULL_RASTER, PIXEL_HZ, TILE, Bounds, Case, settle

GRID = (40, 32)
DEADLINE_LINE = 1010
CLASSES = 8
FIRST_FRAME = 200
WEIGHTS = tuple(weight(v) for v in (0.4, 0.3, 0.2, 0.1))

# house sync just inside the 142 ppm the genlock tracks
PPM = 140.0

# Node bit periods and lane skews in bits. The nodes share one clock, in
# phase, because four separate link clocks cost simulation time; the lane
# skews of nodes 1 to 3 still need the ALIGNWD search and the deskew.
BIT_PS = (1667, 1667, 1667, 1667)
LANE_SKEW = ((0, 0, 0, 0, 0, 0, 0, 0), (0, 1, 0, 1, 0, 0, 2, 0),
             (0, 0, 0, 0, 0, 3, 0, 0), (1, 0, 0, 0, 0, 0, 0, 0))

# Offset of each pair's edges within the bit, in ps, for the bit-level nodes.
# At most 470 ps, so that a fixed delay of tap 0 (release 1.0, or the fixed
# mode) still samples every pair at least 360 ps from an edge.
LANE_OFFSET_PS = ((0, 120, -80, 250, -300, 60, 400, -150),
                  (-200, 0, 330, -60, 150, -420, 90, 210),
                  (310, -110, 0, 180, -240, 470, -350, 40),
                  (-50, 260, -380, 0, 420, -190, 130, -290))

# Worst alignment of the pool derivation (Specification, section Pool and
# pass buffer). The GENLOCK offset moves the raster against house sync so
# that the switch point of the frame before an edge falls SWITCH_US after the
# start of packet AIM_PACKET, the first pass-3 packet of the nodes' second
# burst, where the pool model puts it. The nodes start their first frame
# SETTLE_EDGES edges late, once the genlock has pulled the raster in.
AIM_PACKET = 21
SWITCH_US = 35.9
SETTLE_EDGES = 3
REORDER_LINK = 3
registers.ADDRESSES.setdefault("GENLOCK", 0x05C)

COLOR_SALT = 0x243F6A8885A308D3
DEPTH_SALT = 0x13198A2E03707344


# Samples, the same integer steps as the testbench

def mix(x):
    x = np.asarray(x, dtype=np.uint64).copy()
    x ^= x >> np.uint64(30)
    x *= np.uint64(0xBF58476D1CE4E5B9)
    x ^= x >> np.uint64(27)
    x *= np.uint64(0x94D049BB133111EB)
    x ^= x >> np.uint64(31)
    return x


def tile_class(col, row):
    return (col + 3 * row) % CLASSES


def color_bits(frame, cls, pass_index, pixel):
    """Bits 31:0 of the samples: three 9-bit mantissas and the shared exponent."""
    key = ((np.uint64(frame) << np.uint64(24)) | (np.uint64(pass_index) << np.uint64(20))
           | (np.uint64(cls) << np.uint64(16)) | np.asarray(pixel, dtype=np.uint64))
    h = mix(key ^ np.uint64(COLOR_SALT))
    wide = ((h >> np.uint64(30)) & np.uint64(0xF)) == 0
    exponent = np.where(wide, (h >> np.uint64(34)) & np.uint64(0x1F),
                        np.uint64(8) + ((h >> np.uint64(27)) & np.uint64(0x7)))
    return (h & np.uint64((1 << 27) - 1)) | (exponent << np.uint64(27))


def depth_bits(frame, col, row, pass_index, pixel):
    key = ((np.uint64(frame) << np.uint64(32)) | (np.asarray(col, dtype=np.uint64) << np.uint64(24))
           | (np.asarray(row, dtype=np.uint64) << np.uint64(16))
           | (np.uint64(pass_index) << np.uint64(12)) | np.asarray(pixel, dtype=np.uint64))
    return mix(key ^ np.uint64(DEPTH_SALT)) & np.uint64(0xFFFF)


def samples(frame, col, row, pass_index):
    pixel = np.arange(TILE * TILE, dtype=np.uint64)
    return (color_bits(frame, tile_class(col, row), pass_index, pixel)
            | (depth_bits(frame, col, row, pass_index, pixel) << np.uint64(32)))


def packet_order(link, grid):
    """(col, row, node_slot, pass) of every packet of a frame, as the testbench
    node sends them: three tiles at a time, round robin over the passes."""
    cols, rows = grid
    tiles = [(index % cols, index // cols) for index in range(link, cols * rows, LINKS)]
    order = []
    for start in range(0, len(tiles), 3):
        group = tiles[start:start + 3]
        for pass_index in range(PASSES):
            for slot, (col, row) in enumerate(group):
                order.append((col, row, slot, pass_index))
    return order


def withheld_start(link, grid, kept):
    """Index of the first packet a node leaves out when the last group of tiles
    of its frame keeps passes 0 to kept - 1 only."""
    order = packet_order(link, grid)
    group = len(order) // PASSES % 3 or 3
    return len(order) - PASSES * group + kept * group


def lane_slot_order(link, grid):
    """Packets of a frame in the pool model's worst order for the lane slots,
    as (col, row, node_slot, pass), and the tile that a reused node slot
    closes short. The model's order runs until no tile is open after that
    tile, and the other tiles follow three at a time."""
    import pool_bound

    cols, rows = grid
    tiles = [(index % cols, index // cols) for index in range(link, cols * rows, LINKS)]
    packets = pool_bound.decode(pool_bound.closed_short().actions[REORDER_LINK])
    open_slots = {}
    short = None
    for end, packet in enumerate(packets, 1):
        held = open_slots.get(packet.node_slot)
        if packet.pass_index == 0 and held is not None:
            short = held
        if packet.pass_index == PASSES - 1:
            del open_slots[packet.node_slot]
        else:
            open_slots[packet.node_slot] = packet.tile
        if short is not None and not open_slots:
            break
    order = [tiles[p.tile] + (p.node_slot, p.pass_index) for p in packets[:end]]
    rest = tiles[max(p.tile for p in packets[:end]) + 1:]
    for start in range(0, len(rest), 3):
        group = rest[start:start + 3]
        for pass_index in range(PASSES):
            order += [tile + (slot, pass_index) for slot, tile in enumerate(group)]
    return order, tiles[short]


def genlock_offset(period_ps, bit_ps, lead_words, switch_us, raster=FULL_RASTER):
    """GENLOCK offset in pixel clocks that puts the switch point of the frame
    before an edge switch_us after the start of packet AIM_PACKET of a node
    that leads by lead_words. The node's first word leaves one or two words
    after the edge."""
    word_ps = 7 * bit_ps
    header_ps = (lead_words + 1.5 + AIM_PACKET * 1027) * word_ps
    switch_ps = period_ps + header_ps + switch_us * 1e6
    return round(switch_ps * PIXEL_HZ * 1e-12) - (raster.v_total - 1) * raster.h_total


@dataclasses.dataclass
class DelayedRaster(Case):
    """A case whose raster starts raster_delay_ns after each house-sync edge,
    as a GENLOCK offset puts it."""

    raster_delay_ns: float = 0.0

    def deadline_ns(self, k):
        return super().deadline_ns(k) + self.raster_delay_ns

    def switch_ns(self, k):
        return super().switch_ns(k) + self.raster_delay_ns

    @property
    def end_ns(self):
        return super().end_ns + self.raster_delay_ns

    @property
    def shown_by_ns(self):
        return super().shown_by_ns + self.raster_delay_ns


# Expected image

def tile_pixels(frame, col, row, passes, weights=WEIGHTS):
    """One tile resolved from the given passes, in pixel order."""
    pixel = np.arange(TILE * TILE, dtype=np.uint64)
    cls = tile_class(col, row)
    sums = depth = None
    for pass_index in passes:
        colors, _ = arith.decode_samples(color_bits(frame, cls, pass_index, pixel))
        product = arith.products(colors, weights[pass_index])
        near = depth_bits(frame, col, row, pass_index, pixel)
        sums = product if sums is None else arith.add(sums, product)
        depth = near if depth is None else np.minimum(depth, near)
    w = arith.weight_sum([weights[p] for p in passes])
    return arith.resolved_pixels(sums, depth, w)


def image(frame, grid, weights=WEIGHTS, short=None):
    """Resolved frame in raster order over the grid. Every tile has all four
    passes except those in short, a map of (col, row) to the passes it has."""
    cols, rows = grid
    pixel = np.arange(TILE * TILE, dtype=np.uint64)
    w = arith.weight_sum(list(weights))

    # colors, once per class, in the scheduler's order of operations
    codes = []
    for cls in range(CLASSES):
        sums = None
        for pass_index in range(PASSES):
            colors, _ = arith.decode_samples(color_bits(frame, cls, pass_index, pixel))
            product = arith.products(colors, weights[pass_index])
            sums = product if sums is None else arith.add(sums, product)
        codes.append(arith.resolved_pixels(sums, np.zeros(TILE * TILE, dtype=np.uint16), w))
    codes = np.stack(codes)

    # depth, nearest of the four passes
    col, row, pix = np.meshgrid(np.arange(cols, dtype=np.uint64), np.arange(rows, dtype=np.uint64),
                                pixel, indexing="ij")
    depth = depth_bits(frame, col, row, 0, pix)
    for pass_index in range(1, PASSES):
        depth = np.minimum(depth, depth_bits(frame, col, row, pass_index, pix))

    classes = tile_class(np.arange(cols)[:, None], np.arange(rows)[None, :])
    tiles = codes[classes] | (depth << np.uint64(30))
    for (col, row), passes in (short or {}).items():
        tiles[col, row] = tile_pixels(frame, col, row, passes, weights)
    picture = tiles.reshape(cols, rows, TILE, TILE).transpose(1, 2, 0, 3)
    return picture.reshape(-1)


def frame_crc(pixels):
    """CRC-32 of 48-bit pixels, six bytes each, low byte first."""
    raw = np.asarray(pixels, dtype="<u8").view(np.uint8).reshape(-1, 8)[:, :6]
    return zlib.crc32(np.ascontiguousarray(raw).tobytes())


# Case

class FullRateError(Exception):
    pass


def case(frames=60, ppm=PPM, lead_us=(0.0, 0.0, 0.0, 0.0), first=FIRST_FRAME, grid=GRID,
         raster=FULL_RASTER, deadline_line=DEADLINE_LINE, withhold=(), lose=(), align=None,
         bit_ps=BIT_PS, switch_us=SWITCH_US, settle_edges=SETTLE_EDGES):
    """Control-only case: each link sends its tiles of every frame, starting
    lead_us after the house-sync edge.

    withhold lists (frame, link, kept): in that frame of the run (1 is the
    first) the link sends only passes 0 to kept - 1 of its last group of tiles
    and no end-of-frame word, so the deadline closes those tiles. lose lists
    (link, frame, us): the link stops its clock for us microseconds where that
    frame would start, and sends the frame after it.

    align "worst" sets the pool derivation's worst alignment: link 3 one word
    behind the others, the switch point switch_us after the start of packet
    AIM_PACKET, and link 3 in the lane-slot order in the even frames of the
    run, all from settle_edges edges later than the other cases."""
    cut = {}
    for index, link, kept in withhold:
        if not 1 <= index <= frames or not 0 <= link < LINKS or not 1 <= kept < PASSES:
            raise FullRateError(f"cannot withhold frame {index} link {link} keeping {kept} passes")
        cut[(index, link)] = kept
    for index in {index for index, _ in cut}:
        if all((index, link) in cut for link in range(LINKS)):
            raise FullRateError(f"frame {index}: every link withholds its end of frame, "
                                "so no deadline would close it")
    silent = {}
    for link, index, us in lose:
        if not 1 <= index <= frames or not 0 <= link < LINKS or (index, link) in cut:
            raise FullRateError(f"cannot stop link {link} in frame {index}")
        silent[(index, link)] = us

    skip = 0
    reordered = {}
    if align == "worst":
        if cut or silent:
            raise FullRateError("the worst alignment takes no withheld passes and no lost link")
        if len(set(lead_us)) != 1 or len(set(bit_ps)) != 1:
            raise FullRateError("the worst alignment needs equal node leads and bit periods, not "
                                f"{list(lead_us)} us and {list(bit_ps)} ps")
        lead_us = tuple(lead_us[:3]) + (lead_us[3] + WORD_NS / 1000.0,)
        skip = settle_edges
        order, short_tile = lane_slot_order(REORDER_LINK, grid)
        reordered = {(index, REORDER_LINK): order for index in range(2, frames + 1, 2)}
    elif align is not None:
        raise FullRateError(f"unknown alignment {align}")

    bounds = Bounds(accept_ns=60000.0, drain_ns=100000.0)
    b = Builder("fullrate", grid, raster, deadline_line, frames + 1 + skip, seed=0, ppm=ppm,
                bounds=bounds, pixels=False)
    b.weights(list(WEIGHTS), first)
    short = {}
    withheld = []
    for index in range(1, frames + 1):
        number = (first + index - 1) % 256
        edge = index + skip
        for link in range(LINKS):
            if (index, link) in silent:
                b.at_edge(link, edge, lead_us[link])
                b.lose(link, silent[(index, link)], resume_edge=edge + 1)
            elif (index, link) in cut:
                kept = cut[(index, link)]
                start = withheld_start(link, grid, kept)
                order = interleave(b.tiles_of(link, number))
                b.at_edge(link, edge, lead_us[link])
                b.send(link, order[:start])
                for col, row, _, _ in packet_order(link, grid)[start:]:
                    short.setdefault(number, {})[(col, row)] = tuple(range(kept))
                withheld.append((index, link, start, kept))
            elif (index, link) in reordered:
                order = reordered[(index, link)]
                b.at_edge(link, edge, lead_us[link])
                b.send(link, [((number, col, row), slot, p) for col, row, slot, p in order])
                b.eof(link, number)
                passes = tuple(p for col, row, _, p in order if (col, row) == short_tile)
                short.setdefault(number, {})[short_tile] = passes
            else:
                b.frame(link, number, edge, lead_us[link])
    b.notes += [
        f"{frames} frames of {grid[0]} x {grid[1]} tiles from frame {first}, house sync "
        f"{ppm:+.0f} ppm, node leads {' '.join(f'{v:g}' for v in lead_us)} us.",
        "Node words are made in the testbench from daloa_model.fullrate.samples, so no "
        "link stream is written.",
    ]
    for index, link, start, kept in withheld:
        b.notes.append(f"Frame {(first + index - 1) % 256}: link {link} sends only the first "
                       f"{kept} passes of its last tiles and no end of frame.")
    for (index, link), us in sorted(silent.items()):
        b.notes.append(f"Frame {(first + index - 1) % 256}: link {link} stops for {us:g} us "
                       "instead of sending it.")
    offset = None
    if align == "worst":
        offset = genlock_offset(b.period_ps, bit_ps[0], words(lead_us[0]), switch_us, raster)
        b.setup.append(("GENLOCK", offset << 8 | 1))
        b.notes.append(f"GENLOCK offset {offset} pixel clocks: the switch point comes {switch_us:g} us "
                       f"after the start of packet {AIM_PACKET} of links 0 to 2. Traffic from edge "
                       f"{2 + skip}; link {REORDER_LINK} sends the lane-slot order in frames "
                       f"{' '.join(str(index) for index, _ in sorted(reordered))} of the run.")
    result = b.build()
    if offset is not None:
        fields = {f.name: getattr(result, f.name) for f in dataclasses.fields(result)}
        result = DelayedRaster(**fields, raster_delay_ns=offset * 1e9 / PIXEL_HZ)
    result.lead_words = [words(us) for us in lead_us]
    result.first_frame = first
    result.traffic_edge = 2 + skip
    result.traffic_frames = frames
    result.short = short
    result.withheld = withheld
    result.silent = sorted((link, index, us) for (index, link), us in silent.items())
    result.reordered = reordered
    result.aim = (AIM_PACKET, switch_us) if offset is not None else None
    return result


def repeats_before_last(full_case, result):
    """Frame periods in which a frame other than the last one shown stayed on display."""
    times = [time for time, _ in result.shown]
    period = full_case.period_ps / 1000.0
    return sum(round((later - earlier) / period) - 1 for earlier, later in zip(times, times[1:]))


def expected(full_case, draws=12):
    """Control runs under the latency draws, then the CRC of every complete frame."""
    problems = check_timing(full_case)
    outcome = settle(full_case, draws=draws, pixels=False)
    problems += outcome.problems
    result = outcome.nominal
    short = getattr(full_case, "short", {})
    for number, tiles in result.recipes().items():
        for key, (link, passes, weights) in tiles.items():
            planned = short.get(number, {}).get(key, tuple(range(PASSES)))
            if tuple(passes) != planned or tuple(weights) != tuple(WEIGHTS[p] for p in planned):
                problems.append(f"frame {number} tile {key}: passes {passes}, weights {weights}")
                break
    for number, tiles in short.items():
        if number not in result.complete():
            problems.append(f"frame {number}, with tiles closed short, is not complete")
    if problems:
        raise FullRateError("full-rate case depends on timing or drops passes:\n  "
                            + "\n  ".join(problems[:20]))
    crcs = {}
    for number in result.complete():
        picture = image(number, full_case.grid, short=short.get(number))
        crcs[number] = (frame_crc(picture), color_crc(picture))
    return outcome, crcs


def write(directory, full_case, outcome, crcs, bit_ps=BIT_PS):
    os.makedirs(directory, exist_ok=True)
    config = os.path.join(directory, "config.txt")
    casefile.write_config(config, full_case)
    with open(config) as source:
        lines = source.readlines()
    lines[0] = "# configuration of the full-rate run, generated by daloa_model.fullrate\n"
    with open(config, "w") as out:
        out.writelines(lines)
        out.write(f"Q {full_case.first_frame} {full_case.traffic_frames} {full_case.traffic_edge}\n")
        for link in range(LINKS):
            skew = " ".join(str(v) for v in LANE_SKEW[link])
            out.write(f"K {link} {bit_ps[link]} {full_case.lead_words[link]} {skew}\n")
        for link in range(LINKS):
            offsets = " ".join(str(v) for v in LANE_OFFSET_PS[link])
            out.write(f"O {link} {offsets}\n")
        for edge, link, start, kept in getattr(full_case, "withheld", ()):
            out.write(f"W {edge} {link} {start} {kept}\n")
        for link, edge, us in getattr(full_case, "silent", ()):
            out.write(f"L {link} {edge} {round(us * 1e6)}\n")
        for (edge, link), order in sorted(getattr(full_case, "reordered", {}).items()):
            for col, row, slot, pass_index in order:
                out.write(f"X {edge} {link} {col} {row} {slot} {pass_index}\n")
        if getattr(full_case, "aim", None):
            packet, switch_us = full_case.aim
            out.write(f"V {packet} {switch_us * 1000:.0f}\n")
    result = outcome.nominal
    with open(os.path.join(directory, "expected.txt"), "w") as out:
        out.write("# expected results of the full-rate run, generated by daloa_model.fullrate\n")
        out.write(f"# complete frames {result.complete()}\n")
        out.write(f"# discarded frames {result.discarded()}\n")
        for number in result.complete():
            out.write(f"F {number} {crcs[number][0]:08x} {crcs[number][1]:08x}\n")
        for name in registers.counter_names():
            if name in outcome.counters:
                out.write(f"# {name}\n")
                out.write(f"C {registers.address_token(name)} {outcome.counters[name]:x}\n")
        for number in outcome.shown:
            out.write(f"S {number}\n")
        repeats = repeats_before_last(full_case, result)
        if repeats:
            out.write(f"# frame periods with an earlier frame shown again\nY {repeats}\n")


def plan(tokens, fields, what):
    """FRAME:LINK:N style arguments as tuples of numbers."""
    entries = []
    for token in tokens or ():
        parts = token.split(":")
        if len(parts) != fields:
            raise FullRateError(f"{what} takes {fields} numbers joined by colons, not {token}")
        entries.append(tuple(int(v) if v.isdigit() else float(v) for v in parts))
    return entries


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frames", type=int, default=60)
    parser.add_argument("--ppm", type=float, default=PPM)
    parser.add_argument("--lead-us", type=float, nargs=4, default=[0.0] * 4)
    parser.add_argument("--deadline", type=int, default=DEADLINE_LINE, help="DEADLINE line")
    parser.add_argument("--bit-ps", type=int, nargs=4, default=list(BIT_PS),
                        help="bit period of each node's link")
    parser.add_argument("--draws", type=int, default=12)
    parser.add_argument("--short", action="store_true",
                        help="short raster and a 4 x 2 grid, for trying the testbench in seconds")
    parser.add_argument("--withhold", nargs="*", metavar="FRAME:LINK:KEPT",
                        help="the link keeps only passes 0 to KEPT - 1 of its last tiles of "
                             "that frame of the run and sends no end of frame")
    parser.add_argument("--lose", nargs="*", metavar="LINK:FRAME:US",
                        help="the link stops for US microseconds instead of sending that "
                             "frame of the run (bit-level links only)")
    parser.add_argument("--align", choices=("worst",),
                        help="the pool derivation's worst alignment of the nodes and the raster")
    parser.add_argument("--switch-us", type=float, default=SWITCH_US,
                        help="with --align worst, the switch point after the start of the "
                             "aimed pass-3 packet")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        changes = dict(withhold=plan(args.withhold, 3, "--withhold"),
                       lose=plan(args.lose, 3, "--lose"), align=args.align,
                       bit_ps=tuple(args.bit_ps), switch_us=args.switch_us)
        if args.short:
            full_case = case(args.frames, args.ppm, tuple(args.lead_us), grid=(4, 2),
                             raster=SMOKE_RASTER, deadline_line=40, **changes)
        else:
            full_case = case(args.frames, args.ppm, tuple(args.lead_us),
                             deadline_line=args.deadline, **changes)
        outcome, crcs = expected(full_case, args.draws)
    except FullRateError as error:
        print(error, file=sys.stderr)
        return 1
    write(args.out, full_case, outcome, crcs, args.bit_ps)
    result = outcome.nominal
    print(f"fullrate: {args.frames} frames, complete {len(result.complete())}, "
          f"discarded {result.discarded()}, shown {len(outcome.shown)}, "
          f"counters {len(outcome.counters)}, closed short "
          f"{sum(outcome.counters.get(f'closed_short[{link}]', 0) for link in range(LINKS))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
