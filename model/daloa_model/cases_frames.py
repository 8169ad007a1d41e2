"""Top-level cases for jumps in the nodes' frame numbers."""

from .cases_link import LinkBuilder
from .stimulus import LINKS, SMOKE_RASTER, SPARE_WORDS, W_03, interleave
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


def send(b, number, edge, slot=0, passes=range(4), eof=True, offset_us=JUMP_OFFSET_US):
    """The one tile of a frame on link 0, in a node slot of choice."""
    b.at_edge(0, edge, offset_us)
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
    resumes ten frames on: the first pass after the jump is answered retry,
    which discards the open frame, and opens the new frame when its
    scheduler claims again, so nothing is lost."""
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
        "a period without traffic, and 52 to 54 in node slot 1. The claim of pass 0 of "
        "52 is answered retry and discards 42, whose tile closes short. The scheduler "
        "claims again and opens 52 with that pass, so 52 is shown from all four "
        "passes and nothing is counted stale_frame.",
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


def framejump_reuse():
    """The finding's input: frame F, then two passes of F+1 in node slot 0
    with no end of frame, a period without traffic, and F+11 to F+14 in node
    slot 0. The first pass of F+11 closes the tile of F+1 in that slot, is
    answered retry while F+1 is discarded, and opens F+11."""
    first = 60
    b = jump_builder("framejump_reuse", 8, seed=34)
    b.weights([W_03] * 4, first)
    send(b, first, 1)
    send(b, first + 1, 2, passes=(0, 1), eof=False)
    numbers = [first + k for k in range(11, 15)]
    for edge, number in enumerate(numbers, start=4):
        send(b, number, edge)
    check_frame_status(b, 4, OPEN_READ_US, first, None, "history_invalid_after_discard")
    check_final_status(b, numbers[-1])
    b.latency()
    b.notes += [
        "Raster 160 x 72 with 32 x 32 active, one tile. Only link 0 sends, from 2 us "
        "after the edge, every tile in node slot 0.",
        f"Frame {first}, then passes 0 and 1 of {first + 1} and no end of frame, a "
        f"period without traffic, and {numbers[0]} to {numbers[-1]}. Pass 0 of "
        f"{numbers[0]} closes the tile of {first + 1} short in node slot 0, and its "
        f"claim is answered retry while {first + 1} is discarded. The scheduler claims "
        f"again and opens {numbers[0]}, which is shown from all four passes.",
    ]
    return b.build()


def framejump_two():
    """Two frames open at the jump, each with two passes of its tile and no
    end of frame. The first pass of the new frame discards both, is answered
    retry and opens the new frame when its scheduler claims again, because
    the discarded frames give their records and buffers back at once."""
    first = 80
    b = jump_builder("framejump_two", 10, seed=35)
    b.weights([W_03] * 4, first)
    send(b, first, 1)
    send(b, first + 1, 2, slot=0, passes=(0, 1), eof=False)
    send(b, first + 2, 3, slot=1, passes=(0, 1), eof=False)
    numbers = [first + k for k in range(12, 16)]
    # Node slot 2, so both old tiles are still open when the new frame comes.
    # Pass 3 and the end of frame come a period later, so the new frame stays
    # open over a deadline while no end of frame is known.
    send(b, numbers[0], 5, slot=2, passes=(0, 1, 2), eof=False)
    send(b, numbers[0], 6, slot=2, passes=(3,))
    for edge, number in enumerate(numbers[1:], start=7):
        send(b, number, edge, slot=2)
    check_frame_status(b, 5, OPEN_READ_US, first, None, "history_invalid_after_discard")
    check_final_status(b, numbers[-1])
    b.latency()
    b.notes += [
        "Raster 160 x 72 with 32 x 32 active, one tile. Only link 0 sends, from 2 us "
        "after the edge.",
        f"Frame {first}, then passes 0 and 1 of {first + 1} in node slot 0 and of "
        f"{first + 2} in node slot 1, each without an end of frame, so both are open. "
        f"After a period without traffic come {numbers[0]} to {numbers[-1]} in node "
        f"slot 2, passes 0 to 2 of {numbers[0]} back to back and its pass 3 and end of "
        "frame in the next period. "
        f"The claim of pass 0 of {numbers[0]} is answered retry and discards "
        f"{first + 1} and {first + 2}, whose tiles close short and whose records and "
        f"buffers are free at once. The claim again opens {numbers[0]} with its pass 0, "
        "and the frame is shown from all four passes.",
    ]
    return b.build()


def framejump_two_burst():
    """As framejump_two, with all four passes of the new frame back to back.
    The first pass opens the new frame when it claims again, so no packet
    waits and the tile resolves from all four passes. In release 1.3 the
    first pass waited for a frame record and pass 3 overflowed."""
    first = 80
    b = jump_builder("framejump_two_burst", 10, seed=37)
    b.weights([W_03] * 4, first)
    send(b, first, 1)
    send(b, first + 1, 2, slot=0, passes=(0, 1), eof=False)
    send(b, first + 2, 3, slot=1, passes=(0, 1), eof=False)
    numbers = [first + k for k in range(12, 16)]
    for edge, number in enumerate(numbers, start=5):
        send(b, number, edge, slot=2)
    check_frame_status(b, 5, OPEN_READ_US, first, None, "history_invalid_after_discard")
    check_final_status(b, numbers[-1])
    b.latency()
    b.notes += [
        "Raster 160 x 72 with 32 x 32 active, one tile. Only link 0 sends, from 2 us "
        "after the edge.",
        f"Frame {first}, then passes 0 and 1 of {first + 1} in node slot 0 and of "
        f"{first + 2} in node slot 1, each without an end of frame. After a period "
        f"without traffic come {numbers[0]} to {numbers[-1]} in node slot 2, four passes "
        f"and the end of frame back to back. The claim of pass 0 of {numbers[0]} "
        f"discards {first + 1} and {first + 2}, and the claim again opens {numbers[0]}, "
        "which is shown from all four passes with no overflow.",
    ]
    return b.build()


def framejump_far_open():
    """A far jump with a frame open: frames F and F+1, two passes of F+2 and
    no end of frame, then F+152 to F+154. The new frames look older than
    F+2 modulo 256, and the first pass of F+152 opens its frame all the same."""
    first = 200
    numbers = [n % 256 for n in (first + 152, first + 153, first + 154)]
    b = jump_builder("framejump_far_open", 8, seed=36)
    b.weights([W_03] * 4, first)
    send(b, first, 1)
    send(b, first + 1, 2)
    send(b, first + 2, 3, passes=(0, 1), eof=False)
    # node slot 1, so the tile of F+2 is still open when the new frame comes
    for edge, number in enumerate(numbers, start=5):
        send(b, number, edge, slot=1)
    check_frame_status(b, 5, OPEN_READ_US, first + 1, None, "history_invalid_after_discard")
    check_final_status(b, numbers[-1])
    b.latency()
    b.notes += [
        "Raster 160 x 72 with 32 x 32 active, one tile. Only link 0 sends, from 2 us "
        "after the edge.",
        f"Frames {first} and {first + 1}, then passes 0 and 1 of {first + 2} in node slot 0 "
        f"and no end of frame, a period without traffic, and {numbers[0]} to {numbers[-1]} "
        f"in node slot 1, 150 frames after {first + 2}, which modulo 256 is 106 frames "
        f"before it. The claim of pass 0 of {numbers[0]} is answered retry and discards "
        f"{first + 2}. The close of {first + 2} would close any tile of {numbers[0]}, "
        f"which looks older, but the tile claimed after the discard is left out of it, "
        f"so {numbers[0]} is shown from all four passes.",
    ]
    return b.build()


# Idle words after each pass of the frames that the jump discards
OPEN_IDLE_WORDS = 80

# Four links: two tiles per link on the short raster of the CI cases
LINKS_GRID = (4, 2)
LINKS_DEADLINE = 40


def framejump_two_paced():
    """Two frames open at the jump on link 0, then the new frame's four
    passes at the nodes' average rate, from line 0 of the period. With the
    records and buffers free at once, the first pass opens the new frame and
    no packet waits. In release 1.3 it waited for a frame record, and the
    fourth packet overflowed even at this rate."""
    first = 110
    b = jump_builder("framejump_two_paced", 8, seed=38)
    b.weights([W_03] * 4, first)
    send(b, first, 1, offset_us=0.0)

    b.idle_run = OPEN_IDLE_WORDS
    b.at_edge(0, 2)
    b.send(0, [((first + 1, 0, 0), 0, p) for p in (0, 1)] + [((first + 2, 0, 0), 1, p) for p in (0, 1)])

    b.idle_run = SPARE_WORDS
    numbers = [first + k for k in range(12, 16)]
    for edge, number in enumerate(numbers, start=4):
        send(b, number, edge, offset_us=0.0)
    check_frame_status(b, 4, OPEN_READ_US, first, None, "history_invalid_after_discard")
    check_final_status(b, numbers[-1])
    b.latency()
    b.notes += [
        "Raster 160 x 72 with 32 x 32 active, one tile. Only link 0 sends, from line 0 "
        "of each period.",
        f"Frame {first}, then passes 0 and 1 of {first + 1} in node slot 0 and of "
        f"{first + 2} in node slot 1 with 80 idle words after each packet and no end of "
        f"frame, so both are open. After a period without traffic come {numbers[0]} to "
        f"{numbers[-1]}, one per period in node slot 0, with 89 idle words after each "
        "packet (1,116 words per packet, the nodes' average rate). Pass 0 of "
        f"{numbers[0]} closes the tile of {first + 1} short, its claim is answered retry "
        f"and discards {first + 1} and {first + 2}, and the claim again opens "
        f"{numbers[0]}. Every pass is accepted, no overflow is counted, and "
        f"{numbers[0]} to {numbers[-1]} are shown from all four passes.",
    ]
    return b.build()


def links_jump(name, seed, idle_words):
    """Every node has three tiles open at the jump, of two open frames, then
    sends the new frames' tiles with idle_words after each packet. The nodes
    are in phase from line 0, so the twelve discarded tiles queue for the
    pool and the writer together while the new frame's passes arrive."""
    first = 140
    b = LinkBuilder(name, LINKS_GRID, SMOKE_RASTER, LINKS_DEADLINE, 8, seed=seed)
    b.weights([W_03] * 4, first)
    for link in range(LINKS):
        b.frame(link, first, 1)

    # two tiles of F + 1 and one of F + 2 on links 0 and 2, one and two on 1 and 3
    open_idle = OPEN_IDLE_WORDS if idle_words else 0
    b.idle_run = open_idle
    for link in range(LINKS):
        count = 2 - link % 2
        tiles = b.tiles_of(link, first + 1)[:count] + b.tiles_of(link, first + 2)[:3 - count]
        b.at_edge(link, 2)
        b.send(link, [(tile, slot, p) for p in (0, 1) for slot, tile in enumerate(tiles)])

    b.idle_run = idle_words
    numbers = [first + k for k in range(12, 16)]
    for edge, number in enumerate(numbers, start=4):
        for link in range(LINKS):
            b.frame(link, number, edge)
    check_frame_status(b, 4, OPEN_READ_US, first, None, "history_invalid_after_discard")
    check_final_status(b, numbers[-1])
    b.latency()
    b.notes += [
        "Raster 512 x 96 with 128 x 64 active, eight tiles, two on each link. The four "
        "nodes send in phase from line 0 of each period.",
        f"Frame {first}, then passes 0 and 1 of three tiles on each link with "
        f"{open_idle} idle words after each packet and no end of "
        f"frame: two of {first + 1} and one of {first + 2} on links 0 and 2, one and two "
        f"on links 1 and 3, in node slots 0 to 2. After a period without traffic come "
        f"{numbers[0]} to {numbers[-1]}, one per period, each node sending its two tiles "
        "round robin in node slots 0 and 1.",
        f"The first claim of {numbers[0]} is answered retry and discards {first + 1} and "
        f"{first + 2}, whose twelve tiles close short and are written to the spare "
        f"region, and the claim again opens {numbers[0]}. Every pass is accepted, no "
        f"overflow is counted, and {numbers[0]} to {numbers[-1]} are shown with every "
        "tile from all four passes.",
    ]
    return b


def framejump_links_paced():
    """Open tiles of two frames on every link at the jump, then the new
    frames at the nodes' average rate of 1,116 words per packet."""
    b = links_jump("framejump_links_paced", 39, SPARE_WORDS)
    b.notes.append("Every packet of the new frames is followed by 89 idle words, the "
                   "nodes' average rate.")
    return b.build()


def framejump_links_burst():
    """As framejump_links_paced, with every packet back to back."""
    b = links_jump("framejump_links_burst", 40, 0)
    b.notes.append("Every packet follows the one before without idle words.")
    return b.build()


CASES = {
    "framejump": framejump,
    "framejump_open": framejump_open,
    "framejump_far": framejump_far,
    "framejump_reuse": framejump_reuse,
    "framejump_two": framejump_two,
    "framejump_far_open": framejump_far_open,
    "framejump_two_burst": framejump_two_burst,
    "framejump_two_paced": framejump_two_paced,
    "framejump_links_paced": framejump_links_paced,
    "framejump_links_burst": framejump_links_burst,
}
