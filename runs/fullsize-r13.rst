===========================================================
Full-size runs 13 and 14: the eye sweeps stall and congest
===========================================================

Runs 13 and 14 are the first full-size runs with the eye sweeps, the test
pattern, the LINK_TAP read-back and the QSPI I/O cell registers. They ran
``flow/pnr.sh`` on seeds 1 to 4 (static placer on one thread, router2) on
netlists synthesized from the working tree on the way to commits 9f1e2cb to
7df436a: run 13 before the fixes listed under run 14, run 14 with them.
Neither run was made from a committed tree, and neither met every clock.

Synthesis
=========

=====================  ===========  ===========
Cell                   Run 12       Run 13
=====================  ===========  ===========
LUT4                   34,304       39,339
CCU2C                  5,336        6,093
DPR16X4                183          183
LUT4 sites             46,074       52,623
                       (55.1 %)     (62.9 %)
TRELLIS_FF             40,176       42,842
=====================  ===========  ===========

The sweep of one link synthesized alone took 935 LUT4, 140 carry cells and
464 flip-flops in run 13. Its clean-word test was then rewritten: two idle
windows in a row are the two windows of one bit position, in one bit order
or the other, exactly when both are idle windows and they differ in one
bit (checked over all 128 x 128 word pairs), which replaced two 14-way
decoders per lane. With a per-lane stop flag in place of eight 7-bit
comparators in the centring, the sweep fell to 735 LUT4, 92 carry cells and
456 flip-flops, and the whole design to 51,479 LUT4 sites (61.5 %), which
the later runs of run 13 used. Run 14's netlist had 51,492 LUT4 sites and
43,401 flip-flops.

Run 13
======

*Sweeps in their own regions.* The receivers' regions could not hold the
sweeps (``links_left`` 6,368 LUT4 sites for 5,400 at the margin of 1.3), so
the sweeps got boxes four block RAM columns wider, for logic only. All four
seeds stalled in global placement with the block RAM overlap between 15.8
and 17.1 percent after about 2,700 iterations (20 minutes), the stall that
the floorplan document describes. They were stopped.

*Sweeps free.* With the sweeps left out of every region, seeds 1 to 3
stalled the same way and seed 4 finished: core 84.98 MHz (a register
write's clock enable fanning out 5.37 ns inside the register file), memory
165.89, pixel 129.87, links 101.81 at worst. A run without regions on
seeds 1 and 2 did not stall, but the placer already estimated the memory
clock at 108.85 and 103.81 MHz, as the runs without regions always did.

*Block RAMs pinned.* Every DP16KD was then pinned to its site in the
release placement (seed 2 of run 12), from ``flow/ram_sites.txt``. All four
seeds finished global placement in about seven minutes:

=====  ======  ======  ======  ==========  ===================================
Seed   Core    Memory  Pixel   Worst link  Outcome
=====  ======  ======  ======  ==========  ===================================
1      -       -       -       -           router did not converge in 78 min
                                           (3,709 wires overused), stopped
2      93.22   155.18  103.01  91.56       pixel fails
3      89.00   161.58  122.37  93.39       core fails
4      90.16   145.24  103.44  95.59       memory and pixel fail
=====  ======  ======  ======  ==========  ===================================

The crossing check failed on 258 crossings: the sweep results entered the
restart logic through the multiplexer that also loads ``LINK_DELAY``, the
register read data reached the QSPI output registers through the load
multiplexer, the per-lane MOVE nets no longer matched the exception for
the DELAYF controls, and the check did not take the I/O cell's input
register (port ``INFF``) for a flop.

Run 14
======

Fixes from run 13: the restart logic copies the sweep results into flops of
its own clock before using them, the QSPI port samples the read data into
a flop on every rising edge (as release 1.0 did), the check accepts
``INFF`` and the per-lane MOVE nets, and the LINK_TAP read-back picks the
lane beside each link (15 bits per link across the die instead of 480
copied into the register file). Two variants ran side by side.

*Sweeps in regions* (``SWEEP_REGIONS=1``): placement converged on all four
seeds with a lower timing cost than the free variant, but routing did not:
7,600 to 10,600 wires were overused after 40 to 50 iterations and rising.
Stopped.

*Sweeps free:* every crossing passed (1,260).

=====  ======  ======  ======  ==========  ===================================
Seed   Core    Memory  Pixel   Worst link  Outcome
=====  ======  ======  ======  ==========  ===================================
1      -       -       -       -           router at 1,395 overused wires
                                           after 139 iterations, stopped
2      86.26   163.56  95.43   78.93       core, pixel and link 1 fail
3      -       -       -       -           router at 1,139 overused wires
                                           after 290 iterations, stopped
4      56.23   147.28  109.71  87.99       core and memory fail
=====  ======  ======  ======  ==========  ===================================

Seed 4's core path is the LINK_TAP lane number, routed 15.8 ns from the
register file to the right receivers. The other failing paths are old ones
with long routes in crowded areas: the frame CRC's loop (4.1 and 3.2 ns
hops between neighbouring tiles), a raster register into the video unit's
change detection (7.45 ns), link 1's alignment (10.8 ns of routing).
``flow/wire_density.py`` on seed 2 against the release placement:

==============================  ==============  ==============
Figure                          Run 12, seed 2  Run 14, seed 2
==============================  ==============  ==============
Die mean wire demand per tile   46.6            51.2
Peak 8 x 8 area                 105.3 (pool     104.1 (pool
                                band)           band)
Left receivers, x 8 to 15       below the top   98.1, 96.7,
                                eight           91.7, 87.1
==============================  ==============  ==============

The pool band is as crowded as before; the new crowding is at the left
receivers, where the sweeps sit beside link logic that already filled 71
percent of its region.

What followed
=============

* The LINK_TAP lane number passes a flop beside each link, and the read
  answers in the clock of the acknowledgement (``make test-host`` 7 of 7).
* The receivers' regions reach two block RAM columns into lanes 0 and 3, for
  their logic only, which lowers their fill from 71 to 53 percent.
* Run 15 runs both on seeds 1 to 4 (``runs/fullsize-r15.rst``).
