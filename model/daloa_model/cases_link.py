"""Top-level cases for lost links, the latency window, genlock and the link bit order."""

import os

from . import eye, registers, stimulus
from .link import PACKET_WORDS, WORD_NS
from .stimulus import INPHASE_RASTER, LINKS, SKEW_US, SMOKE_RASTER, W_03, Builder, interleave
from .top import Bounds, Raster

REG_STATUS = 0x00C
REG_IRQ_STATUS = 0x010
REG_GENLOCK = 0x05C
REG_GENLOCK_STEP = 0x060
REPEATING = 0x400

# registers the cases write that the model does not act on
registers.ADDRESSES.setdefault("GENLOCK", REG_GENLOCK)
registers.ADDRESSES.setdefault("GENLOCK_STEP", REG_GENLOCK_STEP)

PACKET_US = PACKET_WORDS * WORD_NS / 1000.0
RESUME_FRAMES = 3

# extra checks of the cases in stimulus.py, by case name
EXTRA_CHECKS = {}


def status_bits(link):
    """Mask of link_up and lost of one link in STATUS."""
    return (1 << link) | (1 << (4 + link))


def now_us(b, link):
    """Where the link's stream has got to, in us from time zero."""
    time = 0.0
    edge = 0
    for item in b.links[link]:
        kind = item[0]
        if kind == "W":
            time += WORD_NS
        elif kind == "P":
            time += PACKET_WORDS * WORD_NS
        elif kind == "I":
            time += item[1] * WORD_NS
        elif kind == "H":
            time = max(time, b.edge_us(edge) * 1000.0)
            edge += 1
        elif kind == "L":
            time += item[1]
    return time / 1000.0


class LinkBuilder(Builder):
    """Builder with checks for the testbench. Edges in the checks are
    numbered as the testbench counts them, the first edge being 1."""

    first_edge_us = 300.0

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.checks = []
        self.plusargs = []

    def edge_us(self, edge):
        return self.first_edge_us + edge * self.period_ps / 1e6

    def line_us(self):
        return self.raster.line_ns / 1000.0

    def read(self, edge, delay_us, address, mask, value, name):
        """Read a register at edge (counted from 0) plus a delay and compare."""
        self.checks.append(f"read {edge + 1} {round(delay_us * 1e6)} {address:04x} {mask:08x} "
                           f"{value:08x} {name}")

    def final(self, address, mask, value, name):
        self.checks.append(f"final {address:04x} {mask:08x} {value:08x} {name}")

    def resume(self, link, frames=RESUME_FRAMES):
        self.checks.append(f"resume {link} {frames}")

    def latency(self):
        self.checks.append("latency")

    def idle_until(self, link, us):
        """Idle words until the stream reaches an absolute time."""
        gap = us - now_us(self, link)
        assert gap >= 0.0, f"link {link} is {-gap:.1f} us past {us:.1f} us"
        self.idle_us(link, gap)

    def build(self):
        case = super().build()
        case.checks = self.checks
        case.plusargs = self.plusargs
        return case


def smoke_frames(b, first, edges, skip=()):
    for edge in edges:
        for link in range(LINKS):
            if (link, edge) not in skip:
                b.frame(link, first + edge, edge, SKEW_US[link])


# Lost links

def loss_replay():
    """Link 0 is lost 2 us after the last packet of its tiles of frame 123, while
    the lane replays that pass 3. The core finishes the replay, so the tile and
    the frame complete although the end of frame never comes."""
    b = LinkBuilder("loss_replay", (4, 2), SMOKE_RASTER, 40, 7, seed=11)
    b.weights([W_03] * 4, 121)
    smoke_frames(b, 120, (1, 2))
    for link in range(1, LINKS):
        b.frame(link, 123, 3, SKEW_US[link])
    b.at_edge(0, 3, SKEW_US[0])
    b.send(0, interleave(b.tiles_of(0, 123)))
    b.idle_us(0, 2.0)
    lost_at = now_us(b, 0)
    b.lose(0, 200.0, resume_edge=4)
    smoke_frames(b, 120, (4, 5, 6))

    b.read(3, lost_at - b.edge_us(3) + 60.0, REG_STATUS, status_bits(0), 0x10, "link0_lost_set")
    b.final(REG_STATUS, 0xFF, 0x0F, "links_up_at_end")
    b.final(REG_IRQ_STATUS, 0xFF, 0x11, "irq_link0_lost_and_back")
    b.resume(0)
    b.latency()
    b.checks.append("replay_at_loss 0")
    b.notes.append("Link 0 is lost 2 us after the last pass 3 of its tiles of frame 123, during "
                   "the lane's replay of that pass, and returns 200 us later. Frame 123 "
                   "completes without link 0's end of frame and every frame is shown.")
    return b.build()


def loss_blanking():
    """Two losses in vertical blanking: one that returns before the next edge,
    and one that lasts into the sending of the next frame."""
    b = LinkBuilder("loss_blanking", (4, 2), SMOKE_RASTER, 40, 7, seed=12)
    line = b.line_us()
    b.weights([W_03] * 4, 141)
    smoke_frames(b, 140, (1, 2))

    # link 3, lines 70 to about 83 of the period of 142
    b.idle_until(3, b.edge_us(2) + 70 * line)
    b.lose(3, 60.0, resume_edge=3)
    smoke_frames(b, 140, (3, 4))
    b.read(2, 76 * line, REG_STATUS, status_bits(3), 0x80, "link3_lost_in_blanking")
    b.read(3, 60.0, REG_STATUS, status_bits(3), 0x08, "link3_back_before_its_frame")

    # link 1, line 80 of the period of 144 to 75 us into the next, so 145 has no tiles of it
    b.idle_until(1, b.edge_us(4) + 80 * line)
    b.lose(1, b.edge_us(5) + 75.0 - now_us(b, 1), resume_edge=6)
    for link in (0, 2, 3):
        b.frame(link, 145, 5, SKEW_US[link])
    smoke_frames(b, 140, (6,))
    b.read(4, 90 * line, REG_STATUS, status_bits(1), 0x20, "link1_lost_in_blanking")

    b.final(REG_STATUS, 0xFF, 0x0F, "links_up_at_end")
    b.final(REG_IRQ_STATUS, 0xFF, 0xAA, "irq_links_1_3_lost_and_back")
    b.resume(1)
    b.resume(3)
    b.latency()
    b.notes += [
        "Link 3 is lost at line 70 of the period of 142, in vertical blanking, and back "
        "before the next edge, so no tile is lost.",
        "Link 1 is lost at line 80 of the period of 144 and returns 75 us after the next "
        "edge, so it sends nothing for 145. 145 is discarded, 144 repeats and 146 is shown.",
    ]
    return b.build()


# Latency window

def latency_late():
    """The last tiles complete just before the latest deadline the window allows,
    with the worst drain: all nodes in phase, twelve tiles closing together."""
    bounds = Bounds(accept_ns=60000.0, drain_ns=100000.0)
    raster = INPHASE_RASTER
    line = raster.line_ns / 1000.0
    # the deadline must come 109 us before the switch point at line V_TOTAL - 1
    deadline = raster.v_total - 1 - int(-(-109.0 // line))
    b = LinkBuilder("latency_late", (4, 3), raster, deadline, 5, seed=13, bounds=bounds)
    b.weights([W_03] * 4, 161)
    tiles = len(b.tiles_of(0, 161))
    duration = tiles * 4 * PACKET_US
    for edge in range(1, 5):
        # last packet ends 62 us before the deadline, the guard's accept bound plus 2 us
        start = (deadline * line - 62.0) - duration
        for link in range(LINKS):
            b.frame(link, 160 + edge, edge, start)
    b.latency()
    b.notes += [
        f"DEADLINE at line {deadline}, the latest that leaves 109 us to the switch point at "
        f"line {raster.v_total - 1}. Every node sends its three tiles round robin so that its "
        "last packet ends 62 us before the deadline, and the twelve tiles of a frame close "
        "within three packets.",
    ]
    return b.build()


def latency_early(margin_us=6.0, name="latency_early"):
    """The last tiles complete just after the house-sync edge, one line after the
    switch point of the period before, so the frame waits a whole period. A
    negative margin puts them inside the last line, outside the window."""
    b = LinkBuilder(name, (4, 2), SMOKE_RASTER, 40, 7, seed=14)
    b.weights([W_03] * 4, 181)
    smoke_frames(b, 180, (1, 2))
    tiles = len(b.tiles_of(0, 183))
    duration = tiles * 4 * PACKET_US + WORD_NS / 1000.0
    for link in range(LINKS):
        # frames 183 and 185 end 6 us after edges 3 and 5, sent in the periods before
        for frame, edge in ((183, 3), (185, 5)):
            b.idle_until(link, b.edge_us(edge) + margin_us + 0.5 * link - duration)
            if margin_us > 0.0:
                # the wait for this edge goes on at once, as after a loss
                b.lost_until[link] = edge + 1
            b.send(link, interleave(b.tiles_of(link, frame)))
            b.eof(link, frame)
            if frame == 183:
                b.frame(link, 184, 4, SKEW_US[link])
    smoke_frames(b, 180, (6,))
    b.latency()
    b.notes += [
        "Frames 183 and 185 are sent late in the periods of 182 and 184 so that their last "
        "packets end 6 to 7.5 us after the next house-sync edge, one line after the switch "
        "point. They are shown a period later, just within one frame period of their last "
        "tile.",
    ]
    return b.build()


# Genlock

def genlock_limit(name, ppm, seed, frames):
    """House sync at the tracking limit. GENLOCK_STEP 7 on the short raster's
    49152 clocks tracks 142.4 ppm, as 256 does on the full raster."""
    b = LinkBuilder(name, (4, 2), SMOKE_RASTER, 40, frames, seed=seed, ppm=ppm)
    b.setup.append(("GENLOCK_STEP", 7))
    b.weights([W_03] * 4, 201)
    smoke_frames(b, 200, range(1, frames))
    b.checks.append("phase 7 3")
    b.notes.append(f"House sync {ppm:+.0f} ppm against the raster, GENLOCK_STEP 7, so the "
                   "correction has 0.4 ppm to spare.")
    return b


def genlock_fast():
    b = genlock_limit("genlock_fast", 142.0, 15, 9)
    half = 0.5 * b.period_ps / 1e6
    for edge in (7, 8):
        b.read(edge, half, REG_STATUS, 0x300, 0x300, f"locked_edge_{edge + 1}")
    return b.build()


def genlock_slow():
    """Also one house-sync pulse 40 pixel clocks late once lock is in. The
    frame after it measures the error, which must not drop lock."""
    b = genlock_limit("genlock_slow", -142.0, 16, 11)
    half = 0.5 * b.period_ps / 1e6
    b.checks.append(f"house_shift 8 {round(40 * 1e12 / 108e6)}")
    b.checks.append("phase_skip 8")
    for edge in (7, 8, 9):
        b.read(edge, half, REG_STATUS, 0x300, 0x300, f"locked_edge_{edge + 1}")
    b.notes.append("The pulse of edge 8 comes 40 pixel clocks late, which must not drop lock.")
    return b.build()


def housesync():
    """House sync is lost for four periods and returns at the same phase."""
    b = LinkBuilder("housesync", (4, 2), SMOKE_RASTER, 40, 14, seed=17)
    b.weights([W_03] * 4, 221)
    smoke_frames(b, 220, range(1, 14))
    half = 0.5 * b.period_ps / 1e6
    b.checks.append("house_gap 7 10")
    # With the two-stage pixel register the raster starts a clock further
    # from house sync, and lock comes an edge later than in release 1.1.
    b.read(6, half, REG_STATUS, 0x300, 0x300, "locked_before")
    b.read(8, half, REG_STATUS, 0x300, 0x000, "absent_and_unlocked")
    b.read(13, half, REG_STATUS, 0x300, 0x300, "locked_again")
    b.checks.append("phase 6 3")
    b.checks.append("phase_skip 7 8 9 10 11 12 13")
    b.notes.append("No house-sync pulse for edges 7 to 9, four periods without an edge. The "
                   "nodes keep their timing and the raster runs free at the nominal length "
                   "meanwhile.")
    return b.build()


def freerun():
    """No house sync at all. The nodes take their frame timing from the
    unit's own output, the first pixel of line 0 at the pins."""
    b = LinkBuilder("freerun", (4, 2), SMOKE_RASTER, 40, 6, seed=18)
    b.weights([W_03] * 4, 241)
    smoke_frames(b, 240, range(1, 6))
    raster = SMOKE_RASTER
    b.checks.append("house_none")
    b.checks.append(f"period 2 {raster.h_total * raster.v_total}")
    b.read(3, 0.5 * b.period_ps / 1e6, REG_STATUS, 0x300, 0x000, "absent_and_unlocked")
    b.latency()
    b.notes.append("No house sync. The testbench counts an edge at the first pixel of every "
                   "output frame, so the nodes follow the free-running raster.")
    return b.build()


# Link bit order

def skewed_links(name, plusargs, note):
    """Smoke frames with the lanes of links 0 and 2 skewed by up to six bits,
    both ways round lane 0, so lanes end a word apart."""
    b = LinkBuilder(name, (4, 2), SMOKE_RASTER, 40, 5, seed=19)
    b.weights([W_03] * 4, 10)
    smoke_frames(b, 9, range(1, 5))
    b.plusargs += plusargs
    ui = 1667
    skews = {0: (0, ui + 150, 0, 2 * ui - 120, 5 * ui, 6 * ui + 120, 3 * ui, 150),
             2: (6 * ui + 100, 0, 6 * ui - 140, ui, 0, 2 * ui + 120, 150, 5 * ui)}
    for link, lanes in skews.items():
        b.checks += [f"skew {link} {lane} {ps}" for lane, ps in enumerate(lanes)]
    b.final(REG_STATUS, 0xFF, 0x0F, "links_up_at_end")
    b.notes.append(note + " The lanes of links 0 and 2 are skewed by up to six bits, links 1 and 3 by "
                   "up to two.")
    return b.build()


def bitorder():
    """Every IDDR71B model steps its window two bits later per ALIGNWD."""
    return skewed_links("bitorder", ["+IDDR71B_ALIGNWD_LATER"],
                        "ALIGNWD moves the IDDR71B window later in the primitive model.")


def bitreverse():
    """Every IDDR71B model puts the first bit in time on Q6."""
    return skewed_links("bitreverse", ["+IDDR71B_FIRST_BIT_Q6"],
                        "The IDDR71B model puts the first bit in time on Q6.")


def bitreverse_later():
    """First bit on Q6 and ALIGNWD stepping later, in every IDDR71B model."""
    return skewed_links("bitreverse_later", ["+IDDR71B_FIRST_BIT_Q6", "+IDDR71B_ALIGNWD_LATER"],
                        "The IDDR71B model puts the first bit in time on Q6, and ALIGNWD moves its "
                        "window later.")


# Eye sweep

# bit time of each node of the testbench
NODE_BIT_PS = (1667, 1666, 1668, 1667)
TAP_CHECK_DELAY_US = 200.0


def set_skews(b, link, skews):
    b.checks += [f"skew {link} {lane} {ps}" for lane, ps in enumerate(skews)]


def check_taps(b, edge, delay_us, link, skews, name):
    """LINK_TAP of every lane of the link read at the edge plus the delay, with
    the tap and width the sweep takes for those lane offsets."""
    values = []
    for ps in skews:
        chosen = eye.lane_tap(ps, NODE_BIT_PS[link])
        assert chosen is not None, f"link {link}: a lane {ps} ps late has no eye"
        values += list(chosen)
    b.checks.append(f"taps {edge + 1} {round(delay_us * 1e6)} {link} {name} " + " ".join(map(str, values)))


def spread_skews(link, whole, order, step_ps=208, phase_ps=52):
    """Lane offsets of whole bits plus fractions spread evenly over the bit."""
    bit = NODE_BIT_PS[link]
    return [whole[lane] * bit + (order[lane] * step_ps + phase_ps * link) % bit for lane in range(8)]


LINKBITS_SKEWS = [
    spread_skews(0, (0, 1, 2, 3, 4, 5, 0, 1), (0, 1, 2, 3, 4, 5, 6, 7)),
    spread_skews(1, (6, 4, 2, 0, 5, 3, 1, 0), (0, 2, 4, 6, 1, 3, 5, 7)),
    spread_skews(2, (2, 0, 3, 1, 4, 2, 5, 0), (7, 0, 2, 4, 6, 1, 3, 5)),
    spread_skews(3, (1, 5, 1, 4, 2, 3, 2, 6), (3, 7, 2, 6, 1, 5, 0, 4)),
]


def linkbits():
    """Every lane of every link on its own offset within the bit, spread over
    the whole bit, with whole-bit skews of up to six bits on top."""
    b = LinkBuilder("linkbits", (4, 2), SMOKE_RASTER, 40, 5, seed=20)
    b.weights([W_03] * 4, 30)
    smoke_frames(b, 29, range(1, 5))
    for link in range(LINKS):
        set_skews(b, link, LINKBITS_SKEWS[link])
        check_taps(b, 4, TAP_CHECK_DELAY_US, link, LINKBITS_SKEWS[link], f"link{link}_taps")
    b.final(REG_STATUS, 0xFF, 0x0F, "links_up_at_end")
    b.notes += [
        "The fractions of a bit by which the lanes of a link arrive are spread evenly over "
        "the bit, 208 ps apart and in a different order on each link, so no one DELAYF "
        "setting keeps every lane of a link more than 5 ps from its setup or hold window. "
        "Whole-bit skews of up to six bits come on top.",
        "After the last frame every LINK_TAP is read and compared with the eye centre of "
        "its lane.",
    ]
    return b.build()


# idle words that carry the last packet through the receiver before a loss
FLUSH_US = 2.0

RETURN_SKEWS = [0, 1 * 1666 + 400, 900, 2 * 1666 + 1300, 250, 3 * 1666 + 1000, 600, 1200]


def return_held():
    """Link 1 lost and back with its lane offsets unchanged: it trains with the
    taps it holds, without a sweep."""
    b = LinkBuilder("return_held", (4, 2), SMOKE_RASTER, 40, 7, seed=21)
    b.weights([W_03] * 4, 50)
    set_skews(b, 1, RETURN_SKEWS)
    smoke_frames(b, 49, (1, 2))
    for link in (0, 2, 3):
        b.frame(link, 52, 3, SKEW_US[link])
    b.at_edge(1, 3, SKEW_US[1])
    order = interleave(b.tiles_of(1, 52))
    b.send(1, order[:1])
    b.idle_us(1, FLUSH_US)
    b.lose(1, 300.0, resume_edge=4)
    smoke_frames(b, 49, (4, 5, 6))

    check_taps(b, 2, TAP_CHECK_DELAY_US, 1, RETURN_SKEWS, "held")
    b.checks.append(f"up_within 1 0 {round(eye.held_return_ns()[1] * 1000)}")
    b.checks.append("sweeps 1 1")
    b.checks.append(f"taps_same {5 + 1} {round(TAP_CHECK_DELAY_US * 1e6)} 1 held")
    b.final(REG_STATUS, 0xFF, 0x0F, "links_up_at_end")
    b.final(REG_IRQ_STATUS, 0xFF, 0x22, "irq_link1_lost_and_back")
    b.resume(1)
    b.latency()
    b.notes += [
        "Link 1 stops 2 us after the first packet of frame 52, which is discarded, and "
        "returns 300 us later with the same lane offsets. It trains with the taps it holds, "
        "without a sweep, is up within the 35.1 us of a return on held taps, and LINK_TAP "
        "reads as before the loss once output has resumed.",
    ]
    return b.build()


def return_sweep():
    """Link 2 lost, and back with every lane half a bit later, so its held taps
    sit on the data edges: training times out and the link sweeps while the
    nodes keep sending. The frame end lies at the lower edge of the window
    for a three-frame return, one line plus the link-up time U after the
    switch point, and the link returns as late as it can before the start of
    a node frame and still miss that frame for any link-up time the bounds
    allow, so output comes back close to three frames after the return."""
    window = stimulus.sweep_window_words
    low, high = eye.return_sweep_ns(window)
    line = SMOKE_RASTER.line_ns / 1000.0
    burst_us = 8 * (PACKET_WORDS + stimulus.SPARE_WORDS) * WORD_NS / 1000.0
    # the last end of frame of every node, at the switch point plus U plus a line
    end_us = high / 1000.0
    deadline = int(-(-(end_us + 25.0) // line))
    v_total = deadline + int(-(-115.0 // line)) + 1
    raster = Raster(512, 128, 144, 176, v_total, 64, 65, 68)
    bounds = Bounds(up_ns=(low, high))
    b = LinkBuilder("return_sweep", (4, 2), raster, deadline, 5, seed=22, bounds=bounds)
    b.idle_run = stimulus.SPARE_WORDS
    b.weights([W_03] * 4, 70)
    set_skews(b, 2, RETURN_SKEWS)
    later = [ps + NODE_BIT_PS[2] // 2 for ps in RETURN_SKEWS]
    b.checks += [f"reskew 2 {lane} {ps}" for lane, ps in enumerate(later)]
    start = [end_us - burst_us - late for late in (2.0, 1.0, 0.0, 3.0)]

    def node_frame(link, edge, offset_us):
        b.at_edge(link, edge, offset_us)
        b.send(link, interleave(b.tiles_of(link, 70 + edge)))
        b.eof(link, 70 + edge)

    for edge in range(1, 6):
        for link in (0, 1, 3):
            node_frame(link, edge, start[link])
    for edge in (1, 2):
        node_frame(2, edge, start[2])

    # Link 2 sends frame 74 at the start of its node frame, just after the
    # deadline of 73, and returns so late that no link-up time in the bounds
    # brings it up before the last of those packets.
    early_us = deadline * line + 6.0
    returned_us = b.edge_us(3) + early_us + burst_us + 30.0 - low / 1000.0
    b.idle_until(2, now_us(b, 2) + 20.0)
    b.lose(2, returned_us - now_us(b, 2), resume_edge=4)
    for frame, offset_us in ((73, start[2]), (74, early_us)):
        b.idle_until(2, b.edge_us(3) + offset_us)
        b.send(2, interleave(b.tiles_of(2, frame)))
        b.eof(2, frame)
    node_frame(2, 5, start[2])

    # register reads only before the loss and after output has resumed
    check_taps(b, 2, 100.0, 2, RETURN_SKEWS, "before")
    check_taps(b, 6, TAP_CHECK_DELAY_US, 2, later, "after")
    b.final(REG_STATUS, 0xFF, 0x0F, "links_up_at_end")
    b.final(REG_IRQ_STATUS, 0xFF, 0x44, "irq_link2_lost_and_back")
    b.checks.append(f"up_within 2 {round(eye.held_return_ns()[1] * 1000)} {round(high * 1000)}")
    b.checks.append("sweeps 2 2")
    b.resume(2)
    b.latency()
    period_us = b.period_ps / 1e6
    b.notes += [
        f"Raster of {v_total} lines of 512 clocks, {period_us:.0f} us per frame. The nodes "
        f"end their frames {end_us:.0f} us after the edge, one line plus U = "
        f"{high / 1000.0:.1f} us after the switch point, the link-up time of a return whose "
        "held taps fail. Every node sends 89 idle words after each packet, as at full rate, "
        "which the sweep needs while packets go on.",
        f"Link 2 stops after frame 72 and returns {returned_us - b.edge_us(3):.0f} us after "
        "the edge of 73 with every lane half a bit later. Its held taps then sample on the "
        "data edges, training times out after four windows and the link sweeps. It sends "
        f"frame 73 as usual and frame 74 6 us after the deadline of 73, the start of its node "
        "frame, both while it sweeps, so both are discarded, and frame 75 is the first "
        f"whole frame, {(b.edge_us(6) - returned_us) / period_us:.2f} frame periods from the "
        "return to its first line at the pins.",
    ]
    return b.build()


CASES = {
    "loss_replay": loss_replay,
    "loss_blanking": loss_blanking,
    "latency_late": latency_late,
    "latency_early": latency_early,
    "genlock_fast": genlock_fast,
    "genlock_slow": genlock_slow,
    "housesync": housesync,
    "freerun": freerun,
    "bitorder": bitorder,
    "bitreverse": bitreverse,
    "bitreverse_later": bitreverse_later,
    "linkbits": linkbits,
    "return_held": return_held,
    "return_sweep": return_sweep,
}

# status and recovery of the older lost-link cases
EXTRA_CHECKS["linkloss"] = [
    f"read 4 100000000 {REG_STATUS:04x} {status_bits(2) | REPEATING:08x} 00000440 "
    "link2_lost_and_frame_repeating",
    f"final {REG_STATUS:04x} 000000ff 0000000f links_up_at_end",
    f"final {REG_IRQ_STATUS:04x} 000000ff 00000044 irq_link2_lost_and_back",
    "resume 2 3",
    "latency",
]
EXTRA_CHECKS["alllinks"] = [
    f"read 4 200000000 {REG_STATUS:04x} 000000ff 000000f0 all_lost_set",
    f"final {REG_STATUS:04x} 000000ff 0000000f links_up_at_end",
    f"final {REG_IRQ_STATUS:04x} 000000ff 000000ff irq_all_lost_and_back",
    "resume 0 3",
    "resume 1 3",
    "resume 2 3",
    "resume 3 3",
    "latency",
]


def write_extras(directory, case):
    """checks.txt and plusargs.txt beside the model's files, removed when empty."""
    checks = getattr(case, "checks", None) or EXTRA_CHECKS.get(case.name, [])
    plusargs = getattr(case, "plusargs", None) or []
    for name, lines in (("checks.txt", checks), ("plusargs.txt", plusargs)):
        path = os.path.join(directory, name)
        if lines:
            with open(path, "w") as out:
                out.write(f"# {name[:-4]} of case {case.name}, generated by daloa_model.gen\n")
                out.write("".join(f"{line}\n" for line in lines))
        elif os.path.exists(path):
            os.remove(path)
