==========================================
Release 1.2 build, fresh clone of f3b0a3a
==========================================

We cloned the repository into an empty folder at commit f3b0a3a, which
holds the release 1.2 RTL, constraints and testbenches of 14fe400 with seed
14 committed, and ran ``make release`` there with no build products from
any earlier run. The target synthesized, checked the floorplan, placed and
routed seeds 9 to 16 side by side, checked every seed, ran the release gate
and packed seed 14 with ``flow/bitstream.sh``. It ran beside the other
sign-off runs (load average about 25 on 15 cores) and took 54 minutes.

Result
======

.. code-block:: text

   floorplan 1, committed seed 14, margin bar 5 %
   seed 9: result: FAIL (2 failures, 1260 crossings, worst clock memory -4.2%)
   seed 10: result: PASS (0 failures, 1260 crossings, worst clock memory +3.4%)
   seed 11: result: FAIL (3 failures, 1260 crossings, worst clock memory -6.6%)
   seed 12: result: PASS (0 failures, 1260 crossings, worst clock core +3.0%)
   seed 13: result: FAIL (2 failures, 1260 crossings, worst clock memory -2.3%)
   seed 14: result: PASS (0 failures, 1260 crossings, worst clock pixel +7.4%, margin bar 5%)
   seed 15: result: FAIL (3 failures, 1260 crossings, worst clock core -2.5%)
   seed 16: result: PASS (0 failures, 1260 crossings, worst clock memory +3.9%)
   gate: PASS (committed seed 14, 3 of 7 other seeds pass: 10, 12, 16)
   flow/bitstream.sh build/pnr/seed14 build/daloa_top.bit
   -rw-r--r-- 1 root root 1630817 Dec 28 21:15 build/daloa_top.bit

All eight seeds routed, with no hold violation. The synthesized netlist has
the md5 of runs 22 and 23 (112850280bf0), and the configurations of all
eight seeds are identical to run 23's (seed 14 aea081de1fcc), so the
figures and paths of ``runs/fullsize-r23.rst`` hold for this build: seed
14 at core 98.36 MHz (+9.3 %), memory 162.97 (+8.7 %), pixel 116.01
(+7.4 %) and 97.08 on its slowest link (+13.3 %). The compressed
bitstream of seed 14 is 1,630,817 bytes.

Not checked
===========

* The bitstream was not loaded into a device.
* Four of eight seeds miss a clock at its rate and only seed 14 clears the
  5 % bar, so a change of nextpnr build or device database may move the
  committed seed's margin either way.
