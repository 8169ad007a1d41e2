=============
Full-rate run
=============

The whole design was simulated in Verilator at the full raster (1688 x 1066
clocks, 1280 x 1024 active, 108 MHz, 16.661 ms per frame) with the full grid
of 40 x 32 tiles. Each of the four nodes sends its 320 tiles of every frame,
four passes each, back to back: 1280 packets of 1027 words and an
end-of-frame word, 15.34 ms of its 16.66 ms period, which is 78.68 Msamples/s
per link. Every displayed frame is checked against the model by a CRC-32 of
its pixels, and the counters are read back at the end. The RTL is that of the
commits named below; no RTL was changed.

Commands::

    make fullrate FULLRATE_FRAMES=24
    make fullrate FULLRATE_FRAMES=20 FULLRATE_PPM=-140 FULLRATE_LEAD_US="0 100 200 300" FULLRATE_NAME=skewed20
    make fullrate FULLRATE_FRAMES=3 FULLRATE_LEAD_US="1100 1100 1100 1100" FULLRATE_DEADLINE=1058 FULLRATE_NAME=late3
    make fullrate FULLRATE_FRAMES=16 FULLRATE_PPM=-140 FULLRATE_BIT_PS="1667 1666 1668 1667" FULLRATE_NAME=clocks16
    make fullrate FULLRATE_PPM=140 FULLRATE_LEAD_US="0 0 0 0" FULLRATE_BIT_PS="1667 1667 1667 1667"
    make fullrate FULLRATE_FRAMES=12 FULLRATE_PPM=-140 FULLRATE_LEAD_US="0 100 200 300" FULLRATE_NAME=skewed12

Testbench
=========

The bit-level node model and the ``sim/ecp5`` models of IDDR71B, DELAYF,
ECLKSYNCB and CLKDIVF cost fourteen simulator events per link bit, which is
far too slow for a second of simulated time. ``tb/fullrate/link_rx_words.sv``
therefore takes the place of ``rtl/link_rx.sv`` in this build. It contains
the node, which makes its words on the fly, and a word-level gearbox: every
lane keeps the last 28 bits it carried, delayed by its own skew in whole bits,
and each ALIGNWD rising edge moves its 7-bit window two bits earlier, as the
IDDR71B model does. ``link_logic`` is the unchanged RTL, so lane alignment,
deskew, packet checks, the pass buffer and the descriptor crossing all run.
What this run does not exercise is the link I/O itself: sub-bit skew, the
DELAYF setting, and the ECLKSYNCB and CLKDIVF restart. The bit-level path is
covered by ``make test-link`` and the seven cases of ``make test-top``.

The node sends the packet order of the model's builder (three tiles at a
time, round robin over the passes) with samples from a hash that
``daloa_model.fullrate`` computes the same way. Colors depend on the frame,
the pass, the pixel and one of eight tile classes, and depth on every field,
so the model resolves 8 x 1024 pixels per frame and takes the depth minimum
in integer numpy. The model reference explains why this is exact and which
test shows it. The control part of the model (claims, frames, display,
counters) runs on the same case under 13 latency draws, as for the other
cases, and the generator refuses a case in which any tile misses a pass.

To keep the simulation within hours, three things differ from ``tb_top``:

* the four nodes share one link clock (1667 ps per bit, except in
  ``clocks16``) and start in phase, with lane skews of up to 3 bits on nodes
  1 to 3,
* the six HyperRAM devices share one output delay (tCKD 3.3 ns, tCKDI
  2.9 ns), so their edges and the calibrated input delays coincide,
* the HyperRAM model drives a whole byte and RWDS from one process when its
  DQ skew is zero, with the same timing as before (``make test-hyperram``
  passed, 18 of 18).

The testbench counts, between the house-sync edge that starts the traffic
and the edge after the last frame, the passes accepted by every scheduler
(times 1024 samples), the data words taken by the three HyperRAM
controllers (4 bytes each) and the memory clocks with a chip select low on
each port. Reads are counted from the start of the first displayed frame to
the end of the run. It fails a run when a link accepts less than 78.643
Msamples/s or the frame store moves less than 471.859 MB/s either way (the
specification's 78.64 and 472 at exactly 60 frames per second), when a pass
buffer ever holds three packets waiting for the lane, when a frame is shown
twice before the last frame of the traffic, when the frames shown differ from
the model's, and when any counter differs. Since commit 45ebbd2 it also
checks every frame CRC report of the video unit against the CRC of the same
frame at its pins and in the model, and fails a run of twelve or more edges
in which ``genlock_locked`` is not high by edge 12 or drops after it.

Checks seen to fail
-------------------

``python3 -m daloa_model.fullrate --short`` writes a 4-frame case on the
short raster and a 4 x 2 grid, which the same testbench runs in 20 seconds.
There the six rate checks fail, as they must at 18 Msamples/s. With one
expected CRC changed, the frame was reported as matching no complete frame
and the shown list as differing. With the last frame cut from the expected
list, the final repeat was reported as a repeated frame; this showed that
the display closing at the last VS had been read one pixel clock too late,
which was fixed in commit 3c4edea, after ``frames24``, ``skewed20`` and
``late3`` had been started. Their verdicts are unaffected, because that
display is the repeat of the last frame after the traffic. With one
expected CRC changed in a short case, the frame CRC report check failed. The
lock check failed on a 12-frame short case with the bound set to edge 5
(``+lock_edge_bound=5``: ``genlock locked at edge 7, due by edge 5``). The
pixel-count check, the pass-buffer check and the HyperRAM error count were
not seen to fail.

Results
=======

Four runs finished and passed. The first 60-frame attempt ended at 792 ms
of simulated time, after 45 displayed frames that all matched the model, and
the 60-frame run was then made again to its end on later RTL (see below). ``clocks16`` gives the nodes the bit periods
of ``tb_top`` (1667, 1666, 1668 and 1667 ps), so they start in phase and
drift up to 18 us apart over a frame.

=========  ======  =======  =============  ============  =======  ========  =======
Run        Frames  House    Node leads     ``DEADLINE``  Commit   Checks    Wall
                   sync     (us)                                            time
=========  ======  =======  =============  ============  =======  ========  =======
frames24   24      +140     0 0 0 0        1010          c3e7846  93 of 93  93 min
skewed20   20      -140     0 100 200 300  1010          9fe5d34  89 of 89  78 min
late3      3       +140     1100 (all)     1058          c3e7846  72 of 72  17 min
clocks16   16      -140     0 0 0 0        1010          7e9a204  85 of 85  67 min
=========  ======  =======  =============  ============  =======  ========  =======

House sync is given in ppm against the raster's 60.017 frames per second.
In every run each frame from 200 on was displayed exactly once and in order,
with the CRC of the model, until the traffic ended and the last frame
repeated. Every counter matched the model: all passes accepted, and no CRC
error, framing error, overflow, realign, loss, skipped, discarded or late
frame. The HyperRAM models reported no protocol error.

Per link, over the traffic window (one house-sync period per frame of the run):

==========  =============  ==========  =================  =========================
Run, link   Msamples/s     Passes      Packets waiting,   Resolve clocks waiting
            accepted                   at most            for the pool
==========  =============  ==========  =================  =========================
frames24 0  78.680         30,720      1                  7,680
frames24 1  78.680         30,720      1                  7,680
frames24 2  78.680         30,720      1                  1,383,571
frames24 3  78.680         30,720      1                  2,909,665
skewed20    78.658 (each)  25,600      1                  6,400 (each)
late3 0, 1  78.680         3,840       1                  960
late3 2, 3  78.680         3,840       1                  172,946 and 357,562
clocks16    78.658 (each)  20,480      1                  5,120 5,120 347,757 634,198
==========  =============  ==========  =================  =========================

Per HyperRAM port and for the frame store:

==========  ===========  ================  ==============  ==============
Run         Written per  Chip select low   Frame store     Frame store
            port (MB/s)  per port          written (MB/s)  read (MB/s)
==========  ===========  ================  ==============  ==============
frames24    157.4        61.5 %            472.1           472.1
skewed20    157.3        61.3 %            471.95          471.95
late3       157.4        53.5 %            472.1           472.1
clocks16    157.3        60.9 %            471.95          471.95
==========  ===========  ================  ==============  ==============

The three ports carry equal thirds. The chip-select share counts the first
period, which has writes but no display yet; from edge 20 to edge 26 of
``frames24`` it was 62.7 %, against the 74 % the specification derives as
an upper bound. The targets were 78.64 Msamples/s per link and 471.86 MB/s
each way, the specification's figures at exactly 60 frames per second,
and every run is above them because house sync runs at about 60 frames per
second or faster.

No lane stalled. A pass buffer never held more than one packet waiting for
its lane, where three would make the next packet overflow. The resolve
paths did wait for pool buffers when the nodes were in phase: lanes 2 and 3,
which share the second resolve unit, waited 1.4 and 2.9 million core clocks
over 24 frames (about 0.6 and 1.3 ms per frame), lanes 0 and 1 only one
clock per tile. With the nodes 100 us apart every lane waited one clock per
tile. The waits never reached the pass buffers. They come from the pool's
fixed priority (``tile_writer`` grants the lowest requesting path first), so
when all tiles finish together path 3 waits for every other path. A
round-robin grant would share the wait; it was not needed at this load.

In ``late3`` the nodes' last packets end 90 us before line 1058, the latest
``DEADLINE`` the specification allows, and the twelve tiles that finish
together were resolved, written and handed over in time for the switch
point of line 1065 in every frame.

The genlock never reported lock in ``frames24`` (+140 ppm, 27 edges),
``skewed20`` (-140 ppm, 23 edges) and the first 60-frame attempt (48
edges), while every displayed frame had all its lines and pixels and came in
its own period. These runs were built from commits 9fe5d34, c3e7846 and
7e9a204, which lack two later genlock fixes (the phase wrapped by the
measured house-sync period rather than the frame length, and lock kept
through one disturbed frame). An earlier version of this record explained
the miss by a frequency term starting from zero after the crash lock. That
was reasoned, not observed, and it was wrong: a per-frame trace
(``+genlock_trace``) of the old RTL under the same conditions showed the
phase stuck about 250 clocks off, because it was wrapped by the frame
length, with the step used up and only about 4 clocks per frame left to pull
it in. On the RTL of commit 099d383, which has both fixes, a 4-frame run
locked at edge 7. The trace also showed that some start phases still took
60 to 420 frames to lock, because a crash lock came only above one line;
that was fixed in the RTL of commit bc5aa75 (finding T5 of the design
review), and the runs below check lock by edge 12.

The first 60-frame attempt
--------------------------

``make fullrate`` (60 frames, nodes in phase, +140 ppm, commit 9fe5d34) was
started at 01:46 UTC in a second build folder (``BUILD=build/b2``).
At 04:32 UTC, after 790 ms of simulated time, it had passed house-sync
edge 48 and displayed frames 200 to 244 once each and in order, every one
with the model's CRC. At that edge all 58,880 passes of each link had been
accepted, 46 frames were complete, and there had been no CRC or framing
error, no overflow and no late frame. The running figures since edge 2 were
78.680 Msamples/s per link, 472.1 MB/s written and 62.1 % chip-select time
per port, with at most one packet waiting in any pass buffer, and
``genlock_locked`` was still low. At 12.2 CPU seconds per simulated
millisecond it would have ended near 05:25 UTC. It stopped at 04:33 UTC,
792 ms into the run, when the process that was to stop it at the time limit
was ended by hand to let it run on, and took the simulation with it. Its
last 15 frames, the end-of-run counter read-back and the checks at the end
therefore never ran. The 45
displayed frames (200 to 244) were compared afterwards with the model's
list: every CRC matches.

Runs on the later RTL
---------------------

Two more runs were made after the genlock fixes, each from a worktree of
its own commit. ``frames60`` is the 60-frame target on the RTL of commit
099d383. ``skewed12`` runs on commit 45ebbd2, whose RTL is that of
bc5aa75 (the frame CRC, the link's first-bit order detection, the genlock's
crash lock beyond its four-frame reach and the pixel reset's count of a
skipped frame), with the nodes 100 us apart and house sync at -140 ppm.

=========  ======  =======  =============  =======  ==========  ========
Run        Frames  House    Node leads     Commit   Checks      Wall
                   sync     (us)                                time
=========  ======  =======  =============  =======  ==========  ========
frames60   60      +140     0 0 0 0        099d383  129 of 129  296 min
skewed12   12      -140     0 100 200 300  45ebbd2  97 of 97    67 min
=========  ======  =======  =============  =======  ==========  ========

In ``skewed12`` frames 200 to 211 were each displayed once and in order with
the model's CRC, and the last repeated after the traffic. All 13 frame CRC
reports matched the pins and the model, every counter matched, and the lock
came at edge 7 and held. Each link accepted 78.658 Msamples/s (15,360
passes), each HyperRAM port wrote 157.3 MB/s with its chip select low
60.3 to 60.4 % of memory clocks, and the frame store moved 471.948 MB/s
each way. No pass buffer held more than one packet waiting, and every
resolve path waited one clock per tile for the pool.

``frames60`` ran to its end (1.05 s of simulated time, 17,756 CPU seconds
on one core) and passed every check. Frames 200 to 255 and 0 to 3 were each
displayed exactly once and in order with the model's CRC, and frame 3
repeated after the traffic. Every counter matched the model: all 76,800
passes of each link accepted, and no CRC error, framing error, overflow,
realign, loss, skipped, discarded or late frame. ``genlock_locked`` came at
edge 7 and stayed high to edge 63. Its testbench is that of commit 099d383,
which has neither the frame CRC report check nor the lock check, so the
lock was read from the edge lines of the log. Over edges 2 to 62 (0.9995 s):

===========================  ============================================
Figure                       ``frames60``
===========================  ============================================
Samples accepted, each link  78.680 Msamples/s (target 78.643)
Packets waiting, at most     1 on every link
Resolve clocks waiting for   19,200 (lanes 0 and 1), 3,458,929 (lane 2),
the pool                     7,199,207 (lane 3)
Written per HyperRAM port    157.4 MB/s, chip select low 62.2 %
Frame store written, read    472.081 MB/s each (target 471.859)
===========================  ============================================

Lanes 2 and 3 waited 0.64 and 1.33 ms per frame for pool buffers, as in
``frames24``, and the waits never reached the pass buffers.

Release 1.0
===========

The sign-off run is ``make fullrate`` with its defaults, on commit 09479f6
from a worktree of its own with an empty build folder. Its case folder is
``frames60``; it is called ``release60`` here to keep it apart from the
earlier ``frames60``. The four nodes run on their own clocks (1667, 1666,
1668 and 1667 ps per bit) and start 0, 100, 200 and 300 us after each
house-sync edge, with lane skews of up to 3 bits, and house sync runs
140 ppm slow against the pixel clock, so the raster drifts against it by
about 2.3 us per frame until the genlock takes it up. The RTL has the
round-robin pool grant and the four-clock pool read.

==========  ======  =======  =============  ========  ==========  ========
Run         Frames  House    Node leads     Commit    Checks      Wall
                    sync     (us)                                 time
==========  ======  =======  =============  ========  ==========  ========
release60   60      -140     0 100 200 300  09479f6   193 of 193  201 min
==========  ======  =======  =============  ========  ==========  ========

Frames 200 to 255 and 0 to 3 were each displayed once and in order with the
model's CRC, two blank frames came before the first and frame 3 repeated
after the traffic. All 61 frame CRC reports matched the pins and the model.
Every counter matched: all 76,800 passes of each link accepted, and no CRC
error, framing error, overflow, realign, loss, skipped, discarded or late
frame. The genlock locked at edge 7 and was never lost. Over edges 2 to 62
(0.9998 s):

==============================  ==========================================
Figure                          ``release60``
==============================  ==========================================
Samples accepted, each link     78.658 Msamples/s (target 78.643)
Packets waiting, at most        1 on every link
Resolve clocks waiting for the  19,200 on each of the four paths, one clock
pool                            per tile
Written per HyperRAM port       157.3 MB/s, chip select low 62.2 %
Frame store written, read       471.948 MB/s each (target 471.859)
==============================  ==========================================

.. code-block:: text

   link 0: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for the pool
   link 3: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for the pool
   frame store: 471.948 MB/s written, 471.948 MB/s read over 1.016475 s of display
   frame CRC reports checked: 61
   genlock locked at edge 7, lost 0 times
   193 passed, 0 failed

With the nodes 100 us apart the four paths never asked for a pool buffer in
the same clock, so each waited only the one clock from request to grant.
The pool's bound under contention, with all four paths asking on every
clock, is shown by the writer's unit test. No full-rate run with the nodes
in phase was made on the release RTL, so the in-phase waits of 0.64 and
1.33 ms per frame on lanes 2 and 3 (``frames24``, ``frames60`` above) were
not measured again with the round-robin grant.

The run took 12,018 CPU seconds for 1.05 s of simulated time, 11.4 CPU
seconds per simulated millisecond, with the simulator built with
profile-guided optimization (next section).

Simulation speed
================

The first word-level build spent 18.6 CPU seconds per simulated
millisecond once the display was running. A profile showed about a third of
the time in Verilator's trigger evaluation and a quarter in its coroutine
scheduling, with the design's own logic a few percent. The events we could
cut came from the six HyperRAM devices, each driving DQ from nine processes
per byte at its own output delay, and from the DELAYF input models behind
them. With one output delay for all devices, one process per byte and one
node clock, it fell to 13.2, and the finished runs averaged 11.4
(``frames24``), 11.5 (``skewed20``) and, with four node clocks, 12.8
(``clocks16``). Verilator's ``--threads 4`` was seven times slower than one
thread on this design, so the runs are single-threaded (``-O3``,
``--x-assign fast``, no tracing).

One displayed frame is therefore about 200 CPU seconds, and 60 frames with
the start-up (1.05 s simulated) about 3.5 CPU hours. The machine carried a
load of 16 to 28 on 15 cores during most of these runs, so a run got 0.65 to
0.9 of a core and a frame took 3 to 5 minutes of wall time. That is why the
first runs are 24, 20 and 16 frames, and why the first 60-frame attempt,
started with three and a half hours left, could not finish in the time set
aside. ``frames60`` had a core to itself most of the time and still took
16.9 CPU seconds per simulated millisecond (296 minutes in all), and
``skewed12`` 16.1, against 11.4 to 12.8 for the earlier builds.

We then measured the testbench and RTL of commit 62f7467 on a 3-frame case
with the sign-off setting (house sync 140 ppm slow, node leads of 0, 100,
200 and 300 us, bit periods of 1667, 1666, 1668 and 1667 ps), which is now
the default of ``make fullrate``. The rate rises by half when the display
starts (about 34 ms into the case), because every displayed line is read
from the HyperRAM. On each read edge the device models fork a process for
the byte, and each DELAYF model forks one for every DQ bit that changes. A
count on one DELAYF puts this at several million forks per simulated
millisecond in all. Every time slot and delta cycle also costs a full pass
over the 280 triggers and the NBA shadow copies of the clocked logic,
whatever the design does in it. The testbench's check of every pixel (two
CRCs) was 0.16 % of a profile taken during the display, and
the frame CRC reports are read inside the design, not over QSPI, so the
checks do not explain the slower ``frames60`` and ``skewed12``. Why those
runs were slower than ``frames24`` was not found. The load on the machine
differed between them.

Three changes cut the cost without touching the RTL or any check:

* PLL B's CLKOP runs at 270 MHz only to close the loop, which the model
  closes inside, and most of its 540 million edges a second were time
  slots of their own. The testbench now holds it still through the EHXPLLL
  model's ``still_outputs`` (none by default).
* Each node's word clock falls on the next ``clk_core`` edge instead of half
  a word after it rose, so a node adds one time slot per word, not two. The
  link logic uses only the rising edge, and the rising edges keep their
  grid from time zero.
* The C++ is compiled at ``-O2`` instead of Verilator's default ``-Os``, with
  a gcc profile. ``make fullrate`` builds an instrumented simulator, runs it
  for 5 ms on a 1-frame case with house sync every 2 ms (so that the nodes
  send within the 5 ms), and builds again with ``-fprofile-use``. The three
  steps take about four minutes.

The old and new simulators ran side by side on the same case, with the
machine at a load of 9 to 14 on 15 cores, in CPU seconds per simulated
millisecond:

=======================================  ==========  ==========
Simulated time of the 3-frame case       62f7467     572dd59
=======================================  ==========  ==========
26 to 34 ms, traffic before the display  14.8        7.6
35 to 39 ms, traffic and display         21.9        13.0
=======================================  ==========  ==========

A 60-frame run is almost all display, so it should take about 40 % less CPU
time than before, some 13 CPU seconds per simulated millisecond at that
load. The forks of the HyperRAM read path are the next cost to go after.

On this build the same 3-frame case (``signoff3``) ran to its end in
912 CPU seconds (100 ms simulated) and passed 78 of 78 checks: frames 200
to 202 shown in order with the model's CRC, four frame CRC reports
matched, 78.658 Msamples/s on every link, 471.948 MB/s each way, and 960
resolve clocks waiting for the pool on each path. It ends at edge 6, so the
lock bound was not checked. A 1-frame case of the same setting with the
frame's expected CRC changed by one bit failed 6 of 72 checks, first with
``displayed frame 2 has CRC 25364a7c, which no complete frame of the model
has``.

Release 1.1 options, short runs
===============================

The testbench gained three options for the release 1.1 runs, each proved on
3-frame cases (100 ms simulated, frames 200 to 202) on the release 1.0 RTL
and on the release 1.1 RTL as it stood at commits 9f1e2cb to 36ffdbd with
the register and model changes of the working tree. None of the 60-frame
runs has been made yet.

* **Pool monitor.** For each resolve path, every wait for a pool buffer is
  measured in clocks, with the grants to other paths and the clocks with a
  buffer free during it, and the run fails if a wait sees more than three
  grants to others or more than four clocks with a buffer free (the bound of
  the interface specification). It also reports the longest wait per tile,
  the largest total in a frame period, lane stalls and the largest pass
  buffer fill, checked against three packets.
* **Withheld passes** (``FULLRATE_WITHHOLD=FRAME:LINK:KEPT ...``). The node
  of that link sends only the first KEPT passes of its tiles in that frame,
  so they resolve at the deadline; the model predicts the frames and the
  ``closed_short`` counts.
* **Bit-level links** (``FULLRATE_LINKS=bit``). The real ``link_rx`` with its
  sweep, fed by bit-level nodes with different offsets on every pair of
  every link, and a lost link (``FULLRATE_LOSE=LINK:FRAME:US``). With the
  ``sim/ecp5`` models this ran at 187 CPU seconds per simulated millisecond,
  about 50 hours for 60 frames. Models of the same primitives for this
  testbench only (``tb/fullrate/ecp5``), which compute each sample from the
  pair's offset and tap instead of scheduling every edge, and one time slot
  per bit in the node brought it to 11.5 s/ms (7.9 with equal bit periods).
  Both sets of models gave identical logs on the short raster, every
  ``LINK_TAP`` included, and over the first 4 ms of a full-raster case.

========================  ==============  ==============  ==========
3-frame run               Release 1.0     Release 1.1     s/ms
========================  ==============  ==============  ==========
Defaults                  82 of 82        -               9.3
Nodes in phase            82 of 82        86 of 86        9.3
Withheld passes           86 of 86        90 of 90        9.3 to 10.2
Bit level, lost link,     91 of 91        96 of 96        11.5
withheld passes
========================  ==============  ==============  ==========

With the nodes in phase, on both RTLs, paths 0 and 1 waited one clock per
tile, path 2 up to 543 clocks for one tile and 57,967 in a frame period,
and path 3 up to 1,249 and 120,391 (1.34 ms). Within those waits there
were at most two grants to other paths and three clocks with a buffer
free, so the round-robin bound held; the rest of each wait is the pool
being full. No lane stalled and no pass buffer held more than one packet.
The specification, section Pool and pass buffer, says that the eight
buffers hold the in-phase case without stopping a resolve path, which these
runs contradict; frames were still complete and shown in order.

On the bit-level run of the release 1.1 RTL every link was up after about
1.733 ms with taps of 58 to 59 taps' width on every pair, and the stopped
link came back 7.7 us after its clock with its taps unchanged; the model's
discarded frame and repeat matched.

Not checked
===========

* The link I/O primitives and sub-bit lane skew over a whole 60-frame run
  (three frames only, above).
* The late edge of the latency window with a frame closed by its deadline
  rather than by the nodes' end-of-frame words, at 60 frames.
* A per-frame figure of the drain from the last packet to the frame's
  completion. The switch point was met on every frame, but by how much was
  not measured.

Release 1.1
===========

The four 60-frame runs of release 1.1 ran side by side on commit 53ac689,
each from a fresh clone with a build folder of its own, beside the other
sign-off runs. ``frames60`` is ``make fullrate`` with its defaults (nodes on
four clocks, 0 to 300 us apart, house sync at -140 ppm). ``inphase60`` has
the four nodes in phase on equal bit periods, the worst contention for the
pool. ``withhold60`` withholds the last passes of the tiles of two links in
each of five frames (``FULLRATE_WITHHOLD="5:0:1 5:2:3 17:1:2 17:3:1 29:0:3
29:1:1 41:2:2 41:3:3 53:0:2 53:3:2"``), so those tiles resolve at the
deadline from the passes they have. ``bit60`` drives the real receivers at
bit level with a different offset on every pair of every link
(``FULLRATE_LINKS=bit``) and stops link 2 for 2,000 us in place of the 30th
frame of the run (``FULLRATE_LOSE=2:30:2000``), so that it comes back on its
held taps.

All four runs finished, each with every check passing, every displayed
frame matching the model's CRC and every counter read over QSPI at the end
equal to the model's. No lane waited for a lane slot, no pass buffer held
more than one packet, and no pool wait saw more than three grants to other
paths or four clocks with a buffer free. ``frames60`` and ``inphase60`` took
16,627 and 16,230 s beside the other sign-off runs; ``withhold60`` (16,961 s)
and ``bit60`` (16,505 s) were run again from the start in the same clone of
53ac689, with the simulators their first runs had built, after those first
runs had been stopped at 999 and 1020 ms with every frame shown up to then
matching.

============  ==================  =========  ================  ================
Run           Checks              Frames     Pool wait per     Pool wait per
                                  shown,     tile, paths 0     frame period,
                                  CRC match  to 3 (clocks)     paths 2 and 3
============  ==================  =========  ================  ================
frames60      201 of 201          60 of 60   1, 1, 1, 1        320, 320
inphase60     201 of 201          60 of 60   1, 1, 543, 1249   57,968, 120,385
withhold60    205 of 205          60 of 60   2, 2, 2, 2        321, 321
bit60         209 of 209          59 of 59   1, 1, 1, 1        320, 320
============  ==================  =========  ================  ================

``frames60``:

.. code-block:: text

   window: house-sync edges 2 to 62, 0.999811 s
   link 0: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for th...
   link 1: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for th...
   link 2: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for th...
   link 3: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for th...
   pool, path 0: at most 1 clocks per tile (1 with a buffer free, 0 grants to other paths), at most 320 clocks in a frame period, 19200 in all, 0 clocks with no...
   pool, path 1: at most 1 clocks per tile (1 with a buffer free, 0 grants to other paths), at most 320 clocks in a frame period, 19200 in all, 0 clocks with no...
   pool, path 2: at most 1 clocks per tile (1 with a buffer free, 0 grants to other paths), at most 320 clocks in a frame period, 19200 in all, 0 clocks with no...
   pool, path 3: at most 1 clocks per tile (1 with a buffer free, 0 grants to other paths), at most 320 clocks in a frame period, 19200 in all, 0 clocks with no...
   lane 0 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   lane 1 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   lane 2 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   lane 3 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   port 0: 157.3 MB/s written, 62.2% of memory clocks with chip select low
   port 1: 157.3 MB/s written, 62.2% of memory clocks with chip select low
   port 2: 157.3 MB/s written, 62.2% of memory clocks with chip select low
   frame store: 471.948 MB/s written, 471.948 MB/s read over 1.016475 s of display
   displayed frames: 61, blank before the first: 2, shown: '{'hc8, 'hc9, 'hca, 'hcb, 'hcc, 'hcd, 'hce, 'hcf, 'hd0, 'hd1, 'hd2, 'hd3, 'hd4, 'hd5, 'hd6, 'hd7, 'hd...
   frame CRC reports checked: 61
   genlock locked at edge 7, lost 0 times
   201 passed, 0 failed

``inphase60``:

.. code-block:: text

   window: house-sync edges 2 to 62, 0.999811 s
   link 0: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for th...
   link 1: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for th...
   link 2: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 3478006 resolve clocks waiting for ...
   link 3: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 7218728 resolve clocks waiting for ...
   pool, path 0: at most 1 clocks per tile (1 with a buffer free, 0 grants to other paths), at most 320 clocks in a frame period, 19200 in all, 0 clocks with no...
   pool, path 1: at most 1 clocks per tile (1 with a buffer free, 0 grants to other paths), at most 320 clocks in a frame period, 19200 in all, 0 clocks with no...
   pool, path 2: at most 543 clocks per tile (2 with a buffer free, 1 grants to other paths), at most 57968 clocks in a frame period, 3478006 in all, 3439606 cl...
   pool, path 3: at most 1249 clocks per tile (3 with a buffer free, 2 grants to other paths), at most 120385 clocks in a frame period, 7218728 in all, 7161128 ...
   lane 0 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   lane 1 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   lane 2 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   lane 3 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   port 0: 157.3 MB/s written, 62.2% of memory clocks with chip select low
   port 1: 157.3 MB/s written, 62.2% of memory clocks with chip select low
   port 2: 157.3 MB/s written, 62.2% of memory clocks with chip select low
   frame store: 471.948 MB/s written, 471.948 MB/s read over 1.016475 s of display
   displayed frames: 61, blank before the first: 2, shown: '{'hc8, 'hc9, 'hca, 'hcb, 'hcc, 'hcd, 'hce, 'hcf, 'hd0, 'hd1, 'hd2, 'hd3, 'hd4, 'hd5, 'hd6, 'hd7, 'hd...
   frame CRC reports checked: 61
   genlock locked at edge 7, lost 0 times
   201 passed, 0 failed

``withhold60``:

.. code-block:: text

   window: house-sync edges 2 to 62, 0.999811 s
   link 0: 76788 of 76800 passes sent as planned, target 78.631 Msamples/s
   link 0: 78.646 Msamples/s accepted, 78.646 Msamples/s sent, 76788 passes, 78861333 words sent, at most 1 packets waiting, 19201 resolve clocks waiting for th...
   link 1: 76790 of 76800 passes sent as planned, target 78.633 Msamples/s
   link 1: 78.648 Msamples/s accepted, 78.648 Msamples/s sent, 76790 passes, 78863388 words sent, at most 1 packets waiting, 19202 resolve clocks waiting for th...
   link 2: 76794 of 76800 passes sent as planned, target 78.637 Msamples/s
   link 2: 78.652 Msamples/s accepted, 78.652 Msamples/s sent, 76794 passes, 78867496 words sent, at most 1 packets waiting, 19201 resolve clocks waiting for th...
   link 3: 76788 of 76800 passes sent as planned, target 78.631 Msamples/s
   link 3: 78.646 Msamples/s accepted, 78.646 Msamples/s sent, 76788 passes, 78861333 words sent, at most 1 packets waiting, 19201 resolve clocks waiting for th...
   pool, path 0: at most 2 clocks per tile (2 with a buffer free, 1 grants to other paths), at most 321 clocks in a frame period, 19201 in all, 0 clocks with no...
   pool, path 1: at most 2 clocks per tile (2 with a buffer free, 1 grants to other paths), at most 321 clocks in a frame period, 19202 in all, 0 clocks with no...
   pool, path 2: at most 2 clocks per tile (2 with a buffer free, 1 grants to other paths), at most 321 clocks in a frame period, 19201 in all, 0 clocks with no...
   pool, path 3: at most 2 clocks per tile (2 with a buffer free, 1 grants to other paths), at most 321 clocks in a frame period, 19201 in all, 0 clocks with no...
   lane 0 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 3139 (longest 1047), pass waiting for the lane 0 (longe...
   lane 1 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 2094 (longest 1047), pass waiting for the lane 0 (longe...
   lane 2 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 2093 (longest 1047), pass waiting for the lane 0 (longe...
   lane 3 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 3139 (longest 1047), pass waiting for the lane 0 (longe...
   port 0: 157.3 MB/s written, 62.2% of memory clocks with chip select low
   port 1: 157.3 MB/s written, 62.2% of memory clocks with chip select low
   port 2: 157.3 MB/s written, 62.2% of memory clocks with chip select low
   frame store: 471.948 MB/s written, 471.948 MB/s read over 1.016475 s of display
   displayed frames: 61, blank before the first: 2, shown: '{'hc8, 'hc9, 'hca, 'hcb, 'hcc, 'hcd, 'hce, 'hcf, 'hd0, 'hd1, 'hd2, 'hd3, 'hd4, 'hd5, 'hd6, 'hd7, 'hd...
   frame CRC reports checked: 61
   genlock locked at edge 7, lost 0 times
   205 passed, 0 failed

``bit60``:

.. code-block:: text

   LINK_TAP after the first training, link 0: taps 67 62 70 57 79 64 51 73, widths 59 59 59 59 59 59 59 59
   LINK_TAP after the first training, link 1: taps 74 66 53 69 60 83 63 58, widths 58 58 58 59 58 58 59 59
   LINK_TAP after the first training, link 2: taps 54 71 67 59 76 48 81 65, widths 59 59 59 58 59 59 59 59
   LINK_TAP after the first training, link 3: taps 69 56 82 67 50 74 61 78, widths 59 59 59 59 59 59 58 59
   link 0 first up at 1733.5 us
   link 1 first up at 1732.8 us
   link 2 first up at 1734.9 us
   link 3 first up at 1733.7 us
   link 2 stopped at 500405.7 us for 2000.0 us, down at 500406.5 us, clock back at 502405.7 us, up at 502413.6 us (7.9 us after its clock)
   window: house-sync edges 2 to 62, 0.999811 s
   link 0: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for th...
   link 1: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for th...
   link 2: 75520 of 76800 passes sent as planned, target 77.332 Msamples/s
   link 2: 77.347 Msamples/s accepted, 77.347 Msamples/s sent, 75520 passes, 77559099 words sent, at most 1 packets waiting, 18880 resolve clocks waiting for th...
   link 3: 78.658 Msamples/s accepted, 78.658 Msamples/s sent, 76800 passes, 78873660 words sent, at most 1 packets waiting, 19200 resolve clocks waiting for th...
   pool, path 0: at most 1 clocks per tile (1 with a buffer free, 0 grants to other paths), at most 320 clocks in a frame period, 19200 in all, 0 clocks with no...
   pool, path 1: at most 1 clocks per tile (1 with a buffer free, 0 grants to other paths), at most 320 clocks in a frame period, 19200 in all, 0 clocks with no...
   pool, path 2: at most 1 clocks per tile (1 with a buffer free, 0 grants to other paths), at most 320 clocks in a frame period, 18880 in all, 0 clocks with no...
   pool, path 3: at most 1 clocks per tile (1 with a buffer free, 0 grants to other paths), at most 320 clocks in a frame period, 19200 in all, 0 clocks with no...
   lane 0 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   lane 1 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   lane 2 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   lane 3 stalls: waiting for a lane slot 0 clocks (longest 0), closed tile waiting for its resolve path 0 (longest 0), pass waiting for the lane 0 (longest 0),...
   port 0: 156.7 MB/s written, 62.0% of memory clocks with chip select low
   port 1: 156.7 MB/s written, 62.0% of memory clocks with chip select low
   port 2: 156.7 MB/s written, 62.0% of memory clocks with chip select low
   frame store: 469.982 MB/s written, 471.948 MB/s read over 1.016475 s of display
   frame store: 320 tiles of the stopped link not sent, target 469.893 MB/s written
   displayed frames: 61, blank before the first: 2, shown: '{'hc8, 'hc9, 'hca, 'hcb, 'hcc, 'hcd, 'hce, 'hcf, 'hd0, 'hd1, 'hd2, 'hd3, 'hd4, 'hd5, 'hd6, 'hd7, 'hd...
   frame CRC reports checked: 61
   genlock locked at edge 7, lost 0 times
   209 passed, 0 failed

In ``withhold60`` the five frames with withheld passes (204, 216, 228, 240
and 252) were closed at the deadline and displayed with the model's CRC,
and the links' closed-short counters read 6, 4, 4 and 6 tiles, 20 in all,
as the model counts. At each of those deadlines every lane closed its open
tiles at once, so a closed tile waited up to 1,047 core clocks for its
resolve path (3,139 clocks in all on lanes 0 and 3); no pass waited for its
lane and no lane waited for a lane slot. In ``bit60`` every pair was
centred on a run of 58 or 59 taps, and the taps read at the end equal
those after the first training. Link 2 was stopped at 500,405.7 us for
2 ms, in place of frame 229, went down 0.8 us later and came up on its
held taps 7.9 us after its clock came back; frame 228 was shown again and
frame 229 never, as the model predicts, and 320 tiles of link 2 were not
sent, which is why its rate and the frame store's write rate are below
the others (77.347 Msamples/s and 469.982 MB/s, each at or above the
target for the passes sent). In ``inphase60`` paths 2 and 3 waited for the
pool in every burst, as the specification's section Pool and pass buffer
now derives, and no lane stalled. In every run the last frame (3) shows
again after the traffic ends, as the model expects.