===================================================================
Full-size run 22: the release RTL misses the 5 % bar on every seed
===================================================================

Run 22 is ``make release`` from a fresh clone of commit 14fe400, the
release 1.2 RTL. It differs from run 21's RTL only in the calibration vote
(32 reads, of which only reads with a clean strobe vote). The target
synthesized, placed and routed seeds 1 to 8 side by side as in run 21, beside
the other sign-off runs (load average 15 to 28 on 15 cores), in 65 minutes.
Every seed routed and none reported a hold violation. Seeds 2, 3, 5, 6 and
7 meet every clock at its rate with all 1,260 crossings in bound, but no
seed meets every clock with 5 % to spare. The committed seed 3 has its
memory clock 2.0 % over its rate, so the release gate failed and no
bitstream was written:

.. code-block:: text

   seed 3: result: FAIL (2 failures, 1260 crossings, worst clock memory +2.0%, margin bar 5%)
   FAIL committed seed 3 fails its check
   gate: FAIL (committed seed 3, 4 of 7 other seeds pass: 2, 5, 6, 7)

Synthesis gives 37,861 LUT4, 5,718 carry cells, 247 distributed RAMs
(50,779 LUT4 sites, 84 more than run 21), 43,671 flip-flops, 193 block RAMs
and 25 multipliers.

=====  ========================================  ========================================  ==========
Seed   Run 21 core / memory / pixel / links      Run 22 core / memory / pixel / links      Run 22
=====  ========================================  ========================================  ==========
1      95.06 / 151.06 / 134.01 / 99.07           89.33 / 137.78 / 131.20 / 98.59           core,
                                                                                           memory
2      95.62 / 174.98 / 114.36 / 100.20          96.02 / 155.96 / 122.93 / 99.28           met,
                                                                                           +4.0 %
3      101.34 / 174.16 / 117.72 / 97.92          **93.87 / 153.07 / 129.45 / 98.34**       met,
                                                                                           +2.0 %
4      86.13 / 149.50 / 125.58 / 96.50           85.03 / 158.76 / 121.46 / 103.36          core
5      94.72 / 161.84 / 131.34 / 96.12           91.21 / 153.09 / 117.97 / 98.51           met,
                                                                                           +1.3 %
6      100.75 / 166.09 / 105.85 / 97.59          92.36 / 150.13 / 112.08 / 97.17           met,
                                                                                           +0.1 %
7      98.34 / 142.80 / 130.23 / 97.57           94.06 / 158.73 / 133.96 / 98.42           met,
                                                                                           +4.5 %
8      96.08 / 145.92 / 131.25 / 100.88          88.91 / 148.70 / 128.19 / 92.08           core,
                                                                                           memory
=====  ========================================  ========================================  ==========

MHz from the routed timing report, the links column the slowest word clock.

The change to the netlist is small, but it moves every placement. The
memory clock of seeds 1, 3, 5, 7 and 8 is set by port 0's calibration tap
counter, ``memory0.tap``, into the controller's state and the DELAYF move
flops (6.5 ns on seed 3, of which 5.24 ns is routing). That counter is
compared with the vote's next tap and with each input's centre; where it
was placed relative to the PHY was not examined. The worst core paths
are the schedulers' slot logic into the resolve request (seed 3, 8.78 ns of
routing), the writer's reservation (seeds 2 and 6) and the pool's write bus
(seeds 1 and 5), the same kinds of long wire as in runs 19 and 21.

The next run takes seeds 9 to 16 of the same netlist, to find a seed with
5 % to spare, as runs 17 to 19 chose theirs.

.. image:: fullsize-r22-placement.png
   :alt: placement of seed 3 of run 22 with the floorplan regions
