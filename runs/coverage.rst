==========================================
Line coverage of the top-level testbench
==========================================

The top-level testbench was built with Verilator line coverage and run on
three of the seven cases (``smoke``, ``errors`` and ``linkloss``) side by
side, with the RTL of commit 83146cb. The three coverage files were merged
and reduced to a line count for ``rtl/*.sv``. The testbench, the HyperRAM
and QSPI models and the primitive models in ``sim/ecp5`` are left out of the
figure. The four-state run in Icarus has its own record, Four-state run
(Icarus).

Command::

    make coverage     # build, three cases, merge, summary (fails below 90 %)

Line coverage
=============

All three cases passed (68, 67 and 66 checks, 380 to 400 s each with
coverage). ``flow/coverage_summary.py`` reads the merged
``build/signoff/coverage/merged.dat``. A line is counted when a line or
branch coverage point lists it, and it is covered when any of those points
was hit at least once. This is the same rule as the listing of
``verilator_coverage --annotate-min 1``, and the 19 files that have
uncovered lines give the same counts in both. A line is partial when it
also carries a point that was never hit (for example an ``if`` whose else
was never taken). Five files have no coverage points and are not in the
count: the two packages, ``clock_gen``, ``link_rx`` and ``resolve_unit``.
The 87.0 % printed by ``verilator_coverage`` itself (3542 of 4027) counts
points rather than lines, and it includes the testbench and the models.

The total and the ten least-covered files:

=============================  =====  =======  =======  =======
File                           Lines  Covered  Partial  Percent
=============================  =====  =======  =======  =======
``rtl/link_event.sv``             12        9        1     75.0
``rtl/link_packet.sv``           145      112        5     77.2
``rtl/link_align.sv``            101       80        3     79.2
``rtl/hyperram_capture.sv``       61       54        2     88.5
``rtl/link_restart.sv``           93       84        4     90.3
``rtl/video_timing.sv``           75       68        2     90.7
``rtl/frame_manager.sv``         342      311       13     90.9
``rtl/registers.sv``             258      235        1     91.1
``rtl/link_pass_control.sv``      28       26        0     92.9
``rtl/video_genlock.sv``         162      155        7     95.7
Total (40 files)                3154     2988       59     94.7
=============================  =====  =======  =======  =======

Most of the missed lines are error paths that these three cases never
reach: framing errors and overflow in ``link_packet``, retraining after bad
words in ``link_align``, the read timeout in ``hyperram_capture``, a second
pending realign in ``link_restart``, and several ``default`` arms of case
statements. In ``link_event`` no event arrived in the gap after another
one, so its pending count never left zero. Note that 22 of the missed lines
in ``link_packet`` are the CRC functions (``crc_step``, ``data_masks``,
``state_masks``) that only compute localparams at elaboration, so they can
never be hit. Without them the file is at 112 of 123 lines.

The first version of the summary read only the block points and missed
every line inside an ``if`` body, because Verilator 5.046 records those as
branch points. It gave 91.7 % with 1426 lines. It now reads both kinds and
agrees with the annotated listing.

The summary was seen to fail on bad input. Each of these exits with 1 and a
``FAIL`` line: a missing file, a directory, an empty file, a file cut off in
the middle of a record, a file with only the header line (no ``rtl/`` lines),
and the merged file with ``--minimum 95``.

Repeats on later RTL
====================

``make coverage`` was run again on the RTL of commit 099d383 (95.1 %, 3,201
of 3,367 lines) and on that of commit bc5aa75, which adds the frame CRC,
the link's first-bit order detection and the genlock and pixel-reset fixes.
On bc5aa75 the three cases passed (85, 84 and 93 checks, 628 to 689 s each)
and the figure is 94.7 %:

=============================  =====  =======  =======  =======
File                           Lines  Covered  Partial  Percent
=============================  =====  =======  =======  =======
``rtl/link_event.sv``             12        9        1     75.0
``rtl/link_packet.sv``           145      112        5     77.2
``rtl/link_align.sv``            184      144        5     78.3
``rtl/hyperram_capture.sv``       61       54        2     88.5
``rtl/link_restart.sv``           93       84        4     90.3
``rtl/video_ownership.sv``        84       76        1     90.5
``rtl/video_timing.sv``           75       68        2     90.7
``rtl/link_pass_control.sv``      28       26        0     92.9
``rtl/frame_manager.sv``         404      376       10     93.1
``rtl/video_genlock.sv``         206      196        8     95.1
Total (43 files)                3481     3298       59     94.7
=============================  =====  =======  =======  =======

The link alignment grew by the first-bit order detection. Its uncovered
lines are one of the two bit-phase tables, the step direction it sees only
when ALIGNWD moves the window later, and retraining after bad words, which
the ``bitreverse`` cases and ``make test-link`` reach but these three cases
do not. In ``video_ownership`` the eight lines that release a waiting frame
after a pixel reset are uncovered, because only ``resetports`` drives that.

Not run
=======

* Coverage of the cases ``weights``, ``inphase``, ``alllinks`` and ``drift``,
  which would raise the figure somewhat. Toggle, expression and FSM coverage
  were not collected.
* No unit testbench contributes to the figure. It measures the top-level
  testbench alone.
