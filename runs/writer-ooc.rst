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
