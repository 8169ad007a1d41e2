=========================================
Release 1.2 build, fresh clone of aa451ef
=========================================

We cloned the repository into an empty folder at commit aa451ef, where the
release 1.2 candidate's RTL, constraints, flow and testbenches are frozen,
and ran ``make release`` there with no build products from any earlier
run. The target synthesizes, checks the floorplan, places and routes seeds
1 to 8 side by side with ``flow/pnr.sh``, checks the committed seed 3
against the 5 % bar (``MARGIN``) and the others at the rates, and packs
seed 3 with ``flow/bitstream.sh``. It ran beside the other sign-off runs
(load average about 20 on 15 cores) and took 1,877 s.

This build is also the candidate's ``make fullsize`` run: the target runs it
first, with the seed set (1 to 8), the time limit (75 minutes) and the
committed seed (3) as committed before the run.

Result
======

.. code-block:: text

   floorplan 1, committed seed 3, margin bar 5 %
   seed 1: result: FAIL (2 failures, 1260 crossings, worst clock memory -0.2%)
   seed 2: result: FAIL (3 failures, 1260 crossings, worst clock core -18.7%)
   seed 3: result: PASS (0 failures, 1260 crossings, worst clock core +6.3%, margin bar 5%)
   seed 4: result: FAIL (2 failures, 1260 crossings, worst clock pixel -12.5%)
   seed 5: result: PASS (0 failures, 1260 crossings, worst clock core +3.5%)
   seed 6: result: FAIL (2 failures, 1260 crossings, worst clock pixel -7.5%)
   seed 7: result: PASS (0 failures, 1260 crossings, worst clock memory +6.5%)
   seed 8: result: PASS (0 failures, 1260 crossings, worst clock core +1.5%)
   flow/bitstream.sh build/pnr/seed3 build/daloa_top.bit
   -rw-r--r-- 1 root root 1627812 Dec 27 19:18 build/daloa_top.bit

Seed 3, the committed seed, with the bar:

.. code-block:: text

   clock          required  achieved   margin  result
   core             90.000     95.71   +6.35%  PASS
   memory          150.000    171.61  +14.41%  PASS
   memory 90       150.000    263.02  +75.35%  PASS
   pixel           108.000    123.81  +14.64%  PASS
   QSPI SCK         25.000    171.82 +587.29%  PASS
   link 0 word      85.714     93.45   +9.02%  PASS
   link 1 word      85.714    109.79  +28.09%  PASS
   link 2 word      85.714     99.95  +16.61%  PASS
   link 3 word      85.714    103.05  +20.23%  PASS

All eight seeds routed, and no seed reported a hold violation. Seeds 3, 5,
7 and 8 meet every clock, and seeds 3 and 7 have 5 % to spare. The
synthesized netlist has the md5 of run 19's (0a969ae71d09), and the
configurations of all eight seeds are identical to run 19's (seed 3
8612f3aeac78, seed 7 0aa0ddfb280d), so the figures and path notes of
``runs/fullsize-r19.rst`` hold for this build. The compressed bitstream of
seed 3 is 1,627,812 bytes.

Not checked
===========

* The bitstream was not loaded into a device.
* Four of eight seeds miss a clock at its rate, and the core clock spans 73
  to 101 MHz over the seeds, so a change of nextpnr build or device
  database may move the committed seed's 6.3 % either way.
