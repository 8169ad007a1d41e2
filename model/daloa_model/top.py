"""Whole-unit model: link streams, video timing and host writes in, frames and counters out."""

import heapq
import random
from dataclasses import dataclass, field

import numpy as np

from . import eye, registers
from .display import Display
from .frames import RESET_WEIGHTS, FrameManager
from .link import PACKET_WORDS, WORD_NS, EndOfFrame, Receiver
from .scheduler import Scheduler

LINKS = 4
PIXEL_HZ = 108e6
TILE = 32

# VIDEO_SOURCE reaches the pixel side through a two-flop synchronizer
PATTERN_SYNC_NS = 30.0


@dataclass
class Raster:
    h_total: int
    h_active: int
    hs_start: int
    hs_end: int
    v_total: int
    v_active: int
    vs_start: int
    vs_end: int

    @property
    def line_ns(self):
        return self.h_total / PIXEL_HZ * 1e9

    @property
    def frame_ns(self):
        return self.line_ns * self.v_total

    def values(self):
        return (self.h_total, self.h_active, self.hs_start, self.hs_end,
                self.v_total, self.v_active, self.vs_start, self.vs_end)


FULL_RASTER = Raster(1688, 1280, 1328, 1440, 1066, 1024, 1025, 1028)


@dataclass
class Bounds:
    """Ranges the hardware may take for each latency the model cannot know exactly."""

    accept_ns: float = 20000.0
    drain_ns: float = 100000.0
    register_ns: float = 20000.0
    write_ns: float = 600.0
    jitter_ns: float = 1000.0
    down_ns: tuple = (500.0, 1500.0)
    up_ns: tuple = (3000.0, eye.held_return_ns()[1])
    start_ns: tuple = (0.0, 0.0)


class Timing:
    """One choice of every latency: nominal (middle), min, max, corners or random."""

    def __init__(self, bounds, mode="nominal", seed=0):
        self.bounds = bounds
        self.mode = mode
        self.rng = random.Random(seed)

    def _draw(self, low, high):
        if self.mode == "nominal":
            return (low + high) / 2
        if self.mode == "min":
            return low
        if self.mode == "max":
            return high
        if self.mode == "corners":
            return low if self.rng.random() < 0.5 else high
        return self.rng.uniform(low, high)

    def accept(self):
        return self._draw(200.0, self.bounds.accept_ns)

    def drain(self):
        return self._draw(2000.0, self.bounds.drain_ns)

    def register(self, count):
        return self._draw(200.0, self.bounds.register_ns - count * self.bounds.write_ns)

    def jitter(self):
        return self._draw(-self.bounds.jitter_ns, self.bounds.jitter_ns)

    def down(self):
        return self._draw(*self.bounds.down_ns)

    def up(self):
        return self._draw(*self.bounds.up_ns)

    def start(self):
        return self._draw(*self.bounds.start_ns)


@dataclass
class Case:
    name: str
    grid: tuple
    raster: Raster
    deadline_line: int
    period_ps: int
    first_edge_ps: int
    frames: int
    links: list
    setup: list = field(default_factory=list)
    timed: list = field(default_factory=list)
    bounds: Bounds = field(default_factory=Bounds)
    reset_weights: tuple = RESET_WEIGHTS
    notes: list = field(default_factory=list)
    window_words: int = 0

    def edge_ns(self, k):
        return (self.first_edge_ps + k * self.period_ps) / 1000.0

    @property
    def end_ns(self):
        """Counters are read after the second vertical sync that follows edge N."""
        return self.edge_ns(self.frames + 1) + self.raster.vs_start * self.raster.line_ns

    @property
    def shown_by_ns(self):
        """Frames taken at switch points before edge N are on display before the end."""
        return self.edge_ns(self.frames)

    def deadline_ns(self, k):
        return self.edge_ns(k) + self.deadline_line * self.raster.line_ns

    def switch_ns(self, k):
        return self.edge_ns(k) + (self.raster.v_total - 1) * self.raster.line_ns


def walk_link(items, edge_ns):
    """Times of a link's items: ('word', end, (ctrl, data)), ('packet', end, Packet),
    ('edge', arrival, (edge, item)), ('lost', start, ns), ('end', time, None).

    The n-th H waits for edge n - 1, counted from 0, and goes on at once when
    that edge has passed, as after a loss of the link."""
    time = 0.0
    edge = 0
    for item in items:
        kind = item[0]
        if kind == "W":
            time += WORD_NS
            yield "word", time, (item[1], item[2])
        elif kind == "P":
            time += PACKET_WORDS * WORD_NS
            yield "packet", time, item[1]
        elif kind == "I":
            time += item[1] * WORD_NS
        elif kind == "H":
            yield "edge", time, (edge, item)
            time = max(time, edge_ns(edge))
            edge += 1
        elif kind == "L":
            yield "lost", time, item[1]
            time += item[1]
        elif kind == "E":
            yield "end", time, None
            return
        else:
            raise ValueError(f"unknown link item {item!r}")


@dataclass
class Result:
    grid: tuple
    finished: list
    shown: list
    counters: dict
    edges_ns: list
    link_edges: list
    outputs: list = field(default_factory=list)
    hidden: set = field(default_factory=set)
    # (link, time) of packets that overflow a pass buffer behind a waiting claim
    crowded: list = field(default_factory=list)

    def complete(self):
        return [f.number for f in self.finished if f.complete]

    def discarded(self):
        return [f.number for f in self.finished if not f.complete]

    def frame(self, number):
        matches = [f for f in self.finished if f.complete and f.number == number]
        assert len(matches) == 1, f"frame {number} complete {len(matches)} times"
        return matches[0]

    def recipes(self):
        return {f.number: {key: tile.recipe() for key, tile in f.tiles.items()}
                for f in self.finished if f.complete}

    def image(self, number):
        """Resolved pixels of a complete frame in raster order over the grid."""
        cols, rows = self.grid
        image = np.zeros((rows * TILE, cols * TILE), dtype=np.uint64)
        for (col, row), tile in self.frame(number).tiles.items():
            image[row * TILE:(row + 1) * TILE, col * TILE:(col + 1) * TILE] = \
                tile.pixels.reshape(TILE, TILE)
        return image.ravel()

    def shown_before(self, time):
        """Frames taken at switch points before the time that reach the pins."""
        return [frame for when, frame in self.shown if when < time and frame not in self.hidden]


class _Port:
    """What a scheduler sees of the frame manager and the resolve path."""

    def __init__(self, engine):
        self.engine = engine

    def claim(self, link, number, col, row, time):
        return self.engine.manager.claim(link, number, col, row, time)

    def end_of_frame(self, number, time):
        self.engine.manager.end_of_frame(number, time)

    def tile_resolved(self, tile, time):
        self.engine.push(time + self.engine.timing.drain(), "written", tile)


class Engine:
    def __init__(self, case, timing, pixels):
        self.case = case
        self.timing = timing
        self.display = Display(release=self._release, h_active=case.raster.h_active)
        self.manager = FrameManager(case.grid, self.display, case.reset_weights)
        port = _Port(self)
        self.schedulers = [Scheduler(link, case.grid, port, pixels) for link in range(LINKS)]
        self.manager.on_discard = self._discarded
        self.receivers = [Receiver() for _ in range(LINKS)]
        self.link_counters = [{"overflow": 0, "realign": 0, "lost": 0, "eye_fail": 0}
                              for _ in range(LINKS)]
        self.link_down = [False] * LINKS
        self.link_start = [timing.start() for _ in range(LINKS)]
        self.staged = list(RESET_WEIGHTS)
        self.heap = []
        self.sequence = 0
        self.link_edges = [[] for _ in range(LINKS)]

    def _release(self, store, skipped):
        self.manager.release(store, skipped)

    def _discarded(self, numbers, time):
        for scheduler in self.schedulers:
            scheduler.discard(numbers, time)

    def wake(self, time):
        """Claim the parked passes again. A scheduler whose claim was answered
        retry claims again until the answer changes, so after every event
        each parked pass is offered to the frame manager once more, in link
        order, until none is decided."""
        progress = True
        while progress:
            progress = False
            for scheduler in self.schedulers:
                if scheduler.parked is not None and scheduler.retry(time):
                    progress = True

    def push(self, time, kind, payload=None):
        heapq.heappush(self.heap, (time, self.sequence, kind, payload))
        self.sequence += 1

    # Inputs

    def _links(self):
        for link, items in enumerate(self.case.links):
            receiver = self.receivers[link]
            last = 0.0
            up_at = self.link_start[link]
            for kind, time, value in walk_link(items, self.case.edge_ns):
                if kind in ("word", "packet") and time < up_at:
                    # the link sweeps and trains after configuration, and
                    # trains again after its clock returns
                    receiver.reset()
                    continue
                if kind == "word":
                    out = receiver.word(*value)
                elif kind == "packet":
                    out = receiver.packet(value)
                elif kind == "edge":
                    self.link_edges[link].append((time, value[0]))
                    continue
                elif kind == "lost":
                    receiver.reset()
                    self.link_counters[link]["lost"] += 1
                    up_at = time + value + self.timing.up()
                    self.push(time + self.timing.down(), "down", link)
                    self.push(up_at, "up", link)
                    continue
                else:
                    break
                for event in out:
                    last = max(last, time + self.timing.accept())
                    self.push(last, "link", (link, event))

    def _video(self):
        for k in range(self.case.frames + 2):
            self.push(self.case.deadline_ns(k) + self.timing.jitter(), "deadline")
            self.push(self.case.switch_ns(k) + self.timing.jitter(), "switch")

    def _host(self):
        for name, value in self.case.setup:
            self.push(0.0, "register", (name, value))
        by_edge = {}
        for edge, name, value in self.case.timed:
            by_edge.setdefault(edge, []).append((name, value))
        for edge, writes in by_edge.items():
            start = self.case.edge_ns(edge) + self.timing.register(len(writes))
            for i, (name, value) in enumerate(writes):
                self.push(start + i * self.timing.bounds.write_ns, "register", (name, value))

    # Events

    def _register(self, time, name, value):
        if name in registers.WEIGHT_STAGE:
            self.staged[registers.WEIGHT_STAGE.index(name)] = value
        elif name == registers.WEIGHT_COMMIT:
            self.manager.commit(value & 0xFF, self.staged, time)
        elif name == "VIDEO_SOURCE":
            self.display.select(time + PATTERN_SYNC_NS, value & 1)

    def run(self):
        self._links()
        self._video()
        self._host()
        end = self.case.end_ns
        while self.heap:
            time, _, kind, payload = heapq.heappop(self.heap)
            if time >= end:
                break
            if kind == "link":
                link, event = payload
                if isinstance(event, EndOfFrame):
                    self.schedulers[link].end_of_frame(event.frame, time)
                else:
                    self.schedulers[link].descriptor(event, time)
            elif kind == "deadline":
                frame = self.manager.deadline(time)
                if frame is not None:
                    for scheduler in self.schedulers:
                        scheduler.close(frame, time)
                    self.manager.settle(time)
            elif kind == "switch":
                self.manager.switch_point(time)
            elif kind == "written":
                self.manager.tile_written(payload, time)
            elif kind == "register":
                self._register(time, *payload)
            elif kind in ("down", "up"):
                self.link_down[payload] = kind == "down"
                if kind == "down" and all(self.link_down):
                    self._discarded(self.manager.all_links_down(time), time)
            self.wake(time)
        return Result(self.case.grid, self.manager.finished, self.display.shown,
                      self._counters(),
                      [self.case.edge_ns(k) for k in range(self.case.frames + 2)],
                      self.link_edges, self.display.outputs, self.display.hidden(),
                      self.crowded())

    def crowded(self):
        return [(s.link, time) for s in self.schedulers for time in s.crowded]

    def _counters(self):
        counters = {}
        for link in range(LINKS):
            merged = {**self.receivers[link].counters, **self.link_counters[link],
                      **self.schedulers[link].counters}
            for name, value in merged.items():
                counters[f"{name}[{link}]"] = value
        counters.update(self.manager.counters)
        counters.update(self.display.counters)
        return counters


def run(case, timing=None, pixels=True):
    timing = timing or Timing(case.bounds)
    return Engine(case, timing, pixels).run()


@dataclass
class Outcome:
    """Results that hold for every latency choice tried."""

    nominal: Result
    counters: dict
    shown: list
    problems: list
    video: dict = field(default_factory=dict)


def video_plan(case, result):
    """Outputs of the switch points at their nominal place, by the file number
    of the house-sync edge that starts the output frame they select."""
    plan = {}
    slack = case.bounds.jitter_ns + 500.0
    for output in result.outputs:
        for k in range(case.frames + 2):
            if abs(output.time - case.switch_ns(k)) <= slack and output.time < case.end_ns:
                plan[k + 2] = output
    return plan


def settle_video(case, nominal, others, problems):
    """Test pattern selections that every latency choice agrees on. A pattern
    frame whose place or block position depends on latency is a problem."""
    plan = video_plan(case, nominal)
    if not any(output.pattern for output in nominal.outputs):
        return plan
    for other in others:
        other_plan = video_plan(case, other)
        for edge, output in list(plan.items()):
            theirs = other_plan.get(edge)
            if theirs is None or (theirs.pattern, theirs.x0) != (output.pattern, output.x0):
                problems.append(f"test pattern of the frame at edge {edge} depends on timing")
                plan.pop(edge)
            elif (theirs.frame, theirs.shown) != (output.frame, output.shown):
                plan.pop(edge)
    return plan


def settle(case, draws=12, pixels=True):
    """Run the case under many latency choices and keep what does not change."""
    nominal = run(case, Timing(case.bounds, "nominal"), pixels=pixels)
    timings = [Timing(case.bounds, "min"), Timing(case.bounds, "max")]
    timings += [Timing(case.bounds, "corners", seed) for seed in range(draws // 2)]
    timings += [Timing(case.bounds, "random", seed) for seed in range(draws - draws // 2)]
    others = [run(case, timing, pixels=False) for timing in timings]

    problems = []
    # A pass parked behind a claim answered retry holds its pass buffer, and
    # the link's later packets queue behind it in the other two. The model
    # does not follow the overflow of a fourth, so such a case is refused.
    for timing, result in zip([None] + timings, [nominal] + others):
        for link, time in result.crowded:
            label = "nominal" if timing is None else timing.mode
            problems.append(f"link {link}: a packet at {time / 1000:.1f} us finds three passes waiting "
                            f"behind a claim answered retry and overflows the pass buffer ({label})")
            break
    recipes = nominal.recipes()
    for index, (timing, other) in enumerate(zip(timings, others)):
        label = f"{timing.mode} draw {index}"
        if sorted(other.complete()) != sorted(nominal.complete()):
            problems.append(f"complete frames differ ({label}): "
                            f"{nominal.complete()} against {other.complete()}")
        elif other.recipes() != recipes:
            problems.append(f"accepted passes differ ({label})")
        if sorted(other.discarded()) != sorted(nominal.discarded()):
            problems.append(f"discarded frames differ ({label})")

    counters = {name: value for name, value in nominal.counters.items()
                if all(other.counters[name] == value for other in others)}
    shown = [frame for frame in nominal.shown_before(case.shown_by_ns)
             if all(frame in other.shown_before(case.shown_by_ns) for other in others)]
    video = settle_video(case, nominal, others, problems)
    return Outcome(nominal, counters, shown, problems, video)
