"""Resets of one domain alone and the host script around them, on top of the whole-unit model.

A case carries a script of host accesses, each at a house-sync edge plus an
offset. The testbench plays it through the QSPI port one access after the
other, and the model applies the same accesses at times drawn around the
testbench's, so settle() keeps only the outcomes that do not depend on them.
Reads are answered from the model's state at that time and become the
testbench's expected values.
"""

import heapq
from dataclasses import dataclass, field

from . import registers
from .display import Display
from .frames import BUFFERS, FREE, OPEN, RESET_WEIGHTS, VIDEO
from .link import PACKET_WORDS, WORD_NS, EndOfFrame
from . import eye
from .top import LINKS, PATTERN_SYNC_NS, Case, Engine, Result, walk_link

DOMAINS = ("link0", "link1", "link2", "link3", "core", "memory", "pixel")

# Testbench host at 25 MHz: start to end of a write and a read, chip select
# gap included, and the slack the script keeps between accesses.
WRITE_US = 0.62
READ_US = 0.94
PROBE_US = 2.2
ABORT_US = 0.5
SLACK_US = 0.1

# Where an access takes effect in the core, after its start
WRITE_EFFECT_US = (0.5, 0.7)
READ_SAMPLE_US = (0.2, 0.4)
# A pixel reset aimed at a handover asserts this long after the frame completes
CROSSING_RESET_NS = 200.0
# A memory reset aimed at a raster line reaches the video unit this long
# after its last SCK edge
LINE_RESET_NS = (0.0, 300.0)
# A pixel reset written to reach the core in its first clock after a core
# reset asserts 20 core clocks after that core reset
CORE_THEN_PIXEL_NS = 222.0

# Domain reset effects
CORE_REOPEN_US = 0.6
LINK_RESTART_US = 3.5
LINK_TRAIN_US = (1.0, 12.0)
MEMORY_CALIBRATION_US = (60.0, 110.0)
# A tile is written at the earliest after the replay of its last pass and its
# resolve, about 1040 core clocks each.
RESOLVE_US = 23.0
DRAIN_LIMIT_US = 65535 / 90.0

# Register map: address, reset value, writable bits
ID, VERSION, CONTROL, STATUS = 0x000, 0x004, 0x008, 0x00C
IRQ_STATUS, IRQ_ENABLE, FRAME_STATUS = 0x010, 0x014, 0x018
WEIGHT_COMMIT, GRID = 0x030, 0x034
H_TOTAL, H_ACTIVE, H_SYNC, V_TOTAL, V_ACTIVE, V_SYNC = 0x040, 0x044, 0x048, 0x04C, 0x050, 0x054
DEADLINE, GENLOCK, GENLOCK_STEP, LINK_DELAY = 0x058, 0x05C, 0x060, 0x064
LINE_LATE = 0x218

PLAIN = {
    0x020: (0x3E800000, 0xFFFFFFFF),
    0x024: (0x3E800000, 0xFFFFFFFF),
    0x028: (0x3E800000, 0xFFFFFFFF),
    0x02C: (0x3E800000, 0xFFFFFFFF),
    IRQ_ENABLE: (0, 0x7FF),
    GRID: (0x2028, 0x3F3F),
    H_TOTAL: (1688, 0xFFF),
    H_ACTIVE: (1280, 0xFFF),
    H_SYNC: (0x05A00530, 0x0FFF0FFF),
    V_TOTAL: (1066, 0xFFF),
    V_ACTIVE: (1024, 0xFFF),
    V_SYNC: (0x04040401, 0x0FFF0FFF),
    DEADLINE: (1030, 0xFFF),
    GENLOCK: (0x00000001, 0xFFFFFF03),
    GENLOCK_STEP: (256, 0xFFF),
    LINK_DELAY: (0, 0x7F),
}
LINK_MODE, VIDEO_SOURCE = registers.LINK_MODE, registers.VIDEO_SOURCE
PLAIN[LINK_MODE] = (0, 0x1)
PLAIN[VIDEO_SOURCE] = (0, 0x1)
CONSTANT = {ID: 0x44414C4F, VERSION: registers.VERSION_VALUE}

# A frame CRC report reaches the core within a microsecond of the end of the
# last active line
REPORT_NS = 1000.0

# STATUS bit 8 (genlock locked) is not modelled
STATUS_MASK = 0xFFFF & ~(1 << 8)


def reset_value(address):
    """Value of a register after a core or board reset."""
    if address in CONSTANT:
        return CONSTANT[address]
    if address in PLAIN:
        return PLAIN[address][0]
    return 0


@dataclass
class Action:
    """One host access of the script. Edges count from 0 as in the model."""

    edge: int
    offset_us: float
    kind: str            # write, read, reset, abort_write, abort_read
    address: int = 0
    value: int = 0
    mask: int = 0xFFFFFFFF
    domain: str = ""
    start_us: float = 0.0
    hold: int = -1       # pixel reset timed onto the handover of this frame
    crossing: int = -1   # pixel reset while this frame's handover crosses
    delay_ps: int = 0    # to the last SCK edge from that frame's last tile or the line's first pixel
    line: int = -1       # memory reset aimed at this line of the output frame at the edge
    then_pixel: bool = False   # core reset followed by a pixel reset in its first clock after release
    must_check: int = 0  # bits of a read that the case needs checked

    @property
    def duration_us(self):
        return {"write": WRITE_US, "read": READ_US, "abort_write": ABORT_US,
                "abort_read": ABORT_US, "irq": 0.05}.get(self.kind, PROBE_US if self.domain == "core" else WRITE_US)


@dataclass
class ResetCase(Case):
    script: list = field(default_factory=list)
    deadline_changes: dict = field(default_factory=dict)

    def deadline_at(self, k):
        """Deadline line of the frame that starts at edge k."""
        line = self.deadline_line
        for edge in sorted(self.deadline_changes):
            if k >= edge:
                line = self.deadline_changes[edge]
        return line

    def deadline_ns(self, k):
        return self.edge_ns(k) + self.deadline_at(k) * self.raster.line_ns

    def schedule(self):
        """Start times of the script's accesses as the testbench plays them, in us."""
        end = 0.0
        for action in self.script:
            target = self.edge_ns(action.edge) / 1000.0 + action.offset_us
            action.start_us = max(target, end)
            end = action.start_us + action.duration_us + SLACK_US


class FreshDisplay(Display):
    """Display that knows which held frames were written before a memory reset.

    Those still go on display but show zero, so they are not recorded as shown.
    """

    def __init__(self, release=None, h_active=1280):
        super().__init__(release, h_active)
        self.repeating = False
        self.fresh = {}
        self.blanked = []
        self.held_until = {}
        self.deferred = None
        self.crossing_frame = None
        self.on_crossing = None

    def handover(self, frame, store, time):
        # A pixel reset timed onto this handover refuses it, and the frame
        # manager offers it again after the holds report.
        if time < self.held_until.get(frame, 0.0):
            self.deferred = (frame, store)
            return
        super().handover(frame, store, time)
        self.fresh[store] = True
        # a frame still crossing when the pixel reset asserts counts as waiting
        if frame == self.crossing_frame and self.on_crossing is not None:
            self.crossing_frame = None
            self.on_crossing(time)

    def _take(self, time):
        if self.waiting is not None:
            if self.displayed is not None:
                self.release(self.displayed.store, False)
            self.displayed = self.waiting
            self.waiting = None
            self.repeating = False
            if self.fresh.get(self.displayed.store):
                self.shown.append((time, self.displayed.frame))
            else:
                self.blanked.append((time, self.displayed.frame))
        elif self.displayed is not None:
            self.counters["frame_repeated"] += 1
            self.repeating = True

    def memory_reset(self):
        for held in (self.displayed, self.waiting):
            if held is not None:
                self.fresh[held.store] = False

    def pixel_reset(self):
        # the waiting frame was never shown, so it counts as skipped
        super().pixel_reset()
        self.repeating = False

    def displaying(self):
        return self.displayed is not None and bool(self.fresh.get(self.displayed.store))


class ResetEngine(Engine):
    def __init__(self, case, timing, pixels):
        super().__init__(case, timing, pixels)
        self.display = FreshDisplay(release=self._release, h_active=case.raster.h_active)
        self.manager.display = self.display
        port = _Port(self)
        for scheduler in self.schedulers:
            scheduler.manager = port
        self.generation = 0
        self.core_resets = []
        self.link_windows = [[] for _ in range(LINKS)]
        self.link_fixed_taps = [[] for _ in range(LINKS)]
        self.memory_down = []
        self.pixel_resets = []
        self.early_crossing = False
        self.draining = []
        self.registers = {address: values[0] for address, values in PLAIN.items()}
        self._programmed()
        self.base = {}
        self.irq_base = {}
        self.irq_enable_seen = 0
        self.commit = (0, False)
        self.reads = {}
        self._plan()

    def _programmed(self):
        """Grid, raster and deadline as the testbench writes them before the first edge."""
        case = self.case
        raster = case.raster
        self.registers.update({
            GRID: case.grid[0] | case.grid[1] << 8,
            H_TOTAL: raster.h_total, H_ACTIVE: raster.h_active,
            H_SYNC: raster.hs_start | raster.hs_end << 16,
            V_TOTAL: raster.v_total, V_ACTIVE: raster.v_active,
            V_SYNC: raster.vs_start | raster.vs_end << 16,
            DEADLINE: case.deadline_line})

    # Script times and reset windows are drawn before the run, because the
    # link streams and the video events depend on them.

    def _plan(self):
        case = self.case
        case.schedule()
        self.times = []
        for action in case.script:
            start = action.start_us * 1000.0
            if action.line >= 0:
                self.times.append(case.edge_ns(action.edge) + action.line * case.raster.line_ns
                                  + action.delay_ps / 1000.0 + self.timing._draw(*LINE_RESET_NS))
                continue
            if action.kind == "read":
                low, high = READ_SAMPLE_US
            else:
                low, high = WRITE_EFFECT_US
            self.times.append(start + (low + high) / 2 * 1000.0
                              + self.timing._draw(-(high - low) / 2, (high - low) / 2) * 1000.0)
        self.dynamic_free = []
        for action, time in zip(case.script, self.times):
            if action.kind != "reset" or action.crossing >= 0:
                continue
            if action.domain.startswith("link"):
                link = int(action.domain[4:])
                # a link reset sweeps in automatic mode, before it trains
                sweep = 0.0
                fixed = self._fixed_mode_at(action)
                if not fixed:
                    sweep = (eye.sweep_ns(case.window_words or eye.WINDOW_WORDS) + eye.evaluation_ns()
                             + eye.centre_ns())
                self.link_windows[link].append([time, None, sweep])
                self.link_fixed_taps[link].append(self._link_delay_at(action) if fixed else None)
            elif action.domain == "core":
                self.core_resets.append(time)
                if action.then_pixel:
                    self.pixel_resets.append(time + CORE_THEN_PIXEL_NS)
            elif action.domain == "memory":
                self.memory_down.append((time, time + 1000.0 * self.timing._draw(*MEMORY_CALIBRATION_US)))
            elif action.domain == "pixel":
                self.pixel_resets.append(time)
                if action.hold >= 0:
                    self.display.held_until[action.hold] = time

    def _link_delay_at(self, reset):
        """LINK_DELAY as the restart of this reset captures it."""
        delay = PLAIN[LINK_DELAY][0]
        for name, value in self.case.setup:
            if name == "LINK_DELAY":
                delay = value & 0x7F
        for action in self.case.script:
            if action is reset:
                break
            if action.kind == "write" and action.address == LINK_DELAY:
                delay = action.value & 0x7F
            elif action.kind == "reset" and action.domain == "core":
                delay = PLAIN[LINK_DELAY][0]
        return delay

    def _fixed_mode_at(self, reset):
        """LINK_MODE bit 0 as set by the writes before this reset in the script."""
        fixed = False
        for name, value in self.case.setup:
            if name == "LINK_MODE":
                fixed = bool(value & 1)
        for action in self.case.script:
            if action is reset:
                break
            if action.kind == "write" and action.address == LINK_MODE:
                fixed = bool(action.value & 1)
            elif action.kind == "reset" and action.domain == "core":
                fixed = False
        return fixed

    def _links(self):
        for link, items in enumerate(self.case.links):
            receiver = self.receivers[link]
            windows = self.link_windows[link]
            last = 0.0
            up_at = self.link_start[link]
            for kind, time, value in walk_link(items, self.case.edge_ns):
                if kind == "edge":
                    self.link_edges[link].append((time, value[0]))
                    continue
                if kind == "lost":
                    receiver.reset()
                    self.link_counters[link]["lost"] += 1
                    up_at = time + value + self.timing.up()
                    self.push(time + self.timing.down(), "down", link)
                    self.push(up_at, "up", link)
                    continue
                if kind == "end":
                    break
                if time < up_at:
                    receiver.reset()
                    continue
                start = time - (PACKET_WORDS if kind == "packet" else 1) * WORD_NS
                # a link reset drops what it cuts, and training waits for idle words
                cut = False
                for window in windows:
                    if window[1] is None and time > window[0]:
                        window[1] = max(window[0] + LINK_RESTART_US * 1000.0 + window[2],
                                        time if start < window[0] else window[0])
                        window[1] += 1000.0 * self.timing._draw(*LINK_TRAIN_US)
                    if window[1] is not None and start < window[1] and time > window[0]:
                        cut = True
                if any(reset - CORE_REOPEN_US * 1000.0 < time and start < reset + CORE_REOPEN_US * 1000.0
                       for reset in self.core_resets):
                    cut = True
                if cut:
                    receiver.reset()
                    continue
                out = receiver.word(*value) if kind == "word" else receiver.packet(value)
                for event in out:
                    last = max(last, time + self.timing.accept())
                    self.push(last, "link", (link, event, time))
            for window in windows:
                if window[1] is None:
                    window[1] = (window[0] + window[2]
                                 + 1000.0 * (LINK_RESTART_US + self.timing._draw(*LINK_TRAIN_US)))

    def _video(self):
        """Nominal deadlines and switch points, except where a pixel reset lets
        the raster run free from the reset until the crash lock. Genlock sees
        an edge, arms at the next frame start and crashes at the edge after."""
        case = self.case
        line = case.raster.line_ns
        frame = case.raster.frame_ns
        edges = [case.edge_ns(k) for k in range(case.frames + 4)]
        free = []
        resets = sorted(self.pixel_resets)
        for index, reset in enumerate(resets):
            seen = next(e for e in edges if e > reset)
            start = reset + 500.0
            armed = start + frame * (int((seen - start) // frame) + 1)
            crash = next(e for e in edges if e > armed)
            # a later pixel reset starts the raster again
            if index + 1 < len(resets):
                crash = min(crash, resets[index + 1])
            free.append((reset, crash, start))
        for k in range(case.frames + 2):
            for kind, lines in (("deadline", case.deadline_at(k)), ("switch", case.raster.v_total - 1)):
                time = case.edge_ns(k) + lines * line
                if not any(reset <= time < crash for reset, crash, _ in free):
                    self.push(time + self.timing.jitter(), kind, "nominal")
        for reset, crash, start in free:
            self._free_run(reset, crash, start)

    def _free_window(self, reset):
        """The raster runs free from a pixel reset until genlock crash locks."""
        case = self.case
        frame = case.raster.frame_ns
        edges = [case.edge_ns(k) for k in range(case.frames + 4)]
        seen = next(e for e in edges if e > reset)
        start = reset + 500.0
        armed = start + frame * (int((seen - start) // frame) + 1)
        crash = next(e for e in edges if e > armed)
        return reset, crash, start

    def _free_run(self, reset, crash, start):
        case = self.case
        line = case.raster.line_ns
        frame = case.raster.frame_ns
        n = 0
        while start + n * frame < crash:
            for kind, lines in (("deadline", case.deadline_line), ("switch", case.raster.v_total - 1)):
                time = start + n * frame + lines * line
                if time < crash and time >= reset:
                    self.push(time + self.timing.jitter(), kind, "free")
            n += 1

    def _crossing_reset(self, time):
        """Pixel reset aimed at a handover in flight: it comes with the handover,
        so the raster's free run starts from there."""
        reset = time + CROSSING_RESET_NS
        self.push(reset, "crossing_reset")
        self.dynamic_free.append(self._free_window(reset))
        self._free_run(*self.dynamic_free[-1])
        self.pixel_resets.append(reset)

    def _host(self):
        super()._host()
        for index, time in enumerate(self.times):
            self.push(time, "action", index)

    # Resets

    def _core_reset(self, time):
        self.generation += 1
        for scheduler in self.schedulers:
            scheduler.reset()
        manager = self.manager
        holds = self.display.holds()
        manager.buffers = [VIDEO if b in holds else FREE for b in range(BUFFERS)]
        manager._clear()
        self.draining = []
        self.staged = list(RESET_WEIGHTS)
        if self.registers[VIDEO_SOURCE]:
            self.display.select(time + PATTERN_SYNC_NS, 0)
        self.registers = {address: values[0] for address, values in PLAIN.items()}
        self.commit = (0, False)
        raw = self._raw_counters()
        self.base = dict(raw)
        self.irq_base = dict(raw)

    def _memory_reset(self, time):
        """Open frames are discarded as when every link is down, but each keeps
        its frame slot and buffer while its tiles drain."""
        manager = self.manager
        drained = time + 1000.0 * self.timing._draw(80.0, DRAIN_LIMIT_US)
        frames = list(manager.open)
        for frame in frames:
            self.draining.append((frame.number, frame.store))
            self.push(drained, "drained", frame.store)
        stores = [frame.store for frame in frames]
        numbers = manager.all_links_down(time)
        for store in stores:
            manager.buffers[store] = OPEN
        for scheduler in self.schedulers:
            scheduler.discard(numbers, time)
        self.display.memory_reset()
        self.generation += 1

    def _last_pixel_ns(self, switch):
        """End of the last active pixel of the output frame that a switch point starts."""
        raster = self.case.raster
        return switch + raster.v_active * raster.line_ns + raster.h_active * raster.line_ns / raster.h_total

    def _cut_first_showing(self, time, blanked):
        """A frame whose first showing the reset cuts is never seen whole. A
        memory reset blanks what is left of it, so after the last active pixel
        it cuts nothing. A pixel reset restarts the raster, and the testbench
        drops the frame it cuts."""
        shown = self.display.shown
        if not shown:
            return
        if blanked:
            end = self._last_pixel_ns(shown[-1][0])
        else:
            end = shown[-1][0] + (1 + self.case.raster.v_active) * self.case.raster.line_ns
        if time < end:
            cut = shown.pop()
            if blanked:
                self.display.blanked.append(cut)

    def _crc_status(self, time):
        """CRC_STATUS of the last frame CRC report, with the mask of what the
        model knows: frame, displayed, valid and pattern, never the sequence
        count, which counts frames from the raster's start. Nothing is known
        before the first output or within a frame of a core or pixel reset."""
        raster = self.case.raster
        reports = [output for output in self.display.outputs
                   if output.time + (1 + raster.v_active) * raster.line_ns + REPORT_NS <= time]
        if not reports:
            return 0, 0
        output = reports[-1]
        if any(output.time - raster.frame_ns <= reset <= time for reset in self.core_resets + self.pixel_resets):
            return 0, 0
        cut = any(output.time <= down < self._last_pixel_ns(output.time) for down, _ in self.memory_down)
        if output.frame is None:
            return registers.crc_status(0, False, 0, output.pattern), 0x700
        return registers.crc_status(output.frame, output.shown and not cut, 0, output.pattern), 0x7FF

    def _reset(self, domain, time):
        if domain == "core":
            self._core_reset(time)
        elif domain == "memory":
            self._cut_first_showing(time, True)
            self._memory_reset(time)
        elif domain == "pixel":
            self._cut_first_showing(time, False)
            self.display.pixel_reset()
            if self.display.deferred is not None:
                frame, store = self.display.deferred
                self.display.deferred = None
                self.display.handover(frame, store, time)

    # Registers

    def _raw_counters(self):
        return Engine._counters(self)

    def _counters(self):
        raw = self._raw_counters()
        return {name: value - self.base.get(name, 0) for name, value in raw.items()}

    def _link_up(self, link, time):
        return not any(window[0] <= time < window[1] for window in self.link_windows[link])

    def _memory_up(self, time):
        return not any(down <= time < up for down, up in self.memory_down)

    def _irq_status(self, raw):
        bits = 0
        if raw["frame_discarded"] > self.irq_base.get("frame_discarded", 0):
            bits |= 1 << 8
        if raw["frame_late"] > self.irq_base.get("frame_late", 0):
            bits |= 1 << 9
        for link in range(LINKS):
            if raw[f"lost[{link}]"] > self.irq_base.get(f"lost[{link}]", 0):
                bits |= 1 << link
        return bits

    def _read(self, address, time):
        address &= 0xFFFC
        if address in CONSTANT:
            return CONSTANT[address]
        if address in PLAIN:
            return self.registers[address]
        if address == CONTROL:
            return sum(1 << link for link in range(LINKS) if not self._link_up(link, time))
        if address == STATUS:
            value = sum(1 << link for link in range(LINKS) if self._link_up(link, time))
            last_reset = max([0.0] + [r for r in self.pixel_resets if r <= time])
            edges = [self.case.edge_ns(k) for k in range(self.case.frames + 2)]
            if any(last_reset < e <= time for e in edges):
                value |= 1 << 9
            if self.display.repeating:
                value |= 1 << 10
            if self.display.displaying() and self._memory_up(time):
                value |= 1 << 11
            if self._memory_up(time):
                value |= 0b111 << 12
            return value
        if address == IRQ_STATUS:
            return self._irq_status(self._raw_counters())
        if address == FRAME_STATUS:
            # the last closed number keeps its old value while it is invalid
            held = self.display.displayed
            value = held.frame if held is not None else 0
            if self.manager.last_closed is None:
                return value, 0xFFFF00FF
            return value | (self.manager.last_closed << 8) | (1 << 16)
        if address == registers.CRC_STATUS:
            return self._crc_status(time)
        if address == WEIGHT_COMMIT:
            number, refused = self.commit
            return number | (int(refused) << 8)
        if 0x300 <= address < 0x380:
            return self._link_tap((address - 0x300) // 0x20, time)
        name = registers.name_of(f"{address:04x}")
        counters = self._counters()
        if name in counters:
            return counters[name]
        return 0

    def _link_tap(self, link, time):
        """LINK_TAP after a restart in fixed mode is LINK_DELAY with width 0.
        After a sweep only the bits that must read 0 are known."""
        tap = None
        for window, fixed_tap in zip(self.link_windows[link], self.link_fixed_taps[link]):
            if window[0] <= time:
                tap = fixed_tap
        if tap is None or not self._link_up(link, time):
            return 0, 0xFFFF0080
        return tap

    def _write(self, address, value, time):
        address &= 0xFFFC
        if address in PLAIN:
            self.registers[address] = value & PLAIN[address][1]
            if address == VIDEO_SOURCE:
                self.display.select(time + PATTERN_SYNC_NS, value & 1)
            stage = (address - 0x020) // 4
            if 0 <= stage < 4:
                self.staged[stage] = value
        elif address == WEIGHT_COMMIT:
            accepted = self.manager.commit(value & 0xFF, self.staged, time)
            self.commit = (value & 0xFF, not accepted)
        elif address == IRQ_STATUS:
            raw = self._raw_counters()
            for bit, name in ((8, "frame_discarded"), (9, "frame_late")):
                if value >> bit & 1:
                    self.irq_base[name] = raw[name]
            for link in range(LINKS):
                if value >> link & 1:
                    self.irq_base[f"lost[{link}]"] = raw[f"lost[{link}]"]
        elif address == CONTROL:
            for bit, domain in enumerate(DOMAINS):
                if value >> bit & 1:
                    self._reset(domain, time)
        else:
            name = registers.name_of(f"{address:04x}")
            raw = self._raw_counters()
            if name in raw:
                self.base[name] = raw[name]

    def _action(self, index, time):
        action = self.case.script[index]
        if action.kind == "reset" and action.crossing >= 0:
            # the reset waits for the frame's handover
            if any(frame == action.crossing for _, frame in self.display.shown) or any(
                    held.frame == action.crossing for held in (self.display.displayed, self.display.waiting)
                    if held is not None):
                self.early_crossing = True
            self.display.crossing_frame = action.crossing
            self.display.on_crossing = self._crossing_reset
            return
        if action.kind == "write":
            self._write(action.address, action.value, time)
        elif action.kind == "reset":
            self._reset(action.domain, time)
            if action.then_pixel:
                self.push(time + CORE_THEN_PIXEL_NS, "crossing_reset")
            elif action.domain == "core":
                self.reads[index] = reset_value(action.address)
        elif action.kind == "read":
            self.reads[index] = self._read(action.address, time)
        elif action.kind == "irq":
            raw = self._raw_counters()
            self.reads[index] = 0 if self._irq_status(raw) & self.registers[IRQ_ENABLE] else 1

    def _register(self, time, name, value):
        """Setup writes of the case, which the testbench makes before the first edge."""
        address = registers.ADDRESSES[name]
        self._write(address, value, time)

    # Events

    def run(self):
        self._links()
        self._video()
        self._host()
        end = self.case.end_ns
        manager = self.manager
        while self.heap:
            time, _, kind, payload = self._pop()
            if time >= end:
                break
            if kind == "link":
                link, event, sent = payload
                if any(sent < reset <= time for reset in self.core_resets):
                    continue
                if isinstance(event, EndOfFrame):
                    self.schedulers[link].end_of_frame(event.frame, time)
                else:
                    self.schedulers[link].descriptor(event, time)
            elif kind in ("deadline", "switch") and payload == "nominal" and any(
                    reset <= time < crash for reset, crash, _ in self.dynamic_free):
                continue
            elif kind == "crossing_reset":
                self._reset("pixel", time)
            elif kind == "deadline":
                frame = manager.deadline(time)
                if frame is not None:
                    for scheduler in self.schedulers:
                        scheduler.close(frame, time)
                    manager.settle(time)
            elif kind == "switch":
                manager.switch_point(time)
            elif kind == "written":
                tile, generation = payload
                if generation == self.generation:
                    manager.tile_written(tile, time)
            elif kind == "drained":
                self.draining = [d for d in self.draining if d[1] != payload]
                if manager.buffers[payload] == OPEN and all(f.store != payload for f in manager.open):
                    manager.buffers[payload] = FREE
            elif kind == "register":
                self._register(time, *payload)
            elif kind == "action":
                self._action(payload, time)
            elif kind in ("down", "up"):
                self.link_down[payload] = kind == "down"
                if kind == "down" and all(self.link_down):
                    numbers = manager.all_links_down(time)
                    for scheduler in self.schedulers:
                        scheduler.discard(numbers, time)
            self.wake(time)
        return self._result()

    def _pop(self):
        return heapq.heappop(self.heap)

    def _result(self):
        result = Result(self.case.grid, self.manager.finished, self.display.shown, self._counters(),
                        [self.case.edge_ns(k) for k in range(self.case.frames + 2)], self.link_edges,
                        self.display.outputs, self.display.hidden())
        result.reads = self.reads
        result.blanked = [frame for _, frame in self.display.blanked]
        result.crossing_problem = None
        if self.early_crossing:
            result.crossing_problem = "the frame aimed at was handed over before the reset was ready"
        elif self.display.crossing_frame is not None:
            result.crossing_problem = f"frame {self.display.crossing_frame} was never handed over"
        return result


class _Port:
    def __init__(self, engine):
        self.engine = engine

    def claim(self, link, number, col, row, time):
        # a frame draining after a memory reset holds one of the two frame slots
        return self.engine.manager.claim(link, number, col, row, time, held=len(self.engine.draining))

    def end_of_frame(self, number, time):
        self.engine.manager.end_of_frame(number, time)

    def tile_resolved(self, tile, time):
        engine = self.engine
        drain = engine.timing._draw(RESOLVE_US * 1000.0, engine.case.bounds.drain_ns)
        engine.push(time + drain, "written", (tile, engine.generation))
