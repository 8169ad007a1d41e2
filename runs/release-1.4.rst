==========================================
Release 1.4 build, fresh clone of 731ff3a
==========================================

We cloned the repository into an empty folder at commit 731ff3a, which
holds the release 1.4 RTL of commit 0abc14f with seed 11 committed, and ran
``make release`` there with no build products from any earlier run. The
target synthesized, checked the floorplan, placed and routed seeds 9 to 16
side by side, checked every seed, ran the release gate and packed seed 11.
It ran beside two 60-frame full-rate simulations, the four-state run and
model runs (load average about 18 to 27 on 15 cores) and took 31 minutes.

Result
======

.. code-block:: text

   floorplan 1, committed seed 11, margin bar 5 %
   seed 9: result: FAIL (2 failures, 1260 crossings, worst clock core -2.8%)
   seed 10: result: FAIL (2 failures, 1260 crossings, worst clock pixel -6.9%)
   seed 11: result: PASS (0 failures, 1260 crossings, worst clock pixel +8.2%, margin bar 5%)
   seed 12: result: FAIL (3 failures, 1260 crossings, worst clock pixel -10.9%)
   seed 13: result: PASS (0 failures, 1260 crossings, worst clock core +2.4%)
   seed 14: result: PASS (0 failures, 1260 crossings, worst clock memory +5.9%)
   seed 15: result: FAIL (3 failures, 1260 crossings, worst clock memory -0.5%)
   seed 16: result: PASS (0 failures, 1260 crossings, worst clock core +3.9%)
   gate: PASS (committed seed 11, 3 of 7 other seeds pass: 13, 14, 16)
   flow/bitstream.sh build/pnr/seed11 build/daloa_top.bit
   -rw-r--r-- 1 root root 1632888 Dec 30 04:29 build/daloa_top.bit

All eight seeds routed, with no hold violation. The synthesized netlist has
the md5 of run 26 (b48b6b0d5682), and the configurations of all eight seeds
are identical to run 26's (seed 11 56f932bd6b4a), so the figures and paths
of ``runs/fullsize-r26.rst`` hold for this build: seed 11 at core 101.20 MHz
(+12.4 %), memory 168.83 (+12.6 %), pixel 116.89 (+8.2 %) and 106.17 on its
slowest link (+23.9 %). The compressed bitstream of seed 11 is 1,632,888
bytes. The placement of seed 11 is ``runs/fullsize-r26-placement.png``.

Not checked
===========

* The bitstream was not loaded into a device.
* Eleven of sixteen seeds miss a clock at its rate, so a change of nextpnr
  build or device database may move the committed seed's margin.
