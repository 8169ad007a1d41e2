======================================
Full-size run 1: first place and route
======================================

The whole design (four links, four lanes, two resolve units, three HyperRAM
ports, video and host) was synthesized with ``flow/synth.tcl`` and placed and
routed with the committed pin plan and floorplan regions on the LFE5U-85F,
CABGA554, speed 8, static placer and router2. The RTL is that of commit
94fc2bf, before the clock-crossing clean-up. Seed 2 finished routing in
about 35 minutes. Seed 1 with regions, and seed 1 without regions, were still
in router2's main loop with several hundred overused wires when this record
was written, so only seed 2 is reported.

Resources
=========

=============  =========  ======
Cell           Used       Of
=============  =========  ======
TRELLIS_COMB   49,300     83,640
TRELLIS_FF     36,050     83,640
DP16KD         187        208
MULT18X18D     25         156
IOLOGIC        72         224
EHXPLLL        2          4
=============  =========  ======

Yosys counted 46,594 LUT4 sites (LUT4, two per CCU2C, six per DPR16X4).

Clocks, seed 2
==============

===========  ========  ===============  ======
Clock        Required  Achieved         Result
===========  ========  ===============  ======
core         90.0      45.46            fail
memory       150.0     107.89           fail
memory 90    150.0     232.45           pass
pixel        108.0     95.26            fail
QSPI SCK     25.0      89.17            pass
link words   85.714    104.7 to 112.8   pass
===========  ========  ===============  ======

No hold violation was reported. 594 crossings were found. The worst are
``rst_mem`` into ``clk_mem90`` flops (7.48 ns against 5.0 ns) and the
writer FIFO's popped count, which reaches core flops through a carry chain
(8.72 ns, not flop to flop). The timing check failed on 314 lines.

Causes
======

The core clock is limited by the frame manager's claim lookup: the frame
search, the claim bitmap read in distributed RAM and the bit select ran in one
clock across the wide writer region (12 logic levels, 18 ns). The memory
clock is limited by ``rst_mem`` routed from the reset controller to the
IOLOGIC reset of port 2 at the bottom edge (8.8 ns of routing). The pixel
clock is limited by the line buffer's block RAM output (4.26 ns clock to out)
routed 64 columns to the line reader's pixel mux.

Fixes for the next run
======================

* Frame manager: claim lookup split over registered steps.
* HyperRAM PHY: the ``clk_mem90`` flops get their own reset release, and the
  port resets are pipelined near the pins.
* Writer FIFO: the popped count crosses as a registered Gray value, the
  arithmetic after the synchronizer.
* Video: a register after the line-buffer read before the pixel mux.

The placement of seed 2 is in ``fullsize-r1-placement.png`` (regions outlined).
