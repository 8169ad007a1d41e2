=====================================
Reset and host cases at the top level
=====================================

Three cases of the top-level testbench reset one domain at a time in the
middle of traffic and exercise the host port, each compared with the model
pixel for pixel, with counters and status bits read over QSPI and compared
with the model's. They run with ``make test-top-extra`` and are not part of
CI, because each takes 9 to 14 minutes on the shared machine. All three use
the short 512 x 96 raster with 4 x 2 tiles and seven house-sync periods,
and the nodes are skewed by 0 to 3 us so that a reset can land in the middle
of a packet on every link at once.

Commands::

    make test-top-extra                  # resetcore, resetvideo, hostregs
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
open undefined. A pixel reset that drops a waiting frame does not count it
as skipped in the RTL (the holds report names no buffer), the model follows
the RTL, and the cases avoid that moment. ``STATUS`` bit 8 (genlock locked)
is not modelled and is masked in every read.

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
check. Three checks never met a transfer to refuse in these cases and were
not seen to fail: a link committing a packet during a core reset (every
core reset lands in the middle of a packet), a line request during a memory
reset, and a handover during a pixel reset.
