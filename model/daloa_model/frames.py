"""Frame manager: claims, open and closed frames, buffers, weight sets."""

from dataclasses import dataclass, field

from . import FRAME_MODULUS, arith, frame_newer
from .scheduler import CLAIM_DUPLICATE, CLAIM_FULL, CLAIM_OK, CLAIM_RETRY, CLAIM_STALE

BUFFERS = 4
MAX_OPEN = 2
WINDOW = 8

EVENTS = ("frame_complete", "frame_discarded", "frame_skipped", "frame_late",
          "weight_refused")

FREE, OPEN, VIDEO = "free", "open", "video"

# 0.25 per pass until the host commits a set
RESET_WEIGHTS = (0x3E800000,) * 4
# 65,535 core clocks at 90 MHz
JUMP_HOLD_NS = 65535 / 0.090


def behind(a, b):
    """True when frame a is b or at most WINDOW frames older."""
    distance = (a - b) % FRAME_MODULUS
    return distance == 0 or distance >= FRAME_MODULUS - WINDOW


@dataclass
class OpenFrame:
    number: int
    store: int
    weights: tuple
    claimed: set = field(default_factory=set)
    written: dict = field(default_factory=dict)
    closing: bool = False
    deadline_closed: bool = False
    switch_passed: bool = False


@dataclass
class FinishedFrame:
    number: int
    complete: bool
    time: float
    tiles: dict
    late: bool = False


class FrameManager:
    """Tracks open frames by number and hands complete frames to the video side.

    The display object takes handover(frame, store, time) and switch(time),
    and gives buffers back through release(store, skipped). on_discard(numbers,
    time), when set, closes the schedulers' open tiles of frames that a claim
    has discarded.
    """

    def __init__(self, grid, display, weights=RESET_WEIGHTS):
        self.cols, self.rows = grid
        self.display = display
        self.reset_weights = tuple(weights)
        self.counters = dict.fromkeys(EVENTS, 0)
        self.finished = []
        self.buffers = [FREE] * BUFFERS
        self.on_discard = None
        self._clear()

    def _clear(self):
        self.open = []
        # buffer -> (frame number, time until which that frame may not reopen in it)
        self.jumped = {}
        self._forget()
        self.current = self.reset_weights
        self.pending = None

    def _forget(self):
        self.last_closed = None
        self.newest_eof = None
        self.last_handed = None

    @property
    def tile_count(self):
        return self.cols * self.rows

    def find(self, number):
        for frame in self.open:
            if frame.number == number:
                return frame
        return None

    # Claims

    def claim(self, link, number, col, row, time, held=0):
        """held counts frame slots that frames draining outside the manager keep.

        After a jump with frames open the answer is retry: the open frames are
        discarded, their records and buffers are free at once, and the
        scheduler claims again."""
        frame = self.find(number)
        if frame is not None:
            if frame.closing:
                return CLAIM_STALE, None, None
            if (col, row) in frame.claimed:
                return CLAIM_DUPLICATE, None, None
            frame.claimed.add((col, row))
            return CLAIM_OK, frame.store, frame.weights

        restart = False
        if self.last_closed is not None:
            if behind(number, self.last_closed):
                return CLAIM_STALE, None, None
            distance = (number - self.last_closed) % FRAME_MODULUS
            if distance > WINDOW:
                # The nodes' numbers jumped. With a frame open the claim
                # discards it and is answered retry, and the scheduler's next
                # claim starts the count again.
                if self.open:
                    numbers = self._discard_open(time)
                    if self.on_discard is not None:
                        self.on_discard(numbers, time)
                    return CLAIM_RETRY, None, None
                restart = True
        store = self._free_buffer(number, time)
        if len(self.open) + held >= MAX_OPEN or store is None:
            return CLAIM_FULL, None, None
        if restart:
            self._forget()

        self.buffers[store] = OPEN
        if self.pending is not None and not frame_newer(self.pending[0], number):
            self.current = self.pending[1]
            self.pending = None
        frame = OpenFrame(number, store, self.current)
        frame.claimed.add((col, row))
        self.open.append(frame)
        return CLAIM_OK, store, frame.weights

    def _free_buffer(self, number, time):
        """Lowest free buffer, leaving out one that a jump freed from this
        frame number within the drain limit, because that frame's tiles may
        still be on their way to it."""
        for store, state in enumerate(self.buffers):
            if state != FREE:
                continue
            jumped = self.jumped.get(store)
            if jumped is not None and jumped[0] == number and time < jumped[1]:
                continue
            return store
        return None

    def end_of_frame(self, number, time):
        # Moves forward and also across a jump of more than WINDOW frames
        # either way, which after a jump of over 127 looks backwards.
        if self.newest_eof is None or not behind(number, self.newest_eof):
            self.newest_eof = number

    # Closing

    def _closed(self, number):
        if self.last_closed is None or frame_newer(number, self.last_closed):
            self.last_closed = number

    def deadline(self, time):
        """Start closing frames not newer than the newest end of frame.

        Returns the frame number to broadcast to the schedulers, or None.
        """
        if self.newest_eof is None:
            return None
        closing = [f for f in self.open
                   if not f.closing and not frame_newer(f.number, self.newest_eof)]
        if not closing:
            return None
        newest = closing[0].number
        for frame in closing:
            frame.closing = True
            frame.deadline_closed = True
            self._closed(frame.number)
            if frame_newer(frame.number, newest):
                newest = frame.number
        return newest

    def settle(self, time):
        """Finish closing frames whose claimed tiles are all written."""
        for frame in list(self.open):
            if frame.closing and set(frame.written) == frame.claimed:
                self._finish(frame, time)

    def tile_written(self, tile, time):
        frame = self.find(tile.frame)
        if frame is None or frame.store != tile.store or tile.key[1:] not in frame.claimed:
            return
        frame.written[(tile.col, tile.row)] = tile
        if len(frame.written) == self.tile_count:
            self._finish(frame, time)
        elif frame.closing and set(frame.written) == frame.claimed:
            self._finish(frame, time)

    def _finish(self, frame, time):
        self.open.remove(frame)
        if not frame.closing:
            self._closed(frame.number)
        complete = len(frame.written) == self.tile_count
        late = complete and frame.deadline_closed and frame.switch_passed
        self.finished.append(FinishedFrame(frame.number, complete, time, frame.written, late))
        if not complete:
            self.counters["frame_discarded"] += 1
            self.buffers[frame.store] = FREE
            return
        self.counters["frame_complete"] += 1
        if late:
            self.counters["frame_late"] += 1
        if self.last_handed is None or frame_newer(frame.number, self.last_handed):
            self.last_handed = frame.number
            self.buffers[frame.store] = VIDEO
            self.display.handover(frame.number, frame.store, time)
        else:
            self.counters["frame_skipped"] += 1
            self.buffers[frame.store] = FREE

    # Video side

    def switch_point(self, time):
        for frame in self.open:
            if frame.deadline_closed:
                frame.switch_passed = True
        self.display.switch(time)

    def release(self, store, skipped):
        assert self.buffers[store] == VIDEO
        self.buffers[store] = FREE
        if skipped:
            self.counters["frame_skipped"] += 1

    # Discards

    def _discard_open(self, time):
        """Discard the open frames after a jump. Their records and buffers
        are free at once. Their tiles still on the way are written to the
        spare region, so nothing of them reaches an image."""
        numbers = []
        for frame in self.open:
            numbers.append(frame.number)
            self.counters["frame_discarded"] += 1
            self.finished.append(FinishedFrame(frame.number, False, time, dict(frame.written)))
            self.buffers[frame.store] = FREE
            self.jumped[frame.store] = (frame.number, 0.0)
        # one hold time for all, from the newest jump
        for store, (number, _) in self.jumped.items():
            self.jumped[store] = (number, time + JUMP_HOLD_NS)
        self.open = []
        self._forget()
        return numbers

    def all_links_down(self, time):
        """Discard open frames and forget frame history. Returns the discarded numbers."""
        numbers = [frame.number for frame in self.open]
        for frame in self.open:
            self.counters["frame_discarded"] += 1
            self.buffers[frame.store] = FREE
            self.finished.append(FinishedFrame(frame.number, False, time, frame.written))
        self.open = []
        self._forget()
        return numbers

    def core_reset(self, video_holds):
        """Reset of the core domain. video_holds lists the buffers the video unit keeps."""
        self.counters = dict.fromkeys(EVENTS, 0)
        self.buffers = [VIDEO if b in video_holds else FREE for b in range(BUFFERS)]
        self._clear()

    # Weights

    def commit(self, number, staged, time):
        """Host commit of a staged weight set from frame `number` on."""
        staged = tuple(staged)
        refused = (not all(arith.weight_legal(w) for w in staged)
                   or any(f.number == number or frame_newer(f.number, number) for f in self.open)
                   or (self.last_closed is not None
                       and not frame_newer(number, self.last_closed)))
        if refused:
            self.counters["weight_refused"] += 1
            return False
        self.pending = (number, staged)
        return True

