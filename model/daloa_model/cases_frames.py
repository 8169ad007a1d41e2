"""Top-level cases for jumps in the nodes' frame numbers."""

from .cases_link import LinkBuilder
from .stimulus import W_03, interleave
from .top import Bounds, Raster

REG_FRAME_STATUS = 0x018
LAST_CLOSED_VALID = 1 << 16

# One tile column and row, a frame period of 106.7 us
JUMP_RASTER = Raster(160, 32, 40, 56, 72, 32, 33, 36)
JUMP_DEADLINE = 64
# GENLOCK_STEP must stay below the start of HS
JUMP_GENLOCK_STEP = 16
# last packet of a frame 50 us after the edge
JUMP_OFFSET_US = 2.0
# read while the first frame after a jump is open
OPEN_READ_US = 30.0

# With one tile per frame nothing queues for a lane slot, a pool buffer or
# the writer, so the pass 3 replay, the resolve and 32 row writes take about
# 30 us. The tighter bounds keep every frame inside its own period, where the
# defaults of 20 and 100 us would let it run into the next.
JUMP_BOUNDS = dict(accept_ns=5000.0, drain_ns=40000.0)


def frame_status(displayed, last_closed=None):
    """FRAME_STATUS value and mask, with the last closed number left out while invalid."""
    if last_closed is None:
        return displayed, 0x100FF
    return displayed | last_closed << 8 | LAST_CLOSED_VALID, 0x1FFFF


def jump_builder(name, frames, seed):
    b = LinkBuilder(name, (1, 1), JUMP_RASTER, JUMP_DEADLINE, frames, seed=seed,
                    bounds=Bounds(**JUMP_BOUNDS))
    b.setup.append(("GENLOCK_STEP", JUMP_GENLOCK_STEP))
    return b


def send(b, number, edge, slot=0, passes=range(4), eof=True):
    """The one tile of a frame on link 0, in a node slot of choice."""
    b.at_edge(0, edge, JUMP_OFFSET_US)
    order = [(tile, slot, p) for tile, _, p in interleave(b.tiles_of(0, number)) if p in passes]
    b.send(0, order)
    if eof:
        b.eof(0, number)


def check_frame_status(b, edge, delay_us, displayed, last_closed, name):
    value, mask = frame_status(displayed, last_closed)
    b.read(edge, delay_us, REG_FRAME_STATUS, mask, value, name)


def check_final_status(b, number):
    value, mask = frame_status(number, number)
    b.final(REG_FRAME_STATUS, mask, value, "frame_status_at_end")


def framejump():
    """Frames F and F+1, then F+11 to F+14, one per period: F+11 opens with
    no frame open and starts the count again."""
    first = 250
    numbers = [first, first + 1] + [first + k for k in range(11, 15)]
    numbers = [n % 256 for n in numbers]
    b = jump_builder("framejump", len(numbers) + 1, seed=31)
    b.weights([W_03] * 4, first)
    for edge, number in enumerate(numbers, start=1):
        send(b, number, edge)
    check_frame_status(b, 3, OPEN_READ_US, numbers[1], None, "history_invalid_after_jump")
    check_final_status(b, numbers[-1])
    b.latency()
    b.notes += [
        "Raster 160 x 72 with 32 x 32 active, one tile. Only link 0 sends, its "
        "tile's four passes from 2 us after the edge and the end of frame right after.",
        f"Frames {numbers[0]} and {numbers[1]}, then {numbers[2]} to {numbers[5]}, eleven "
        f"frames after {numbers[0]}, one per period. {numbers[2]} opens while no frame is "
        "open, the last closed number becomes invalid until it completes, and every "
        "frame is shown.",
    ]
    return b.build()


def framejump_open():
    """The node stops after two passes of a frame, with no end of frame, and
    resumes ten frames on: the first pass after the jump discards the open
    frame and is dropped, and the next pass opens the new frame."""
    b = jump_builder("framejump_open", 8, seed=32)
    b.weights([W_03] * 4, 40)
    send(b, 40, 1)
    send(b, 41, 2)
    send(b, 42, 3, passes=(0, 1), eof=False)
    # node slot 1, so the tile of 42 is still open in slot 0 when 52 comes
    for edge, number in ((5, 52), (6, 53), (7, 54)):
        send(b, number, edge, slot=1)
    check_frame_status(b, 5, OPEN_READ_US, 41, None, "history_invalid_after_discard")
    check_final_status(b, 54)
    b.latency()
    b.notes += [
        "Raster 160 x 72 with 32 x 32 active, one tile. Only link 0 sends, from 2 us "
        "after the edge.",
        "Frames 40 and 41, then passes 0 and 1 of 42 in node slot 0 and no end of frame, "
        "a period without traffic, and 52 to 54 in node slot 1. Pass 0 of 52 is "
        "stale_frame and discards 42, whose tile closes short. Passes 1 to 3 open 52, "
        "which is shown with W = 0.9.",
    ]
    return b.build()


def framejump_far():
    """Frames F and F+1, then F+150 to F+152: the new frames look older than
    F+1 modulo 256 and open all the same."""
    first = 200
    numbers = [n % 256 for n in (first, first + 1, first + 150, first + 151, first + 152)]
    b = jump_builder("framejump_far", len(numbers) + 1, seed=33)
    b.weights([W_03] * 4, first)
    for edge, number in enumerate(numbers, start=1):
        send(b, number, edge)
    check_frame_status(b, 3, OPEN_READ_US, numbers[1], None, "history_invalid_after_jump")
    check_final_status(b, numbers[-1])
    b.latency()
    b.notes += [
        "Raster 160 x 72 with 32 x 32 active, one tile. Only link 0 sends, from 2 us "
        "after the edge.",
        f"Frames {numbers[0]} and {numbers[1]}, then {numbers[2]} to {numbers[4]}, 149 "
        f"frames after {numbers[1]}, which modulo 256 is 107 frames before it.",
    ]
    return b.build()


CASES = {
    "framejump": framejump,
    "framejump_open": framejump_open,
    "framejump_far": framejump_far,
}
