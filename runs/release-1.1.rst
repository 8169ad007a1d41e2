=========================================
Release 1.1 build, fresh clone of 53ac689
=========================================

We cloned the repository into an empty folder at commit 53ac689, where the
release 1.1 RTL, constraints, flow and testbenches were frozen, and ran
``make release`` there with no build products from any earlier run. The
target synthesizes, checks the floorplan, places and routes seeds 1 to 8
side by side with ``flow/pnr.sh``, stops a seed after 75 minutes and packs
the committed seed 2 with ``flow/bitstream.sh``. It ran beside the four
full-rate runs and the extra top-level cases and took 81 minutes, most of
it waiting for the three seeds that did not route.

This build is also the release's ``make fullsize`` run: the target runs it
first, with the seed set (1 to 8) and the committed seed (2) as committed
before the run.

Result
======

.. code-block:: text

   seed 1: result: FAIL      (stopped at the time limit, exit 124)
   seed 2: result: PASS (0 failures, 1260 crossings, worst clock memory +2.3%)
   seed 3: result: FAIL      (stopped at the time limit, exit 124)
   seed 4: result: FAIL      (stopped at the time limit, exit 124)
   seed 5: result: FAIL (2 failures, 1260 crossings, worst clock memory -17.5%)
   seed 6: result: FAIL (3 failures, 1260 crossings, worst clock core -10.9%)
   seed 7: result: PASS (0 failures, 1260 crossings, worst clock memory +1.0%)
   seed 8: result: FAIL (2 failures, 1260 crossings, worst clock pixel -1.1%)
   flow/bitstream.sh build/pnr/seed2 build/daloa_top.bit
   -rw-r--r-- 1 root root 1616450 Dec 27 03:57 build/daloa_top.bit

Seed 2, the committed seed:

.. code-block:: text

   clock          required  achieved  result
   core             90.000     94.00  PASS
   memory          150.000    153.47  PASS
   memory 90       150.000    215.98  PASS
   pixel           108.000    113.66  PASS
   QSPI SCK         25.000    183.99  PASS
   link 0 word      85.714     97.08  PASS
   link 1 word      85.714    105.59  PASS
   link 2 word      85.714     92.37  PASS
   link 3 word      85.714    108.61  PASS

No seed reported a hold violation. Seed 7 reaches core 93.41, memory
151.47 and pixel 110.27 MHz. The synthesized netlist has the md5 of run 17's
(dbf89a0c3227), and the configurations of seeds 2 and 7 are identical to
run 17's (seed 2 78ce154b0b27, seed 7 46ee26837eb7), so the figures and
path notes of ``runs/fullsize-r17.rst`` hold for this build. Seeds 1, 3
and 4 were still at 2,603, 2,382 and 2,045 overused wires, and rising, when
the time limit stopped them. The compressed bitstream of seed 2 is
1,616,450 bytes.

Not checked
===========

* The bitstream was not loaded into a device.
* The memory clock passes by 2.3 % on seed 2 and 1.0 % on seed 7, and only
  two of eight seeds meet every clock, so a change of nextpnr build or
  device database may well lose timing.
