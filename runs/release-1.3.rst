==========================================
Release 1.3 build, fresh clone of 7861460
==========================================

We cloned the repository into an empty folder at commit 7861460, which
holds the release 1.3 RTL of commit 3143cc6 with seed 14 committed, and ran
``make release`` there with no build products from any earlier run. The
target synthesized, checked the floorplan, placed and routed seeds 9 to 16
side by side, checked every seed, ran the release gate and packed seed 14.
It ran beside two full-rate simulations and the fault sweep (load average
about 6 to 15 on 15 cores) and took 27 minutes.

Result
======

.. code-block:: text

   floorplan 1, committed seed 14, margin bar 5 %
   seed 9: result: PASS (0 failures, 1260 crossings, worst clock pixel +2.3%)
   seed 10: result: FAIL (2 failures, 1260 crossings, worst clock pixel -5.1%)
   seed 11: result: FAIL (2 failures, 1260 crossings, worst clock core -2.0%)
   seed 12: result: FAIL (3 failures, 1260 crossings, worst clock memory -7.7%)
   seed 13: result: FAIL (2 failures, 1260 crossings, worst clock core -7.9%)
   seed 14: result: PASS (0 failures, 1260 crossings, worst clock core +5.7%, margin bar 5%)
   seed 15: result: PASS (0 failures, 1260 crossings, worst clock memory +4.6%)
   seed 16: result: FAIL (2 failures, 1260 crossings, worst clock core -2.8%)
   gate: PASS (committed seed 14, 2 of 7 other seeds pass: 9, 15)
   flow/bitstream.sh build/pnr/seed14 build/daloa_top.bit
   -rw-r--r-- 1 root root 1629630 Dec 29 21:07 build/daloa_top.bit

All eight seeds routed, with no hold violation. The synthesized netlist has
the md5 of run 25 (121684a72cc1), and the configurations of all eight seeds
are identical to run 25's (seed 14 fc43379ede9f), so the figures and paths
of ``runs/fullsize-r25.rst`` hold for this build: seed 14 at core 95.16 MHz
(+5.7 %), memory 159.54 (+6.4 %), pixel 125.45 (+16.2 %) and 92.23 on its
slowest link (+7.6 %). The compressed bitstream of seed 14 is 1,629,630
bytes. The placement of seed 14 is ``runs/fullsize-r25-placement.png``.

Not checked
===========

* The bitstream was not loaded into a device.
* Five of eight seeds miss a clock at its rate, and seed 14 clears the bar
  by 0.7 % on the core clock, so a change of nextpnr build or device
  database may well lose it.
