"""Per-link tile and pass scheduler with node slots."""

from dataclasses import dataclass, field

import numpy as np

from . import arith, frame_newer

NODE_SLOTS = 3
PASSES = 4

EVENTS = ("accepted", "bad_header", "out_of_order", "stale_frame", "frame_full",
          "duplicate_tile", "closed_short")

CLAIM_OK = "ok"
CLAIM_STALE = "stale_frame"
CLAIM_FULL = "frame_full"
CLAIM_DUPLICATE = "duplicate_tile"
# A claim after a jump of the frame numbers with frames open, or one that finds
# the frame records held by frames such a jump discarded. No counter moves: the
# scheduler keeps the pass and claims again.
CLAIM_RETRY = "retry"


@dataclass
class Tile:
    link: int
    node_slot: int
    frame: int
    col: int
    row: int
    store: int
    weights: tuple
    passes: list = field(default_factory=list)
    sums: np.ndarray = None
    depth: np.ndarray = None
    weight_sum: np.float32 = None
    pixels: np.ndarray = None

    @property
    def key(self):
        return self.frame, self.col, self.row

    def recipe(self):
        """What the tile's image depends on, for comparing runs without pixels."""
        return self.link, tuple(self.passes), tuple(self.weights[p] for p in self.passes)


def same_or_older(frame, reference):
    return frame == reference or frame_newer(reference, frame)


class Scheduler:
    """Accepts or drops each pass of one link from the packet order alone.

    The manager answers claims and takes end-of-frame reports and resolved
    tiles. With pixels off the scheduler only keeps the pass lists.
    """

    def __init__(self, link, grid, manager, pixels=True):
        self.link = link
        self.cols, self.rows = grid
        self.manager = manager
        self.pixels = pixels
        self.slots = [None] * NODE_SLOTS
        self.counters = dict.fromkeys(EVENTS, 0)
        # a pass whose claim was answered retry, and the link's later
        # descriptors and ends of frame, which wait behind it
        self.parked = None
        self.queue = []
        # Times at which a pass came while three waited behind a claim
        # answered retry. The link's three pass buffers were then all held by
        # packets not yet replayed, so the hardware drops it as an overflow,
        # which this model does not follow.
        self.crowded = []

    def open_tiles(self):
        return [tile for tile in self.slots if tile is not None]

    def reset(self):
        """Core reset: open tiles, a parked pass and what waits behind it are gone."""
        self.slots = [None] * NODE_SLOTS
        self.parked = None
        self.queue = []

    def descriptor(self, d, time):
        if self.parked is not None:
            if 1 + sum(kind == "pass" for kind, _ in self.queue) >= 3:
                self.crowded.append(time)
            self.queue.append(("pass", d))
            return
        self._descriptor(d, time)

    def _descriptor(self, d, time):
        # rule 1
        if d.col >= self.cols or d.row >= self.rows or d.node_slot >= NODE_SLOTS:
            self.counters["bad_header"] += 1
            return

        # rule 2
        tile = self.slots[d.node_slot]
        if tile is not None and tile.key == (d.frame, d.col, d.row):
            if d.pass_index > tile.passes[-1]:
                self._accumulate(tile, d, time)
            else:
                self.counters["out_of_order"] += 1
            return

        # rule 3
        if tile is not None:
            self._close(tile, time)

        # rule 4
        self._claim(d, time)

    def _claim(self, d, time):
        status, store, weights = self.manager.claim(self.link, d.frame, d.col, d.row, time)
        if status == CLAIM_RETRY:
            # The frame manager has discarded the open frames after a jump,
            # or frames a jump discarded still hold the records. The closes of
            # a discard are served at once here, so the pass claims again now,
            # and waits if the answer is still retry.
            status, store, weights = self.manager.claim(self.link, d.frame, d.col, d.row, time)
            if status == CLAIM_RETRY:
                self.parked = d
                return
        if status != CLAIM_OK:
            self.counters[status] += 1
            return
        tile = Tile(self.link, d.node_slot, d.frame, d.col, d.row, store, tuple(weights))
        self.slots[d.node_slot] = tile
        self._accumulate(tile, d, time)

    def _accumulate(self, tile, d, time):
        self.counters["accepted"] += 1
        first = not tile.passes
        tile.passes.append(d.pass_index)
        if self.pixels:
            colors, depth = arith.decode_samples(d.samples)
            product = arith.products(colors, tile.weights[d.pass_index])
            if first:
                tile.sums, tile.depth = product, depth
            else:
                tile.sums = arith.add(tile.sums, product)
                tile.depth = np.minimum(tile.depth, depth)

        # rule 5
        if d.pass_index == PASSES - 1:
            self._close(tile, time)

    def _close(self, tile, time):
        self.slots[tile.node_slot] = None
        if len(tile.passes) < PASSES:
            self.counters["closed_short"] += 1
        tile.weight_sum = arith.weight_sum([tile.weights[p] for p in tile.passes])
        if self.pixels:
            tile.pixels = arith.resolved_pixels(tile.sums, tile.depth, tile.weight_sum)
            tile.sums = tile.depth = None
        self.manager.tile_resolved(tile, time)

    def retry(self, time):
        """Claim the parked pass again, and run what waited behind it while
        no pass is parked. True when the parked pass was decided."""
        if self.parked is None:
            return False
        d, self.parked = self.parked, None
        self._claim(d, time)
        if self.parked is not None:
            return False
        while self.queue and self.parked is None:
            kind, item = self.queue.pop(0)
            if kind == "pass":
                self._descriptor(item, time)
            else:
                self._end_of_frame(item, time)
        return True

    def end_of_frame(self, frame, time):
        if self.parked is not None:
            self.queue.append(("eof", frame))
            return
        self._end_of_frame(frame, time)

    def _end_of_frame(self, frame, time):
        self.close(frame, time)
        self.manager.end_of_frame(frame, time)

    def close(self, frame, time):
        """Close every open tile whose frame is the given one or older."""
        for tile in self.open_tiles():
            if same_or_older(tile.frame, frame):
                self._close(tile, time)

    def discard(self, numbers, time):
        """Close the open tiles of frames the manager has discarded."""
        for tile in self.open_tiles():
            if tile.frame in numbers:
                self._close(tile, time)
