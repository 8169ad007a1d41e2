"""Video side of the frame handover: the frame on display and the one waiting."""

import zlib
from dataclasses import dataclass

import numpy as np

CRC_POLYNOMIAL = 0xEDB88320


def color_crc(pixels):
    """Frame CRC of the video unit: CRC-32 over the 30 color bits of each pixel,
    bit 0 (red bit 0) first, pixels in raster order. Whole bytes of that bit
    stream go through zlib, the remaining bits one at a time."""
    colors = np.asarray(pixels, dtype=np.uint64) & np.uint64(0x3FFFFFFF)
    raw = colors.astype("<u4").view(np.uint8).reshape(-1, 4)
    bits = np.unpackbits(raw, axis=1, bitorder="little")[:, :30].ravel()
    whole = len(bits) - len(bits) % 8
    state = zlib.crc32(np.packbits(bits[:whole], bitorder="little").tobytes()) ^ 0xFFFFFFFF
    for bit in bits[whole:]:
        state = (state >> 1) ^ CRC_POLYNOMIAL if (state ^ int(bit)) & 1 else state >> 1
    return state ^ 0xFFFFFFFF


# Test pattern colors, 10 bits each
FULL = 1023
BAR_COLORS = ((1, 1, 1), (1, 1, 0), (0, 1, 1), (0, 1, 0), (1, 0, 1), (1, 0, 0), (0, 0, 1),
              (0, 0, 0))
BLOCK = 32


def pattern_image(h_active, v_active, x0):
    """Test pattern in raster order as 48-bit pixels (red [9:0], green [19:10],
    blue [29:20], depth zero): color bars in the upper half, a gray ramp in the
    lower half, and a red 32 x 32 block at x0 on the first lines of the lower half."""
    x = np.arange(h_active, dtype=np.uint64)
    width = max(h_active >> 3, 1)
    bar = np.minimum(np.arange(h_active) // width, 7)
    colors = np.array(BAR_COLORS, dtype=np.uint64)[bar] * np.uint64(FULL)
    bars = colors[:, 0] | (colors[:, 1] << np.uint64(10)) | (colors[:, 2] << np.uint64(20))
    level = x % np.uint64(1024)
    ramp = level | (level << np.uint64(10)) | (level << np.uint64(20))
    block = ramp.copy()
    inside = (x >= x0) & (x < x0 + BLOCK)
    block[inside] = FULL
    half = v_active >> 1
    rows = [bars if y < half else block if y < half + BLOCK else ramp for y in range(v_active)]
    return np.concatenate(rows) if rows else np.zeros(0, dtype=np.uint64)


@dataclass
class Held:
    frame: int
    store: int


@dataclass
class Output:
    """What a switch point selects for the next output frame."""

    time: float
    pattern: bool
    x0: int
    frame: int      # frame store frame on display, None when there is none
    shown: bool     # the frame store frame reaches the pins


class Display:
    """Holds at most two buffers and switches at the switch point.

    release(store, skipped) gives a buffer back to the frame manager. A switch
    point with nothing on display and nothing waiting counts nothing.
    """

    def __init__(self, release=None, h_active=1280):
        self.release = release
        self.displayed = None
        self.waiting = None
        self.counters = {"frame_repeated": 0}
        self.shown = []
        self.h_active = h_active
        self.source = []
        self.pattern_on = False
        self.x0 = 0
        self.outputs = []

    def holds(self):
        return [held.store for held in (self.displayed, self.waiting) if held is not None]

    def handover(self, frame, store, time):
        if self.waiting is not None:
            self.release(self.waiting.store, True)
        self.waiting = Held(frame, store)

    def select(self, time, pattern):
        """VIDEO_SOURCE bit 0 as it reaches the pixel side at this time."""
        self.source.append((time, bool(pattern)))

    def _pattern_selected(self, time):
        selected = False
        for when, pattern in self.source:
            if when <= time:
                selected = pattern
        return selected

    def switch(self, time):
        self._take(time)
        pattern = self._pattern_selected(time)
        if pattern and self.pattern_on:
            self.x0 = 0 if self.x0 == self.h_active - BLOCK else self.x0 + 1
        elif pattern:
            self.x0 = 0
        self.pattern_on = pattern
        frame = self.displayed.frame if self.displayed is not None else None
        self.outputs.append(Output(time, pattern, self.x0, frame,
                                   not pattern and self.displaying()))

    def _take(self, time):
        if self.waiting is not None:
            if self.displayed is not None:
                self.release(self.displayed.store, False)
            self.displayed = self.waiting
            self.waiting = None
            self.shown.append((time, self.displayed.frame))
        elif self.displayed is not None:
            self.counters["frame_repeated"] += 1

    def displaying(self):
        return self.displayed is not None

    def hidden(self):
        """Frames taken at a switch point that never reached the pins because
        the test pattern was on for as long as they were on display."""
        seen = {output.frame for output in self.outputs if output.shown}
        return {frame for _, frame in self.shown if frame not in seen}

    def pixel_reset(self):
        """Reset of the pixel domain: every buffer goes back, the waiting one as skipped."""
        if self.displayed is not None:
            self.release(self.displayed.store, False)
        if self.waiting is not None:
            self.release(self.waiting.store, True)
        self.displayed = self.waiting = None
        self.pattern_on = False
        self.x0 = 0
