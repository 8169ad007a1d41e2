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


@dataclass
class Held:
    frame: int
    store: int


class Display:
    """Holds at most two buffers and switches at the switch point.

    release(store, skipped) gives a buffer back to the frame manager. A switch
    point with nothing on display and nothing waiting counts nothing.
    """

    def __init__(self, release=None):
        self.release = release
        self.displayed = None
        self.waiting = None
        self.counters = {"frame_repeated": 0}
        self.shown = []

    def holds(self):
        return [held.store for held in (self.displayed, self.waiting) if held is not None]

    def handover(self, frame, store, time):
        if self.waiting is not None:
            self.release(self.waiting.store, True)
        self.waiting = Held(frame, store)

    def switch(self, time):
        if self.waiting is not None:
            if self.displayed is not None:
                self.release(self.displayed.store, False)
            self.displayed = self.waiting
            self.waiting = None
            self.shown.append((time, self.displayed.frame))
        elif self.displayed is not None:
            self.counters["frame_repeated"] += 1

    def pixel_reset(self):
        """Reset of the pixel domain: every buffer goes back, the waiting one as skipped."""
        if self.displayed is not None:
            self.release(self.displayed.store, False)
        if self.waiting is not None:
            self.release(self.waiting.store, True)
        self.displayed = self.waiting = None
