======================================================
Full-size runs 15 and 16: routable, but slow clocks
======================================================

Runs 15 and 16 follow runs 13 and 14 (``runs/fullsize-r13.rst``) on the
release 1.1 RTL, from netlists synthesized from the working tree: run 15
with the fixes listed at the end of that record, run 16 also with the
register read multiplexer split in two registered halves. Both used
``flow/pnr.sh`` on seeds 1 to 4, with the eye sweeps free of the regions and
the receivers' regions widened by two block RAM columns. Neither meets
every clock, and the release 1.1 RTL has no full-size result that does.

Run 15
======

51,498 LUT4 sites (61.6 %). All 187 block RAMs pinned. Global placement took
about seven minutes on every seed, and three seeds routed, far quicker than
in run 14.

=====  ======  ======  ======  ==========  ===================================
Seed   Core    Memory  Pixel   Worst link  Outcome
=====  ======  ======  ======  ==========  ===================================
1      83.70   149.68  86.98   90.58       core, memory and pixel fail
2      -       -       -       -           router at 1,367 overused wires
                                           after 516 iterations, stopped
3      88.43   168.75  100.43  95.48       core and pixel fail
4      99.10   157.68  74.21   96.11       pixel fails
=====  ======  ======  ======  ==========  ===================================

All 1,260 crossings pass on seeds 1, 3 and 4. The links have 5 to 23
percent to spare, against 0 to 8 percent in run 14, so the wider regions
did what they were for. The failing paths are in the crowded top middle of
the die (x 55 to 77, y 19 to 38), where the register file's read
multiplexer, the frame CRC and the video unit's configuration crossing now
sit together (in run 12 that area held resolve and line reader logic):
short hops there take 3 to 7.7 ns (the register read multiplexer, 7.72 ns
for four tiles on seed 3; the frame CRC loop, 5.74 ns for one tile on
seed 4).

Run 16
======

51,491 LUT4 sites. Two variants side by side.

*All block RAMs pinned:* seed 1 finished with core 91.90, memory 155.13,
pixel 85.66 MHz and links 90.99 at worst, all crossings passing. Its pixel
path runs from the line reader's controller select through the pixel
multiplexer into the frame CRC's input register, with 6.22 ns of routing
over ten tiles of the pool band. Seeds 2 to 4 did not converge in routing:
after 452, 261 and 548 iterations (about 35 minutes) 560, 1,141 and 261
wires were still overused, and they were stopped. Their placer estimates
had been pixel 96.4, 110.3 and 122.0, memory 130.7, 143.5 and 131.8, and
core 89.6, 89.6 and 98.9 MHz.

*Only the receivers' and lanes' block RAMs pinned* (148; the pool, line
buffers and controller RAMs free): no stall, but routing stayed at 650 to
1,000 overused wires after 40 to 100 iterations on every seed, so the
pool's pinned sites are kept. Stopped.

Cause and what is open
======================

Release 1.1 adds about 5,400 LUT4 sites (46,074 to 51,491): the four eye
sweeps about 3,700, the restart logic about 600, the test pattern and the
handover fix about 320, the registers the rest. The architecture's
estimate was about 2,000. Over runs 13 to 16 the placer stall was ended by
pinning the block RAMs, the receivers' crowding by wider regions and the
crossing failures by the fixes of run 14, but no seed meets the core,
memory and pixel clocks together. The pixel clock is the furthest off: the
test pattern's OR into the output register and the frame CRC's input adds a
LUT level to the pixel path, and that path now crosses the crowded pool
band. What the next run needs, in order:

* a register stage on the frame-store pixels before the pattern's OR, with
  DE, HS and VS delayed with them, and the genlock offset of the raster
  moved by one pixel clock so the output keeps its phase to house sync;
* a smaller sweep (the per-lane run tracking and the centre and width
  arithmetic), or the sweep time-shared over the lanes;
* a new set of block RAM sites from a placement of the new netlist, in
  place of the release 1.0 sites.
