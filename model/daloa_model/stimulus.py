"""Test cases for four render nodes, built as link item lists for the top model."""

import numpy as np

from . import arith, eye, registers
from .link import CTRL_EOF, CTRL_PASS, PACKET_WORDS, WORD_NS, Packet
from .top import FULL_RASTER, Bounds, Case, Raster, walk_link

LINKS = 4
PASSES = 4
TRAINING_WORDS = 2000
# spare words per packet period of a node at full rate (1116 - 1027)
SPARE_WORDS = 89
FIRST_EDGE_US = 300.0
EDGE_SLACK_US = 5.0
DEADLINE_MARGIN_US = 5.0
# first word other than idle after the latest link-up at start
START_MARGIN_US = 20.0
# The receiver's pipeline runs on the forwarded clock, so a packet needs some
# words after it before the clock may stop.
LOSS_FLUSH_NS = 1000.0

# Words per tap of the link sweep that the testbench's design is built with.
# The generator's --sweep-window sets it for every case it writes.
sweep_window_words = eye.WINDOW_WORDS

SMOKE_RASTER = Raster(512, 128, 144, 176, 96, 64, 65, 68)
INPHASE_RASTER = Raster(512, 128, 144, 176, 160, 96, 97, 100)
SKEW_US = (0.0, 8.0, 17.0, 26.0)

ZERO_SAMPLES = np.zeros(1024, dtype=np.uint64)


def weight(value):
    return arith.bits(np.float32(value))


W_03 = weight(0.3)


def words(us):
    return int(round(us * 1000.0 / WORD_NS))


def tile_samples(seed, frame, col, row, pass_index):
    """Samples of one pass. The first pixels carry fixed values that hit the
    resolve corners: S = W/2 (a tie, code 512), S = W, clamp, zero, the
    smallest color and mixed channels."""
    rng = np.random.default_rng([seed, frame, col, row, pass_index])
    mantissa = rng.integers(0, 512, size=(1024, 3)).astype(np.uint64)
    exponent = rng.integers(10, 17, size=1024).astype(np.uint64)
    wide = rng.random(1024) < 0.05
    exponent[wide] = rng.integers(0, 32, size=int(wide.sum())).astype(np.uint64)
    depth = rng.integers(0, 65536, size=1024).astype(np.uint64)

    fixed = [((256, 256, 256), 15), ((256, 256, 256), 16), ((511, 511, 511), 31),
             ((0, 0, 0), 0), ((1, 1, 1), 0), ((511, 0, 257), 15)]
    for pixel, (colors, exp) in enumerate(fixed):
        mantissa[pixel] = colors
        exponent[pixel] = exp

    return (mantissa[:, 0] | (mantissa[:, 1] << np.uint64(9)) | (mantissa[:, 2] << np.uint64(18))
            | (exponent << np.uint64(27)) | (depth << np.uint64(32)))


def interleave(tiles, open_max=3, stagger=False):
    """Round-robin pass order over at most open_max open tiles. A node slot is
    reused as soon as its tile has sent pass 3. With stagger, at most one new
    tile starts per round, so tiles finish one by one instead of together.
    Returns (tile, node_slot, pass)."""
    queue = list(tiles)
    free = list(range(open_max))
    active = []
    order = []
    while queue or active:
        started = 0
        while queue and free and (not stagger or started == 0):
            active.append([queue.pop(0), free.pop(0), 0])
            started += 1
        for entry in list(active):
            tile, slot, pass_index = entry
            order.append((tile, slot, pass_index))
            entry[2] += 1
            if entry[2] == PASSES:
                active.remove(entry)
                free.append(slot)
    return order


class Builder:
    """Edges are counted from 0 here and in the model. The case files number
    the first edge 1, as the testbench counts them."""

    def __init__(self, name, grid, raster, deadline_line, frames, seed, ppm=0.0,
                 bounds=None, pixels=True):
        self.name = name
        self.grid = grid
        self.raster = raster
        self.deadline_line = deadline_line
        self.frames = frames
        self.seed = seed
        self.pixels = pixels
        self.period_ps = round(raster.frame_ns * 1000.0 / (1.0 + ppm * 1e-6))
        self.bounds = bounds or Bounds()
        self.window_words = sweep_window_words
        self.bounds.start_ns = eye.startup_ns(self.window_words)
        self.links = [[("I", TRAINING_WORDS)] for _ in range(LINKS)]
        # idle words after every packet, as a node at full rate sends its spare words
        self.idle_run = 0
        self.next_edge = [0] * LINKS
        self.lost_until = [0] * LINKS
        self.setup = []
        self.timed = []
        self.notes = []

    def tiles_of(self, link, frame):
        cols, rows = self.grid
        return [(frame, col, row) for row in range(rows) for col in range(cols)
                if (row * cols + col) % LINKS == link]

    # Link items

    def at_edge(self, link, edge, offset_us=0.0):
        assert edge >= self.next_edge[link], f"link {link} is already past edge {edge}"
        while self.next_edge[link] <= edge:
            passed = self.next_edge[link] < self.lost_until[link]
            self.links[link].append(("H", self.next_edge[link], passed))
            self.next_edge[link] += 1
        self.idle_us(link, offset_us)

    def idle_us(self, link, us):
        if us > 0:
            self.links[link].append(("I", words(us)))

    def packet(self, link, frame, col, row, slot, pass_index, corrupt=None):
        if self.pixels:
            samples = tile_samples(self.seed, frame, col, row, pass_index)
        else:
            samples = ZERO_SAMPLES
        self.links[link].append(("P", Packet(frame, col, row, slot, pass_index, samples,
                                             corrupt=corrupt)))
        if self.idle_run:
            self.links[link].append(("I", self.idle_run))

    def send(self, link, order, corrupt=(), drop=()):
        """Send (tile, node_slot, pass) entries, where a tile is (frame, col, row)."""
        for index, ((frame, col, row), slot, pass_index) in enumerate(order):
            if index in drop:
                continue
            flip = (17 + index, 5 + index % 40) if index in corrupt else None
            self.packet(link, frame, col, row, slot, pass_index, corrupt=flip)

    def word(self, link, ctrl, data):
        self.links[link].append(("W", ctrl, data))

    def eof(self, link, frame):
        self.word(link, CTRL_EOF, frame)

    def frame(self, link, frame, edge, offset_us=0.0, **changes):
        self.at_edge(link, edge, offset_us)
        self.send(link, interleave(self.tiles_of(link, frame)), **changes)
        self.eof(link, frame)

    def lose(self, link, us, resume_edge):
        """Stop the forwarded clock, then send idle words to train on. The
        waits for edges that pass meanwhile go on at once."""
        self.links[link].append(("L", round(us * 1000.0)))
        self.lost_until[link] = resume_edge
        self.links[link].append(("I", TRAINING_WORDS))

    # Host writes

    def weights(self, values, frame, edge=None):
        writes = [(registers.WEIGHT_STAGE[p], values[p]) for p in range(PASSES)]
        writes.append((registers.WEIGHT_COMMIT, frame))
        if edge is None:
            self.setup += writes
        else:
            self.timed += [(edge, name, value) for name, value in writes]

    def build(self):
        for items in self.links:
            items.append(("E",))
        case = Case(self.name, self.grid, self.raster, self.deadline_line, self.period_ps,
                    round(FIRST_EDGE_US * 1e6), self.frames, self.links, self.setup,
                    self.timed, self.bounds, notes=self.notes, window_words=self.window_words)
        delay_for_startup(case)
        return case


def first_traffic_ns(case):
    """End of the first word other than idle on any link."""
    first = None
    for items in case.links:
        for kind, time, value in walk_link(items, case.edge_ns):
            if kind in ("word", "packet"):
                start = time - (PACKET_WORDS if kind == "packet" else 1) * WORD_NS
                first = start if first is None else min(first, start)
                break
    return first


def delay_for_startup(case):
    """Move the house-sync edges, and the traffic locked to them, late enough
    that no node sends anything but idle words before every link can be up."""
    first = first_traffic_ns(case)
    if first is None:
        return
    needed = case.bounds.start_ns[1] + START_MARGIN_US * 1000.0 - first
    if needed > 0:
        case.first_edge_ps += round(-(-needed // 10000.0) * 10000.0) * 1000
        case.notes.append(f"The first house-sync edge comes at {case.first_edge_ps / 1e6:.0f} us, "
                          f"after the links' sweep at start ({case.window_words} words per tap).")


def check_timing(case):
    """Every link reaches its house-sync waits in time, no packet ends close
    to a deadline, and the nodes send only idle words until the links are up."""
    problems = []
    first = first_traffic_ns(case)
    if first is not None and first < case.bounds.start_ns[1]:
        problems.append(f"traffic starts at {first:.0f} ns, before the links are up at "
                        f"{case.bounds.start_ns[1]:.0f} ns")
    deadlines = [case.deadline_ns(k) for k in range(case.frames + 2)]
    before = max(DEADLINE_MARGIN_US * 1000.0, case.bounds.accept_ns)
    after = DEADLINE_MARGIN_US * 1000.0
    for link, items in enumerate(case.links):
        packet_end = None
        for kind, time, value in walk_link(items, case.edge_ns):
            if kind == "packet":
                packet_end = time
            elif kind == "lost" and packet_end is not None and time - packet_end < LOSS_FLUSH_NS:
                problems.append(f"link {link} stops its clock {time - packet_end:.0f} ns after a packet, "
                                "which may not have left the receiver")
            if kind == "edge":
                edge, item = value
                slack = case.edge_ns(edge) - time
                passed = len(item) > 2 and item[2]
                if len(item) > 1 and item[1] != edge:
                    problems.append(f"link {link} waits for edge {edge}, meant {item[1]}")
                elif passed and slack > -EDGE_SLACK_US * 1000.0:
                    problems.append(f"link {link} returns only {-slack:.0f} ns after edge {edge}")
                elif not passed and slack < EDGE_SLACK_US * 1000.0:
                    problems.append(f"link {link} reaches edge {edge} only {slack:.0f} ns early")
            elif kind == "packet":
                for deadline in deadlines:
                    if deadline - before < time < deadline + after:
                        problems.append(f"link {link} packet ends at {time:.0f} ns, "
                                        f"deadline at {deadline:.0f} ns")
    return problems


# Cases

def smoke():
    b = Builder("smoke", (4, 2), SMOKE_RASTER, 40, 7, seed=1)
    b.weights([weight(0.25)] * PASSES, 21)
    for edge in range(1, 7):
        for link in range(LINKS):
            b.frame(link, 20 + edge, edge, SKEW_US[link])
    b.notes.append("Frames 21 to 26 at weight 0.25, nodes skewed by up to 26 us, no errors.")
    return b.build()


def errors():
    b = Builder("errors", (4, 2), SMOKE_RASTER, 56, 7, seed=2)
    b.weights([W_03] * PASSES, 41)
    frame = {edge: 40 + edge for edge in range(1, 7)}

    for link in range(LINKS):
        b.frame(link, frame[1], 1, SKEW_US[link])

    # CRC error on pass 1, reordered passes, a tile sent twice, node slot reuse
    f = frame[2]
    b.frame(0, f, 2, 0.0, corrupt={2})
    b.at_edge(1, 2, 8.0)
    b.send(1, [((f, 1, 0), 0, 0), ((f, 1, 1), 1, 0), ((f, 1, 0), 0, 2), ((f, 1, 0), 0, 1),
               ((f, 1, 1), 1, 1), ((f, 1, 0), 0, 3), ((f, 1, 1), 1, 2), ((f, 1, 1), 1, 3)])
    b.eof(1, f)
    b.at_edge(2, 2, 60.0)
    b.send(2, interleave([(f, 0, 1)]))
    b.eof(2, f)
    b.at_edge(3, 2, 0.0)
    a, bb, c, d = (f, 3, 0), (f, 3, 1), (f, 2, 0), (f, 2, 1)
    b.send(3, [(a, 0, 0), (bb, 1, 0), (c, 2, 0), (bb, 1, 1), (bb, 1, 2), (bb, 1, 3),
               (d, 1, 0), (a, 0, 1), (a, 0, 2), (a, 0, 3), (c, 2, 1), (c, 2, 2), (c, 2, 3),
               (d, 1, 1), (d, 1, 2), (d, 1, 3)], corrupt={5})
    b.eof(3, f)

    # duplicate passes, a dropped pass, bad headers, stale frames
    f = frame[3]
    b.at_edge(0, 3, 0.0)
    b.send(0, [((f, 0, 0), 0, 0), ((f, 0, 1), 1, 0), ((f, 0, 0), 0, 1), ((f, 0, 0), 0, 1),
               ((f, 0, 1), 1, 1), ((f, 0, 0), 0, 2), ((f, 0, 1), 1, 2), ((f, 0, 0), 0, 3),
               ((f, 0, 0), 0, 3), ((f, 0, 1), 1, 3)])
    b.eof(0, f)
    b.frame(1, f, 3, 8.0, drop={4})
    b.at_edge(2, 3, 17.0)
    b.packet(2, f, 4, 0, 0, 0)
    b.packet(2, f, 2, 0, 3, 0)
    b.send(2, interleave(b.tiles_of(2, f)))
    b.eof(2, f)
    b.at_edge(3, 3, 26.0)
    b.packet(3, frame[2], 3, 0, 0, 0)
    # Eight frames behind the last closed one is still stale. A number more
    # than eight ahead would be a jump and discard the open frame.
    b.packet(3, (f - 8) % 256, 3, 0, 0, 0)
    b.send(3, interleave(b.tiles_of(3, f)))
    b.eof(3, f)

    # a tile never sent, a packet cut by a tile header, a packet without pass header
    f = frame[4]
    b.frame(0, f, 4, 0.0)
    b.at_edge(1, 4, 8.0)
    cut = Packet(f, 1, 0, 0, 0, tile_samples(b.seed, f, 1, 0, 9))
    for ctrl, data in list(cut.words())[:500]:
        b.word(1, ctrl, data)
    b.send(1, interleave(b.tiles_of(1, f)))
    b.eof(1, f)
    b.at_edge(2, 4, 17.0)
    b.send(2, interleave(b.tiles_of(2, f)[:1]))
    b.eof(2, f)
    b.at_edge(3, 4, 26.0)
    headless = Packet(f, 3, 0, 0, 0, tile_samples(b.seed, f, 3, 0, 9))
    for ctrl, data in headless.words():
        if ctrl != CTRL_PASS:
            b.word(3, ctrl, data)
    b.send(3, interleave(b.tiles_of(3, f)))
    b.eof(3, f)

    for edge in (5, 6):
        for link in range(LINKS):
            b.frame(link, frame[edge], edge, SKEW_US[link])

    b.notes += [
        "Frame 42: CRC error on a pass 1 (link 0), passes 0 2 1 3 (link 1), a tile "
        "already claimed by link 0 sent again by link 2, and A0 B0 C0 B1 B2 B3 D0 A1 A2 A3 "
        "with B3 corrupt on link 3.",
        "Frame 43: a pass sent twice and a pass 3 after its tile closed (link 0), a dropped "
        "pass (link 1), tile column 4 and node slot 3 (link 2), passes for frames 42 and 35 "
        "(link 3).",
        "Frame 44: tile (2, 1) never sent, so the frame is discarded. A packet cut after 500 "
        "words by the next tile header (link 1), a packet without its pass header (link 3).",
    ]
    return b.build()


def inphase():
    bounds = Bounds(accept_ns=60000.0, drain_ns=100000.0)
    b = Builder("inphase", (4, 3), INPHASE_RASTER, 127, 3, seed=3, bounds=bounds)
    b.weights([W_03] * PASSES, 61)
    for link in range(LINKS):
        b.frame(link, 61, 1)
        b.frame(link, 62, 2)

        # frames 63 and 64 overlap, so 64 opens while 63 is open and 62 waits
        b.idle_us(link, 100.0)
        order = interleave(b.tiles_of(link, 63) + b.tiles_of(link, 64), stagger=True)
        last_63 = max(i for i, entry in enumerate(order) if entry[0][0] == 63)
        b.send(link, order[:last_63 + 1])
        b.eof(link, 63)
        b.send(link, order[last_63 + 1:])
        b.eof(link, 64)
    b.notes += [
        "All nodes in phase: each link sends three tiles round robin, so twelve tiles "
        "finish within three packets of each other.",
        "Frames 63 and 64 are sent in the period of 62 and overlap: 64 opens while 63 is "
        "open, 62 waits for the switch point and 61 is on display, so all four frame-store "
        "buffers are in use. 62 and 63 are skipped.",
    ]
    return b.build()


def weights():
    b = Builder("weights", (4, 2), SMOKE_RASTER, 40, 7, seed=4)
    frame = {edge: 80 + edge for edge in range(1, 7)}
    b.weights([W_03] * PASSES, frame[1])

    # four passes at 0.3, a tile without pass 2 and a tile with pass 0 only
    b.frame(0, frame[1], 1, SKEW_US[0])
    b.frame(1, frame[1], 1, SKEW_US[1])
    b.frame(2, frame[1], 1, SKEW_US[2], drop={4})
    b.frame(3, frame[1], 1, SKEW_US[3], drop={3, 5, 7})

    # a commit that lands just before the frame it names opens
    late = (15.0, 20.0, 25.0, 30.0)
    b.weights([weight(v) for v in (0.7, 0.2, 0.1, 0.05)], frame[2], edge=2)
    for link in range(LINKS):
        b.frame(link, frame[2], 2, late[link])

    # node 0 starts frame 84 after the deadline of 83, so the commit for 84 is refused
    for link in range(LINKS):
        b.frame(link, frame[3], 3, SKEW_US[link])
    early = interleave(b.tiles_of(0, frame[4]))
    b.idle_us(0, 290.0)
    b.send(0, early[:2])
    b.weights([weight(0.5)] * PASSES, frame[4], edge=4)
    b.at_edge(0, 4)
    b.send(0, early[2:])
    b.eof(0, frame[4])
    for link in range(1, LINKS):
        b.frame(link, frame[4], 4, SKEW_US[link])

    # an illegal weight, then a set with zero weights from frame 86
    b.weights([weight(0.5), weight(-0.5), weight(0.5), weight(0.5)], frame[5], edge=5)
    b.weights([weight(0.5), 0, weight(0.25), 0], frame[6], edge=5)
    for link in range(LINKS):
        b.frame(link, frame[5], 5, late[link])
    for link in range(LINKS):
        b.frame(link, frame[6], 6, SKEW_US[link], drop={0, 4} if link == 1 else ())

    b.notes += [
        "Frame 81 at 0.3 per pass: W = 1.2000000477 for whole tiles, 0.9000000358 for tile "
        "(2, 0) without pass 2, 0.3 for tile (3, 1), which has pass 0 only.",
        "Frame 82 uses 0.7 0.2 0.1 0.05, committed just after the house-sync edge of its "
        "period, at least 7 us before the first packet of the frame ends.",
        "Node 0 sends two passes of frame 84 late in the period of 83, so the commit for 84 "
        "that follows the next edge is refused and 84 keeps the set of 82.",
        "A set with -0.5 for frame 85 is refused. Frame 86 uses 0.5 0 0.25 0, and tile "
        "(1, 0) of it has passes 1 and 3 only, so W = 0 and its colors resolve to 0.",
    ]
    return b.build()


def linkloss():
    b = Builder("linkloss", (4, 2), SMOKE_RASTER, 40, 7, seed=5)
    b.weights([W_03] * PASSES, 101)
    for link in range(LINKS):
        b.frame(link, 101, 1, SKEW_US[link])

    # link 2 sends one pass and 500 words of the next, then stops for two frames
    for link in (0, 1, 3):
        b.frame(link, 102, 2, SKEW_US[link])
        b.frame(link, 103, 3, SKEW_US[link])
    b.at_edge(2, 2, SKEW_US[2])
    order = interleave(b.tiles_of(2, 102))
    b.send(2, order[:1])
    (frame, col, row), slot, pass_index = order[1]
    cut = Packet(frame, col, row, slot, pass_index, tile_samples(b.seed, frame, col, row, 1))
    for ctrl, data in list(cut.words())[:500]:
        b.word(2, ctrl, data)
    b.lose(2, 670.0, resume_edge=4)

    for edge in (4, 5, 6):
        for link in range(LINKS):
            b.frame(link, 100 + edge, edge, SKEW_US[link])
    b.notes += [
        "Link 2 stops in the middle of its second packet of frame 102 and returns 670 us "
        "later, in the period of 103. Frames 102 and 103 are discarded, 101 repeats and 104 "
        "is shown.",
    ]
    return b.build()


def alllinks():
    b = Builder("alllinks", (4, 2), SMOKE_RASTER, 40, 7, seed=6)
    b.weights([W_03] * PASSES, 31)
    for edge in (1, 2):
        for link in range(LINKS):
            b.frame(link, 30 + edge, edge, SKEW_US[link])
    for link in range(LINKS):
        b.at_edge(link, 3, 10.0)
        b.lose(link, 400.0, resume_edge=4)
    for edge in (4, 5, 6):
        for link in range(LINKS):
            b.frame(link, 178 + edge, edge, SKEW_US[link])
    b.notes += [
        "All links stop 10 us after the fourth house-sync edge for 400 us. The nodes "
        "return with frame 182, 150 after the last frame sent, as after an outage of more "
        "than 127 frames. The outage itself is kept short to save simulation time.",
    ]
    return b.build()


def drift():
    b = Builder("drift", (4, 2), SMOKE_RASTER, 40, 7, seed=7, ppm=80.0)
    b.weights([W_03] * PASSES, 254)
    for edge in range(1, 7):
        for link in range(LINKS):
            b.frame(link, (253 + edge) % 256, edge, SKEW_US[link])
    b.notes.append("House sync runs 80 ppm fast against the nominal raster. Frame numbers "
                   "wrap from 255 to 0.")
    return b.build()


def steady(frames=60, ppm=0.0, skew_us=(0.0, 100.0, 200.0, 300.0), first=230):
    """Full-size control-only run: every node sends its 320 tiles per frame."""
    b = Builder("steady", (40, 32), FULL_RASTER, 1010, frames + 1, seed=8, ppm=ppm,
                pixels=False)
    b.weights([W_03] * PASSES, first)
    for edge in range(1, frames + 1):
        for link in range(LINKS):
            b.frame(link, (first + edge - 1) % 256, edge, skew_us[link])
    return b.build()


CASES = {
    "smoke": smoke,
    "errors": errors,
    "inphase": inphase,
    "weights": weights,
    "linkloss": linkloss,
    "alllinks": alllinks,
    "drift": drift,
}
