=====================================================
Placement diagnosis: where run 2 lost time and wires
=====================================================

Run 2 gave no critical path, because nextpnr prints paths only after
routing and no seed routed. Before changing the RTL again we placed run 2's
netlist (commit 9e15b2a, unchanged RTL) with and without the floorplan
regions and read the placements directly.

Method
======

``flow/dump_placement.py`` runs in nextpnr as the pre-route script and
writes every packed cell, its location, its connections and the placer's
predicted delay of every net arc. ``flow/estimate_paths.py`` adds the cell
delays of the Trellis speed 8 timing database and finds the longest paths
per clock. Its clock figures equal the placer's own to the last digit on
all four placements below (for example 60.43, 105.30 and 76.38 MHz on seed
2 with regions), so its paths are the ones nextpnr had in view.
``flow/wire_density.py`` spreads each net's half-perimeter over its bounding
box and sums the demand per 8 x 8 tile area. Its hottest areas are the ones
that router2's own congestion map (``--router2-heatmap``) reported.

All runs used nextpnr 0.11.1, ``--placer static``, seeds 1 and 2.

Clocks before routing
=====================

======================  ========  ========  ========  ========
Clock (required MHz)    Regions   Regions   Free      Free
                        seed 1    seed 2    seed 1    seed 2
======================  ========  ========  ========  ========
core (90)               59.98     60.43     84.65     85.54
memory (150)            92.70     105.30    116.73    99.01
memory 90 (150)         218.63    196.77    79.94     84.10
pixel (108)             72.99     76.38     89.97     83.06
links (85.7)            132 min.  132 min.  99 min.   93 min.
======================  ========  ========  ========  ========

Without regions the core clock gains 25 MHz and the pixel clock 7 to 17,
the memory 90 clock loses its margin because the CK flops of port 2 wander
up to 64 tiles from their pins, and the links keep their margin.

Worst paths
===========

The estimate groups the failing endpoints by the units at both ends. The
worst path of each group, seed 2:

==============================================  =======  =======================================
Path                                            Regions  Cause
==============================================  =======  =======================================
writer: memory reset sync to reserved counts    16.55    clear OR gate fans out over 74 tiles
frames: claim lookup, free frame to claim       15.78    frame manager logic spread over 47 tiles
regs ``grid_rows`` to scheduler compare         14.62    register file output crosses 41 tiles
lane 2: slot RAM ``DOB`` to ``slot_word``       11.69    (free) RAM placed 86 tiles from its lane
``rst_mem`` to port 2 capture flops             9.49     one reset net to 126 tiles away
``rst_mem`` to video fetch (via a LUT)          10.10    (free) reset OR gate, 59 + 58 tiles
memory 2 ``rd_data_valid`` to video fetch       8.87     (free) read data used before a register
writer FIFO read side, ``clear_read``           9.50     one clear flop to three controllers
video request FIFO full to its write            13.09    full to line reader and back, 65 tiles
==============================================  =======  =======================================

Every one of these is a control or reset net crossing the die, or a RAM
output used far from the RAM. None is arithmetic.

Congestion
==========

Seed 2 with regions was routed for 97 router2 passes (about an hour) and
stopped at 488 overused wires. At that pass 966 of the 976 overuse units
lay in the area x 56 to 111, y 8 to 31, the pool and writer band. The nets
with most overuse were the pool's buffer outputs (``writer.pool.buffer_data``,
768 bits into the read OR tree), its two write buses (``writer.pool.bus``)
and its per-buffer write data, then the writer's read data and the line
reader's registered line-buffer data passing through the same band. The
wire demand estimate puts its peak in the same place:

.. code-block:: text

   regions, seed 2
     peak 122.1, mean of the top ten 96.4, die mean 44.9
     x  80.. 87  y 16..23   122.1  writer 70%, video 19%, frames 6%
     x  72.. 79  y 16..23   115.6  writer 75%, video 15%, frames 6%
   free, seed 2
     peak 144.9, mean of the top ten 117.6, die mean 51.1
     x  56.. 63  y 16..23   144.9  writer 37%, resolve_side[1].resolve 23%, lane_path[2].accumulate 21%

Without regions the pool's 24 block RAMs were scattered over three RAM rows,
so its buses and OR tree crossed the die and congestion was worse (1,665
overused wires after 22 passes, against 861 after 20 with regions).

Fixes taken into the next run
=============================

* Every unit takes its own two-flop branch of its domain reset, preset by
  the root so that assertion stays asynchronous. The reset controller
  releases the root two clocks early, so every unit's reset still falls on
  the 16th edge. The video and writer units give each controller's side its
  own branch and clear copy.
* The schedulers and the frame manager take registered copies of the grid.
* The writer's clear leaves from a flop.
* The video request FIFO's full flag is a register that leaves room for one
  write in flight, and the line reader registers its requests. The line
  fetch registers the controller's read data on arrival. The reset bridges
  of the video unit end in a flop.
* Regions hold only what the reports justify: each lane's block RAMs and
  multipliers, the pool's block RAMs anywhere in row 22, the receivers, and
  the HyperRAM PHYs beside their pins. The logic of the lanes, resolve,
  writer, frame manager, video and host is placed freely.

The frame manager's own lookup and the writer FIFO's read path are being
worked on out of context (see their records).
