===========================================
Link receiver: out-of-context timing
===========================================

We timed the fabric part of one link receiver, ``link_logic``, on its own
with the divided link clock constrained to 115 MHz, a third above its
85.7 MHz, and ``clk_core`` to 120 MHz. The run is ``make ooc-link``:
Yosys 0.69 ``synth_ecp5 -nowidelut``, then nextpnr-ecp5 0.11.1 with
``--85k --package CABGA554 --speed 8 --out-of-context --placer static``,
``--freq 120`` and an SDC file that gives each clock its own period, seeds 1
and 2 side by side.

``link_rx`` itself cannot be placed out of context, so the I/O primitives are
left out. nextpnr refuses them without pin-constrained I/O:

.. code-block:: text

   ERROR: DELAYF 'dl' must be connected directly to top level input or output
   ERROR: IDDR71B 'id' D input must be connected only to a top level input

This means the paths from the IDDR71B outputs into the fabric, ALIGNWD, and the
edge clock tree are not timed here. ``link_logic`` takes the IDDR71B words as
ports and registers them on the divided clock before any logic.

Results
=======

======  ===================  ===================  ==========  =========  ======
Seed    clk_link (115 MHz)   clk_core (120 MHz)   LUT/carry   FF         DP16KD
======  ===================  ===================  ==========  =========  ======
1       139.80 MHz           153.05 MHz           1542        758        9
2       138.87 MHz           153.89 MHz           1542        758        9
======  ===================  ===================  ==========  =========  ======

From ``nextpnr_1.log`` after routing:

.. code-block:: text

   Info: Max frequency for clock 'clk_core': 153.05 MHz (PASS at 120.00 MHz)
   Info: Max frequency for clock 'clk_link': 139.80 MHz (PASS at 115.00 MHz)

The worst ``clk_link`` path runs from the registered lane words through the
idle pattern decode into the lane training registers (7.15 ns on seed 1).
The worst ``clk_core`` path starts at the DP16KD read port (4.26 ns clock to
output) and goes through the three-bank read multiplexer (6.53 ns). The
worst crossing nets nextpnr reports are 1.35 ns (core to link) and 1.23 ns
(link to core), both from one flop into the first synchronizer stage.

Problems and fixes
==================

The static placer did not settle. On both seeds it stayed at ``RAM=33.3%``
overlap until we stopped it after 15 minutes, while logic and flops had
converged. Placing the nine pass buffer RAMs alone, or the descriptor FIFO
alone, converges in seconds. We now pin the nine DP16KD to row 46 (``X4/Y46``
to ``X22/Y46``), where the floorplan puts the pass buffers, by a
``setattr -set BEL`` in the synthesis script, and placement takes a few
seconds. The final design still stalls without the pins (two seeds, 10
minutes each).

The first routed runs missed 115 MHz on the link clock in the CRC update. We
had the whole 48-bit step in one clock, written as the usual shift loop, and
ABC mapped it as a chain of 9 to 10 LUTs. CRC-32 is linear, so we now compute
the data part from the incoming word one clock early and keep only the
32-bit state in the loop. Each CRC bit is written as the parity of a masked
word, which Yosys builds as a balanced tree. After that the CRC compare into
the descriptor FIFO was the worst link path (7.75 ns), and it no longer is.

=============================================  ==================  ==================
Design state                                   clk_link            clk_core
=============================================  ==================  ==================
CRC step in one clock, heap placer, seed 1     95.18 MHz (FAIL)    152.58 MHz
Data part a clock early, still a shift loop    114.76 / 109.59     156.23 / 153.07
Parity trees                                   129.05 / 135.10     154.82 / 152.51
Parser discard rules and realign hold-off      139.80 / 138.87     153.05 / 153.89
=============================================  ==================  ==================

The first row used the heap placer because the static one had not yet been
given the RAM pins. The other rows are seeds 1 and 2 with the static placer
and the pins. The last row is this record. Its changes are functional (a
discard now lasts to the next tile header, and a realignment is reported
only if no loss follows). The link clock moved by 4 to 11 MHz with them,
which we did not look into.

Both first-bit orders
=====================

Teaching the lane training both IDDR71B first-bit orders put a 7-bit reverse
mux per lane in front of the pattern compares and the word assembly. We ran
``make ooc-link`` again, same flow and seeds, on three states of
``link_align``. The first row is the ``link_align`` of commit 099d383, run in
a copy of that commit, and shows that the figures above no longer held
before this change either, after the later training changes.

==============================================  ==================  ==================
``link_align``                                  clk_link            clk_core
==============================================  ==================  ==================
Commit 099d383, first bit on Q0 only            119.09 / 115.11     156.72 / 155.50
Commit 53c36f9, reverse mux before compares     111.26 / 115.92     153.00 / 148.24
Commit ac36af6, matches and words registered    123.53 / 121.18     151.35 / 156.10
==============================================  ==================  ==================

In commit 53c36f9 seed 1 missed the 115 MHz target. Its worst path ran from
``word_delay`` through the deskew and reverse muxes and the 56-bit idle
compare into a clock enable (8.99 ns). Commit ac36af6 registers each lane's
matches against A, B and their reversals, and the order flag only selects
among them. The lane words are reversed into a register as well, ahead of
the deskew mux, so the compare paths are as long as before the change. The
worst link path is now inside the training logic (8.10 ns on seed 1, 6.26 ns
of it routing). ``link_logic`` grew from 1582 to 1800 LUT and carry cells and
from 770 to 877 flip-flops. The divided clock runs at 85.7 MHz, so the margin
is 41 percent on the slower seed.

Not checked
===========

* The I/O primitives, the edge clock tree and the IDDR71B to fabric paths.
* The delay of every crossing net against the destination clock period. Only
  the worst net per direction is shown above.
* Paths to and from the ports of ``link_logic``. The descriptor outputs come
  from LUT RAM and gates, and will be timed with the scheduler in the full
  design.
* The RAM location. The region file of the full design decides it, and the
  pins here only stand in for it.
