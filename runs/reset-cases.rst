=====================================
Reset and host cases at the top level
=====================================

Four cases of the top-level testbench reset one domain at a time in the
middle of traffic and exercise the host port, each compared with the model
pixel for pixel, with counters and status bits read over QSPI and compared
with the model's. They run with ``make test-top-extra`` and are not part of
CI, because each takes 9 to 14 minutes on the shared machine. All three use
the short 512 x 96 raster with 4 x 2 tiles and seven house-sync periods,
and the nodes are skewed by 0 to 3 us so that a reset can land in the middle
of a packet on every link at once.

Commands::

    make test-top-extra                  # resetcore, resetvideo, resetports, hostregs
    python3 -m pytest model/tests/test_resets.py

Cases
=====

Each case carries a host script (``host.txt``) that the generator writes
next to the link streams. The testbench plays it through the QSPI port, and
the model (``model/daloa_model/resets.py``) applies the same accesses at
times drawn around the testbench's, so that only the outcomes that hold for
every draw are written as expected values.

==============  ==========================================================
Case            What happens
==============  ==========================================================
``resetcore``   Links 0 and 2 are reset through ``CONTROL`` in the middle
                of their fourth packet of frame 2, links 1 and 3 in frame 3.
                ``STATUS`` and ``CONTROL`` are read while the links train.
                Counters are read before the core reset. The core is reset
                in the middle of the fourth packet of frame 5 on all links
                while frame 4 is on display. A read of ``WEIGHT0`` reaches
                the core in the first clock after the release and returns
                the reset value. The host writes the grid and raster again,
                frame 5 opens from passes 2 and 3 at the reset weights.
``resetvideo``  The pixel domain is reset ten lines into the period of
                frame 2, with frame 1 on display. The raster restarts at
                line 0 and runs free until genlock crash-locks two edges
                later. The memory domain is reset 110 us into the period of
                frame 4, while every controller is in a burst and the writer
                is in a tile. Frame 4 is discarded, frame 3 goes on display
                blanked, and frame 5 is the next one seen.
``resetports``  Each reset is timed onto a transfer that its port must
                refuse. The core reset lands as the CRC word of a packet of
                link 0 arrives. The memory domain is reset at the switch
                point, where lines 0 and 1 of the next frame are requested.
                Frames 4 and 5 are sent back to back at the end of period 4,
                and the pixel domain is reset as frame 5 is offered, while
                frame 4 waits. Frame 4 is counted as skipped, frame 5 goes to
                the video unit after the holds report and is shown.
``hostregs``    Every register is read, every writable one written and read
                back, read-only registers and holes are written and read.
                Commits naming open frame 2, past frame 1, and one with
                -0.5, are refused and counted. ``H_SYNC``, ``V_SYNC`` and
                ``DEADLINE`` written in active video change at the start of
                vertical blanking. Frame 4 misses a tile, which raises the
                enabled interrupt on ``host_irq_n``, cleared by a write. A
                counter is cleared by a write. Transfers cut by chip select
                have no effect. The case ends with a board reset in the
                dummy cycles of a read, a read timed to the release, and a
                read of the reset value of every register.
==============  ==========================================================

Checks in the testbench (``tb/top/reset_checks.svh``) beyond the frame and
counter comparison:

* no port takes a transfer into a domain in reset: HyperRAM chip select high
  and RESET# low, write FIFOs and line requests refused in a memory reset,
  video pins low and no handover in a pixel reset, no packet committed and
  no handover taken once a core reset has crossed, a link in reset never
  seen up, QSPI IO not driven with chip select high;
* after a memory reset every controller reports not ready until it has
  calibrated again, after a pixel reset the first frame has every active
  line, and after a core reset no frame opens before the holds report;
* no tile row is ever written into the buffer on display;
* raster registers change only at the start of vertical blanking;
* frames blanked by a memory reset are never seen whole.

Results
=======

Run on commit 0cec5a0 with ``make test-top-extra``, three cases side by
side on a machine shared with other runs (load about 28 on 15 cores):

==============  ======  ======  =========
Case            Checks  Failed  Time
==============  ======  ======  =========
``resetcore``   89      0       450 s
``resetvideo``  76      6       443 s
``hostregs``    163     0       473 s
==============  ======  ======  =========

Every frame of the three cases matched the model, and so did every counter,
status and register read. The six failures of ``resetvideo`` are one fault,
described first below. The case stays in and fails until the writer is
fixed.

The model tests (``test_resets.py``, six tests) pass, and so does the whole
model suite. The seven cases of ``make test-top`` pass with the new checks
in place (commit 80b676a, 61 to 69 checks each), so none of the port checks
fires in the existing cases, the four buffers in use of ``inphase`` and the
lost links of ``linkloss`` and ``alllinks`` included. ``make test-video``
passes 13 of 13 after the change of the output ODDRs, and ``make synth``
gives the same cell counts as before (46,391 LUT4 sites, 187 block RAMs).

Findings
========

**The write FIFOs take words in the first two core clocks of a memory
reset.** The memory reset lands while every controller is in a burst and
the writer is in a tile::

    [2231044000] memory reset with chip selects 000000, writer in a tile
    [2231050000] FAIL: write FIFO 0 took a word during a memory reset
    [2231061000] FAIL: write FIFO 0 took a word during a memory reset
    [2231183000] memory reset released, 3 tiles waiting in the writer

``tile_writer`` raises ``clear_write`` (which makes the FIFOs report full and
holds the pushes) from ``rst_mem`` through a two-flop synchronizer, so for
two core clocks after the reset asserts the FIFOs accept words that the
reset then throws away. The specification says that write data pushed
during the reset are not accepted. The frames are not affected here,
because the tile being pushed restarts from its first row and its frame is
discarded anyway. ``tile_writer.sv`` was not changed on this branch. The
proposed fix adds an input to the writer, driven by ``in_reset_mem`` of the
reset controller, which is a core-clock flop (``mem_request``) for a soft
reset and is set in the same clock in which ``rst_mem`` asserts::

    assign clear_write = mem_reset_request || mem_reset_sync[1] || core_reset_delay[4];

A board reset resets the core side with it, so it needs nothing more. With
that change applied to a copy of the RTL (and ``in_reset_mem`` connected in
``daloa_top``), the shortened ``resetvideo`` run (four frames) shows the
same memory reset, in the middle of bursts and of a tile, with no word taken
by the FIFOs. Its only failures are the frames and end counters that the
shortened run never reaches. ``make test-writer`` was not run on that copy.

**Video pins ran on into a pixel reset.** The first run of ``resetvideo``
failed: DE, the syncs and the data stayed up for a clock and a half after
the pixel reset asserted, and the frame cut by the reset was captured with
8193 pixels. The 49 output ODDRX1F had their reset tied low, so the pins
followed the reset output register one clock late. They now take
``rst_pixel`` (commit 84e42fc). ``make test-video`` still passes 13 of 13.

**A register read cannot reach the core in the first clock after a core
soft reset at 25 MHz.** The ``CONTROL`` write that starts the reset ends 254
ns before the release, and a read needs six SCK edges after a chip-select
gap of at least 40 ns, so at 25 MHz its request reaches the core about
five clocks late. The testbench therefore sends the first five edges of the
probe read at 50 MHz and holds the sixth until three clocks before the
release. This is a property of the host interface, not a fault, and the
unit test ``make test-host`` covers the clocks around the release directly.

**After a board reset the first read reaches the core in the third clock.**
The request handshake is itself reset by the board reset, so the earliest
request is seen two synchronizer clocks after the release. The testbench
checks exactly that.

**HyperRAM pins follow a memory reset up to one clock late.** The pin
registers carry no reset (commit 1dcd707), so CS_N and RESET# can follow the
reset a memory clock (6.7 ns) after it asserts, while the specification
said "at once". No transfer can happen in that clock, because CK stops with
the same delay. The specification now allows one memory clock, and the
testbench checks the pins from the second falling edge of the reset on.

**Not tested.** ``GRID`` is written and read back only, because the
interface specification applies it at once and leaves a change with a frame
open undefined. ``STATUS`` bit 8 (genlock locked) is not modelled and is
masked in every read.

Planted faults
==============

Each new check was seen to fail once. Every fault below was applied to a
copy of the RTL, built into its own simulation and run on a shortened copy
of the case (fewer frames and script lines, so counters and late frames
also fail there). The table gives the first failure that the check named.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Fault
     - Case
     - First failure
   * - output ODDR reset tied low (the RTL before 84e42fc)
     - resetvideo
     - video outputs not low during a pixel reset
   * - ``video_timing`` loads the shadow at every line
     - hostregs
     - ``H_SYNC`` changed at line 5 pixel 0, expected at the start of line 64
   * - ``frame_manager`` takes a buffer held by the video unit as free
     - resetcore
     - tile row written into buffer 0, which is on display
   * - ``frame_manager`` claims while it waits for the holds report
     - resetcore
     - a frame opened before the video unit reported its buffers
   * - ``link_logic`` reports a link up without ``!hold``
     - resetcore
     - link 0 up while its logic is in reset
   * - ``tile_writer`` ignores the memory reset
     - resetvideo
     - write FIFO 0 took a word during a memory reset (the unchanged RTL fails it too, see above)
   * - ``hyperram_ctrl`` ready before calibration
     - resetvideo
     - controller 0 ready before it has calibrated
   * - ``hyperram_ctrl`` RESET# high in reset
     - resetvideo
     - HyperRAM chip select low or RESET# high during a memory reset
   * - ``host_qspi`` drives IO with chip select high
     - hostregs
     - QSPI IO driven with chip select high
   * - ``video_timing`` restarts at line 2
     - resetvideo
     - first frame after the pixel reset has 62 lines
   * - ``video_ownership`` keeps frames fresh through a memory reset
     - resetvideo
     - frame 3 was shown, but it was written before a memory reset
   * - ``registers`` request handshake on the core reset
     - resetcore
     - the probe read did not reach the core in the first clock after the reset
   * - expected ID and ``host_irq_n`` level changed in the script
     - hostregs
     - read of 0000 reads 44414c4f, expected 44414c4e, and host_irq_n is 1, expected 0
   * - core reset keeps the weights (model)
     - pytest
     - ``test_core_reset_forgets_frames_counters_and_weights``

A fault that holds HyperRAM chip select low during every reset was caught
first by the device model's own assertion (chip select low while RESET# is
low), which stops the run. The RESET# fault above shows the testbench's
check. Three checks never met a transfer to refuse in the first three cases
(a link committing a packet during a core reset, a line request during a
memory reset and a handover during a pixel reset). ``resetports``, below,
was added for them.

Port checks met
===============

The case ``resetports`` places each reset on the transfer its check is
meant to refuse. The offsets in ``model/daloa_model/cases_reset.py`` were
taken from the testbench's own timing in three calibration runs, and each
reset lasts only 16 clocks of its domain, so they hold to about 100 ns. The
testbench therefore counts every transfer that meets a reset, and the case
fails when a check meets none (script line ``A``), so a drift in timing
shows as a failure and not as a silent pass. For the pixel reset the model
holds the handover of frame 5 until after the reset in every draw, which is
what the testbench's count confirms.

The pixel reset had to land in the first 150 us of a house period. The
raster runs free from the reset and genlock crash-locks at the second edge
after it, and the jump must fall after the vertical sync of the frame on
display, because a frame cut without VS is captured as one long frame. The
memory reset sits at the switch point, in vertical blanking, for the same
reason: a memory reset in active video cuts the frame on display, which the
testbench then sees as a mixed frame.

The first full run of the case failed on one frame of 8183 pixels. The
crash lock lands nine clocks into line 0 and blanks the output until the
next switch point, which the genlock section of the specification allows
("can shorten one output frame"). The testbench took blank frames only
before the first image or after a reset, and ``resetvideo`` had met its
crash lock just after a memory reset. The testbench now takes the short
blank frame after a crash lock too (commit e501f5c).

Run on the RTL and testbench of commit e501f5c with ``make
test-top-extra``, ``resetports`` passes 79 checks with none failed, and
each check meets its transfer once::

    [1246122000] core reset, last packet ends on the links at 1234244 1235233 1236254 1237243
    [1246228000] link 0 ended a packet during a core reset, committed 0
    [2115611000] memory reset at line 94 pixel 507, frame held for display 1
    [2115660000] line request due at line 95 during a memory reset, written 0, FIFO full 1
    [2707878000] pixel reset, frame waiting 1
    [2707939000] frame 5 offered to the video unit during a pixel reset, ready 0
    [3485813000] crash lock to line 0 pixel 9
    port check "packet committed during a core reset": 1 transfers met
    port check "line request during a memory reset": 1 transfers met
    port check "handover during a pixel reset": 1 transfers met

.. list-table::
   :header-rows: 1
   :widths: 26 34 12 28

   * - Check
     - Transfer met
     - Met
     - Outcome, as the model and the reset table
   * - no packet committed during a core reset
     - CRC word of the third packet of link 0 in frame 2, 106 ns after the reset asserts
     - 1
     - packet dropped, frame 2 completes from the packets after the reset and is shown
   * - no line request during a memory reset
     - line 0 request at the switch point, 49 ns after the reset asserts, with frame 2 on display
     - 1
     - line reader held in reset, frame 3 goes on display blanked and is never seen
   * - no handover during a pixel reset
     - frame 5 offered 61 ns after the reset asserts
     - 1
     - frame 5 handed over after the holds report and shown, frame 4 counted as skipped (``0x208`` reads 0, then 1)

Frames 1, 2, 5 and 6 are shown, matching the model pixel for pixel, and
every counter and register read matches. The same run passed all thirteen
cases of ``make test-top-extra``, three at a time on a shared machine:
``resetcore`` 89 checks, ``resetvideo`` 76, ``resetports`` 79 (549 s),
``hostregs`` 163, and the nine cases of the top-level extra run
(``runs/top-extra.rst``) with 66 to 87 checks each. A line request due at the switch
point is counted even though the line reader never writes it, because the
reader is itself held in reset by the memory reset (``written 0``). The
FIFO's full flag is a second refusal behind it.

**A pixel reset that drops a waiting frame now counts it as skipped.** The
specification's rule is that a complete frame that is never shown is
counted as skipped, and a frame waiting for the switch point when the pixel
domain is reset is never shown. Before, the reset cleared the video unit's
buffers at once and the holds report named none, so the frame manager freed
the buffer without counting it. The video unit now keeps a copy of the
waiting frame that the pixel reset does not clear (only the core reset
does), and after the reset it sends that buffer back as skipped ahead of the
empty holds report. A handover still crossing into the video unit when the
reset asserts is freed by the report and not counted. That window is a few
pixel clocks and no case drives it.

Each check was seen to fail once on a copy of the RTL with the refusal
removed, built into its own simulation and run on an earlier timing of
``resetports`` that met the same three transfers (the pixel reset then met
the handover of frame 4). The runs were stopped once the check had failed.
The last row was run on the first timing of the case, where the first
pixel reset dropped a waiting frame:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Fault
     - Case
     - First failure
   * - ``link_packet`` commits without ``open`` and the descriptor FIFO is never cleared
     - resetports
     - link 0 committed a packet during a core reset (the run later stopped on a counter assertion)
   * - line reader and request FIFO ignore the memory reset, fetch not gated by calibration
     - resetports
     - line request taken during a memory reset
   * - core side of the video crossings not reset by the pixel reset
     - resetports
     - ``FRAME_STATUS`` after the core reset reads 00010200, expected 00010201, then handover taken during a pixel reset
   * - pixel reset releases the waiting frame without the skipped flag (the RTL before commit b30691e)
     - resetports, ``make test-video``
     - read of 0208 reads 00000000, expected 00000001, and the waiting frame was not released as skipped after the pixel reset
