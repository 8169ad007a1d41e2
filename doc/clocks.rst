=====================
Clock and reset plan
=====================

Every clock of the core, memory and video logic comes from the 25 MHz board
oscillator through two PLLs in ``rtl/clock_gen.sv``. The link clocks and QSPI
SCK come from their own pins. One reset controller, ``rtl/reset_ctrl.sv``,
turns the board reset, the two PLL locks and the soft resets of ``CONTROL``
into one reset per domain.

.. contents::
   :local:
   :depth: 1


Clocks
======

================  ===========================  ==========  =========  ===========================
Clock             Source                       Frequency   Period     Used by
================  ===========================  ==========  =========  ===========================
``osc_25m``       board oscillator, ball A2    25 MHz      40 ns      PLL A and PLL B only
``clk_core``      PLL A CLKOS2                 90 MHz      11.111 ns  core units and registers
``clk_mem``       PLL A CLKOP                  150 MHz     6.667 ns   HyperRAM controllers
``clk_mem90``     PLL A CLKOS                  150 MHz     6.667 ns   HyperRAM CK, 1.667 ns late
``clk_pixel``     PLL B CLKOS                  108 MHz     9.259 ns   video unit
link edge clock   forwarded clock, PCLK pin    300 MHz     3.333 ns   ECLKSYNCB, IDDR71B
link word clock   CLKDIVF, edge clock / 3.5    85.714 MHz  11.667 ns  link receiver logic
``qspi_sck``      host, ball A12 (PCLKT0_0)    25 MHz max  40 ns      host port shift logic
================  ===========================  ==========  =========  ===========================

The LPF constrains only the pins: ``osc_25m`` and ``qspi_sck`` at 25 MHz and
each ``linkN_clk`` at 300 MHz. nextpnr derives the PLL outputs from the
oscillator. The pin stub run of ``make test-pins`` reports 90, 150, 150 and
108 MHz for ``clk_core``, ``clk_mem``, ``clk_mem90`` and ``clk_pixel``, so the
LPF needs no ``FREQUENCY NET`` for them.


PLL settings
============

The phase detector compares the input divided by CLKI_DIV with the feedback
output divided by CLKFB_DIV. Both loops feed back through the CLKOP divider,
so

* f\ :sub:`PFD` = f\ :sub:`in` / CLKI_DIV
* f\ :sub:`VCO` = f\ :sub:`PFD` x CLKFB_DIV x CLKOP_DIV
* f\ :sub:`out` = f\ :sub:`VCO` / DIV of that output

================  ===========  ============
Setting           PLL A        PLL B
================  ===========  ============
CLKI_DIV          1            5
CLKFB_DIV         6            54
FEEDBK_PATH       INT_OP       INT_OP
CLKOP_DIV         3 (150 MHz)  2 (270 MHz)
CLKOS_DIV         3 (150 MHz)  5 (108 MHz)
CLKOS2_DIV        5 (90 MHz)   off
CLKOP_CPHASE      2            1
CLKOS_CPHASE      2            4
CLKOS_FPHASE      6            0
CLKOS2_CPHASE     4            off
f\ :sub:`PFD`     25 MHz       5 MHz
f\ :sub:`VCO`     450 MHz      540 MHz
================  ===========  ============

For PLL A that is 25 / 1 = 25 MHz at the phase detector and 25 x 6 x 3 =
450 MHz in the VCO, which gives 450 / 3 = 150 MHz on CLKOP and CLKOS and
450 / 5 = 90 MHz on CLKOS2. PLL B divides the oscillator by 5 to 5 MHz and
runs its VCO at 5 x 54 x 2 = 540 MHz, so CLKOS gives 540 / 5 = 108 MHz. The
270 MHz CLKOP of PLL B only closes the loop. A 108 MHz feedback output would
need CLKI_DIV 25 and a 1 MHz phase detector, which is below the limit.

Both PLLs stay inside the limits of the ECP5 family data sheet (sysCLOCK PLL
timing):

===================  ===================  =========  ==========
Quantity             Limit                PLL A      PLL B
===================  ===================  =========  ==========
Input                8 to 400 MHz         25 MHz     25 MHz
Phase detector       3.125 to 400 MHz     25 MHz     5 MHz
VCO                  400 to 800 MHz       450 MHz    540 MHz
Outputs              3.125 to 400 MHz     90, 150    108, 270
Dividers             1 to 128             1 to 6     2 to 54
===================  ===================  =========  ==========

``clock_gen`` checks these limits, the three rates and the 90 degree phase at
elaboration, so a wrong divider fails Verilator and Yosys alike.

Memory clock phase
------------------

Zero phase is CPHASE = DIV - 1 with FPHASE = 0. Each CPHASE step delays the
output by one VCO cycle, and each FPHASE step by an eighth of one. At 450 MHz
a VCO cycle is 2.222 ns, and CLKOS with DIV 3 has a period of three cycles
(6.667 ns). 90 degrees is a quarter of that, 0.75 VCO cycles or 1.667 ns,
which is CPHASE 2 (no whole cycle) and FPHASE 6. CLKOP and CLKOS have the same
divider and the same CPHASE, so the 6/8 cycle between them holds whichever
origin a tool takes for CPHASE.

Feedback and loop filter
------------------------

``INT_OP`` closes the loop inside the PLL (CLKINTFB to CLKFB), so the 270 MHz
feedback of PLL B takes no global clock net. The outputs are then not aligned
to the oscillator at the flops, which nothing needs because no interface is
synchronous to the oscillator. The loop filter attributes (``ICP_CURRENT``
12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1, ``MFG_GMCREF_SEL`` 2)
are those that the Trellis PLL calculator writes. They are undocumented and
have not been measured on this board.

In the pin stub run nextpnr placed PLL B in the upper left corner, next to
the oscillator pin, and PLL A in the lower left corner, fed through the clock
network.

Synthesis and simulation
------------------------

Synthesis reads the ECP5 cell library as a slang library file, so that the
parameters reach the EHXPLLL cells. Loading the library with ``read_verilog
-lib`` first does not work, because read_slang cannot pass parameters to a
module that another Yosys command loaded.

.. code-block:: text

   read_slang -v <yosys datdir>/ecp5/cells_bb.v --top clock_gen rtl/clock_gen.sv

The model in ``sim/ecp5/EHXPLLL.v`` measures the CLKI period on every rising
edge and computes the VCO period from the dividers. All outputs start on the
CLKI edge where the PLL acquires, each delayed by its static phase, and every
edge time is computed from that edge so the outputs never drift apart. LOCK
rises after 64 steady input periods (2.56 us here, plusarg
``EHXPLLL_LOCK_CYCLES``), which is much shorter than the silicon. It falls
when CLKI has been still for 1.5 periods, and the outputs run on at their last
rate until the input returns. The model reports input, phase detector, VCO and
output rates outside the limits above and then never locks. It does not model
dynamic phase shift, standby, the trim delays or the duty cycle of odd
dividers, which it makes 50 percent.


Resets
======

Each domain has a chain of 16 flops on its own clock. Any source presets the
chain at once, and the last flop is the domain reset, so the reset is asserted
without a clock and released on the 16th rising edge of the domain clock
after the last source goes away. When a source goes away between clock edges
the first flop may take one more edge to settle, so the release then comes
after 16 or 17 edges.

A domain reset reaches thousands of flops spread over the die, which one net
cannot do in a memory clock (run 2's placement had ``rst_mem`` reaching port
2's capture flops 126 tiles away in 8.8 ns). Every unit therefore takes its
own branch, two flops on the domain clock (``rtl/reset_branch.sv``) that the
root presets, so assertion stays asynchronous. The controller hands out the
root two flops before the end of its chain, so every branch releases on the
16th edge as above. A single branch for a whole HyperRAM controller still
reached 535 flops over its region and took 6.03 ns of routing on seed 1 of
run 9, so each controller now splits its logic over several branches that
each stay local. The branches are:

=====================  =================================================
Domain                 Branches
=====================  =================================================
core                   each receiver, each scheduler with its lane, each
                       resolve unit, writer, frame manager, registers,
                       video
memory                 five in each HyperRAM controller (burst engine,
                       write buffer, read pairing, calibration, control)
                       and one for each device's capture logic, each write
                       FIFO's read side, each line fetch of the video unit
pixel                  video
=====================  =================================================

The memory branches sit at three edges of the die, and one root could not
reach them all in a memory clock either. On seed 2 of run 17 the root's
release took 5.83 ns of routing over 54 rows to the line fetch branch of
port 2, the path that held that seed's memory clock to 153.47 MHz. The
memory reset is therefore a tree. The root presets three stages in
``daloa_top`` (``memory_reset[N]``, one flop each, a ``reset_branch`` with
``STAGES = 1``), and every memory branch of port N takes its root from stage N.
The floorplan places each stage part-way between the middle of the die and
its port (``doc/floorplan.rst``). The reset controller hands out the memory
root one flop earlier than the others, so a memory unit still releases on
the 16th edge. Counting memory clock edges from the first one after the last
source goes away, the flops fall as follows.

===========================  =====================  ========================
Flop                         Falls on memory edge   Drives
===========================  =====================  ========================
chain flop 12 (``rst_mem``)  13                     the three port stages
chain flop 13                14                     ``rst_mem_level``
port stage N                 14                     the branches of port N
branch, first flop           15
branch, second flop          16                     the unit
chain flop 15                16                     ``in_reset_mem``
===========================  =====================  ========================

Two places sample the memory reset in another domain: the tile writer's
clear of its write side (core clock) and the video unit's reset of the line
reader (pixel clock, through a ``video_reset_bridge``). They take
``rst_mem_level``, a tap that falls on the same edge as the port stages.
``in_reset_mem`` follows the last flop of the chain, which falls with the
units' resets. The PHY pin registers take no reset.

The crossing resets of the video unit (``rtl/video_reset_bridge.sv``) end in
a flop as well and release three clocks after both sides are released.

==============  ==========  ==============================================
Reset           Clock       Asserted by
==============  ==========  ==============================================
``rst_board``   clk_core    ``reset_n`` low, PLL A unlocked
``rst_core``    clk_core    ``reset_n`` low, PLL A unlocked, core request
``rst_mem``     clk_mem     ``reset_n`` low, PLL A unlocked, memory request
``rst_pixel``   clk_pixel   ``reset_n`` low, PLL B unlocked, pixel request
==============  ==========  ==============================================

``rst_board`` is for the logic that a soft reset must leave alone, which is
``CONTROL`` and the request registers of the reset controller. Link resets
are made inside the link receivers from ``rst_core`` and their own requests.

Soft resets
-----------

The soft reset inputs are one-clock pulses on ``clk_core`` from ``CONTROL``.
A core request is registered and presets the core chain for one clock. The
register is reset by ``rst_board`` only, so the core reset that it starts
cannot cut it short, and the chain then runs its full 16 clocks whatever
happens to ``CONTROL``. A memory or pixel request is held until the core
domain sees that reset asserted through a two-flop synchronizer, then
dropped. The other domain counts its 16 clocks from there, on its own clock.

``in_reset_core``, ``in_reset_mem`` and ``in_reset_pixel`` are the core-domain
view for the ``CONTROL`` read-back. Each is set from the clock after the
request and stays set until the release has crossed back, which takes two
core clocks for the memory and pixel domains.

Ports
-----

================  =====  ===========================================
clock_gen         Dir    Meaning
================  =====  ===========================================
osc_25m           in     board oscillator
clk_core          out    90 MHz
clk_mem           out    150 MHz
clk_mem90         out    150 MHz, 90 degrees after ``clk_mem``
clk_pixel         out    108 MHz
pll_a_locked      out    PLL A lock, asynchronous
pll_b_locked      out    PLL B lock, asynchronous
================  =====  ===========================================

============================  =====  ===========================================
reset_ctrl                    Dir    Meaning
============================  =====  ===========================================
clk_core, clk_mem, clk_pixel  in     domain clocks
reset_n                       in     board reset, asynchronous, active low
pll_a_locked, pll_b_locked    in     from ``clock_gen``
soft_reset_core               in     ``clk_core`` pulse from ``CONTROL``
soft_reset_mem                in     ``clk_core`` pulse from ``CONTROL``
soft_reset_pixel              in     ``clk_core`` pulse from ``CONTROL``
rst_board                     out    on ``clk_core``, see above
rst_core                      out    on ``clk_core``
rst_mem                       out    on ``clk_mem``, root of the memory tree
rst_mem_level                 out    on ``clk_mem``, falls with the port stages,
                                     for logic in other domains
rst_pixel                     out    on ``clk_pixel``
in_reset_core                 out    on ``clk_core``, for ``CONTROL``
in_reset_mem                  out    on ``clk_core``, for ``CONTROL``
in_reset_pixel                out    on ``clk_core``, for ``CONTROL``
============================  =====  ===========================================


Verification
============

``make test-reset`` lints both modules with ``verilator -Wall``, synthesizes
them with ``synth_ecp5``, and runs two Verilator testbenches in
``tb/reset/``. The reset testbench runs the three clocks at their rates and
watches every release. A release must fall on a rising edge of the domain's
own clock after 16 edges (exactly 16 for a core request, which is removed in
step with ``clk_core``), and a domain that a test leaves alone must never
reset. The memory domain is watched behind a port stage and a branch, as a
memory unit sees it. At every falling memory clock its reset must equal the
last flop of the chain, and ``rst_mem_level`` must equal the stage. The
edge count alone would accept a release one edge late whenever the source
goes away between edges, and these two comparisons do not. The clock
testbench runs ``clock_gen`` on the EHXPLLL model with a 2 ps tolerance on
every edge.

In the whole design, every top-level case compares the resets of all 27
memory units with the last flop of the memory chain at every falling memory
clock (``tb/top/reset_checks.svh``). These are the five branches and two
capture branches of each controller, the read branch of each write FIFO and
the memory branch of each line fetch. A case fails if one differs, or if it
saw no release at all. With ``MEMORY_TREE_STAGES`` set to 0, the ``smoke``
case of ``make test-top`` failed this comparison at the power-up release
(95 checks passed, 1 failed).

=====================================  ================================================
Test                                   What it shows
=====================================  ================================================
power up                               all resets held until the locks and ``reset_n``
core soft reset                        full 16 clocks although the request is cleared
                                       by the reset it caused
memory soft reset                      ``rst_mem`` alone, ``in_reset_mem`` set
                                       throughout
pixel soft reset                       ``rst_pixel`` alone, ``in_reset_pixel`` set
                                       throughout
pixel PLL lock loss                    ``rst_pixel`` asserted with its clock stopped
core PLL lock loss                     core, memory and board reset, pixel runs on
board reset                            a 2.5 ns pulse between clock edges resets all
memory and core soft reset together    both complete
lock                                   both PLLs lock after 64 input periods
rates and duty                         periods of 11.111, 6.667, 6.667 and 9.259 ns,
                                       50 percent duty
memory clock phase                     ``clk_mem90`` rises 1.667 ns after ``clk_mem``
core and memory alignment              every third ``clk_core`` rise meets a
                                       ``clk_mem`` rise
loss of lock                           locks fall within 100 ns of the oscillator
                                       stopping, VCOs run on
relock                                 lock returns with the same rates and phase
=====================================  ================================================

``make test-reset`` passes all 19 checks (5 lint and synthesis steps, 8 reset
tests and 6 clock tests). With ``MEMORY_TREE_STAGES`` set to 0, so that the
port stage adds a clock to every memory release, the same target fails 5 of
the 8 reset tests on the two comparisons above. The testbenches do not
model metastability, so the 17-edge case of an asynchronous release is
allowed but never seen in simulation.
