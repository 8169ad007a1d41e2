=========================================================
Full-size run 18: ten pool buffers, reset tree and region
=========================================================

Run 18 is the first full-size run of release 1.2. It placed and routed the
RTL of commit d0a7342 with the memory reset tree and the video region of
6aa83fa merged in (``make fullsize RAM_PARTIAL=1``, eight seeds side by
side, static placer on one thread, router2, ``PNR_TIMEOUT`` 75 minutes).
Only seed 6 routed. It misses the core clock, and the other seven were
stopped by hand when their overused wires had been rising for over a
hundred router iterations.

Changes since run 17
====================

* *Pool of ten buffers.* The pool derivation (specification, section Pool
  and pass buffer) chose ten. The six new block RAMs had no site in
  ``flow/ram_sites.txt`` yet, so this run pinned the other 187 and placed
  them freely (``RAM_PARTIAL=1``). The placer put all six in row 22 with the
  rest of the pool.
* *Memory reset tree.* One stage per HyperRAM port, each in a small region
  part-way to its port (port 2's in the lane band), and the root tapped a
  clock earlier.
* *Video region.* The frame CRC and the pixel register sit in a region at
  the top of the die, x 40 to 95 and y 2 to 9, and take the line reader's
  pixel through one more register, so ``PIPELINE_LEAD`` grew from 8 to 9.

Synthesis
=========

=====================  ===========  ===========
Cell                   Run 17       Run 18
=====================  ===========  ===========
LUT4                   38,412       38,685
CCU2C                  5,988        5,988
TRELLIS_FF             43,577       43,884
LUT4 sites             51,486       51,759
DP16KD                 187          193
=====================  ===========  ===========

Results
=======

MHz from the routed timing report; rates core 90, memory 150, pixel 108,
each link 85.71. Run 18's stopped seeds give the iteration at which they
were stopped and the fewest overused wires they reached.

=====  ==============================  =========================================
Seed   Run 17                          Run 18
=====  ==============================  =========================================
1      stopped, iteration 147          stopped, iteration 143, 2,484 overused
                                       (fewest 195)
2      94.00 / 153.47 / 113.66, met    stopped, iteration 472, 1,291 overused
                                       (fewest 16)
3      stopped, iteration 273          stopped, iteration 461, 1,666 overused
                                       (fewest 1)
4      stopped, iteration 316          stopped, iteration 220, 1,769 overused
                                       (fewest 52)
5      100.07 / 123.76 / 109.48        stopped, iteration 583, 734 overused
                                       (fewest 10)
6      80.17 / 143.93 / 108.53         87.94 / 156.13 / 116.21, core fails
7      93.41 / 151.47 / 110.27, met    stopped, iteration 157, 1,687 overused
                                       (fewest 156)
8      97.89 / 161.45 / 106.78         stopped, iteration 132, 2,795 overused
                                       (fewest 205)
=====  ==============================  =========================================

Seed 6's links reach 90.51, 105.76, 100.94 and 106.13 MHz. Its 1,260
crossings are all within their bounds.

What the run shows
==================

The routing did not converge on seven seeds, against three in run 17. The
router's congestion maps of seed 2 put the overused wires in x 56 to 71,
y 16 to 23, the middle of the pool band, and the nets most often overused
there are the pool's write buses and buffer outputs and the line reader's
controller select. ``flow/wire_density.py`` gives the same area as the
densest of seed 2's placement (111.9 wires per tile against run 17's
109.9): the pool's ten outputs of 96 bits all meet in one OR in the middle
of the row.

Seed 6's worst core path runs inside the frame manager, from a claim
request through the commit-refusal compare, 9.57 ns of it routing over 13
to 25 tiles a hop. The placer's estimates of the other seeds name the same
units as run 17 and one new path: on seeds 1, 2 and 8 the pixel clock is
limited by the line reader, placed freely at x 15 in the lane band, writing
port 1's request FIFO at x 109 (123 tiles).

The memory reset tree removed run 17's hop from the root to the bottom
line fetch. The longest reset hop left is port 2's stage, which the region
put in the middle of the lane band (x 62 to 68, y 60 to 69), to the
capture branch of port 2's left PHY in the bottom corner: 68 to 76 tiles and
5.6 to 6.1 ns in the estimates of seeds 5 to 7, against 6.35 ns for the
memory clock's 5 % bar. The video region holds the frame CRC and the pixel
register, and no pixel path through them is among any seed's worst
estimates.

The fix
=======

Run 19 merges the pool's outputs in two halves before the final OR, pins
the pool's block RAMs as groups of three in adjacent columns with buffers 0
to 4 in the left half of row 22 and 5 to 9 in the right half, and adds the
smaller eye sweeps, which now sit in the receivers' regions.

Commands::

    make fullsize RAM_PARTIAL=1
    python3 flow/wire_density.py build/pnr/seed2/placement.txt

``fullsize-r18-placement.png`` is seed 2's placement, drawn before routing
was stopped, with the floorplan regions.
