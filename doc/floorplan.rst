=========
Floorplan
=========

Most of the design is placed freely by the static placer of nextpnr. Eighteen
regions hold only what has to stay together or beside its pins: the link
receivers and the HyperRAM PHYs next to their banks, the block RAMs and
multipliers of the four lanes and of the pool in their rows, each HyperRAM
controller together with the memory-clock ends of its write FIFO and line
fetch, one flop of the memory reset part-way to each port, and the frame CRC
with the pixel register under the video pins. The regions are defined in
``flow/floorplan.py``, which nextpnr runs before placement (``--pre-place``).
``flow/check_floorplan.py`` checks them against the synthesized netlist
before every placement.

The figures in this document come from full-size run 12, the sign-off run of
release 1.0 on commit 09479f6, and the picture is the placement of its
committed seed of that run (seed 2). Release 1.1 changed the floorplan in
three ways and release 1.2 added four regions, grouped the pool's block
RAMs and put the eye sweeps back into the receivers' regions, described in
their sections at the end; the table of regions below is release 1.0's.
Release 1.2 builds from seed 3 (``runs/fullsize-r19.rst``).

.. contents::
   :local:
   :depth: 1


Coordinates
===========

Boxes are given in tiles, in the x and y of nextpnr, which are the column and
row of the Trellis tile names. Both ends of a span are inside the box. The
logic tiles of the LFE5U-85F cover x 2 to 124 and y 2 to 93, 10,455 tiles of
8 LUT4 and 8 flip-flops each. The hard blocks lie in rows across the whole
width:

==============  ===============  ==============
Block           Rows (y)         Sites per row
==============  ===============  ==============
DP16KD          22, 46, 70, 82   52
MULT18X18D      10, 34, 58       52
==============  ===============  ==============

``flow/floorplan.py`` numbers the 52 block RAM columns 0 to 51 from the left
(x 4 to 120) and takes every x span from these columns. Columns 24 to 27
(x 58 to 64) are the last group left of the clock spine. The row spans are bands between the hard block rows:

============  ========  ===========================================
Band          y         Hard block rows inside
============  ========  ===========================================
upper side    2 to 44   block RAM row 22, multiplier rows 10 and 34
pool band     11 to 23  block RAM row 22
lane band     45 to 93  block RAM rows 46, 70 and 82, multiplier row 58
bottom band   82 to 93  block RAM row 82
============  ========  ===========================================


Regions
=======

A region holds either all cell types of the fabric (LUTs and carry cells,
flip-flops, distributed RAM write ports, block RAMs and multipliers), or only
the block RAMs and multipliers, or everything but the block RAMs. IO cells,
PLLs and clock buffers have fixed sites and never take a region.

================  ===========  ========  ===================  ====================================
Region            x            y         Holds                Cell-name prefixes
================  ===========  ========  ===================  ====================================
links_left        2 to 16      45 to 93  all                  ``receiver[0].``, ``receiver[1].``
lane0             17 to 39     45 to 93  block RAMs,          ``lane_path[0].``
                                         multipliers
lane1             40 to 68     45 to 93  block RAMs,          ``lane_path[1].``
                                         multipliers
lane2             58 to 86     45 to 93  block RAMs,          ``lane_path[2].``
                                         multipliers
lane3             87 to 108    45 to 93  block RAMs,          ``lane_path[3].``
                                         multipliers
links_right       109 to 124   45 to 93  all                  ``receiver[2].``, ``receiver[3].``
pool              2 to 124     11 to 23  block RAMs,          ``writer.pool.``
                                         multipliers
memory0           2 to 16      2 to 44   all but block RAMs   port 0 group
memory1           109 to 124   2 to 44   all but block RAMs   port 1 group
memory2           44 to 81     82 to 93  all but block RAMs   port 2 group
memory0_phy       2 to 16      2 to 44   all                  ``memory0.g_device[``
memory1_phy       109 to 124   2 to 44   all                  ``memory1.g_device[``
memory2_device0   2 to 21      82 to 93  all                  ``memory2.g_device[0].``
memory2_device1   105 to 124   82 to 93  all                  ``memory2.g_device[1].``
================  ===========  ========  ===================  ====================================

The group of HyperRAM port N is its controller with its reset branches, the
read side of its write FIFO in the tile writer, and the memory-clock side of
its line fetch in the video unit:

* ``memoryN.``
* ``writer.g_fifo[N].``
* ``video.g_controller[N].u_fetch.``, ``video.g_controller[N].u_request_fifo.``,
  ``video.g_controller[N].u_mem_reset.`` and
  ``video.g_controller[N].u_mem_request_bridge.``

A cell goes to the region with the longest prefix that starts its name, among
the regions that hold its type. A PHY cell such as
``memory0.g_device[1].capture.word`` therefore goes to ``memory0_phy`` and not
to ``memory0``, and a block RAM of ``memory2.`` goes to no region at all. Cell
names start with the instance path because synthesis maps every unit on its
own before it flattens the design.

Receivers and PHYs
------------------

The receivers sit over their pins in the lower side banks (bank 6 on the
left, bank 3 on the right), and each pair of receivers takes the six outer
block RAM columns of its side with all of its logic and its 18 pass buffer
block RAMs. The PHYs of ports 0 and 1 take the same outer columns above the
lane band, next to banks 7 and 2. The two devices of port 2 are on opposite
halves of the bottom edge (banks 8 and 4), so each has its own corner region.
For ports 0 and 1 the PHY box equals the controller box. Placed freely, port
2's CK flops wandered from their pins and the memory 90 clock failed (see
Without regions).

Lanes and pool
--------------

Each lane holds its 28 block RAMs and 6 multipliers in a band of block RAM
columns across the lane band, and its logic is placed freely around them. The
52 columns split 6, 10, 12, 12, 10 and 6 from left to right. Lanes 1 and 2
share columns 24 to 27, the group just left of the clock spine, because each
half of the design needs 74 block RAMs (one pair of receivers and two lanes)
and the 24 columns right of the spine have only 72 in the lane band.

The pool holds its 24 block RAMs anywhere in block RAM row 22. The pool band
starts below multiplier row 10, so the region has the 52 block RAM sites of
that row and no multiplier.

Full regions around the lanes' logic, the writer and the frame manager (runs
1 and 2) slowed the core clock by about 25 MHz in the placer's estimate.
Without any region, on the other hand, the placer put one lane's slot RAM 86
tiles from its lane and spread the pool over three block RAM rows, which made
the routing worse (see Without regions). Holding only the block RAMs and multipliers keeps them
together and leaves the logic to the placer.

HyperRAM controllers
--------------------

Each controller's region also holds the memory-clock ends of the units that
talk to it. In run 4 the line fetch of controller 2 was stretched 40 tiles
between port 2 at the bottom edge and the rest of the video unit, the write
FIFO block RAM of port 2 sat in row 22 while its controller sat at the bottom
(7.4 ns), and the reset branch of port 0 sat far from its controller
(7.4 ns). With the port groups in the regions, and the RTL changes of the same
run, run 5 met 150 MHz on the memory clock on every routed seed (150.60 to
166.89 MHz, against 128.87 MHz at best in run 4).

These regions leave out the block RAMs (the write buffer and the write FIFO),
because the global placement stall first appeared when they held them (see
Global placement stall). Port 2's region keeps to block RAM columns 18
to 33 in the middle of the bottom edge. In run 6 a region across most of the
bottom edge (x 22 to 104) let the controller spread 51 tiles from its reset
branch, which limited the memory clock to 131.32 MHz.

Everything else
---------------

The logic of the lanes, the resolve units, the tile writer and the frame
manager, the video unit apart from its memory-clock side, the register file, the host
port and the reset controller are placed freely. So are 15 block RAMs (the
write buffer of each controller, the three write FIFOs and the nine line
buffer RAMs) and the genlock's multiplier.


Fill
====

``flow/check_floorplan.py`` counts what the netlist confines to each region
and compares it with the region's sites. LUT is counted in LUT4 sites (LUT4,
two per carry cell and six per distributed RAM). The lanes and the pool show
no LUT or flip-flop demand because they hold no logic. The table repeats the
check's output for run 12, on commit 09479f6, as used/capacity in the order
the check prints its rows.

.. Refresh from the output of: python3 flow/check_floorplan.py build/synth

================  ============  ============  ======  ======
Region            LUT           FF            DP16KD  MULT18
================  ============  ============  ======  ======
links_left        3504/5400     1776/5400     18/18   0/6
lane0             0/8280        0/8280        28/30   6/10
lane1             0/10440       0/10440       28/36   6/12
lane2             0/10440       0/10440       28/36   6/12
lane3             0/7920        0/7920        28/30   6/10
links_right       3504/5760     1776/5760     18/18   0/6
pool              0/11808       0/11808       24/52   0/0
memory0           1456/4800     1200/4800     0/6     0/12
memory1           1456/5120     1200/5120     0/6     0/12
memory2           1456/3344     1200/3344     0/16    0/0
memory0_phy       166/4800      126/4800      0/6     0/12
memory1_phy       166/5120      126/5120      0/6     0/12
memory2_device0   84/1760       63/1760       0/8     0/0
memory2_device1   84/1760       63/1760       0/8     0/0
(not confined)    34198         32646         15      1
================  ============  ============  ======  ======

A region's LUT and flip-flop demand, times a margin of 1.3, must fit in its
sites, so a region may be at most 77 % full in logic. Block RAMs and
multipliers need no margin. The receivers use every block RAM of their
columns, and every other region has room.


Without regions
===============

``FLOORPLAN=0`` runs the same flow without the regions. The comparisons were
made on runs 1 to 3. Since then every run has used the regions, so the current
RTL has not been placed without them.

The run record *Placement diagnosis: where run 2 lost time and wires* placed
the netlist of commit 9e15b2a with the full floorplan of that time, which held
the writer, the frame manager and the lanes' logic as well, and without any
region. The placer's estimates before routing were (section Clocks before
routing):

======================  ========  ========  ========  ========
Clock (required MHz)    Regions   Regions   Free      Free
                        seed 1    seed 2    seed 1    seed 2
======================  ========  ========  ========  ========
core (90)               59.98     60.43     84.65     85.54
memory (150)            92.70     105.30    116.73    99.01
memory 90 (150)         218.63    196.77    79.94     84.10
pixel (108)             72.99     76.38     89.97     83.06
======================  ========  ========  ========  ========

Free placement helped the core and pixel clocks. With the regions, the worst
paths were control and reset nets crossing the die, such as the writer's
clear fanned out over 74 tiles. Free placement lost the memory 90 clock,
because the CK flops of port 2 wandered up to 64 tiles from their pins, and
one of free seed 2's worst paths came from a lane's slot RAM placed 86 tiles
from its lane (section Worst paths). In routing the free seed 2 was worse
(section Congestion). It had 1,665 overused wires after 22 router2 passes,
against 861 after 20 with the regions, because the pool's 24 block RAMs were
spread over three rows and its buses crossed the die. The light floorplan of
today's lanes, pool, receivers and PHYs was drawn from these results.

With the light floorplan, run 3 (*Full-size run 3: routes on every seed, core
still short*, section Result) routed all four seeds with regions in 20 to 60
minutes. Seed 1 without regions was still at 847 overused wires after 187
router2 passes (about 40 minutes) and was stopped, so the regions were kept.
In run 1 (*Full-size run 1: first place and route*) seed 1 without regions
had not finished routing when the record was written, and it gave no figures.


Global placement stall
======================

On some seeds the static placer never finishes global placement. Its block
RAM overlap stops between 16 and 18 percent and stays there for thousands of
iterations (about 3,800 in 25 minutes on seeds 2 to 4 of run 6, and 6,330 on
seed 3 of run 8). Such a seed gives no placement, and ``make fullsize`` stops
it only at its time limit (``PNR_TIMEOUT``, six hours unless set). The table gives the seeds that
stalled with the controller regions of each run.

=====  =========  ========  ==============================  ============
Run    Seeds run  Stalled   Block RAMs held by the          Port 2
                            controller regions              region, x
=====  =========  ========  ==============================  ============
1, 2   6          none      controllers, write FIFOs and    17 to 108
                            line buffers (all logic in
                            regions as well)
3, 4   8          none      no controller regions
5      4          2         write buffers and write FIFOs   22 to 104
6      4          2, 3, 4   write buffers and write FIFOs   22 to 104
7      4          none      none                            44 to 81
8      4          3         none                            44 to 81
9      4          none      none                            44 to 81
=====  =========  ========  ==============================  ============

What is known:

* The stall depends on the netlist and the seed, and it repeats. Seed 3 of
  run 8 stalled both in the working checkout and in the release run from a
  fresh clone (*Full-size run 8: seeds 2 and 4 meet every clock*, section
  Release run from a fresh clone).
* It first appeared in run 5, when the controller regions took their write
  buffer and write FIFO block RAMs while the lanes' regions held only their
  block RAMs and multipliers, and port 2's region crossed the lanes' bottom
  block RAM row. With the same regions three of four seeds stalled in run 6
  (*Full-size run 6: three seeds never finish global placement*, section
  Cause and fix). The full floorplan of runs 1 and 2 also put controller
  block RAMs in regions across the bottom edge, and none of its six seeds
  stalled.
* Leaving the controllers' block RAMs free and keeping port 2's region to the
  middle of the edge made the stall rarer but did not remove it (*Full-size
  run 8: seeds 2 and 4 meet every clock*, section What remains). One seed of
  twelve stalled in runs 7 to 9.
* The link receiver alone showed a similar stall out of context, at 33.3
  percent block RAM overlap on both seeds while logic and flip-flops had
  converged. Its nine pass buffer block RAMs placed alone converged in
  seconds, and with them pinned to fixed sites the whole placement took a
  few seconds (*Link receiver: out-of-context timing*, section Problems and
  fixes).

The cause inside the placer was not found. It is also not known whether the
current design stalls without regions, because every run without regions
came before run 5.

The regions therefore avoid the stall only as far as runs 7 to 9 show. No
region takes the block RAMs of the controllers, the write FIFOs or the line
buffers, and of the regions that confine block RAMs (receivers, lanes and
pool) only lanes 1 and 2 overlap.
A stalled seed costs its time limit and nothing more, because the release
needs the committed seed and one of the three others to meet timing.


Placement
=========

.. figure:: ../runs/fullsize-r12-placement.png
   :alt: Placement of the release seed with the floorplan regions outlined

   Placement of the release seed. Each block is one tile, shaded by its used
   bels in steps of four (darkest for 17 or more). Grey tiles have no used
   bel, and the regions are outlined in blue.

About one logic tile in thirteen is unused (9,669 of 10,455 hold a used bel). The lane band down to y 81 and
the pool band are the most crowded. The emptiest parts are the top rows
above the pool band (y 2 to 10) on the left half, and the bottom band between
port 2's controller region and its right device region. ``make fullsize`` draws the committed seed into
``build/pnr/placement.png`` with ``flow/placement_png.py``, which draws the
outlines from the region list in ``flow/floorplan.py``.


Release 1.1
===========

The eye sweeps added about 1,300 cells per link inside the receivers'
hierarchy, which overfilled their regions (6,368 LUT4 sites for 5,400).
Runs 13 to 16 (``runs/fullsize-r13.rst``, ``runs/fullsize-r15.rst``) led to
these changes:

* The sweeps, ``receiver[N].rx.fabric.sweep.``, are left out of every
  region (``FREE_PREFIXES`` in ``flow/floorplan.py``). Boxes of their own,
  four block RAM columns wide over the lanes' RAM columns, stalled the placer
  before the block RAMs were pinned and overfilled the routing after
  (``SWEEP_REGIONS=1`` still builds them).
* ``links_left`` and ``links_right`` reach two block RAM columns further
  into the die, x 2 to 21 and 105 to 124, for logic: their block RAMs are
  pinned, so the lanes' RAM sites inside the boxes stay the lanes'. The
  receivers fill 53 percent of the wider boxes.
* Every DP16KD is pinned, before placement, to its site in the release 1.0
  placement (seed 2 of run 12), listed in ``flow/ram_sites.txt`` and written
  by ``flow/ram_sites.py``. With the sweeps in the design, three or four
  seeds of every run stalled in global placement as described above; with
  the pins none of twenty seeds in runs 13 to 16 did. ``RAM_PINS=0`` leaves them free, and
  ``RAM_PIN_PREFIXES`` pins only the RAMs under the given prefixes (pinning
  only the receivers' and lanes' RAMs left routing congested in run 16).
  ``flow/check_floorplan.py`` checks that every block RAM of the netlist has
  a site of its own, on a block RAM site, inside its region.

No seed of runs 13 to 16 met the core, memory and pixel clocks together.
Run 17 (``runs/fullsize-r17.rst``), with the same floorplan and two RTL
fixes on the pixel and pool paths, met every clock on seeds 2 and 7 of
eight; its seed 2 placement is ``runs/fullsize-r17-placement.png``. The
densest wiring is still in the top middle of the die (109.9 per tile in
x 64 to 71, y 16 to 23, on seed 2), where the pool's block RAMs and the line
buffers share the top block RAM row with the line reader and the frame CRC
beside them.


Release 1.2
===========

Two groups of long paths in run 17 (``runs/fullsize-r17.rst``) come from
cells that were placed freely although their ends are fixed: the memory
reset's release, and the frame CRC with the pixel register. Release 1.2
gives them four regions.

================  ===========  ========  ===================  ==========================================
Region            x            y         Holds                Cell-name prefixes
================  ===========  ========  ===================  ==========================================
memory_reset0     26 to 34     23 to 33  all but block RAMs,  ``memory_reset[0].``
                                         exactly one flop
memory_reset1     87 to 95     23 to 33  all but block RAMs,  ``memory_reset[1].``
                                         exactly one flop
memory_reset2     58 to 68     59 to 69  all but block RAMs,  ``memory_reset[2].``
                                         exactly one flop
video_crc         40 to 95     2 to 9    all but block RAMs   ``video.u_frame_crc.``,
                                                              ``video.u_pixel_register.``
================  ===========  ========  ===================  ==========================================

Memory reset stages
-------------------

Seed 2's worst memory path in run 17 was the memory reset root's release
into the branch of port 2's line fetch, 5.83 ns of routing over 54 rows. The
reset now passes one flop per port on its way (the tree is described in
``doc/clocks.rst``, section Resets), and each of these flops has a small
box. The reset controller is still placed freely and settled near the
middle of the die in run 17 (its memory chain at x 53 to 54, y 39 to 41 on
seed 2), while the branches of ports 0 and 1 lie in their controllers'
regions at the upper left and right edges and those of port 2 along the
bottom edge. The boxes of ports 0 and 1 take nine columns halfway along,
in the rows between block RAM row 22 and multiplier row 34, and the box of
port 2 takes eleven columns over the middle of its controller's region, in
the rows between multiplier row 58 and block RAM row 70. If the reset
controller settles as it did in run 17, each stage splits its distance
roughly in half. The capture branches of port 2's
two PHYs stay the farthest, 37 to 57 columns from the stage's box where they
sat in run 17 (x 21 and 115).

Video region
------------

The frame CRC's x^30 loop (five LUT levels) and the line reader's controller
select into the pixel register were the worst pixel paths of seeds 5, 6
and 8, with 7.8 to 8.3 ns of routing through the pool band. The CRC and the
pixel register now sit in the rows above multiplier row 10, under the video
pins (the depth and sync bits leave bank 0 at x 9 to 56, the colour bits
bank 1 at x 69 to 112), across the columns of the line buffers (x 42 to 82
in block RAM row 22). The pixel register has two stages. The first takes the
line reader's pixel and has only the line reader's select before it, so the
placer can put it at the region's lower edge and let the pixel cross the
pool band in a clock of its own. The second feeds the output and CRC
registers through one LUT. The output registers themselves
stay free, beside their pins.

Fill
----

``make floorplan`` on the release 1.2 RTL (netlist of ``make synth``) gives
the rows below for the new regions. The other regions keep the cells they
held in release 1.1.

.. code-block:: text

   memory_reset0     26..34  23..33       0/792          1/792       0/0      0/0
   memory_reset1     87..95  23..33       0/792          1/792       0/0      0/0
   memory_reset2     58..68  59..69       0/968          1/968       0/0      0/0
   video_crc         40..95   2..9      221/3584       382/3584      0/0      0/0
   floorplan fits: 18 regions, logic margin 1.3

A stage region must hold exactly its one flop and nothing else, which the
check tests as well, because a second flop there would move every release of
its port by a clock.

Placement without routing
-------------------------

Before the full-size runs, ``make place PNR_SEEDS=2`` placed seed 2 of the release 1.2 netlist, and of the release
1.1 netlist (commit c40fa49) for comparison, with the same tools. The
estimates come from ``flow/estimate_paths.py``, and the hops are Manhattan
distances in tiles from the placement dump.

=========================================  ============  ============
Seed 2, placed, not routed                 Release 1.1   Release 1.2
=========================================  ============  ============
core estimate (MHz)                        90.6          91.6
memory estimate (MHz)                      119.5         135.1
pixel estimate (MHz)                       107.8         100.4
longest memory reset hop, port 0 (tiles)   68            32
longest memory reset hop, port 1 (tiles)   84            38
longest memory reset hop, port 2 (tiles)   108           78
=========================================  ============  ============

The reset controller's memory root landed at x 57, y 37, and the stages at
x 32, y 30, at x 88, y 30 and at x 58, y 59, each towards the side of its
box that faces the root. Release 1.1's worst memory estimate was the root's
release into the capture branch of port 2's right PHY (8.37 ns over 108
tiles), and no reset path is among the failing memory endpoints of release
1.2. Port 2's stage still has 78 tiles to that capture branch, the longest
hop of the tree. The worst memory paths left are the writer's clear into
the read side of a write FIFO (97 tiles, also in release 1.1) and the burst
logic of port 2's controller. The first stage of the pixel register sits in
rows 8 and 9, the lower edge of the video region. In both netlists the
worst pixel estimate is a line request register of the line reader placed
some 120 tiles from its controller's request FIFO (9.28 ns before, 9.96 ns
now), which these changes do not address. None of the 40 worst pixel
estimates of either netlist touches the frame CRC or the pixel register, so
this seed shows nothing of the video region's effect, which run 17 saw on
seeds 5, 6 and 8 after routing.

Runs 18 and 19
--------------

Run 18 (``runs/fullsize-r18.rst``) placed these regions with the ten pool
buffers, whose six new block RAMs went into row 22 unpinned. Seven of eight
seeds did not converge in routing. The overused wires sat in x 56 to 71,
y 16 to 23, where the pool's ten outputs of 96 bits met in one OR. Run 19
(``runs/fullsize-r19.rst``) made three changes, and all eight seeds routed
in under 20 minutes:

* The pool merges buffers 0 to 4 and buffers 5 to 9 apart before the final
  OR (``writer_pool``), and the block RAM sites put the first half on the
  left of row 22 and the second on the right, each buffer's three block
  RAMs in adjacent columns. ``flow/ram_sites.py --group-pool --by-index``
  wrote ``flow/ram_sites.txt`` from the placement of seed 2 of run 18, the
  release 1.2 netlist before the smaller eye sweeps, which add no block RAM.
  Row 22 has room for ten such groups beside the line buffers and write
  FIFOs, not eleven.
* The smaller eye sweeps sit in the receivers' regions, which they fill to
  70 % of their LUT sites (5,056 of 7,200 on each side). ``SWEEP_FREE=1``
  leaves them free as in release 1.1.

The fill of ``make floorplan`` for run 19:

.. code-block:: text

   links_left         2..21  45..93    5056/7200      3106/7200     18/24     0/8
   links_right      105..124 45..93    5056/7200      3106/7200     18/24     0/8
   pool               2..124 11..23       0/11808        0/11808    30/52     0/0
   video_crc         40..95   2..9      221/3584       382/3584      0/0      0/0
   ram sites: 193 pinned from flow/ram_sites.txt
   floorplan fits: 18 regions, logic margin 1.3


Changing the floorplan
======================

The regions are the list returned by ``regions()`` in ``flow/floorplan.py``.
Each is a name, its prefixes, an x span from ``grid.columns(first, last)``
(block RAM column ``first`` up to but not including ``last``, where 0 and 52
reach the edges of the logic), one of the row bands, and the cell types it
holds. The types are all fabric types by default, ``hard`` for block RAMs and
multipliers, and ``soft`` for everything but block RAMs. When nextpnr runs
the script, the script joins every carry chain, distributed RAM and LUT with the
flip-flop it feeds through DI into one group and constrains the whole group
to the region that most of its named cells ask for. A cluster split across
regions would make the legaliser loop for ever.

After a change, the check is run on the current synthesis:

.. code-block:: text

   make floorplan        # python3 flow/check_floorplan.py build/synth

``make place`` and ``make fullsize`` run it first unless ``FLOORPLAN=0``.
It prints the fill table above and ends with ``floorplan fits: 18 regions,
logic margin 1.3``. Otherwise it prints one line per failure and exits 1:

=============================================  ==============================================
Message                                        Cause
=============================================  ==============================================
``R: N lut x 1.3 does not fit in S``           Region R needs N sites of a resource, which
                                               times its margin is more than its S sites.
                                               The margin is 1.3 for ``lut`` and ``ff`` and
                                               1.0 for ``dp16kd`` and ``mult18``.
``R: N distributed RAMs for T tiles``          A tile holds one distributed RAM.
``R: no cell of the netlist starts with 'P'``  Prefix P matches no cell, usually because an
                                               instance was renamed.
``R: holds F flip-flops and N other sites,``   Region R must hold exactly one flop (a stage
``expected 1 flip-flop and nothing else``      of the memory reset) and holds something
                                               else.
``dp16kd: the regions together do not fit``    Overlapping regions and the free cells cannot
                                               all be placed at once (here block RAMs).
``cannot read input``                          The netlist is missing or unreadable, or has
                                               not exactly one top module.
``ram sites: C has no site``                   Block RAM C is not in ``flow/ram_sites.txt``.
``ram sites: C is not in the netlist``         The list names a cell that the netlist lacks,
                                               usually a renamed or removed block RAM.
=============================================  ==============================================

The joint test groups the sites by the set of regions they lie in and solves
a flow problem, so two regions may share sites as long as both fit together.
Lanes 1 and 2 hold 36 block RAM sites each but only 60 together.

The check counts sites, not timing or wires. A region that fits can still
slow a clock or stall the placer, and a region that cannot hold its cells
makes nextpnr's legaliser loop until ``PNR_TIMEOUT`` (exit 124). ``make
place`` gives the placer's clock estimates for every seed without routing,
which is the quickest comparison between two floorplans, and ``FLOORPLAN=0``
gives the same without regions.

Block RAM sites
---------------

``flow/floorplan.py`` also stops nextpnr when ``flow/ram_sites.txt`` misses a
block RAM of the netlist or names one that the netlist lacks, so a list made
for another netlist never pins part of the design without notice. After an
RTL change that adds, removes or renames block RAMs, ``RAM_PARTIAL=1`` places
the unlisted block RAMs freely and ignores the stale names, listing each in
the nextpnr log and in the check. The list is then regenerated from a
placement that meets every clock:

.. code-block:: text

   python3 flow/ram_sites.py build/pnr/seed2/placement.txt --group-pool \
       --source "the placement of seed 2 of full-size run N (commit C)" > flow/ram_sites.txt

``--group-pool`` moves the three block RAMs of each pool buffer
(``writer.pool.g_buffer[N].memory.0.0`` to ``0.2``) into neighbouring block
RAM columns of one row, because run 17 found a buffer's select flop unable to
reach block RAMs in three thirds of the row (``runs/fullsize-r17.rst``). The
pool takes its own sites and the free sites of its rows, every other block
RAM keeps its site, and the buffers keep their left-to-right order. Among the
groupings that allows, the script takes the one that moves the block RAMs
the fewest tiles in all. It fails, naming how many groups fit, when the row
has no room for them.

On seed 2 of run 17 (``flow/ram_sites.py --group-pool`` on its
``placement.txt``) each buffer's block RAMs spanned 56 to 94 tiles of the
row, and 4 to 7 tiles once grouped, with 23 block RAMs moved and 6 free
sites taken. Beside that placement's line buffers and write FIFOs, row 22
has room for only ten groups of three, so a pool of eleven buffers fails
there (``tests/flow/test_ram_sites.py``) and needs those block RAMs placed
anew first.

The tests of ``make test-flowcheck``, part of CI, run the check on hand-made
netlists and hold a table of sample cell names with the region each must go
to, so a changed prefix or box may need those tests updated as well.
