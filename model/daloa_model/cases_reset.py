"""Top-level cases that reset one domain at a time and exercise the host port.

Each case writes the usual files and a host script (host.txt) that the
testbench plays through QSPI. Script lines, edges counted from 1 as in
config.txt, offsets in ns after the edge:

  W edge offset address value           write
  R edge offset address mask value      read, compared under mask
  X edge offset bit address mask value [frame]
                                        CONTROL bit reset, then for the core a
                                        read in its first clock after release.
                                        A pixel reset with a frame is timed onto
                                        that frame's handover.
  B edge offset address value           write cut by chip select after the address
  U edge offset address                 read cut by chip select in the dummy cycles
  Y edge offset frame delay             pixel reset prepared at the offset and
                                        aimed at the handover of the frame: the
                                        last SCK edge of the CONTROL write
                                        follows the write of its last tile by
                                        the delay (ps)
  K edge offset                         core reset, then a pixel reset written
                                        to reach the core in its first clock
                                        after the release
  M edge offset line delay              memory reset prepared at the offset: the
                                        last SCK edge of the CONTROL write
                                        follows the vid_clk edge of the line's
                                        first active pixel by the delay (ps)
  Q edge offset level                   host_irq_n must be at this level
  H frame                               this frame goes on display blanked
                                        by a memory reset and is never seen
  A check                               the port check of the core (0), memory (1)
                                        or pixel (2) reset must meet a transfer,
                                        (3) a pixel reset a handover crossing, or
                                        (4) a pixel reset a frame waiting just
                                        after a core reset
  Z                                     board reset after the final checks
"""

import os

import numpy as np

from . import casefile, registers
from .registers import CRC_STATUS
from .resets import (CONTROL, DEADLINE, DOMAINS, FRAME_STATUS, GENLOCK, GENLOCK_STEP, GRID, H_ACTIVE,
                     H_SYNC, H_TOTAL, ID, IRQ_ENABLE, IRQ_STATUS, LINE_LATE, LINK_DELAY, LINK_MODE,
                     STATUS, VIDEO_SOURCE,
                     STATUS_MASK, V_ACTIVE, V_SYNC, V_TOTAL, VERSION, WEIGHT_COMMIT, Action,
                     ResetCase, ResetEngine)
from .stimulus import LINKS, PASSES, SMOKE_RASTER, W_03, Builder, check_timing, interleave, weight
from .top import PIXEL_HZ, Bounds, Outcome, Raster, Timing, settle_video

SKEW_US = (0.0, 1.0, 2.0, 3.0)
ACCEPT_NS = 4000.0
CUT_IDLE_US = 25.0
WEIGHTS = (0x020, 0x024, 0x028, 0x02C)


class Script:
    def __init__(self):
        self.actions = []
        self.checks = []
        self.board_reset = False
        self.attempts = []

    def write(self, edge, offset_us, address, value):
        self.actions.append(Action(edge, offset_us, "write", address, value))

    def read(self, edge, offset_us, address, mask=0xFFFFFFFF, must_check=0):
        self.actions.append(Action(edge, offset_us, "read", address, mask=mask, must_check=must_check))

    def reset(self, edge, offset_us, domain, probe=ID, mask=0xFFFFFFFF, hold=-1):
        self.actions.append(Action(edge, offset_us, "reset", probe, mask=mask, domain=domain, hold=hold))

    def crossing_reset(self, edge, offset_us, frame, delay_ps):
        """Pixel reset prepared at the offset and aimed at the handover of the frame."""
        self.actions.append(Action(edge, offset_us, "reset", CONTROL, domain="pixel", crossing=frame,
                                   delay_ps=delay_ps))

    def line_reset(self, edge, offset_us, line, delay_ps):
        """Memory reset prepared at the offset and aimed at a line of the output frame at the edge."""
        self.actions.append(Action(edge, offset_us, "reset", CONTROL, domain="memory", line=line,
                                   delay_ps=delay_ps))

    def core_then_pixel(self, edge, offset_us):
        """Core reset, then a pixel reset in the core's first clock after its release."""
        self.actions.append(Action(edge, offset_us, "reset", domain="core", then_pixel=True))

    def abort_write(self, edge, offset_us, address, value):
        self.actions.append(Action(edge, offset_us, "abort_write", address, value))

    def abort_read(self, edge, offset_us, address):
        self.actions.append(Action(edge, offset_us, "abort_read", address))

    def irq(self, edge, offset_us):
        self.actions.append(Action(edge, offset_us, "irq"))

    def raster(self, edge, offset_us, raster, deadline_line, grid):
        """Registers the testbench sets at start, written again after a core reset."""
        cols, rows = grid
        self.write(edge, offset_us, GRID, cols | rows << 8)
        self.read(edge, offset_us, H_TOTAL)
        for address, value in ((H_TOTAL, raster.h_total), (H_ACTIVE, raster.h_active),
                               (H_SYNC, raster.hs_start | raster.hs_end << 16),
                               (V_TOTAL, raster.v_total), (V_ACTIVE, raster.v_active),
                               (V_SYNC, raster.vs_start | raster.vs_end << 16),
                               (DEADLINE, deadline_line)):
            self.write(edge, offset_us, address, value)


def builder(name, seed, frames=7):
    return Builder(name, (4, 2), SMOKE_RASTER, 40, frames, seed=seed,
                   bounds=Bounds(accept_ns=ACCEPT_NS))


def cut_frame(b, link, frame, edge, cut_index):
    """A frame whose packet cut_index is cut by a link reset, with idle words
    after it for training."""
    order = interleave(b.tiles_of(link, frame))
    b.at_edge(link, edge, SKEW_US[link])
    b.send(link, order[:cut_index + 1])
    b.idle_us(link, CUT_IDLE_US)
    b.send(link, order[cut_index + 1:])
    b.eof(link, frame)


def finish(b, script, **extra):
    case = b.build()
    reset_case = ResetCase(case.name, case.grid, case.raster, case.deadline_line, case.period_ps,
                           case.first_edge_ps, case.frames, case.links, case.setup, case.timed,
                           case.bounds, case.reset_weights, case.notes, case.window_words,
                           script=script.actions, **extra)
    reset_case.board_reset = script.board_reset
    reset_case.attempts = script.attempts
    return reset_case


# Cases

def resetcore():
    """Each link alone, then the core, each while packets are on the links."""
    b = builder("resetcore", seed=11)
    s = Script()
    # A link reset in automatic mode sweeps for longer than a frame, so the
    # links restart in fixed mode here, as in release 1.0
    b.setup.append(("LINK_MODE", 1))
    b.weights([W_03] * PASSES, 1)
    for edge in range(1, 7):
        for link in range(LINKS):
            cut = (edge == 2 and link in (0, 2)) or (edge == 3 and link in (1, 3))
            if cut:
                cut_frame(b, link, edge, edge, 3)
            else:
                b.frame(link, edge, edge, SKEW_US[link])

    # links 0 and 2, then 1 and 3, in the middle of their fourth packet
    # CONTROL is read first, because a link that has only restarted its clock
    # can be up again 4.5 us after its reset
    s.reset(2, 44.0, "link0")
    s.reset(2, 45.5, "link2")
    s.read(2, 46.0, CONTROL)
    s.read(2, 47.0, STATUS, STATUS_MASK)
    s.reset(3, 44.0, "link1")
    s.reset(3, 45.5, "link3")
    s.read(3, 46.0, CONTROL)
    s.read(3, 47.0, STATUS, STATUS_MASK)
    s.read(3, 150.0, STATUS, STATUS_MASK)
    s.read(3, 152.0, CONTROL)

    # counters before the core reset
    s.read(4, 250.0, 0x100 + 4 * 5)
    s.read(4, 252.0, 0x100 + 4 * 11)
    s.read(4, 254.0, 0x200)
    s.read(4, 256.0, WEIGHTS[0])

    # core reset while frame 4 is on display and frame 5 is half received
    s.reset(5, 44.0, "core", probe=WEIGHTS[0])
    s.raster(5, 44.0, b.raster, b.deadline_line, b.grid)
    s.read(5, 44.0, IRQ_STATUS)
    s.read(5, 44.0, 0x100 + 4 * 5)
    s.read(5, 44.0, CONTROL)
    s.read(5, 44.0, WEIGHT_COMMIT)
    s.read(5, 250.0, FRAME_STATUS)
    s.read(5, 252.0, STATUS, STATUS_MASK)

    b.notes += [
        "LINK_MODE selects fixed delays, so the link resets load LINK_DELAY and train at once "
        "without a sweep.",
        "Links 0 and 2 are reset in the middle of their fourth packet of frame 2, links 1 "
        "and 3 in frame 3. Each link then sends idle words to train on, and the tile of the "
        "cut packet closes with passes 0, 2 and 3.",
        "The core is reset in the middle of the fourth packet of frame 5, while frame 4 is "
        "on display. The host writes the grid and raster again at once. Frame 5 opens again "
        "from the packets after the reset, at the reset weights.",
    ]
    return finish(b, s)


def resetvideo():
    """The pixel domain and then the memory domain, each in mid-traffic."""
    b = builder("resetvideo", seed=12)
    s = Script()
    b.weights([W_03] * PASSES, 1)
    for edge in range(1, 7):
        for link in range(LINKS):
            b.frame(link, edge, edge, SKEW_US[link])

    # pixel reset ten lines into the period of frame 2, frame 1 on display
    s.read(2, 30.0, STATUS, STATUS_MASK)
    s.reset(2, 47.0, "pixel")
    s.read(2, 60.0, STATUS, STATUS_MASK)
    s.read(2, 62.0, FRAME_STATUS)

    # memory reset while the tiles of frame 4 are resolved and written
    s.read(4, 30.0, FRAME_STATUS)
    s.reset(4, 110.0, "memory")
    s.read(4, 116.0, STATUS, STATUS_MASK)
    s.read(4, 118.0, CONTROL)
    s.read(4, 120.0, FRAME_STATUS)
    s.read(4, 300.0, STATUS, STATUS_MASK)
    s.read(5, 250.0, STATUS, STATUS_MASK)
    s.read(5, 252.0, FRAME_STATUS)

    b.notes += [
        "The pixel domain is reset ten lines after the edge of frame 2, while frame 1 is on "
        "display and frame 2 is being received. The raster runs free until genlock crash "
        "locks two edges later.",
        "The memory domain is reset 110 us after the edge of frame 4, after its last packet "
        "and while its tiles are being resolved and written. Frame 4 is discarded, and the "
        "frame on display is blanked until frame 5 is shown.",
    ]
    return finish(b, s)


def hostregs():
    """Every register from the host, weight commits refused, shadowed raster writes."""
    b = builder("hostregs", seed=13)
    s = Script()
    b.weights([W_03] * PASSES, 1)
    for edge in range(1, 7):
        for link in range(LINKS):
            drop = {1, 3, 5, 7} if (edge == 4 and link == 3) else ()
            b.frame(link, edge, edge, SKEW_US[link], drop=drop)

    # every register once, and addresses that name none
    for address in (ID, VERSION, CONTROL, STATUS, IRQ_STATUS, IRQ_ENABLE, FRAME_STATUS,
                    *WEIGHTS, WEIGHT_COMMIT, GRID, H_TOTAL, H_ACTIVE, H_SYNC, V_TOTAL, V_ACTIVE,
                    V_SYNC, DEADLINE, GENLOCK, GENLOCK_STEP, LINK_DELAY, LINK_MODE, VIDEO_SOURCE,
                    0x130, 0x170, 0x1B0, 0x1F0, 0x300, 0x37C,
                    0x01C, 0x038, 0x078, 0x134, 0x21C, 0x380):
        s.read(1, 220.0, address, STATUS_MASK if address == STATUS else 0xFFFFFFFF)

    # writes read back, read-only registers and holes ignored
    for address, value in ((ID, 0x12345678), (VERSION, 0), (STATUS, 0xFFFF), (FRAME_STATUS, 0x1FFFF),
                           (0x078, 0xFFFFFFFF), (0x21C, 5), (0x300, 0x1234), (0x380, 0x55),
                           (LINK_DELAY, 0x45), (GENLOCK_STEP, 200), (GENLOCK, 0x00000001),
                           (GRID, 0x0204), (H_TOTAL, 512), (H_ACTIVE, 128), (V_TOTAL, 96),
                           (V_ACTIVE, 64), (IRQ_ENABLE, 0x100), (LINK_MODE, 0xFFFFFFFF),
                           (VIDEO_SOURCE, 0xFFFFFFFF)):
        s.write(1, 260.0, address, value)
        s.read(1, 260.0, address, STATUS_MASK if address == STATUS else 0xFFFFFFFF)
    # back to automatic centring and the frame store, long before the switch point
    s.write(1, 260.0, VIDEO_SOURCE, 0)
    s.write(1, 260.0, LINK_MODE, 0)
    s.write(1, 260.0, LINK_DELAY, 0)

    # commits naming an open frame, a past frame, with an illegal weight, then a good one
    for p in range(PASSES):
        s.write(2, 30.0, WEIGHTS[p], weight(0.5))
    s.write(2, 30.0, WEIGHT_COMMIT, 2)
    s.read(2, 30.0, WEIGHT_COMMIT)
    s.read(2, 30.0, 0x200 + 4 * 5)
    s.write(2, 250.0, WEIGHT_COMMIT, 1)
    s.read(2, 250.0, WEIGHT_COMMIT)
    s.write(2, 250.0, WEIGHTS[2], 0xBF000000)
    s.write(2, 250.0, WEIGHT_COMMIT, 4)
    s.read(2, 250.0, WEIGHT_COMMIT)
    s.write(2, 250.0, WEIGHTS[2], weight(0.125))
    s.write(2, 250.0, WEIGHT_COMMIT, 4)
    s.read(2, 250.0, WEIGHT_COMMIT)
    s.read(2, 250.0, 0x200 + 4 * 5)

    # sync ranges and deadline written in active video take over at vertical blanking
    s.write(3, 20.0, H_SYNC, 150 | 182 << 16)
    s.write(3, 20.0, V_SYNC, 66 | 69 << 16)
    s.write(3, 20.0, DEADLINE, 44)
    s.read(3, 20.0, DEADLINE)

    # frame 4 misses a tile, so it is discarded, which raises the interrupt
    s.irq(4, 150.0)
    s.irq(4, 250.0)
    s.read(5, 20.0, IRQ_STATUS)
    s.irq(5, 20.0)
    s.read(5, 20.0, 0x204)
    s.write(5, 20.0, IRQ_STATUS, 0x100)
    s.read(5, 20.0, IRQ_STATUS)
    s.irq(5, 20.0)

    # counter cleared by a write, chip select cut short
    s.read(5, 250.0, 0x100 + 4 * 5)
    s.write(5, 250.0, 0x100 + 4 * 5, 0)
    s.read(5, 250.0, 0x100 + 4 * 5)
    s.abort_write(5, 260.0, WEIGHTS[0], 0x12345678)
    s.read(5, 260.0, WEIGHTS[0])
    s.abort_read(5, 260.0, ID)
    s.read(5, 260.0, ID)
    s.abort_write(5, 260.0, CONTROL, 0x7F)
    s.read(5, 260.0, STATUS, STATUS_MASK)
    s.board_reset = True

    b.notes += [
        "Every register is read and every writable one written and read back at the first "
        "edge, LINK_MODE and VIDEO_SOURCE written back to 0 at once. Commits naming open frame 2, past frame 1 and one with -0.5 are refused, and "
        "0.5 0.5 0.125 0.5 is used from frame 4.",
        "H_SYNC, V_SYNC and DEADLINE are written early in frame 3 and take over at its "
        "vertical blanking. Frame 4 misses one tile and is discarded, which raises the "
        "enabled interrupt. The case ends with a board reset and reads of reset values.",
    ]
    return finish(b, s, deadline_changes={4: 44})


def resetports():
    """Core, memory and pixel resets timed onto the transfers their ports must refuse."""
    b = builder("resetports", seed=14)
    s = Script()
    b.weights([W_03] * PASSES, 1)
    for edge in range(1, 4):
        for link in range(LINKS):
            b.frame(link, edge, edge, SKEW_US[link])

    # Frames 4 and 5 back to back at the end of period 4, so that frame 4
    # completes after the switch point and waits, and frame 5 completes
    # early in period 5. Frame 6 comes late, after frame 5 has been shown.
    for link in range(LINKS):
        b.frame(link, 4, 4, SKEW_US[link] + EARLY_US)
        b.send(link, interleave(b.tiles_of(link, 5)))
        b.eof(link, 5)
        # the wait for edge 5 has passed by then
        b.lost_until[link] = 6
        b.frame(link, 6, 6, SKEW_US[link] + LATE_US)

    # core reset on the CRC word of the third packet of link 0 in frame 2
    s.reset(2, CORE_RESET_US, "core", probe=WEIGHTS[0])
    s.raster(2, CORE_RESET_US, b.raster, b.deadline_line, b.grid)
    s.read(2, CORE_RESET_US, CONTROL)
    s.read(2, 250.0, FRAME_STATUS)
    s.attempts.append(0)

    # memory reset at the switch point, where lines 0 and 1 are requested
    s.read(3, 200.0, FRAME_STATUS)
    s.reset(3, MEMORY_RESET_US, "memory")
    s.read(4, 20.0, STATUS, STATUS_MASK)
    s.attempts.append(1)

    # pixel reset as frame 5 completes, with frame 4 waiting
    s.read(5, 20.0, 0x200 + 4 * 2)
    s.reset(5, PIXEL_RESET_US, "pixel", hold=5)
    s.read(5, 200.0, 0x200 + 4 * 2)
    s.read(5, 202.0, STATUS, STATUS_MASK)
    s.attempts.append(2)

    b.notes += [
        "The core is reset while the CRC word of the third packet of link 0 in frame 2 "
        "arrives. The memory domain is reset at the switch point of frame 3, where its first "
        "two lines are requested, so frame 3 goes on display blanked.",
        "Frames 4 and 5 are sent back to back at the end of period 4. The pixel domain is "
        "reset as frame 5 completes, while frame 4 waits for the switch point. Frame 4 is "
        "counted as skipped, and frame 5 is handed over after the reset and shown.",
    ]
    return finish(b, s)


def pattern():
    """VIDEO_SOURCE written at arbitrary places in the frame: the test pattern
    starts and stops only at switch points, its block steps once per frame
    from 0, and a memory reset does not blank it."""
    b = builder("pattern", seed=15, frames=10)
    s = Script()
    b.weights([W_03] * PASSES, 1)
    for edge in range(1, 10):
        for link in range(LINKS):
            b.frame(link, edge, edge, SKEW_US[link])

    # on in the active area of frame 2, again while on, off 3 us before the
    # switch point of period 5
    s.write(2, 100.0, VIDEO_SOURCE, 1)
    s.read(2, 101.0, VIDEO_SOURCE)
    s.write(3, 30.0, VIDEO_SOURCE, 1)
    s.reset(3, 110.0, "memory")
    s.write(5, 447.0, VIDEO_SOURCE, 0)

    # on 3 us after the switch point of period 6, so from the next one
    s.write(6, 453.5, VIDEO_SOURCE, 1)
    s.write(8, 250.0, VIDEO_SOURCE, 0)

    # on and off within one frame, never sampled
    s.write(9, 50.0, VIDEO_SOURCE, 1)
    s.write(9, 200.0, VIDEO_SOURCE, 0)
    s.read(9, 201.0, VIDEO_SOURCE)

    case = finish(b, s)
    case.checks = ["crc_frames"]
    b.notes += [
        "VIDEO_SOURCE is set in the active area of frame 2, set again in frame 3, and cleared "
        "3 us before the switch point of period 5, so the output frames from edges 4 to 6 "
        "show the test pattern with its block at x0 = 0, 1 and 2. The frame store frames 2 "
        "to 4 go on display under the pattern and never reach the pins.",
        "The memory domain is reset 110 us after edge 4 while the pattern is on, which "
        "discards frame 3 and does not blank the pattern.",
        "Set again 3 us after the switch point of period 6, it takes effect a period later "
        "at x0 = 0 (edge 9) and is cleared in frame 8. A set and a clear within frame 9 are "
        "never sampled. Every frame CRC report is read from edge 4 on.",
    ]
    return case


def pixelreset_handover():
    """Pixel reset while the handover of frame 3 crosses into the video unit:
    the frame counts as skipped, as a waiting frame would."""
    b = builder("pixelreset_handover", seed=16, frames=8)
    s = Script()
    b.weights([W_03] * PASSES, 1)
    for edge in range(1, 4):
        for link in range(LINKS):
            b.frame(link, edge, edge, SKEW_US[link])

    # Frame 4 comes late in its period, clear of the switch point of the free
    # running raster after the reset, and period 5 has no frame, so frame 4
    # is shown at the first switch point after the crash lock.
    for link in range(LINKS):
        b.frame(link, 4, 4, SKEW_US[link] + LATE_FRAME_US)
    for edge in (6, 7):
        for link in range(LINKS):
            b.frame(link, edge - 1, edge, SKEW_US[link])

    s.read(3, 50.0, 0x200 + 4 * 2)
    s.crossing_reset(3, 100.0, 3, HANDOVER_RESET_DELAY_PS)
    s.read(4, 30.0, 0x200 + 4 * 2)
    s.read(4, 32.0, STATUS, STATUS_MASK)
    s.attempts.append(3)
    b.notes += [
        "The pixel domain is reset while the handover of frame 3 crosses from the frame "
        "manager into the video unit: the CONTROL write is sent up to its last SCK edge and "
        "that edge follows the write of the frame's last tile. Frame 3 counts as skipped "
        "and frame 2, on display, is released.",
        "Frame 4 is sent 200 us late in its period and period 5 has no frame, so frame 4 is "
        "shown after genlock has crash locked.",
    ]
    return finish(b, s)


def pixelreset_corereset():
    """Pixel reset just after a core reset, with frame 4 waiting: the frame
    counts as skipped."""
    b = builder("pixelreset_corereset", seed=17, frames=8)
    s = Script()
    b.weights([W_03] * PASSES, 1)
    for edge in range(1, 5):
        for link in range(LINKS):
            b.frame(link, edge, edge, SKEW_US[link])

    # Frame 5 completes after the switch point of the raster running free
    # after the resets, and period 6 has no frame, so frame 5 is shown at
    # the first switch point after the crash lock.
    for link in range(LINKS):
        b.frame(link, 5, 5, SKEW_US[link] + GAP_LATE_FRAME_US)
        b.frame(link, 6, 7, SKEW_US[link])

    # Frame 3 on display and frame 4 waiting. The pixel reset restarts the
    # raster from the reset values of the registers, so the host writes them
    # again and restarts the raster with a second pixel reset.
    s.read(4, 250.0, 0x200 + 4 * 2)
    s.core_then_pixel(4, GAP_RESET_US)
    s.raster(4, GAP_RESET_US, b.raster, b.deadline_line, b.grid)
    s.reset(4, GAP_RESET_US, "pixel")
    s.read(4, GAP_RESET_US, 0x200 + 4 * 2)
    s.read(4, GAP_RESET_US, FRAME_STATUS)
    s.read(5, 250.0, FRAME_STATUS)
    s.read(5, 252.0, STATUS, STATUS_MASK)
    s.attempts.append(4)
    b.notes += [
        "The core is reset in vertical blanking of period 4, while frame 3 is on display and "
        "frame 4 waits. The pixel reset is written to reach the core in the first clock after "
        "the core reset's release and asserts three core clocks later, before the video unit's "
        "core reset has crossed into the pixel clock. Frame 4 counts as skipped after the "
        "counters were cleared, so frame_skipped reads 1.",
        "The host then writes the grid and raster again and resets the pixel domain once more, "
        "so that the raster restarts from the case's timing.",
        "Frame 5 is sent 250 us late in its period and period 6 has no frame, so frame 5 is "
        "shown after genlock has crash locked.",
    ]
    return finish(b, s)


def memoryreset_blanking():
    """Memory reset in the horizontal blanking of the last active line, after
    the last active pixel: the frame on display went out whole, and its frame
    CRC report says displayed."""
    b = builder("memoryreset_blanking", seed=18)
    s = Script()
    b.weights([W_03] * PASSES, 1)
    for edge in range(1, 7):
        for link in range(LINKS):
            b.frame(link, edge, edge, SKEW_US[link])

    # reports of frames 2 and 3, each read after its active area
    raster = b.raster
    s.read(4, 250.0, CRC_STATUS, must_check=CRC_STATUS_KNOWN)
    s.reset(4, TAIL_RESET_US, "memory")
    s.read(4, TAIL_READ_US, CRC_STATUS, must_check=CRC_STATUS_KNOWN)
    s.read(5, TAIL_READ_US, CRC_STATUS, must_check=CRC_STATUS_KNOWN)
    s.read(6, TAIL_READ_US, CRC_STATUS, must_check=CRC_STATUS_KNOWN)
    s.read(6, TAIL_READ_US + 2.0, STATUS, STATUS_MASK)

    b.notes += [
        "The memory domain is reset in the horizontal blanking of line 63, the last active "
        "line, of the output frame at edge 5, about 1.8 us after its last active pixel at the "
        "pins, while frame 3 is shown for the first time. Frame 3 went out whole, so it counts "
        "as shown and its frame CRC report, read from edge 5 + 306 us, says displayed.",
        "The frame that goes on display after the reset was written before it and shows "
        "zero; its report says not displayed. Frame 5 is shown after it.",
    ]
    case = finish(b, s)
    # memory_up must fall after the line reader's three pixels of the last
    # active pixel, and within its line
    case.checks = [f"memory_down_at {raster.v_active - 1} {raster.h_active + 3} {raster.h_total - 1}"]
    return case


def memoryreset_line():
    """Memory resets inside active lines, each while a frame is shown for the
    first time: the pixels up to the reset go out as stored, even those still
    in the line reader, and the rest of the frame is zero."""
    b = Builder("memoryreset_line", (1, 1), LINE_RASTER, LINE_DEADLINE, 12, seed=22,
                bounds=Bounds(**LINE_BOUNDS))
    b.setup.append(("GENLOCK_STEP", LINE_GENLOCK_STEP))
    s = Script()
    b.weights([W_03] * PASSES, 1)
    for edge in (1, 2, 3, 6, 7, 10, 11):
        b.frame(0, edge, edge, LINE_SEND_US)

    checks = []
    for edge, line, clocks, first, last in LINE_RESETS:
        s.line_reset(edge, LINE_PREPARE_US, line, round(clocks * 1e12 / PIXEL_HZ))
        for later in (0, 1, 3):
            s.read(edge + later, LINE_READ_US, CRC_STATUS, must_check=CRC_STATUS_KNOWN)
        checks.append(f"memory_down_at {line} {first} {last}")

    b.notes += [
        "Raster 160 x 72 with 32 x 32 active, one tile. Only link 0 sends, the tile's four "
        "passes from 2 us after the edge. No frame is sent at edges 5, 6, 9 and 10.",
        "The memory domain is reset by a CONTROL write at 25 MHz whose last SCK edge comes "
        "16.8 pixel clocks after the first active pixel of line 7 at the pins, in the output "
        "frame at edge 5, while frame 3 is shown for the first time. memory_up falls on one of "
        "the last three active pixels, so the line reader still holds pixels of line 7. They "
        "go out as stored, every pixel after them is zero, and the report says not displayed.",
        "The second reset comes 17.9 pixel clocks after the first active pixel of line 9 at "
        "edge 9, while frame 7 is shown for the first time. memory_up falls just after the "
        "last active pixel, so line 9 goes out whole, lines 10 to 31 are zero and the report "
        "says not displayed.",
        "The memory calibrates again within the period after each reset. Frames 6, 10 and 11, "
        "written after it, are shown whole.",
    ]
    case = finish(b, s)
    case.checks = checks
    return case


# Raster of memoryreset_line, one tile column and row, 106.7 us a frame.
# The bounds keep every frame inside its own period, and GENLOCK_STEP stays
# below the start of HS.
LINE_RASTER = Raster(160, 32, 40, 56, 72, 32, 33, 36)
LINE_DEADLINE = 64
LINE_GENLOCK_STEP = 16
LINE_BOUNDS = dict(accept_ns=5000.0, drain_ns=40000.0)
LINE_SEND_US = 2.0
# Memory resets of memoryreset_line: edge, line, last SCK edge after the
# line's first active pixel in pixel clocks, and the pixels of that line on
# which memory_up may fall. The write is ready on line 3 and each report is
# read after vertical sync.
LINE_RESETS = ((4, 7, 16.8, 29, 31), (8, 9, 17.9, 32, 34))
LINE_PREPARE_US = 5.0
LINE_READ_US = 60.0

# registers the case writes that the model does not act on
registers.ADDRESSES.setdefault("GENLOCK_STEP", GENLOCK_STEP)


# Memory reset of memoryreset_blanking: its effect lands in the middle of
# the 3.56 us of horizontal blanking after the last active pixel, from
# 299.85 us to 303.41 us after the edge, and each report is read a
# microsecond after the latest arrival the model allows for it.
TAIL_RESET_US = 301.0
TAIL_READ_US = 306.0
# frame number, displayed, valid and test pattern
CRC_STATUS_KNOWN = 0x7FF

# Core and pixel resets of pixelreset_corereset in vertical blanking, after
# the first showing of frame 3 and before the switch point
GAP_RESET_US = 330.0
GAP_LATE_FRAME_US = 250.0

# Last SCK edge of the pixel reset after the write of the last tile of the
# frame, set from the testbench's timing so that the reset asserts while the
# handover crosses
HANDOVER_RESET_DELAY_PS = 3400
LATE_FRAME_US = 200.0

# Reset offsets of resetports, set from the testbench's timing so that each
# reset meets its transfer
CORE_RESET_US = 35.3
MEMORY_RESET_US = 449.676
PIXEL_RESET_US = 131.717
EARLY_US = 335.0
LATE_US = 186.0


CASES = {
    "resetcore": resetcore,
    "resetvideo": resetvideo,
    "resetports": resetports,
    "hostregs": hostregs,
    "pattern": pattern,
    "pixelreset_handover": pixelreset_handover,
    "pixelreset_corereset": pixelreset_corereset,
    "memoryreset_blanking": memoryreset_blanking,
    "memoryreset_line": memoryreset_line,
}


# Settling, files and read-back

def run(case, timing, pixels=True):
    return ResetEngine(case, timing, pixels).run()


def settle(case, draws=12):
    nominal = run(case, Timing(case.bounds, "nominal"))
    timings = [Timing(case.bounds, "min"), Timing(case.bounds, "max")]
    timings += [Timing(case.bounds, "corners", seed) for seed in range(draws // 2)]
    timings += [Timing(case.bounds, "random", seed) for seed in range(draws - draws // 2)]
    others = [run(case, timing, pixels=False) for timing in timings]

    problems = sorted({result.crossing_problem for result in [nominal] + others if result.crossing_problem})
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
    reads = {index: value for index, value in nominal.reads.items()
             if all(other.reads.get(index) == value for other in others)}
    video = settle_video(case, nominal, others, problems)
    outcome = Outcome(nominal, counters, shown, problems, video)
    outcome.reads = reads
    shown_anywhere = {frame for result in [nominal] + others for _, frame in result.shown}
    outcome.hidden = [frame for frame in nominal.blanked
                      if all(frame in other.blanked for other in others) and frame not in shown_anywhere]
    return outcome


def write_script(path, case, outcome):
    with open(path, "w") as out:
        out.write(f"# host script of case {case.name}, generated by daloa_model.gen\n")
        for index, action in enumerate(case.script):
            when = f"{action.edge + 1} {round(action.offset_us * 1000)}"
            mask = value = 0
            if action.kind in ("read", "irq") or (action.kind == "reset" and action.domain == "core"
                                                  and not action.then_pixel):
                value = outcome.reads.get(index)
                mask = action.mask
                if isinstance(value, tuple):
                    value, narrower = value
                    mask &= narrower
                if value is None:
                    out.write(f"# access at {action.address:04x} left unchecked, it depends on timing\n")
                    mask = value = 0
            if action.kind == "write":
                out.write(f"W {when} {action.address:04x} {action.value:08x}\n")
            elif action.kind == "read":
                out.write(f"R {when} {action.address:04x} {mask:08x} {value & mask:08x}\n")
            elif action.kind == "reset" and action.crossing >= 0:
                out.write(f"Y {when} {action.crossing} {action.delay_ps}\n")
            elif action.kind == "reset" and action.line >= 0:
                out.write(f"M {when} {action.line} {action.delay_ps}\n")
            elif action.kind == "reset" and action.then_pixel:
                out.write(f"K {when}\n")
            elif action.kind == "reset":
                bit = DOMAINS.index(action.domain)
                hold = f" {action.hold}" if action.hold >= 0 else ""
                out.write(f"X {when} {bit} {action.address:04x} {mask:08x} {value & mask:08x}{hold}\n")
            elif action.kind == "abort_write":
                out.write(f"B {when} {action.address:04x} {action.value:08x}\n")
            elif action.kind == "abort_read":
                out.write(f"U {when} {action.address:04x}\n")
            elif action.kind == "irq":
                out.write(f"Q {when} {1 if value is None else value}\n" if mask else f"# Q {when}\n")
        for frame in outcome.hidden:
            out.write(f"H {frame}\n")
        for check in getattr(case, "attempts", []):
            out.write(f"A {check}\n")
        if getattr(case, "board_reset", False):
            out.write("Z\n")


def read_script(path):
    actions, board_reset = [], False
    for fields in casefile._lines(path):
        kind = fields[0]
        if kind in ("Z", "H", "A"):
            board_reset = board_reset or kind == "Z"
            continue
        edge, offset = int(fields[1]) - 1, int(fields[2]) / 1000.0
        if kind == "W":
            actions.append(Action(edge, offset, "write", int(fields[3], 16), int(fields[4], 16)))
        elif kind == "R":
            actions.append(Action(edge, offset, "read", int(fields[3], 16), mask=int(fields[4], 16)))
        elif kind == "X":
            actions.append(Action(edge, offset, "reset", int(fields[4], 16), mask=int(fields[5], 16),
                                  domain=DOMAINS[int(fields[3])],
                                  hold=int(fields[7]) if len(fields) > 7 else -1))
        elif kind == "B":
            actions.append(Action(edge, offset, "abort_write", int(fields[3], 16), int(fields[4], 16)))
        elif kind == "U":
            actions.append(Action(edge, offset, "abort_read", int(fields[3], 16)))
        elif kind == "Y":
            actions.append(Action(edge, offset, "reset", CONTROL, domain="pixel", crossing=int(fields[3]),
                                  delay_ps=int(fields[4])))
        elif kind == "K":
            actions.append(Action(edge, offset, "reset", domain="core", then_pixel=True))
        elif kind == "M":
            actions.append(Action(edge, offset, "reset", CONTROL, domain="memory", line=int(fields[3]),
                                  delay_ps=int(fields[4])))
        elif kind == "Q":
            actions.append(Action(edge, offset, "irq"))
        else:
            raise ValueError(f"{path}: unknown line {fields}")
    return actions, board_reset


def write_case(directory, case, outcome):
    casefile.write_case(directory, case, outcome)
    write_script(os.path.join(directory, "host.txt"), case, outcome)
    with open(os.path.join(directory, "expected.txt"), "a") as out:
        out.write("# line_late\n")
        out.write(f"C {LINE_LATE:04x} 0\n")


def verify(directory, case, outcome, error):
    """Run the model again on the files as written."""
    plain = casefile.read_case(directory, case.name, case.bounds)
    script, board_reset = read_script(os.path.join(directory, "host.txt"))
    again_case = ResetCase(plain.name, plain.grid, plain.raster, plain.deadline_line, plain.period_ps,
                           plain.first_edge_ps, plain.frames, plain.links, plain.setup, plain.timed,
                           case.bounds, window_words=plain.window_words, script=script,
                           deadline_changes=case.deadline_changes)
    again = run(again_case, Timing(case.bounds, "nominal"))
    first = outcome.nominal
    if again.complete() != first.complete() or again.discarded() != first.discarded():
        raise error(f"{directory}: frames differ when read back")
    if again.counters != first.counters:
        raise error(f"{directory}: counters differ when read back")
    for number in first.complete():
        if not np.array_equal(again.image(number), first.image(number)):
            raise error(f"{directory}: frame {number} differs when read back")
    for index, value in outcome.reads.items():
        if again.reads.get(index) != value:
            raise error(f"{directory}: read {index} differs when read back")


# the testbench reads every frame CRC report from the start of vertical sync
CRC_READ_US = (-1.0, 5.0)


def crc_read_clashes(case):
    """Script steps that would meet the testbench's frame CRC reads."""
    if "crc_frames" not in getattr(case, "checks", []):
        return []
    case.schedule()
    line = case.raster.line_ns / 1000.0
    problems = []
    for action in case.script:
        for k in range(case.frames + 3):
            sync = case.edge_ns(k) / 1000.0 + case.raster.vs_start * line
            if (action.start_us < sync + CRC_READ_US[1]
                    and action.start_us + action.duration_us > sync + CRC_READ_US[0]):
                problems.append(f"step at edge {action.edge + 1} + {action.offset_us} us meets the frame "
                                f"CRC reads after edge {k + 1}")
    return problems


def unchecked_reads(case, outcome):
    """Reads whose bits the case needs checked but which depend on timing."""
    problems = []
    for index, action in enumerate(case.script):
        if not action.must_check:
            continue
        value, mask = outcome.reads.get(index), action.mask
        if isinstance(value, tuple):
            value, narrower = value
            mask &= narrower
        if value is None or mask & action.must_check != action.must_check:
            problems.append(f"read of {action.address:04x} at edge {action.edge + 1} + {action.offset_us} us "
                            f"leaves bits {action.must_check & ~mask:08x} unchecked")
    return problems


def generate(name, directory, check, error):
    case = CASES[name]()
    problems = check_timing(case) + crc_read_clashes(case)
    outcome = settle(case)
    problems += outcome.problems + unchecked_reads(case, outcome)
    if problems:
        raise error(f"case {name} depends on timing:\n  " + "\n  ".join(problems))
    write_case(directory, case, outcome)
    if check:
        verify(directory, case, outcome, error)
    return case, outcome
