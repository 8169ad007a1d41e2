=================================
Tile writer out-of-context timing
=================================

The tile writer (``rtl/tile_writer.sv`` with ``writer_pool`` and three
``writer_fifo``) was placed and routed alone at 120 MHz on ``clk_core`` and
200 MHz on ``clk_mem``, a third above 90 and 150 MHz, on two seeds side by
side. ``make ooc-writer`` runs these steps and prints the summary:

.. code-block:: text

   yosys -p "read_slang -v sim/ecp5/DP16KD.v rtl/daloa_pkg.sv rtl/block_ram.sv \
       rtl/writer_fifo.sv rtl/writer_pool.sv rtl/tile_writer.sv --top tile_writer; \
       synth_ecp5 -nowidelut -top tile_writer -json tile_writer.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
       --placer static --json tile_writer.json --freq 120 \
       --pre-pack clocks.py --seed N --report report-N.json

``clocks.py`` holds ``ctx.addClock("clk_core", 120)`` and
``ctx.addClock("clk_mem", 200)``. Yosys 0.69 and nextpnr 0.11.1 were used.
The runs are numbered in the order they were made.

Results
=======

===  ======================================  ===============  ===============  =====  ====
Run  RTL                                     clk_core (MHz)   clk_mem (MHz)    LUTs   FFs
                                             seed 1 / 2       seed 1 / 2
===  ======================================  ===============  ===============  =====  ====
r1   first version                           72.3 / 71.4      121.7 / 118.6    3388   1905
r2   thirds from a table, Gray compare       126.4 / 127.3    186.7 / 189.9    3302   1962
     on the read side
r3   empty flag registered a clock ahead     120.7 / 131.5    180.5 / 195.1    3371   1968
r4   FIFO space flags registered             135.4 / 143.6    190.6 / 190.7    3374   1971
r5   r4 with the table as a function,        135.1 / 127.7    186.4 / 189.7    3342   2003
     commit 9a6e488, run again
r6   FIFO block RAM with its output          144.8 / 135.4    237.1 / 235.0    3343   1904
     register, commit 591b7f9
r7   rewritten for Icarus, commit 37dc2e1    142.8 / 140.1    272.5 / 253.5    3340   1904
===  ======================================  ===============  ===============  =====  ====

LUTs and FFs are the ``TRELLIS_COMB`` and ``TRELLIS_FF`` counts of nextpnr,
and every figure is the routed one from the report. After r4 the table of
thirds was rewritten as a constant function, and r5 is that RTL placed again
(the same cells, a different placement). Every run used 27 of 208 DP16KD (24
for the pool, one per FIFO), 22 ``TRELLIS_RAMW`` for the done and sent
queues, and no MULT18X18D. For r4 Yosys reports 2518 ``LUT4`` and 269
``CCU2C``.

The core clock meets 120 MHz from r2 on, and the memory clock meets 200 MHz
from r6 on, on both seeds.

Cause and fixes
===============

In r1 the core clock failed on ``col div 3`` and ``(col + 2 row) mod 3``,
which Yosys builds as chains of subtractors (13.8 ns through seven carry
chains). They now come from a 64-entry table. The memory clock failed on
the empty test, which converted the synchronised write pointer from Gray to
binary in a ten-level XOR chain before the compare. The read side now keeps
its fetch pointer in Gray as well and compares Gray codes. The write side
converts the popped pointer in its own register stage.

In r2 and r3 the memory clock was limited by the empty compare driving the
clock enables of the fetch pointers (5.36 ns). r3 registers the empty flag,
computed a clock ahead from both possible next pointers. In r3 the core
clock was limited at 8.29 ns by the path from the reserved and popped word
counts through two compares to the group start and the clock enables of
the counts. r4 registers the FIFO space flags. This is safe because groups
start at least 49 clocks apart and popped counts only grow.

Block RAM output register
=========================

Up to r5 every failing memory-clock endpoint was the FIFO output register
behind its DP16KD. r5 on seed 1:

.. code-block:: text

   clk-to-q  4.26  4.26 Source g_fifo[1].fifo.memory.0.0.DOB6
   routing   1.10  5.37 Net g_fifo[1].fifo.memory_data[24] (60,22) -> (59,26)
   setup     0.00  5.37 Source g_fifo[1].fifo.pop_data_TRELLIS_FF_Q_24.M

Yosys 0.69 infers the DP16KD without its output register, and nextpnr
gives the unregistered output 4.26 ns, so no placement reaches 5 ns with a
fabric register behind it. nextpnr 0.11.1 does time the registered output,
at 0.72 ns. The FIFO already read in two steps, the block RAM latch on a
fetch and ``pop_data`` on a move, so in r6 ``pop_data`` became the block RAM
output register itself (``rtl/block_ram.sv``, OCEB driven by the move). The
read timing at the FIFO port is unchanged, and the 99 ``pop_data`` flip-flops
left the fabric.

From r6 on the memory clock is limited by the fetch logic in the FIFOs,
the empty flag and the fetch enable it feeds. r7 on both seeds:

.. code-block:: text

   seed 1:  clk-to-q  0.40  0.40 ... -> g_fifo[2].fifo.fetch_LUT4_Z_C_TRELLIS_FF_Q.DI
            1.29 ns logic, 2.38 ns routing (3.67 ns)
   seed 2:  clk-to-q  0.40  0.40 ... -> g_fifo[2].fifo.fetch_LUT4_Z_C_TRELLIS_FF_Q.DI
            1.29 ns logic, 2.65 ns routing (3.95 ns)

The core clock is limited by the pool, whose 24 block RAMs still have no
output register, through the OR of the eight buffers into ``read_data``:

.. code-block:: text

   seed 1:  clk-to-q  4.26  4.26 Source pool.g_buffer[1].memory.0.0.DOB7
            ...       7.00 Sink pool.read_data_TRELLIS_FF_Q_32.DI
   seed 2:  clk-to-q  4.10  4.10 Source pool.g_buffer[3].memory.0.0.DOA3
            ...       7.14 Sink pool.read_data_TRELLIS_FF_Q_9.DI

r7 changed only syntax, so that Icarus 13 elaborates the writer (assignment
patterns became concatenations, loops and packed arrays, and the table of
thirds became a flat vector). Its figures differ from r6 by placement alone.

What was not checked
====================

The crossing nets were not run through the crossing check of the full
design. In r7 nextpnr reports at most 1.02 ns on any path between the two
clocks, well below either period.

``wr_ready`` comes from the controller as a combinational output, and in the
FIFO it drives the move and fetch enables. Neither out-of-context run times
that path, because the writer sees ``wr_ready`` as an untimed input and the
controller sees the FIFO's ``wr_valid`` and ``wr_word`` the same way. Only
the full design times it.

Pool of 8, 10 and 11 buffers
============================

The pool's size became the package parameter ``POOL_BUFFERS`` (commit
f2bf305), so we placed and routed the writer at 8, 10 and 11 buffers on
seeds 1 to 8 each, with the RTL and flow of commit f853a53 and the tools
named above. Seeds 1 and 2
are ``make ooc-writer POOL_BUFFERS=n``, and seeds 3 to 8 ran the same
nextpnr command on the same netlist, two at a time. At 8 buffers the
synthesized writer is the one from before the change, cell for cell and
net for net, and so is the whole design from ``flow/synth.tcl`` apart from
source-line attributes.

=======  ===========================================  ========  ================
Buffers  clk_core (MHz), seeds 1 to 8                 clk_core  clk_mem seeds
                                                      worst     below 200 MHz
=======  ===========================================  ========  ================
8        158.0, 139.9, 156.3, 148.8, 157.6, 146.5,    139.9     3 (192.9 worst)
         150.9, 149.4
10       151.7, 147.0, 132.5, 155.1, 146.8, 152.3,    132.5     2 (188.8 worst)
         147.8, 155.2
11       157.6, 153.8, 152.8, 159.9, 160.3, 161.6,    152.8     1 (198.9 worst)
         154.0, 162.5
=======  ===========================================  ========  ================

The core clock meets 120 MHz on all 24 runs. The spread between seeds is
larger than any trend with the size, because the worst path is mostly not
in the pool. In 23 of the 24 runs it is either the allocator's grant
decision, from the free map or the last grants through the round robin
back to the free map and the granted index (7.15 ns at 8 on seed 2), or
the group sequencer from the group start to the clock enable of
``issue_pair`` or ``reserved`` (7.55 ns at 10 on seed 3). The pool itself is the worst path once, at 10 on seed 2, where
the placer put a block RAM 48 columns from its output register:

.. code-block:: text

   clk-to-q  4.26  4.26 Source pool.g_buffer[3].memory.0.1.DOB11
   routing   2.54  6.80 Net pool.g_buffer[3].latched[65] (8,46) -> (56,47)
   setup     0.00  6.80 Source pool.buffer_data[3]_TRELLIS_FF_Q_65.M

The memory clock misses its 200 MHz on some seeds at every size, on the
FIFO fetch logic (``g_fifo[n].fifo.fetch``), which the pool size does not
touch. Its worst run, 188.8 MHz, is still above 157.5 MHz.

Cost
----

Cell counts are Yosys's for the writer alone (``stat``) and those of
``flow/check_synth.py`` for the whole design. The whole design went through
``flow/synth.tcl`` with ``-DDALOA_POOL_BUFFERS=n`` put in front of its file
list, because ``make synth`` builds the package's size only.

=======  ======  ======  ======  ======  ======  ======
Buffers  Writer                  Whole design
-------  ----------------------  ----------------------
\        LUT4    FF      DP16KD  LUT4    FF      DP16KD
                                 sites
=======  ======  ======  ======  ======  ======  ======
8        2,529   2,732   27      51,486  43,577  187
10       2,781   2,946   33      51,734  43,799  193
11       2,986   3,046   36      51,955  43,901  196
=======  ======  ======  ======  ======  ======  ======

Against 8 buffers the writer grows by 252 LUT4 and 214 flip-flops at 10
buffers and by 457 LUT4 and 314 flip-flops at 11, and the whole design by
248 and 469 LUT4 sites and 222 and 324 flip-flops (0.5 % and 0.9 % of its
LUT4 sites). The device has 208 block RAMs. Each buffer adds its
96-bit write data select and output register, the wider read OR, three
select copies and two selects. The carry cells (269) and the distributed
RAMs of the queues (22) stay the same, since the done queue of 16 entries
at 10 and 11 buffers takes the same distributed RAMs as the queue of 8.

What these runs leave open
--------------------------

Out of context the pool's 24 to 33 block RAMs are placed wherever the
placer likes. In the full design they are pinned in the crowded top band,
where the pool's data selects have been the core clock's worst path on
some placements, and only a full-size run shows those paths. ``flow/ram_sites.txt`` has no site for
``writer.pool.g_buffer[8]`` to ``[10]``, so ``flow/check_floorplan.py``
fails at 10 or 11 buffers until the sites are regenerated. The pool region
holds 52 block RAM sites, enough for 33.
