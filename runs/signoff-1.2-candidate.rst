==============================================
Release 1.2 candidate sign-off runs (aa451ef)
==============================================

The release 1.2 candidate's RTL, constraints, flow and testbenches are
frozen at commit aa451ef, and the sign-off runs below ran on it, each from
a fresh clone with an empty build folder, side by side on this machine
(load average about 20 on 15 cores), so their times are those of a loaded
machine. The first round started on ec0c240, where ``make fourstate`` did
not compile: Icarus refused a conditional of two enum values in the sweep
evaluator. aa451ef adds a cast there, which synthesizes to run 19's netlist
byte for byte, and every run was started again on it. The release build
has its own record (``runs/release-1.2-candidate.rst``).

These runs were not finished when three RTL faults and a weak release gate
were found (``doc/design_review.rst``, Release 1.2 sign-off findings), so
aa451ef was not released. Release 1.2 is signed off on the mended RTL in
``runs/signoff-1.2.rst``. The two 60-frame full-rate runs (the default
nodes and the worst alignment of the pool derivation), about 4.5 hours
each, were not started, and the runs marked so below had not finished when
this record was written.

==========================  ================================================  ========
Run                         Result                                            Time
==========================  ================================================  ========
``make release``            seeds 3, 5, 7 and 8 of eight meet every clock,    31 min
                            seed 3 with 5 % to spare and packed; netlist
                            and all eight configurations identical to run
                            19 (``runs/release-1.2-candidate.rst``)
``.ci/run``, clean clone    passed, empty HOME, 6 of 6 planted faults         1429 s
                            caught, 7 of 7 top-level cases (b8a2d3f, which
                            differs from aa451ef only in records)
``make test-top-extra``     20 of 21 on aa451ef; ``housesync`` read the       86 min
                            lock one edge early, and passed
                            on 7a5131d (114 of 114)
``make netlist-smoke``      7 of 7 CI cases on the netlist                    90 min
``make fourstate``          417 passed, 0 failed                              70 min
``make coverage``           93.2 % of RTL lines (3,701 of 3,970), smoke,      23 min
                            errors and linkloss passed
``make test-video-full``    7 passed, 0 failed                                18 min
``make model``              8 of 8 Murphi runs passed                         12 min
``make fault-sweep``        9 of 9 planted sweep faults caught                48 min
``make fullrate``           12 frames each: withheld passes 109 of 109,       70 and
                            bit-level links 113 of 113                        68 min
60-frame ``make fullrate``  not started: the default nodes and the worst
                            alignment (``FULLRATE_ALIGN=worst``)
==========================  ================================================  ========

Top-level cases
===============

Twenty of the 21 extra cases passed on aa451ef, among them
``pixelreset_corereset`` (110 of 110), ``return_sweep`` at the lower edge
of the latency window, now line 120 (149 of 149), and the reset cases with
their check of the 27 memory-clock unit resets against the end of the reset
chain. ``housesync`` failed one of 114 checks:

.. code-block:: text

   [3655556000] house sync edge 6
   [3884051000] locked_before: register 000c reads 00007a0f
   FAIL: locked_before: register 000c & 00000300 reads 00000200, expected 00000300

The case reads ``STATUS`` half a period after edge 5, before house sync
goes missing for edges 7 to 9, and expects the genlock locked. House sync
was present but the genlock not yet locked: the second pixel register
stage starts the raster a clock further from house sync, and on the short
raster lock came an edge later than in release 1.1, as it did in the unit
test ``genlock_start_fast_pull``. The specification declares lock by the
tenth frame start after the first edge, so the case's read was the fault.
Commit 7a5131d moves the read to
half a period after edge 6, still before the gap, and changes nothing else;
on 7a5131d the case passed 114 of 114 (``STATUS`` read 0x7b0f at edge
6.5), run with the simulator built for aa451ef, since 7a5131d changes only
the model's case and documents.

Full-rate runs
==============

The withheld-pass and bit-level runs are twelve frames each. In
``withhold12`` links 0 and 2 withhold the last passes of their tiles in the
fifth frame of the run and links 1 and 3 in the ninth
(``FULLRATE_WITHHOLD="5:0:1 5:2:3 9:1:2 9:3:1"``), so those frames close at
the deadline. ``bit12`` drives the real receivers at bit level with a
different offset on every pair and stops link 2 for 2,000 us in place of
the sixth frame (``FULLRATE_LINKS=bit FULLRATE_LOSE=2:6:2000``), so that it
comes back on its held taps.

``withhold12`` passed 109 of 109 checks. All 12 frames were displayed with
the model's CRC and all 13 frame CRC reports matched. Frames 204 and 208
closed at the deadline with the passes that had come, and the 8 tiles
closed short were counted as the model counts them. A closed tile waited
up to 1,047 core clocks for its resolve path at those deadlines, no lane
waited for a lane slot, and no pass buffer held more than one packet.
Each link accepted 78.6 Msamples/s, the frame store took 471.948 MB/s each
way, and genlock locked at edge 7 and never lost lock.

``bit12`` passed 113 of 113 checks. Every pair centred on a run of 58 or
59 taps, and the taps at the end equal those of the first training. Link 2
stopped at 100,481.3 us for 2,000 us and was up on its held taps 8.0 us
after its clock returned. Frame 205, which it should have carried, was
discarded and never shown, and frames 200 to 204 and 206 to 211 were shown
with the model's CRC. No path waited more than one clock for the pool, and
no pass buffer held more than one packet.

Commands::

    git clone ... && git checkout aa451ef     # one clone per run
    make release
    make test-top-extra TOP_EXTRA_JOBS=6
    make fourstate
    make coverage
    make netlist-smoke
    make model; make test-video-full; make fault-sweep
    make fullrate FULLRATE_FRAMES=12 FULLRATE_NAME=withhold12 FULLRATE_WITHHOLD="5:0:1 5:2:3 9:1:2 9:3:1"
    make fullrate FULLRATE_FRAMES=12 FULLRATE_NAME=bit12 FULLRATE_LINKS=bit FULLRATE_LOSE=2:6:2000
    env -i PATH="$PATH" HOME=<empty folder> bash .ci/run
