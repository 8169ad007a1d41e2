=======================================
Video unit and host port out of context
=======================================

We placed and routed the video unit and the host port alone, each a third
above its nominal clocks, on two seeds side by side:

=================================  ========  ==========
Design                             Clock     Target
=================================  ========  ==========
``video_unit``                     pixel     144 MHz
                                   memory    200 MHz
                                   core      120 MHz
``registers`` with ``host_qspi``   core      120 MHz
                                   SCK       33.3 MHz
=================================  ========  ==========

``make ooc-video`` and ``make ooc-host`` run the two steps below, with the
clock targets in ``tb/video/ooc_clocks.py`` and ``tb/host/ooc_clocks.py``.
The host port is wrapped by ``tb/host/host_ooc_top.sv``. Yosys 0.69 and
nextpnr 0.11.1 were used.

.. code-block:: text

   yosys -p "read_slang tb/video/ooc_oddrx1f.sv rtl/video_pkg.sv rtl/video_*.sv \
       --top video_unit; synth_ecp5 -top video_unit -nowidelut -json video_unit.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
       --seed N --json video_unit.json --freq 144 --pre-pack tb/video/ooc_clocks.py \
       --report report_N.json

Out of context an ODDRX1F has no pin to sit in and nextpnr refuses it, so
``tb/video/ooc_oddrx1f.sv`` puts a fabric register in its place for these
runs. The 49 output registers therefore sit in the fabric here, not in the
I/O cells as in the full design.

Video unit
==========

The first version missed both fast clocks by far. Every critical path was a
piece of arithmetic that only has to be right once per line or once per
frame but had been written for one clock. We gave each such step a register
of its own. Runs v1 to v7 are seed 1 only, v8 is the final RTL.

===  ====================================================  ===========  ===========  ===========
Run  Change                                                Pixel, MHz   Memory, MHz  Core, MHz
===  ====================================================  ===========  ===========  ===========
v1   first version                                         65.95        147.86       146.20
v2   line requests built over two clocks, burst length     92.64        157.06       129.22
     registered
v3   line share arithmetic spread over four clocks,        84.78        175.41       124.55
     ``rd_valid`` from a burst count
v4   genlock sums one per clock, divider without a         102.79       172.32       134.46
     barrel shift
v5   raster compares against registered constants,         110.80       188.11       131.13
     request held one clock ahead of the fetch
v6   line number mod 3 as a tree of residues,              133.83       209.16       144.36
     receive flag instead of a word count compare
v7   genlock lock decision from registered compares        157.21       216.26       156.49
v8   words asked and returned counted apart, no switch     152.37       227.07       153.54
     point at the start of vertical blanking
===  ====================================================  ===========  ===========  ===========

v7 failed on seed 2, with 198.89 MHz for the memory clock: the words owed to
a controller were one adder fed by another, in a loop with ``rd_valid``. v8
counts the words asked and the words returned separately and compares them.
The final figures, from ``pnr_1.log`` and ``pnr_2.log``:

.. code-block:: text

   seed 1
   Info: Max frequency for clock   'clk_mem': 227.07 MHz (PASS at 200.00 MHz)
   Info: Max frequency for clock 'clk_pixel': 152.37 MHz (PASS at 144.01 MHz)
   Info: Max frequency for clock  'clk_core': 153.54 MHz (PASS at 120.00 MHz)
   seed 2
   Info: Max frequency for clock   'clk_mem': 234.14 MHz (PASS at 200.00 MHz)
   Info: Max frequency for clock 'clk_pixel': 157.85 MHz (PASS at 144.01 MHz)
   Info: Max frequency for clock  'clk_core': 152.02 MHz (PASS at 120.00 MHz)

   Info:     TRELLIS_COMB:    3630/  83640     4%
   Info:       TRELLIS_FF:    2468/  83640     2%
   Info:     TRELLIS_RAMW:      27/  10455     0%
   Info:           DP16KD:       9/    208     4%
   Info:       MULT18X18D:       1/    156     0%

The nine DP16KD are the line buffers, three per controller, and the
multiplier forms ``H_TOTAL * V_TOTAL`` for genlock. The RAMW cells are the
three line request FIFOs.

Host port
=========

The first run reached 100.52 MHz on the core clock. The path ran from the
counter scan index through the 64-way mux of pending pulses, the counter RAM
and a 32-bit adder back into the RAM. The counter walk now looks at a
counter in one clock, reads it in the next and writes the sum in the third,
and a host read adds the pulses still on their way. The first try at this
lost pulses when several neighbouring counters were pending, which the
``counters`` test caught through its assertion. The host read path gained a
clock for its own adder.

===  ============================================  ==========  ==========
Run  Change                                        Core, MHz   SCK, MHz
===  ============================================  ==========  ==========
h1   first version                                 100.52      138.97
h2   counter walk and host read in stages          146.89      136.65
===  ============================================  ==========  ==========

.. code-block:: text

   seed 1
   Info: Max frequency for clock 'qspi_sck': 136.65 MHz (PASS at 33.30 MHz)
   Info: Max frequency for clock 'clk_core': 146.89 MHz (PASS at 120.00 MHz)
   seed 2
   Info: Max frequency for clock 'qspi_sck': 130.92 MHz (PASS at 33.30 MHz)
   Info: Max frequency for clock 'clk_core': 141.94 MHz (PASS at 120.00 MHz)

   Info:     TRELLIS_COMB:    1845/  83640     2%
   Info:       TRELLIS_FF:     801/  83640     0%
   Info:     TRELLIS_RAMW:      32/  10455     0%

Release 1.2: video region and pixel register in two stages
===========================================================

The video unit of branch commit 6aa83fa (a second pixel register stage for
the video region, ``PIPELINE_LEAD`` 9, the memory branches taken from the
port stages) ran ``make ooc-video`` on seeds 1 and 2 against release 1.1's
unit, and the tile writer (now fed by the port stages) ran ``make
ooc-writer`` the same way. Routed figures, release 1.1 then release 1.2:

===========  ======  ===============  ===============
Unit         Clock   Seed 1, MHz      Seed 2, MHz
===========  ======  ===============  ===============
video unit   pixel   154.42, 148.81   162.79, 152.44
video unit   memory  223.51, 222.17   207.68, 237.98
video unit   core    213.86, 216.17   218.53, 204.00
tile writer  memory  197.8, 221.3     192.9, 231.9
tile writer  core    158.0, 152.2     139.9, 162.7
===========  ======  ===============  ===============

Every clock stays above a third over its rate (pixel 144, core 120 MHz),
and the worst pixel path of both versions is in the raster timing and the
genlock, not the pixel path. The tile writer of release 1.1 misses its
200 MHz memory target out of context on both seeds, on the write FIFO's
fetch logic; release 1.2's meets it.

What these runs do not show
===========================

The SCK figure covers the shift logic, including the half-cycle paths into
the falling-edge output register. Paths between clocks are not checked here:
the routed delays of the crossing nets are left to the crossing check of the
whole design. The output register timing at the pins, the ODDRX1F in its I/O
cell and hold times were not examined. The logic is larger than the estimate
of the requirements (1,500 LUTs each for video and for the host port): about
3,600 and 1,850 logic cells, most of the video share in genlock and the line
reader.
