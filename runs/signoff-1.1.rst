==========================
Release 1.1 sign-off runs
==========================

The release 1.1 RTL, constraints, flow and testbenches were frozen at
commit 53ac689, and the sign-off runs below ran on it, each from a fresh
clone with an empty build folder. Two testbench faults found by these runs
were fixed after the freeze, in three commits, and the runs they affect were repeated on the
commits with the fixes, as the table says; no fix touches the RTL, the
constraints or the synthesis and place-and-route flow. CI ran on commit
039dee7, which differs from 53ac689 only in documents and in the netlist
simulation's pad mapping, and again on 25af5a8, the commit with both
testbench fixes. The release build has its own record
(``runs/release-1.1.rst``), and so do the full-rate runs (section Release
1.1 of ``runs/fullrate.rst``).

==========================  ================================================  ========
Run                         Result                                            Time
==========================  ================================================  ========
``make release``            seeds 2 and 7 of eight meet every clock, seed 2   81 min
                            packed (also the release's ``make fullsize``)
``.ci/run``, clean clone    passed, empty HOME, 6 of 6 planted faults         1246 s,
                            caught (039dee7, and 25af5a8)                     1305 s
``make test-top-extra``     17 of 20 on 53ac689; the three that failed pass   173 min
                            with the probe timing fixed (1839152, 25af5a8)
``make netlist-smoke``      7 of 7 CI cases on the netlist (29e4733)          92 min
``make fourstate``          45 passed, 0 failed                               1 min
``make coverage``           93.5 % of RTL lines, three cases passed           18 min
``make test-video-full``    7 passed, 0 failed                                17 min
``make model``              7 of 7 Murphi runs passed                         8 min
``make fault-sweep``        8 of 8 planted sweep faults caught                23 min
``make fullrate``           60 frames, four runs passed: default and          4.5 to
                            in-phase 201 of 201 each, withheld passes 205     4.7 h
                            of 205, bit-level links 209 of 209
==========================  ================================================  ========

All of them ran side by side with the four full-rate runs, so their times
are those of a loaded machine. The withheld-pass and bit-level full-rate
runs were stopped at 999 and 1020 ms the first time, and were run again
from the start in the same clone and build folders, with the simulators
built there from 53ac689, beside ``make fault-sweep`` only.

CI
==

``.ci/run`` ran in a fresh clone with HOME pointing at an empty folder.
Lint, the documents, every unit test with ``make test-sweep`` (2,721 of
2,721 checks), the model tests, the seven top-level cases, synthesis and
packing passed, and the planted faults were all caught:

.. code-block:: text

   mutant 1 negate_if rtl/link_packet.sv: caught
   mutant 2 plus_to_minus rtl/lane.sv: caught
   mutant 3 eq_to_ne rtl/link_packet.sv: caught
   mutant 4 freq_halve constraints/daloa.lpf: caught
   mutant 5 plus_to_minus rtl/tile_writer.sv: caught
   mutant 6 negate_if rtl/link_sweep.sv: caught
   CI exit 0 after 1246 s

The top-level cases passed with 95, 94, 95, 87, 103, 111 and 95 checks.
On 25af5a8 every step passed again with the same counts, in 1,305 s. With
the full-rate runs beside it, CI took 21 to 22 minutes, against 15.5 on an
idle machine (commit 2673e7a).

Extra top-level cases
=====================

On 53ac689, three jobs:

.. code-block:: text

   case return_sweep: pass (exit 0, 148 passed, 0 failed, 4089 s)
   case linkbits: pass (exit 0, 188 passed, 0 failed, 2336 s)
   case loss_replay: pass (exit 0, 108 passed, 0 failed, 1129 s)
   case loss_blanking: pass (exit 0, 109 passed, 0 failed, 1119 s)
   case latency_late: pass (exit 0, 95 passed, 0 failed, 1191 s)
   case latency_early: pass (exit 0, 101 passed, 0 failed, 998 s)
   case genlock_fast: pass (exit 0, 102 passed, 0 failed, 1329 s)
   case genlock_slow: pass (exit 0, 107 passed, 0 failed, 1541 s)
   case housesync: pass (exit 0, 113 passed, 0 failed, 1935 s)
   case freerun: pass (exit 0, 100 passed, 0 failed, 1084 s)
   case bitorder: pass (exit 0, 92 passed, 0 failed, 1402 s)
   case bitreverse: pass (exit 0, 92 passed, 0 failed, 1523 s)
   case bitreverse_later: pass (exit 0, 92 passed, 0 failed, 1325 s)
   case return_held: pass (exit 0, 147 passed, 0 failed, 1424 s)
   case resetcore: FAIL (exit 1, 114 passed, 1 failed, 1056 s)
   case resetvideo: pass (exit 0, 102 passed, 0 failed, 1055 s)
   case resetports: FAIL (exit 1, 104 passed, 1 failed, 1205 s)
   case hostregs: FAIL (exit 1, 203 passed, 1 failed, 1122 s)
   case pattern: pass (exit 0, 219 passed, 0 failed, 1457 s)
   case pixelreset_handover: pass (exit 0, 97 passed, 0 failed, 1207 s)
   17 passed, 3 failed

The three failures are one testbench fault. ``resetcore`` and
``resetports`` failed "the probe read did not reach the core in the first
clock after the reset", and ``hostregs`` failed "the read after the board
reset reached the core in clock 7 after the release". Both probes time one
SCK edge against the release of a reset, and both timed the last address
edge, where release 1.0 raised the read request. With the QSPI input
registers in the I/O cells, release 1.1 raises it one edge later, after the
nibble has passed the pin's register (interface specification, section
Host port), so the request reached the core one SCK period late. Every
other check of the three cases passed. Commit 1839152 sends the whole
address first and times the first dummy edge. On that commit
``resetcore`` and ``resetports`` passed, and ``hostregs`` reached the core
in the third clock but read its data a nibble late, because the board-reset
read now had one dummy cycle too few. Commit 25af5a8 gives it the eight
dummy cycles of every read, and ``hostregs`` passed there. Only
``hostregs`` runs the board-reset read, so the first two results stand for
the final testbench:

.. code-block:: text

   1839152  case resetcore: pass (exit 0, 115 passed, 0 failed, 1135 s)
   1839152  case resetports: pass (exit 0, 105 passed, 0 failed, 1076 s)
   1839152  case hostregs: FAIL (exit 1, 202 passed, 2 failed, 1140 s)
            FAIL: QSPI IO driven with chip select high
            FAIL: read right after the board reset of 0000 reads 044414c4,
                  expected 44414c4f under mask ffffffff
   25af5a8  case hostregs: pass (exit 0, 204 passed, 0 failed, 1134 s)

The new release 1.1 cases passed on the frozen commit: ``linkbits`` with a
different offset on every pair of every link and each lane's tap and width
read over QSPI, ``return_held`` and ``return_sweep`` (the latter at the
lower edge of the latency window, output back within three frames),
``pattern`` and ``pixelreset_handover``.

Netlist
=======

The first build on 53ac689 failed in Verilator on the QSPI pads, which
synthesize to ``TRELLIS_IO`` cells now that their registers are in the I/O
cells. Commit 29e4733 maps those cells to tristate buffers before the
netlist is written, and the seven CI cases then passed on the netlist of
the frozen RTL, synthesized for their 128-word sweep window
(``runs/netlist-smoke.rst``, section Release 1.1).

Four-state run, coverage and protocol models
============================================

The Icarus four-state run passed its 45 checks, with the scope of
``runs/fourstate.rst``. Line coverage over the smoke, errors and linkloss
cases is 93.5 % (3,671 of 3,926 RTL lines, 70 partly covered), against a
minimum of 90 %. The least covered files are the link's error and sweep
paths, which the unit testbenches cover:

=============================  =====  =======  =======  =======
File                           Lines  Covered  Partial  Percent
=============================  =====  =======  =======  =======
``rtl/link_sweep.sv``            164      114        4     69.5
``rtl/link_event.sv``             12        9        1     75.0
``rtl/link_packet.sv``           145      112        5     77.2
``rtl/link_align.sv``            191      151        7     79.1
``rtl/link_sweep_lane.sv``        59       51        0     86.4
``rtl/hyperram_capture.sv``       61       54        2     88.5
Total                           3926     3671       70     93.5
=============================  =====  =======  =======  =======

``make model`` passed all seven Murphi runs, the release 1.0 variant of the
link model included, which must fail its invariant:

.. code-block:: text

   link_protocol_frames: 250325 states, 2682711 rules fired in 45s.
   link_protocol_reset: 95354 states, 1092135 rules fired in 16s.
   link_protocol_loss: 593410 states, 6413676 rules fired in 97s.
   link_protocol_pixel: 178231 states, 2070559 rules fired in 32s.
   link_protocol_resets: 519584 states, 6134540 rules fired in 103s.
   link_protocol_release10: 4578 states, 27244 rules fired in 0s.
   lane_slots: 406276 states, 13098756 rules fired in 126s.
   7 passed, 0 failed

Planted sweep faults
====================

``make fault-sweep`` ran on 53ac689 after the other sign-off runs, in a
clone of its own beside the withheld-pass and bit-level full-rate runs.
Each of the eight faults failed at least one sweep scenario:

.. code-block:: text

   caught  sweep without its own LOADN (rtl/link_sweep.sv): sweep_from_tap_0 fails, also ...
   caught  first passing run taken (rtl/link_sweep_lane.sv): lane_centred fails
   caught  centre rounded up (rtl/link_sweep.sv): lane_centred fails
   caught  held taps given three windows (rtl/link_sweep.sv): held_timeout fails
   caught  no sweep after a loss of alignment (rtl/link_sweep.sv): sweep_on_realign fails
   caught  mode passed on live (rtl/link_restart.sv): auto_sequence_sweeps fails, also tap_in_use
   caught  failed sweep never restarted (rtl/link_restart.sv): stuck_eye_fail_repeats fails, also timeout
   caught  DELAYF model ignores its tap size setting (sim/ecp5/DELAYF.v): lane_centred fails
   8 passed, 0 failed

Video unit at the full raster
=============================

``make test-video-full`` passed all seven tests with the one-clock longer
pixel pipeline. The six cold starts at +140 and -140 ppm locked 5 to 8
frames after the first house-sync edge, with the first pixel of line 0
within -0.49 to +0.33 clocks of its place after lock.
