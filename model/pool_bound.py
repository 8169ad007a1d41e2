"""Pool waits, lane-slot waits and pass-buffer room at the full rate, from the
RTL's clock counts: python3 model/pool_bound.py inphase | worst | search ...
"""

import argparse
import heapq
import math
import random
import sys
from collections import deque
from dataclasses import dataclass, field

# clock periods, in core clocks (90 MHz)
MEM = 90 / 150
WORD = 90 / (600 / 7)
LINE = 1688 * 90 / 108
ACTIVE = 1280 * 90 / 108
FRAME_LINES = 1066
PACKET_WORDS = 1027
PACKET = PACKET_WORDS * WORD

# link_packet: a packet is dropped when its tile header finds three packets
# committed and not yet seen freed
PASS_BUFFER_PACKETS = 3
DESCRIPTOR_LATENCY = 3

# scheduler and lane
CLAIM_CLOCKS = 6
LANE_REPLAY = 1024
LANE_DONE = 1039

# resolve_path, from the grant
SLOT_FREE = 1028
DONE_ACCEPT = 1045

# tile_writer and writer_fifo
GROUPS = 11
GROUP_CLOCKS = 49
ROW_WORDS = 49
FIFO_WORDS = 512
SPACE_LAG = 8
FIFO_ARRIVAL = 10
TILE_FINISH = 57

# hyperram_ctrl and video_line_fetch
WRITE_ACTIVE = 69
READ_EXTRA = 23
READ_BURST = 336
READ_START = 4
LINE_SHARES = (672, 624, 624)


def first_controller(link, tile):
    """Controller of the tile's row 0, for the tile order of the full-rate node."""
    grid = link + 4 * tile
    return (grid % 40 + 2 * (grid // 40 % 32)) % 3


def mem_ceil(time):
    return math.ceil(time / MEM - 1e-9) * MEM


def cycle(time):
    return math.ceil(time - 1e-9)


# event kernel: generator processes yield a time, a signal, or (signal, time out)

class Signal:
    def __init__(self, kernel):
        self.kernel = kernel
        self.waiters = []

    def notify(self):
        waiters, self.waiters = self.waiters, []
        for waiter in waiters:
            waiter.wake(self)


class Process:
    """A generator that yields a time, a signal, or a signal with a time out.
    Every resumption carries the count of the wait it ends, so a notification or
    a time out left over from an earlier wait never resumes it."""

    def __init__(self, kernel, generator, rank):
        self.kernel = kernel
        self.generator = generator
        self.rank = rank
        self.token = 0
        self.waiting = None

    def resume(self, time):
        token = self.token
        self.kernel.call(time, lambda: self.step(token), self.rank)

    def step(self, token):
        if token != self.token:
            return
        self.token += 1
        self.waiting = None
        try:
            target = next(self.generator)
        except StopIteration:
            return
        now = self.kernel.now
        if isinstance(target, tuple):
            self.waiting, timeout = target
            self.waiting.waiters.append(self)
            self.resume(max(timeout, now))
        elif isinstance(target, Signal):
            self.waiting = target
            target.waiters.append(self)
        else:
            self.resume(max(target, now))

    def wake(self, signal):
        if signal is self.waiting:
            self.resume(self.kernel.now)


class Relay:
    """Passes one notification on to another signal."""

    def __init__(self, signal):
        self.signal = signal

    def wake(self, _):
        self.signal.notify()


class Kernel:
    def __init__(self):
        self.now = 0.0
        self.queue = []
        self.count = 0

    def call(self, time, action, rank=5):
        heapq.heappush(self.queue, (time, rank, self.count, action))
        self.count += 1

    def start(self, generator, rank=5):
        Process(self, generator, rank).resume(self.now)

    def run(self, until):
        queue = self.queue
        while queue and queue[0][0] <= until:
            time, _, _, action = heapq.heappop(queue)
            self.now = time
            action()


# traffic

@dataclass
class Packet:
    tile: int
    pass_index: int
    node_slot: int
    lost: bool = False


def decode(actions, lost=()):
    """Packets of a node from its choices: action s sends the next pass of the tile
    in node slot s, or opens a tile there, and 3 + s gives the tile in s up and
    opens a new one in its place. Packets listed in lost fail their CRC."""
    slots = [None, None, None]
    packets = []
    tiles = 0
    for index, action in enumerate(actions):
        slot = action % 3
        if action >= 3 or slots[slot] is None:
            slots[slot] = [tiles, 0]
            tiles += 1
        tile, pass_index = slots[slot]
        packets.append(Packet(tile, pass_index, slot, lost=index in lost))
        if pass_index == 3:
            slots[slot] = None
        else:
            slots[slot][1] = pass_index + 1
    return packets


def standard_actions(count):
    """The full-rate node's order: three tiles at a time, round robin over the passes."""
    return [position % 3 for position in range(count)]


def check_order(packets):
    """Raises unless every tile gets passes 0 to 3 in order, in a node slot of its own."""
    open_tiles = {}
    seen = set()
    for packet in packets:
        state = open_tiles.get(packet.node_slot)
        if state is None or state[0] != packet.tile:
            if state is not None:
                raise ValueError(f"node slot {packet.node_slot} reused while tile {state[0]} is open")
            if packet.tile in seen:
                raise ValueError(f"tile {packet.tile} opened twice")
            seen.add(packet.tile)
            state = [packet.tile, -1]
            open_tiles[packet.node_slot] = state
        if packet.pass_index != state[1] + 1:
            raise ValueError(f"tile {packet.tile} pass {packet.pass_index} out of order")
        state[1] = packet.pass_index
        if packet.pass_index == 3:
            del open_tiles[packet.node_slot]
    return True


@dataclass
class Case:
    orders: list
    leads: tuple = (0.0, 0.0, 0.0, 0.0)
    switch_at: float = -200 * LINE
    pool_buffers: int = 8
    word: float = WORD
    latencies: tuple = (0, 0, 0, 0)


@dataclass
class Result:
    pool_wait: list = field(default_factory=lambda: [[] for _ in range(4)])
    slot_wait: list = field(default_factory=lambda: [0] * 4)
    slot_pressure: list = field(default_factory=lambda: [-math.inf] * 4)
    fill: list = field(default_factory=lambda: [0] * 4)
    room: list = field(default_factory=lambda: [math.inf] * 4)
    drops: list = field(default_factory=lambda: [0] * 4)
    lag: list = field(default_factory=lambda: [0] * 4)
    tiles_written: int = 0

    def most_pool_wait(self):
        return [max(self.pool_wait[n], default=0) for n in range(4)]


# the unit

@dataclass
class Tile:
    key: int
    link: int
    lane_slot: int
    last_done: int = 0


class Link:
    def __init__(self, kernel):
        self.descriptors = deque()
        self.arrived = Signal(kernel)
        self.node_slots = [None, None, None]
        self.slot_busy = [False] * 4
        self.slot_free_at = [None] * 4
        self.slot_freed = Signal(kernel)
        self.resolve_queue = deque()
        self.resolve_changed = Signal(kernel)
        self.lane_ready = 0
        self.idle = 0
        self.freed_seen = []
        self.grant = None
        self.granted = Signal(kernel)


class Controller:
    def __init__(self, kernel):
        self.rows = []
        self.row_added = Signal(kernel)
        self.half_freed = Signal(kernel)
        self.row_loaded = Signal(kernel)
        self.loads = []
        self.load_started = Signal(kernel)
        self.reads = deque()
        self.reserved = 0


class Unit:
    def __init__(self, case):
        self.case = case
        self.kernel = Kernel()
        self.result = Result()
        self.links = [Link(self.kernel) for _ in range(4)]
        self.controllers = [Controller(self.kernel) for _ in range(3)]
        self.claims_free = 0
        self.requests = {}
        self.free_buffers = [(0, b) for b in range(case.pool_buffers)]
        self.grant_last = 3
        self.decision_at = math.inf
        self.done_queue = deque()
        self.done_added = Signal(self.kernel)
        self.last_packet = max(case.leads[n] + case.word * PACKET_WORDS * len(case.orders[n])
                               for n in range(4))

        for n in range(4):
            self.kernel.start(self.node(n), rank=8)
            self.kernel.start(self.scheduler(n), rank=4)
            self.kernel.start(self.resolve_path(n), rank=3)
        self.kernel.start(self.writer(), rank=6)
        for c in range(3):
            self.kernel.start(self.loader(c), rank=2)
            self.kernel.start(self.engine(c), rank=1)
        self.post_reads()

    def run(self):
        self.kernel.run(self.last_packet + 40000)
        return self.result

    # node and receiver

    def node(self, n):
        case = self.case
        link = self.links[n]
        result = self.result
        committed = 0
        for index, packet in enumerate(case.orders[n]):
            header = case.leads[n] + index * PACKET_WORDS * case.word
            yield header

            seen = link.freed_seen
            held = committed - sum(1 for time in seen if time <= header)
            result.fill[n] = max(result.fill[n], held)
            oldest = committed - PASS_BUFFER_PACKETS
            if 0 <= oldest < len(seen) and seen[oldest] <= header:
                result.room[n] = min(result.room[n], header - seen[oldest])
            if held >= PASS_BUFFER_PACKETS:
                result.drops[n] += 1
                continue
            if packet.lost:
                continue
            committed += 1
            visible = (cycle(header + PACKET_WORDS * case.word) + DESCRIPTOR_LATENCY
                       + case.latencies[n])
            link.descriptors.append((visible, packet))
            link.arrived.notify()

    def free_packet(self, n, lane_done):
        # pb_free two clocks after the lane's done, its Gray count a clock later,
        # then two flops on the link clock before the header check sees it
        lead = self.case.leads[n]
        word = self.case.word
        edge = lead + (math.floor((lane_done + 3 - lead) / word) + 2) * word
        self.links[n].freed_seen.append(edge)

    # scheduler and lane

    def claim(self, request):
        start = max(request, self.claims_free)
        self.claims_free = start + CLAIM_CLOCKS
        return start + CLAIM_CLOCKS

    def scheduler(self, n):
        link = self.links[n]
        kernel = self.kernel
        result = self.result
        while True:
            while not link.descriptors:
                yield link.arrived
            visible, packet = link.descriptors[0]
            pop = max(cycle(kernel.now), visible, link.idle)
            yield pop
            link.descriptors.popleft()
            decide = pop + 2
            tile = link.node_slots[packet.node_slot]
            if tile is not None and tile.key == packet.tile:
                accept = pop + 3
            else:
                if tile is not None:
                    # node slot reused: the old tile closes with what it has
                    yield decide
                    while len(link.resolve_queue) >= 4:
                        yield link.resolve_changed
                    decide = cycle(kernel.now)
                    self.close(n, tile, decide + 3)
                wait_from = self.claim(decide + 1) + 1
                yield wait_from
                result.slot_pressure[n] = max(result.slot_pressure[n],
                                              self.earliest_slot(link) - wait_from)
                while not self.slot_ready(link, cycle(kernel.now)):
                    upcoming = [link.slot_free_at[s] for s in range(4)
                                if link.slot_free_at[s] is not None]
                    if upcoming:
                        yield (link.slot_freed, min(upcoming))
                    else:
                        yield link.slot_freed
                taken = cycle(kernel.now)
                result.slot_wait[n] = max(result.slot_wait[n], taken - wait_from)
                tile = Tile(packet.tile, n, self.take_slot(link, taken))
                link.node_slots[packet.node_slot] = tile
                accept = taken + 1

            handshake = max(accept + 1, link.lane_ready)
            link.lane_ready = handshake + LANE_REPLAY
            lane_done = handshake + LANE_DONE
            tile.last_done = lane_done
            self.free_packet(n, lane_done)
            result.lag[n] = max(result.lag[n], handshake - visible - 4)
            issue_exit = max(accept + 8, handshake + 1)
            link.idle = issue_exit + 2
            if packet.pass_index == 3:
                yield issue_exit + 1
                while len(link.resolve_queue) >= 4:
                    yield link.resolve_changed
                link.node_slots[packet.node_slot] = None
                self.close(n, tile, cycle(kernel.now) + 3)
                link.idle = max(link.idle, cycle(kernel.now) + 1)

    def earliest_slot(self, link):
        times = [-1e9 if not link.slot_busy[s] else link.slot_free_at[s]
                 for s in range(4)]
        return min((t for t in times if t is not None), default=1e9)

    def slot_ready(self, link, now):
        return any(not link.slot_busy[s]
                   or (link.slot_free_at[s] is not None and link.slot_free_at[s] <= now)
                   for s in range(4))

    def take_slot(self, link, now):
        for s in range(4):
            if link.slot_free_at[s] is not None and link.slot_free_at[s] <= now:
                link.slot_busy[s] = False
                link.slot_free_at[s] = None
        s = link.slot_busy.index(False)
        link.slot_busy[s] = True
        return s

    def close(self, n, tile, queued):
        link = self.links[n]
        link.resolve_queue.append((max(queued, tile.last_done + 2), tile))
        link.resolve_changed.notify()

    # resolve paths and pool grant

    def resolve_path(self, n):
        link = self.links[n]
        kernel = self.kernel
        idle = 0
        handshake = -10
        while True:
            while not link.resolve_queue:
                yield link.resolve_changed
            eligible, tile = link.resolve_queue[0]
            handshake = max(eligible, handshake + 2, idle, cycle(kernel.now))
            yield handshake
            link.resolve_queue.popleft()
            link.resolve_changed.notify()
            request = handshake + 1
            link.grant = None
            self.requests[n] = request
            self.plan_decision(request)
            while link.grant is None:
                yield link.granted
            grant = link.grant
            self.result.pool_wait[n].append(grant - request)
            link.slot_free_at[tile.lane_slot] = grant + SLOT_FREE
            link.slot_freed.notify()
            accept = grant + DONE_ACCEPT
            self.done_queue.append((accept + 1, tile))
            self.done_added.notify()
            idle = accept + 1

    def plan_decision(self, time):
        time = max(time, cycle(self.kernel.now))
        if time < self.decision_at:
            self.decision_at = time
            self.kernel.call(time, lambda: self.decide(time), rank=9)

    def decide(self, time):
        # one grant per clock, round robin from the path after the last one granted
        if time != self.decision_at:
            return
        self.decision_at = math.inf
        waiting = [p for p, r in self.requests.items() if r <= time]
        free = [entry for entry in self.free_buffers if entry[0] <= time]
        if waiting and free:
            path = next((self.grant_last + step) % 4 for step in range(1, 5)
                        if (self.grant_last + step) % 4 in waiting)
            self.free_buffers.remove(min(free, key=lambda entry: entry[1]))
            del self.requests[path]
            self.grant_last = path
            link = self.links[path]
            link.grant = time + 1
            self.kernel.call(time + 1, link.granted.notify, rank=0)
            if self.requests:
                self.plan_decision(time + 1)
        elif self.requests and self.free_buffers:
            later = max(min(self.requests.values()), min(entry[0] for entry in self.free_buffers))
            self.plan_decision(max(later, time + 1))

    # tile writer

    def writer(self):
        kernel = self.kernel
        free_from = 0
        buffer = 0
        while True:
            while not self.done_queue:
                yield self.done_added
            visible, tile = self.done_queue[0]
            pop = max(visible, free_from, cycle(kernel.now))
            yield pop
            self.done_queue.popleft()
            missing = (first_controller(tile.link, tile.key) + 2) % 3
            start = pop + 3
            for group in range(GROUPS):
                present = [c for c in range(3) if group < GROUPS - 1 or c != missing]
                while True:
                    yield start
                    ready = self.space_ready(present, start)
                    if ready <= start:
                        break
                    if ready < math.inf:
                        start = ready
                    else:
                        yield self.any_load()
                        start = max(start, cycle(kernel.now))
                for c in present:
                    controller = self.controllers[c]
                    controller.reserved += ROW_WORDS
                    controller.rows.append({"arrival": start + c + FIFO_ARRIVAL,
                                            "loaded": None, "half_free": None})
                    controller.row_added.notify()
                last_start = start
                start += GROUP_CLOCKS
            finish = last_start + TILE_FINISH - (1 if missing == 2 else 0)
            self.free_buffers.append((finish + 2, buffer))
            if self.requests:
                self.plan_decision(finish + 2)
            buffer += 1
            self.result.tiles_written += 1
            free_from = finish + 1

    def any_load(self):
        signal = Signal(self.kernel)
        for controller in self.controllers:
            controller.load_started.waiters.append(Relay(signal))
        return signal

    def space_ready(self, present, start):
        """First clock from start at which every FIFO of the group has room for a row,
        or inf while the controllers have not yet started the loads that make it."""
        ready = start
        for c in present:
            controller = self.controllers[c]
            need = controller.reserved - (FIFO_WORDS - ROW_WORDS)
            if need <= 0:
                continue
            when = self.popped_time(controller, need)
            if when is None:
                return math.inf
            ready = max(ready, cycle(when + SPACE_LAG))
        return ready

    def popped_time(self, controller, need):
        for load_start, arrival, before in reversed(controller.loads):
            if before < need <= before + ROW_WORDS:
                index = need - before - 1
                return max(load_start + index * MEM, arrival + index)
            if need > before:
                return None
        return None

    # HyperRAM controllers

    def loader(self, c):
        """Row buffer of two halves, loaded one word per memory clock."""
        controller = self.controllers[c]
        kernel = self.kernel
        index = 0
        previous_end = 0.0
        while True:
            while len(controller.rows) <= index:
                yield controller.row_added
            row = controller.rows[index]
            half_free = 0.0
            if index >= 2:
                while controller.rows[index - 2]["half_free"] is None:
                    yield controller.half_freed
                half_free = controller.rows[index - 2]["half_free"]
            start = mem_ceil(max(kernel.now, half_free, row["arrival"], previous_end + MEM))
            yield start
            controller.loads.append((start, row["arrival"], index * ROW_WORDS))
            controller.load_started.notify()
            end = mem_ceil(max(start + (ROW_WORDS - 1) * MEM, row["arrival"] + ROW_WORDS - 1))
            yield end
            row["loaded"] = end
            controller.row_loaded.notify()
            previous_end = end
            index += 1

    def engine(self, c):
        """One burst at a time, a pending line read before a loaded row."""
        controller = self.controllers[c]
        kernel = self.kernel
        free_at = 0.0
        last_write = False
        index = 0
        while True:
            read_start = None
            if controller.reads:
                read_start = mem_ceil(max(free_at + MEM,
                                          controller.reads[0][0] + READ_START * MEM))
            write_start = None
            if len(controller.rows) > index and controller.rows[index]["loaded"] is not None:
                gap = 3 if last_write else 1
                write_start = mem_ceil(max(free_at + gap * MEM,
                                           controller.rows[index]["loaded"] + 2 * MEM))
            if read_start is not None and (write_start is None or read_start <= write_start):
                if write_start is None and read_start > kernel.now:
                    yield (controller.row_loaded, read_start)
                    continue
                yield read_start
                _, words = controller.reads.popleft()
                end = read_start
                while words > 0:
                    burst = min(words, READ_BURST)
                    end += (burst + READ_EXTRA) * MEM
                    words -= burst
                    if words > 0:
                        end += MEM
                free_at = end
                last_write = False
                yield free_at
            elif write_start is not None:
                yield write_start
                end = write_start + WRITE_ACTIVE * MEM
                controller.rows[index]["half_free"] = end + MEM
                controller.half_freed.notify()
                index += 1
                free_at = end
                last_write = True
            else:
                yield controller.row_loaded

    def post_reads(self):
        # Lines 0 and 1 at the switch point, line y + 2 when line y leaves active
        # video. The two lines of the switch point are taken as one request,
        # which leaves out a row write that could slip in between them.
        horizon = self.last_packet + 60000
        frame = FRAME_LINES * LINE
        switch = self.case.switch_at
        switch -= math.ceil((switch + frame) / frame) * frame
        requests = []
        while switch < horizon:
            requests.append((switch, 0, 2))
            for y in range(1022):
                time = switch + LINE + y * LINE + ACTIVE
                if time > horizon:
                    break
                requests.append((time, y + 2, 1))
            switch += frame
        for time, line, count in sorted(requests):
            if time < 0:
                continue
            for c in range(3):
                words = sum(LINE_SHARES[(c - line - k) % 3] for k in range(count))
                self.controllers[c].reads.append((time, words))


def simulate(case):
    return Unit(case).run()


# alignments and the search over them

SPAN = 12 * PACKET


@dataclass
class Alignment:
    actions: list
    leads: list
    switch_at: float
    lost: list = field(default_factory=lambda: [(), (), (), ()])

    def case(self, buffers, **settings):
        orders = [decode(self.actions[n], self.lost[n]) for n in range(4)]
        return Case(orders=orders, leads=tuple(self.leads), switch_at=self.switch_at,
                    pool_buffers=buffers, **settings)

    def copy(self):
        return Alignment([list(a) for a in self.actions], list(self.leads), self.switch_at,
                         [tuple(x) for x in self.lost])


def figures(result):
    return {
        "pool": result.most_pool_wait(),
        "slot": max(result.slot_wait),
        "pressure": max(result.slot_pressure),
        "room": min(result.room),
        "fill": max(result.fill),
        "drops": sum(result.drops),
        "lag": max(result.lag),
    }


def evaluate(alignment, buffers, **settings):
    return figures(simulate(alignment.case(buffers, **settings)))


def inphase(packets=48, switch_after=None, line_phase=0.815):
    """Nodes in phase in the full-rate node's order. switch_after puts the raster's
    switch point that many core clocks after the header of the second burst's
    first pass 3 packet. Without it only single lines are read, at line_phase."""
    if switch_after is None:
        switch_at = (line_phase - 200) * LINE
    else:
        switch_at = 21 * PACKET + switch_after
    return Alignment([standard_actions(packets) for _ in range(4)], [0.0] * 4, switch_at)


def link3_order(rounds, packets):
    """Link 3 in the others' phase: its first three tiles in the full-rate order,
    then tiles 3, 4 and 5 to pass 2, then the given choices from the others'
    first round on."""
    order = standard_actions(12) + [0, 1, 2] * 3 + rounds + [1, 0, 2] * 4
    return order + [len(order) % 3 for _ in range(packets - len(order))]


def closed_short(switch_after=3235, lag=1, packets=48):
    """Links 0 to 2 as in inphase. Link 3, a clock behind them, sends tile 4's
    pass 3 with their first round and tile 3's with their third, and withholds
    tile 5's. Tile 8 takes tile 5's node slot and closes it, and finds all four
    lane slots busy behind tile 3, which waits for the pool."""
    actions = [standard_actions(packets) for _ in range(3)]
    actions.append(link3_order([1, 1, 0, 0, 5], packets)[:packets])
    return Alignment(actions, [0.0, 0.0, 0.0, lag], 21 * PACKET + switch_after)


def complete_tiles(switch_after=3235, lag=1, packets=48):
    """As closed_short, but tile 5 gets its pass 3 after tile 3's, and tile 8
    comes in a free node slot a packet later."""
    actions = [standard_actions(packets) for _ in range(3)]
    actions.append(link3_order([1, 1, 0, 2, 0, 2], packets)[:packets])
    return Alignment(actions, [0.0, 0.0, 0.0, lag], 21 * PACKET + switch_after)


def score(found, objective):
    if objective == "pool":
        return max(found["pool"])
    if objective == "slot":
        return found["pressure"]
    return 100000 * found["drops"] - found["room"]


def random_switch(rng, packets):
    if rng.random() < 0.5:
        return -200 * LINE + rng.uniform(0, LINE)
    return rng.uniform(0, packets * PACKET + 2 * SPAN)


def give_up(rng, alignment, n):
    """One tile of link n closed short: its node slot reused, or its pass 3 lost."""
    row = alignment.actions[n]
    row[:] = [a % 3 for a in row]
    alignment.lost[n] = ()
    if rng.random() < 0.5:
        row[rng.randrange(len(row))] += 3
    else:
        last = [i for i, p in enumerate(decode(row)) if p.pass_index == 3]
        if last:
            alignment.lost[n] = (rng.choice(last),)


def mutate(rng, alignment, kind, links):
    child = alignment.copy()
    for _ in range(rng.choice((1, 1, 2, 3))):
        choice = rng.random()
        n = rng.choice(links)
        row = child.actions[n]
        if choice < 0.3:
            i = rng.randrange(len(row))
            row[i] = rng.randrange(3) + (row[i] // 3) * 3
        elif choice < 0.4:
            i = rng.randrange(len(row) - 1)
            row[i], row[i + 1] = row[i + 1], row[i]
        elif choice < 0.5:
            start = rng.randrange(len(row))
            for i in range(start, min(len(row), start + rng.choice((4, 8, 12)))):
                row[i] = rng.randrange(3) + (row[i] // 3) * 3
        elif choice < 0.6 and kind == "short":
            give_up(rng, child, n)
        elif choice < 0.75:
            step = rng.choice((1, 3, 10, 100, PACKET / 4, PACKET))
            child.leads[n] = (child.leads[n] + rng.choice((-1, 1)) * step) % SPAN
        elif choice < 0.85:
            other = child.leads[rng.randrange(4)]
            child.leads[n] = rng.choice((other, other + rng.randint(-3, 3) * PACKET,
                                         other + rng.randint(-4, 4), rng.uniform(0, SPAN))) % SPAN
        elif child.switch_at < 0:
            child.switch_at = random_switch(rng, len(row)) if rng.random() < 0.3 \
                else child.switch_at + rng.uniform(-LINE / 8, LINE / 8)
        else:
            child.switch_at += rng.choice((-1, 1)) * rng.choice((5, 50, 500, 5000))
    if kind == "short":
        for n in links:
            if sum(1 for a in child.actions[n] if a >= 3) + len(child.lost[n]) > 1:
                give_up(rng, child, n)
    return child


def search(buffers, objective, kind="normal", evaluations=2000, seed=1, seeds=(),
           links=(0, 1, 2, 3), packets=48):
    """Keeps the 24 worst alignments found and mutates them, the worse more often.
    kind "normal" gives every tile its four passes, "short" lets each link close
    one tile short."""
    rng = random.Random(seed)
    population = [(score(evaluate(a, buffers), objective), a) for a in seeds]
    while len(population) < 24:
        alignment = Alignment([[rng.randrange(3) for _ in range(packets)] for _ in range(4)],
                              [rng.uniform(0, SPAN) for _ in range(4)], random_switch(rng, packets))
        if kind == "short":
            for n in links:
                give_up(rng, alignment, n)
        population.append((score(evaluate(alignment, buffers), objective), alignment))
    for _ in range(evaluations - len(population)):
        population.sort(key=lambda entry: -entry[0])
        parent = population[min(int(rng.expovariate(0.3)), len(population) - 1)][1]
        child = mutate(rng, parent, kind, links)
        value = score(evaluate(child, buffers), objective)
        if value >= population[-1][0]:
            population[-1] = (value, child)
    population.sort(key=lambda entry: -entry[0])
    return population[0][1], evaluate(population[0][1], buffers)


# command line

def us(clocks):
    return f"{clocks / 90:.1f} us"


def show(name, found):
    pool = ", ".join(str(w) for w in found["pool"])
    slot = f"lane-slot wait {found['slot']} clocks ({us(found['slot'])})"
    if found["slot"] == 0 and found["pressure"] > -1e6:
        slot += f", {-found['pressure']} clocks short of one"
    print(f"{name}: pool wait {pool} clocks (longest {us(max(found['pool']))}), {slot}, "
          f"pass buffer at most {found['fill']} of {PASS_BUFFER_PACKETS} packets, "
          f"room {found['room']:.0f} clocks ({us(found['room'])}), {found['drops']} dropped")


def inphase_run(phases=40, tiles=36):
    """The in-phase full-rate run: 1667 ps bits, the links 0 to 1 clock apart at the
    scheduler, single line reads at evenly spread phases."""
    orders = [decode(standard_actions(4 * tiles)) for _ in range(4)]
    waits = [[] for _ in range(4)]
    results = []
    for i in range(phases):
        case = Case(orders=orders, word=7 * 1.667 * 0.09, latencies=(0, 1, 1, 1),
                    switch_at=-200 * LINE + i * LINE / phases)
        result = simulate(case)
        results.append(result)
        for n in range(4):
            waits[n] += result.pool_wait[n]
    return waits, results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("inphase", help="the in-phase full-rate run, against its measurement")
    commands.add_parser("worst", help="the worst alignments found, for 8, 10 and 11 buffers")
    searching = commands.add_parser("search", help="search for a worse alignment")
    searching.add_argument("--buffers", type=int, default=8)
    searching.add_argument("--objective", choices=("pool", "slot", "room"), default="pool")
    searching.add_argument("--kind", choices=("normal", "short"), default="normal")
    searching.add_argument("--evaluations", type=int, default=2000)
    searching.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    if arguments.command == "inphase":
        waits, results = inphase_run()
        for n in range(4):
            long_waits = [w for w in waits[n] if w > 50] or [max(waits[n])]
            print(f"path {n}: longest {max(waits[n])} clocks, "
                  f"burst waits {min(long_waits)} to {max(long_waits)}, "
                  f"mean {sum(long_waits) / len(long_waits):.1f}")
        print(f"pass buffer at most {max(max(r.fill) for r in results)} packets, "
              f"lane-slot wait {max(max(r.slot_wait) for r in results)} clocks")
    elif arguments.command == "worst":
        blanking = inphase()
        blanking.switch_at = Unit(blanking.case(8)).last_packet + 5000
        for buffers in (8, 10, 11):
            show(f"{buffers} buffers, in phase, no reads", evaluate(blanking, buffers))
            show(f"{buffers} buffers, in phase, single line reads", evaluate(inphase(), buffers))
            show(f"{buffers} buffers, in phase, switch point",
                 evaluate(inphase(switch_after=3235), buffers))
            show(f"{buffers} buffers, two tiles of link 3 in the burst",
                 evaluate(complete_tiles(), buffers))
            show(f"{buffers} buffers, one tile closed short", evaluate(closed_short(), buffers))
    else:
        seeds = [inphase(switch_after=s) for s in (3235, 3480, 4000)] + [inphase()]
        if arguments.kind == "short":
            seeds.append(closed_short())
        best, found = search(arguments.buffers, arguments.objective, arguments.kind,
                             arguments.evaluations, arguments.seed, seeds)
        show("worst found", found)
        print(f"leads {[round(x / 90, 3) for x in best.leads]} us, switch point "
              f"{best.switch_at / 90:.2f} us, lost {best.lost}")
        for n in range(4):
            print(f"link {n}: " + " ".join(f"{p.tile}.{p.pass_index}{'x' if p.lost else ''}"
                                           for p in decode(best.actions[n], best.lost[n])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
