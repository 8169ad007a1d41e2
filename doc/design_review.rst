=============
Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second set of cases was raised later against
the plan. Every finding below was worked through against the plan and the
device data. Each row names the test or run that covers it. A row whose test
has not yet been run says so, and stands in the known-issues list of the
README until it has.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The pass buffer published a commit pointer that jumped a whole packet.
       Gray(1027) to Gray(2054) changes five bits at once, so a core-clock
       sample inside the routing skew can decode to any of 32 values and the
       lane reads unchecked words as a good packet.
     - high
     - Descriptors cross through an asynchronous FIFO whose Gray pointers step
       by one per good packet. Freed packets return as a Gray count that
       steps by one. No word pointer crosses.
     - ``make test-link`` (pass-buffer crossing test at random clock ratios,
       back-to-back commits) and the crossing check of the full-size runs,
       which since run 3 also bounds the paths through distributed-RAM FIFO
       storage (``runs/fullsize-r3.rst``)
   * - R2
     - A link reset or loss during the replay of a committed pass left half
       the tile with one pass more than the other, resolved with one weight
       sum.
     - high
     - The core finishes every packet whose descriptor has crossed, because
       its words are already in the RAM. A link reset drops only the packet
       being received.
     - ``make test-link`` (link reset in mid-replay), the ``linkloss`` case
       of the top-level testbench, the ``resetcore`` case of ``make
       test-top-extra`` (each link reset by ``CONTROL`` in the middle of a
       packet while the lane replays the one before), and its
       ``loss_replay`` case (link lost 2 us into the replay of a tile's last
       pass, whose frame then completes and is shown)
   * - R3
     - A core reset alone zeroed the core's pointers while the link side kept
       its own, so stale words were read as headers and the next good packet
       was dropped.
     - medium
     - A core reset discards open frames and slots, and both sides of every
       pass buffer restart empty at a packet boundary through a handshake.
     - ``make test-link`` (core reset in mid-traffic, access in the first
       clock after it), and the ``resetcore`` case of ``make test-top-extra``
       (core reset in the middle of a packet on all four links, the next
       packet of every link accepted, a register read in the first core
       clock after the release), and the ``resetports`` case (a CRC word
       arriving during a core reset is not committed)
   * - R4
     - After the forwarded clock stops and returns, ECLKSYNCB and CLKDIVF need
       a stop, reset and restart sequence from a clock that never stops.
       Releasing the link reset on the divided clock that this reset holds
       stopped never completes.
     - high
     - A restart sequencer per link on the core clock, which releases the link
       logic through a synchronizer on the divided clock. The simulation
       models of ECLKSYNCB and CLKDIVF misbehave when the sequence is skipped.
     - ``make test-link`` (link lost and restored), the ``linkloss`` and
       ``alllinks`` cases, and the ``loss_replay`` and ``loss_blanking``
       cases of ``make top-extra`` (lost in mid-replay and in vertical
       blanking). Each reads the lost and link-up bits during and after the
       loss and checks that a new frame reaches the pins within three frame
       periods of the link's return, with no host access in between
   * - R5
     - Deadlines closed the oldest open frame, so a late duplicate reopened a
       shown frame and a start-up between the nodes' frame end and the
       deadline put every later frame a period late.
     - medium
     - Frames are tracked by number with a last closed number and a window.
       A deadline closes only frames not newer than the newest end-of-frame
       number. Timing, grid and deadline registers load at vertical blanking.
     - ``test_deadline_spares_frames_newer_than_newest_end_of_frame`` and
       ``test_deadline_closes_older_frames_too`` (model), the ``errors`` and
       ``smoke`` cases of ``make test-top`` (start-up between edges), and the
       ``loss_blanking`` case of ``make top-extra`` (a link that returns 75
       us into a frame)
   * - R6
     - Weights named "from frame N" could land after a fast node had opened
       frame N, so one tile mixed two weight sets.
     - medium
     - A frame copies its weight set when it opens. A commit that names an
       open or past frame is refused and counted.
     - ``test_commit_racing_frame_opening`` and
       ``test_commit_naming_open_or_past_frame_is_refused`` (model), the
       ``weights`` case of ``make test-top``
   * - R7
     - Resolve multiplied by a binary32 reciprocal, which is not the
       division the requirement states (55 of 4 million codes differ at four
       passes of 0.3). Two lanes shared one reciprocal.
     - high
     - The code is computed by an exact division in each pixel path. The
       model divides exactly with rational arithmetic.
     - ``make test-resolve`` (exact rational reference),
       ``test_reciprocal_multiply_differs_from_exact_resolve`` (model), the
       ``weights`` case of ``make test-top``
   * - R8
     - The latency window left out the drain after the deadline, so a frame
       completed after the switch point and every later frame stayed a
       period late.
     - medium
     - The deadline plus the worst drain plus the line-0 fetch must precede
       the switch point, derived in the specification. The switch takes the
       newest complete frame and counts skipped ones. A counter records late
       frames.
     - ``test_complete_without_deadline_and_late_counter`` (model), the
       ``inphase`` case of ``make test-top``, and the ``latency_late`` and
       ``latency_early`` cases of ``make top-extra``, which drive both edges
       of the window and measure every frame from the end of its last packet
       to its first pixel at the pins against one frame period. They use the
       short raster, ``latency_late`` with ``DEADLINE`` 109 us before the
       switch point. At the full raster the ``late3`` full-rate run
       (``runs/fullrate.rst``) puts ``DEADLINE`` at line 1058 with the four
       nodes in phase ending 90 us before it, and every frame is shown at
       its own switch point, none late. A frame closed by the deadline
       itself is not driven at full raster.
   * - R9
     - The floorplan confined 136 block RAMs and up to 96 multipliers to the
       lower quadrants, which hold 104 RAMs and 52 multipliers.
     - high
     - Regions are drawn from the tile grid, each side taking its half of the
       die. A check compares region contents with the device's resources.
       Since run 3 the regions hold only the lanes' and the pool's block
       RAMs and multipliers, the receivers and the HyperRAM PHYs, and the
       check counts only the cell types each region holds.
     - ``flow/check_floorplan.py`` (``make floorplan``, also in
       ``make fullsize``, with its own tests in ``make test-flowcheck``), and
       the full-size runs recorded in ``runs/fullsize-r1.rst`` and
       ``runs/fullsize-r3.rst``
   * - R10
     - With the four nodes in phase, twelve tiles finish within 39 us. A
       writer at one pixel per clock stalled the lanes and overflowed a
       2048-word pass buffer.
     - high
     - The writer reads two pixels per clock and feeds the three controllers
       in parallel. The pool holds eight tiles and the pass buffer three
       packets.
     - ``make test-writer``, the ``inphase`` case of ``make test-top``
       (overflow counters checked at zero), and ``make fullrate``
       (``runs/fullrate.rst``): 24 frames with the four nodes in phase at
       78.68 Msamples/s each, and 16 in phase on four node clocks, at most
       one packet waiting in any pass buffer, no overflow, no frame repeated
       or late, and the 60-frame run ``frames60`` with the nodes in phase,
       which shows all 60 frames once and bit-exact. The links are driven at
       word level there.
   * - R11
     - PLL B was said to need a 1 MHz phase detector for 108 MHz.
     - low
     - Not a fault. CLKI_DIV 5, CLKFB_DIV 54 and CLKOP_DIV 2 give a 5 MHz
       phase detector and a 540 MHz VCO, and CLKOS_DIV 5 gives 108 MHz.
     - ``make test-reset`` (PLL model), the clock plan, and the full-size run
       (nextpnr derives 108 MHz from the 25 MHz constraint)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A link sends A0 B0 C0 B1 B2 B3 D0 A1 A2 A3 with B3 corrupt. Under the
       oldest-tile rule D0 looks like a fourth tile and closes A after one
       pass, and A1 to A3 are then dropped.
     - high
     - Every tile header carries a node slot (0 to 2). A new tile closes only
       the open tile in its own node slot.
     - ``test_node_slot_rule_with_corrupt_last_pass`` (model), the
       node-slot case of ``make test-sched``, the ``errors`` case of
       ``make test-top``
   * - S2
     - With three frame-store buffers, a fast node that starts frame F+2 while
       F waits for the switch point and F+1 is open finds no buffer.
     - medium
     - Four buffers: one on display, one waiting, two open, 11 MB of the 16 MB
       of each port.
     - ``test_four_buffers_cover_display_waiting_and_two_open`` and
       ``test_inphase_uses_all_four_buffers`` (model), the ``inphase`` case
       of ``make test-top``
   * - S3
     - After all links stop for more than 127 frames, the returning frame
       numbers look older than the last closed frame and are dropped until
       the count wraps.
     - medium
     - When all links are down, and after a core reset, open frames are
       discarded and the last closed number becomes invalid.
     - ``test_all_links_down_forgets_frame_history`` and ``test_alllinks``
       (model), the ``alllinks`` case of ``make test-top``
   * - S4
     - After a core reset alone the frame manager forgot which buffer the
       video unit was showing, and the next frame could be written into it.
     - high
     - After a core reset no frame opens until the video unit has reported
       the buffers it holds through a freshly initialised handshake.
     - ``test_core_reset_keeps_video_buffers`` (model), the core-reset
       cases of ``make test-sched``, ``murphi_core_reset_handover``, and the
       ``resetcore`` case of ``make test-top-extra``: the core is reset while
       frame 4 is on display, frame 4 repeats unchanged pixel for pixel,
       and the testbench asserts that no frame opens before the holds
       report and that no row is ever written into the buffer on display

Testbench findings
==================

The cases added for lost links, the latency window, genlock and the link bit
order found the faults T1 to T3 below. T4 was a stated limit of the receiver
until the cases for the first-bit order were added, and T5 was found by the
full-raster genlock tests. Each is fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The lane deskew assumed that ALIGNWD moves the IDDR71B window two bits
       earlier. With the primitive model stepping the other way, lanes a word
       apart were delayed the wrong way round and no packet arrived intact.
     - high
     - The receiver reads the bit phase of lane 0's idle stream before and
       after a step and counts window positions in the direction it sees. A
       phase counts only on two idle windows in a row, so data words seen
       during training cannot set it.
     - ``make test-link`` (both directions with each first-bit order, word
       boundary at each of the seven positions, a link reset while packets
       flow), the ``bitorder`` and ``bitreverse_later`` cases of
       ``make top-extra``
   * - T2
     - Genlock dropped lock on a single frame with an error above two clocks,
       so one disturbed house-sync pulse cost four frames of lock.
     - medium
     - The first such frame while locked keeps lock and takes the frequency
       term alone, and its edge period stays out of the filter. Lock is lost
       at the second such frame in a row.
     - ``make test-video`` (``genlock_glitch``), the ``genlock_slow`` case of
       ``make top-extra``
   * - T3
     - With a ``GENLOCK`` offset below the output pipeline, the reset value
       0 included, the edge falls after the internal frame start and was
       measured from the edge before, wrapped by the frame length. Lock
       settled off by the drift per frame, and at the tracking limit it
       never came.
     - medium
     - The phase is wrapped by the measured house-sync period, the frequency
       term takes each period whole until lock, and the frames after a crash
       lock follow the frequency term.
     - ``make test-video`` (``genlock_limit_slow``, ``genlock_limit_fast``),
       the ``genlock_fast`` and ``genlock_slow`` cases of ``make top-extra``
   * - T4
     - The receiver trained only if the IDDR71B puts the first bit in time
       on Q0, which no data sheet we have states. With the first bit on Q6
       no window shows A and B alternating, and the link stayed down.
     - high
     - Each lane accepts the idle patterns in either bit order and reverses
       its words when it found them with the first bit on Q6. The link
       verifies only when all eight lanes found the same order. The
       specification derives that a wrong order cannot lock without 16 bit
       errors in one lane's run.
     - ``make test-link`` (each first-bit order with each ALIGNWD direction,
       one lane in the other order keeping the link down), the
       ``bitreverse`` and ``bitreverse_later`` cases of ``make top-extra``
   * - T5
     - At the tracking limit a cold start could take 60 to 420 frames to
       lock. A crash lock came only above one line, and at 140 ppm a step of
       256 leaves about 4 clocks per frame to pull the phase in one way, so
       a first edge 100 to 1,688 clocks from a frame start was pulled in
       slowly instead. The unit tests had run at 60 ppm, because the
       testbench's pixel clock ran 80 ppm slow.
     - medium
     - A crash lock now also takes an error that the step cannot pull in
       within four frames, so lock comes within ten frames of the first
       edge from any phase. The testbench sets house sync against the pixel
       clock as it runs.
     - ``make test-video-full`` (six start phases at +140 and -140 ppm),
       the lock check of ``make fullrate``

Model-check findings
====================

The Murphi models of the link protocol and of the lane's slot pipeline found
the cases below. Each counterexample is kept in ``tests/cases`` and run by
``make test-sched``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - When every link was lost, open frames were freed at once. A tile still
       in flight was then counted toward a new frame that opened in the same
       buffer, and a frame with a stale tile was displayed.
     - high
     - Discarded frames drain, taking no claims, until their claimed tiles
       are written, and only then free their buffer.
     - ``murphi_flush_stale_tile``
   * - M2
     - After all links were lost, the last handed-over number stayed valid, so
       the restarted count looked older and no frame was ever handed over.
     - high
     - The last handed-over number becomes invalid with the others.
     - ``murphi_restart_last_handed``, ``test_alllinks``
   * - M3
     - A frame that completed before its deadline left the last closed number
       behind, so a late pass reopened it.
     - medium
     - Completion updates the last closed number.
     - ``murphi_complete_then_late``
   * - M4
     - A handover in flight at a core reset could be lost while the video
       unit kept the buffer.
     - medium
     - The holds report after a core reset is authoritative and includes a
       buffer in transit.
     - ``murphi_core_reset_handover``
   * - M5
     - A lane read and write of one slot address in the same clock, when a
       tile is not longer than the pipeline.
     - low
     - Tiles are 1024 pixels against a pipeline of under 64 clocks, and the
       lane's assertion covers the same-clock case.
     - lane model in ``make model``
   * - M6
     - A claim that arrived in the clock of a deadline or a finish was
       acknowledged and never answered, found while testing the RTL against
       the model's sequences.
     - high
     - A claim is granted only in a clock in which no other operation runs.
     - ``make test-sched``

Reset and host cases
====================

The top-level cases that reset one domain at a time and exercise the host
port (``make test-top-extra``, see ``runs/reset-cases.rst``) found the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - DE, the syncs and the data stayed up for a clock and a half after a
       pixel reset asserted, because the output ODDRs had no reset, so a
       frame cut by the reset ended with one pixel too many.
     - low
     - The data ODDRs take ``rst_pixel``, so the pins are low from the
       moment the reset asserts.
     - ``resetvideo`` case (pins checked in every pixel clock of the
       reset), ``make test-video``
   * - H2
     - A register read cannot reach the core in the first clock after a
       core soft reset from the pins at 25 MHz, because the ``CONTROL``
       write leaves 254 ns before the release.
     - low
     - None needed. The unit test covers the clocks around the release, and
       the top-level probe sends its first five SCK edges at 50 MHz.
     - ``make test-host``, ``resetcore`` case
   * - H3
     - CS_N and RESET# of the HyperRAM ports follow a memory reset up to one
       memory clock late, because their pin registers carry no reset for
       timing. The specification says the reset sets them at once.
     - low
     - None in the RTL. CK stops with the same delay, so no transfer can
       happen. The specification now allows one memory clock.
     - ``resetvideo`` case (checked from the second falling edge of the
       reset on)
   * - H4
     - The write FIFOs take words in the first two core clocks of a memory
       reset, because the writer sees ``rst_mem`` only through a two-flop
       synchronizer. The reset then throws the words away, while the
       specification says that data pushed during the reset are not
       accepted.
     - low
     - Fixed. The writer's registered clear also follows the memory soft
       reset request and ``in_reset_mem``, so it starts in the clock in
       which ``rst_mem`` asserts. Frames were never affected, because the
       tile restarts from its first row and its frame is discarded.
     - ``resetvideo`` case of ``make test-top-extra``, which failed before
       the fix and passes since
   * - H5
     - A pixel reset that dropped a frame waiting for the switch point did
       not count it as skipped, because the reset cleared the video unit's
       buffers at once and the holds report after it names none. The
       specification counts every complete frame that is never shown.
     - low
     - Fixed. The video unit keeps a copy of the waiting frame that only a
       core reset clears, and after a pixel reset it releases that buffer
       as skipped before the holds report. A handover still crossing when
       the reset asserted was still freed uncounted in release 1.0; release
       1.1 counts it too (see the interface specification, section Where
       requests meet, Display).
     - ``resetports`` case, the ``pixel_reset`` test of ``make test-video``
       and ``test_pixel_reset_counts_the_waiting_frame_as_skipped``
       (model), each failing on the previous RTL or model
   * - H6
     - Three port checks of the reset cases never met a transfer to refuse:
       a packet committed during a core reset, a line request during a
       memory reset and a handover during a pixel reset.
     - low
     - The ``resetports`` case times each reset onto such a transfer, and
       the testbench counts the transfers each check meets and fails the
       case when a check meets none.
     - ``resetports`` case of ``make test-top-extra``, each check seen to
       fail with the refusal removed from a copy of the RTL

Release review
==============

A review of the release candidate found five items. Each is fixed and
covered by the run or test named.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Seed 1 of run 9 did not repeat its record on another machine: it
       met every clock there and failed here, while seeds 2 to 4 repeated to
       the hundredth of a MHz.
     - medium
     - The static placer of nextpnr shares a cosine table between its
       worker threads and marks it ready before it is filled, so a thread
       can start from a partial table. Delaying the table's set-up showed
       this race changes seed 1's result. The flow now passes
       ``--threads 1``, which gave the same placement as an undisturbed
       multi-threaded run.
     - ``runs/seed-reproduction.rst``, full-size runs 11 and 12 and the
       fresh-clone release build (``runs/fullsize-r12.rst``,
       ``runs/release-1.0.rst``), which gave the same configuration for
       every seed with eight placer threads and with one
   * - G2
     - The pool granted buffers by fixed priority, so a resolve path's
       wait had no bound. With the nodes in phase, paths 2 and 3 waited
       up to 1.3 ms per frame and path 3 waited for every other path.
     - medium
     - Round-robin grant from the path after the one granted last. A
       waiting path sees at most three grants to others, and while a
       buffer is free it is granted within four clocks.
     - ``make test-writer`` (allocator run with all four paths asking on
       every clock and with buffers scarce), planted fixed priority in
       ``make test-writer-faults`` and reversed rotation in CI's planted
       faults, each path's pool wait in the full-rate run (section Release
       1.0 of ``runs/fullrate.rst``) and in the release 1.1 run with the
       nodes in phase (``inphase60``, section Release 1.1)
   * - G3
     - Thin margins on the committed seed of run 9 (memory +2.3 %, pixel
       +3.6 %, core +5.1 %), and seed 1's misses on the pool read and a
       memory reset branch.
     - medium
     - The pool's block RAM output is registered before the OR over eight
       buffers (pool read four clocks), each HyperRAM controller branches
       the memory reset locally, the frame manager registers the
       end-of-frame report and the calibration registers each device's
       strobe check.
     - full-size runs 10 and 11 (``runs/fullsize-r10.rst``) and the
       sign-off run 12 (``runs/fullsize-r12.rst``): committed seed at core
       +16.0 %, memory +17.2 %, pixel +22.7 %, every seed meeting every
       clock
   * - G4
     - The floorplan was documented only by comments in the flow script.
     - low
     - A floorplan document with every region, its box, cell types, fill,
       the comparison without regions and the placer stall.
     - Floorplan, every section
   * - G5
     - The video and QSPI timing budgets were prose.
     - low
     - Budget tables with each term's value and source, assumed figures
       marked.
     - Interface specification, section Video and host port timing

Release 1.1 review
==================

The plan for per-pair eye centring and the test pattern was reviewed before
its RTL was written. The findings changed the plan as below, and the
specification, section Eye centring, carries the result.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Centring only on a complete eye (a passing run with a failing tap on
       each side) fails a clean lane when the taps are small. At 22 ps the
       span is 2.82 ns; a lane with a 1.52 ns eye and tap 0 0.10 ns inside
       an eye passes taps 0 to 64, fails 65 to 71 and passes 72 to 127, so
       no run is complete and the link never comes up, for about 23 % of
       phases.
     - high
     - Each lane centres on the passing run after its first failing tap,
       ended by tap 127 if no failing tap closes it, and fails only with no
       failing or no passing tap.
     - ``make test-sweep``: taps of 22, 25 and 30 ps, wide and narrow eyes,
       tap 0 at the start, middle and end of an eye, each lane's tap and
       width against the testbench's own eye centre; planted first-passing-
       run fault
   * - D2
     - A failed sweep left every DELAYF at tap 127 and only the core-clock
       restart loaded tap 0. A node that starts its clock before its idle
       words failed every window, and the retrain swept against the clamp
       at 127 and never recovered without the host.
     - high
     - The sweep pulls LOADN itself before tap 0, and a failed sweep counts
       an eye failure and starts the full restart sequence.
     - ``make test-sweep``: forwarded clock 5 ms before the first idle word,
       stuck pair (link stays down, failures counted); planted fault that
       keeps the taps after a failure. No top-level case yet.
   * - D3
     - A 3.5 ms sweep broke the three-frame return bound in part of the
       latency window. With the frame end at line 2 and ``DEADLINE`` 3, a
       link returning 0.5 ms before frame k missed it, and frame k+1
       reached the pins 50.45 ms after the return, against 49.98 ms.
     - medium
     - Observation window of one packet period and two runs, sweep at most
       1.72 ms. A returning link trains first with its held taps and
       sweeps only when they do not lock within 53.8 us. The specification
       derives the lower edge of the window for a return that needs a
       sweep (line 119 at the full raster in release 1.1, line 120 since
       release 1.2 evaluates the lanes one at a time).
     - ``make test-sweep`` (return with held taps, return whose held taps
       fail, the time-out measured at 54.0 us); top-level cases
       ``return_held`` and ``return_sweep`` (the second at the derived lower
       edge) in ``make test-top-extra``, both passed on the release 1.1
       commit
   * - D4
     - Nothing re-centres a link that stays up, and the link budget had no
       drift term. A centre near tap 97 moves 24 ps for each percent of tap
       size.
     - low
     - The chosen run starts within one unit interval of tap 0, which keeps
       the centre low. The link budget drops the shared skew term and gains
       the tap quantization and a drift term, and a soft reset or a loss of
       alignment re-centres.
     - Interface specification, section Link protocol at the pins; ``make
       test-sweep``, loss of alignment while up sweeps again
   * - D5
     - A mode or ``LINK_DELAY`` write between the restart sequence and the
       sweep could make the sweep start from ``LINK_DELAY`` or skip at
       tap 0.
     - low
     - The restart sequencer captures the mode with the delays and its
       decision to sweep, and hands them over with the release.
     - ``make test-sweep``, mode write during a restart

Release 1.2 review
==================

The plan for the timing margin of release 1.2 was reviewed against the
release 1.1 specification, run records and RTL before its RTL was written.
The findings changed the plan as below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Giving each memory unit its own release flop adds nothing, because
       the controllers and the line fetch already have branches. Run 17's
       worst memory path on seed 2 was the root's release into such a
       branch, 5.83 ns over 54 rows, against 6.35 ns at the 5 % bar.
       Resets added to the PHY slices in the bottom corners would make
       longer hops.
     - high
     - The memory reset's release passes one stage per HyperRAM port,
       placed part-way to the port, and the root leaves the chain a clock
       earlier, so every unit releases on the same edge. The PHY pin
       registers keep no reset.
     - ``make test-reset`` and every top-level case compare the 27
       memory-clock unit resets with the end of the chain (a planted root
       one clock late fails both); ``resetports``, ``resetvideo``; full-size
       runs 18 and 19. In run 19 the hop from port 2's stage to its right
       PHY's capture branch still sets seed 5's memory clock (156.30 MHz)
   * - E2
     - Sharing the centre and width adder across lanes saves about 21 LUT4
       sites per lane and costs multiplexers and a store back, so the
       sweeps stay near 3,350 sites and still do not fit the receivers'
       regions.
     - medium
     - Each tap's pass flags go into a 128 x 8 store, one evaluator finds
       the runs, centres and widths lane by lane after the sweep, and each
       lane keeps only its clean-word test. Sized out of context before any
       full-size run.
     - ``make synth-sweep`` (606 LUT4 sites per link against 967, about
       63 %, not the half aimed at; ``runs/sweep-ooc.rst``); the sweeps fit
       the receivers' regions in run 19; ``make test-sweep`` (nine
       scenarios), ``make test-sweep-eval``, ``make fault-sweep``
   * - E3
     - Four of eight seeds with 5 % margin is above anything measured: no
       seed of run 17 reaches it, and release 1.0 reached it on two of
       four.
     - medium
     - The committed seed keeps the 5 % margin. Four of eight seeds must
       meet every clock at its rate, and all eight must finish routing
       within ``PNR_TIMEOUT``.
     - ``flow/check_timing.py --min-margin`` and ``make fullsize``
       (``MARGIN``, failing on run 17's seed 2); run 19: seeds 3, 5, 7 and
       8 meet every clock, seeds 3 (committed) and 7 with 5 % to spare, all
       eight routed in 17 minutes or less
   * - E4
     - Ten pool buffers do not end the in-phase waits once line reads
       count: the second release comes 26.0 us into the burst, after the
       third round starts at 24 us, so path 3 still waits 2 to 4 us and the
       resolving slot is held longer than the 11.6 us the pass buffer bound
       rests on.
     - medium
     - The specification, section Pool and pass buffer, derives the waits,
       lane-slot waits and pass buffer room for 8, 10 and 11 buffers with
       an event-level model, and names the worst alignments. Ten buffers:
       eight leave 3.2 us of room with a tile closed short, eleven do not
       fit the block RAM row as groups of three.
     - ``model/pool_bound.py`` and its tests; ``make test-writer`` at ten
       buffers with the planted fixed-priority grant; ``make fullrate
       FULLRATE_ALIGN=worst`` (four frames: longest wait 338 clocks against
       the derived 355, one packet held, no lane-slot wait; the 60-frame
       run is a release 1.2 sign-off run)
   * - E5
     - With the results written one lane at a time into an unreset store, a
       link lost during the evaluation leaves lanes 0 to 3 from the new
       sweep and 4 to 7 from the old, and ``LINK_TAP`` would show the mix
       while the link runs on the old held taps.
     - low
     - ``LINK_TAP`` and the widths read the core's held copy, which changes
       only when a complete result is published; the link side publishes
       only after the last lane.
     - ``make test-sweep`` scenario ``eval_loss`` (``LINK_TAP`` read every
       core clock across losses before, during and after the evaluation),
       with a planted fault that reads lanes 4 to 7 from the link side;
       ``make test-sweep-eval`` (80 link resets in the sweep, the evaluation
       and the centring publish nothing)

Release 1.2 sign-off findings
=============================

Simulation of the whole design at its pins after the release 1.2 candidate
(aa451ef) found three faults in the RTL, and a reading of the flow found a
release gate weaker than the sign-off rule. Each is fixed in the RTL or flow
of release 1.2, and the first full-size run on the mended RTL is run 21.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Devices whose data transition put DELAYF tap 64 inside the 0.4 ns
       invalid window (tCKD 3.60 and 3.65 ns) gave a wrong RWDS reference.
       With random values in the window calibration often failed and
       retried, and with RWDS low through the window no port ever
       calibrated.
     - high
     - Each device takes its alignment from a vote of 32 reads at taps 2
       to 126, in which only reads with a clean strobe in every word vote,
       and the sweep passes an input only in that alignment (specification,
       Calibration, steps 2 and 3). A first vote of 16 reads that counted
       every read without a timeout picked the shorter run when RWDS was
       high in its window, leaving inputs 0.48 ns inside their eye
       (``make test-hyperram-window``, 443 of 451).
     - ``make test-hyperram`` scenario ``calibrate_once`` (3.60/3.65 ns
       with random windows and with RWDS low, and tCKD 1.0 to 5.5 ns with
       RWDS low and random; one CR0 write and no ``cal_fail`` per
       power-up), which fails on the candidate's RTL;
       ``make test-hyperram-window`` (0.01 ns steps, four window modes)
   * - S2
     - A claim opened a frame only 1 to 8 frames after the last closed
       one, so after a render stall of nine frame periods every pass was
       ``stale_frame`` for ever and the display stayed on the last frame.
       The newest end-of-frame number also refused a jump of more than 127.
     - high
     - A claim is stale only for the last closed frame or one up to 8
       before it; any other number outside the window starts the count
       again (specification, Frames, Opening and Closing).
     - ``make test-sched`` cases ``frame_stale_window``,
       ``frame_jump_idle``, ``frame_jump_open`` and ``frame_eof_distance``;
       model tests ``test_frame_jump.py``; ``make test-top-extra`` cases
       ``framejump``, ``framejump_open`` and ``framejump_far``; all but the
       first fail on the candidate's RTL
   * - S3
     - A memory reset or crash lock in the blanking after the last active
       pixel cleared ``CRC_STATUS`` bit 8 for a frame shown whole.
     - medium
     - The frame CRC reports displayed when every active pixel went out
       from the store up to the last pixel of the last active line, which a
       flag from the raster timing marks (specification, Frame CRC).
     - ``make test-video`` tests ``crc_memory_tail`` and
       ``crc_crash_tail``; ``make test-top-extra`` case
       ``memoryreset_blanking``; each fails on the candidate's RTL
   * - S4
     - ``make release`` packed once the committed seed met its clocks, even
       when no other seed did, which the sign-off rule does not allow.
     - medium
     - ``flow/check_seeds.py`` fails the run unless four or more seeds
       report, the committed seed passes with its bar and at least one
       other passes at the rates, and every seed has a readable verdict.
     - ``tests/flow/test_seed_gate.py`` (in CI), which fails against the
       candidate's ``flow/pnr.sh`` when only the committed seed passes

Release 1.3 findings
====================

Simulation of the whole design at its pins on the release 1.2 RTL found two
faults that lose or corrupt image data. Release 1.3 mends both, and the
frame manager's change was then checked against the Murphi link model,
which found that a jump claim could mark a discard started by a memory
reset as a jump's. The first full-size run on the mended RTL is run 24.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - After a jump in the nodes' frame numbers with a frame open, the
       claim of the new frame's first pass was answered ``stale_frame``
       while the open frames were discarded. That pass was lost, and the
       tile was resolved from passes 1 to 3 with their weight alone.
     - high
     - The claim is answered retry, the scheduler serves any waiting close
       and claims again. A tile claimed while a close waits is left out of
       it, and a discard already pending from a memory reset or a link loss
       is not marked as a jump's (specification, Frames, Opening). How the
       discarded frames give back their records is finding T3.
     - ``make test-sched`` cases ``frame_jump_open``,
       ``frame_jump_two_open``, ``frame_jump_far_close`` and
       ``frame_jump_linkdown``; ``make test-top-extra`` cases
       ``framejump_open``, ``framejump_reuse`` (the finding's input),
       ``framejump_two`` and ``framejump_far_open``; model tests
       ``test_frame_jump.py``; Murphi fault run ``release12jump``; each
       fails on the release 1.2 RTL or rule
   * - T2
     - A memory reset during a line's active pixels moved the read address
       and controller pick of the up to three pixels still in the line
       reader, whose show flags ran on, so two or three pixels went out
       that were neither the frame's nor zero. At a frame's last pixels the
       frame CRC report then said displayed.
     - high
     - The line reader's read addresses and pick take the pixel reset only,
       like the raster flags beside them. Its requests and line slots keep
       the memory reset (specification, Resets). No other pixel pipeline
       of the video unit has data and flags on different resets.
     - ``make test-video`` test ``memory_reset_pixels`` (a memory reset at
       every pixel clock of an active line and around a frame's last
       pixel, each pixel checked at the pins and against the report's
       displayed bit); ``make test-top-extra`` case ``memoryreset_line``
       (the finding's two timings through the host port); both fail on the
       release 1.2 RTL

Release 1.4 findings
====================

Simulation of the whole design at its pins on the release 1.3 RTL showed
that the first pass after a jump could still wait long enough to lose a
later pass. Release 1.4 mends it, and the first full-size run on the
mended RTL is run 26.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T3
     - With two frames open at a jump, the frames the jump discarded kept
       their records until their tiles were written, and the claim of the
       new frame's first pass was answered retry meanwhile. That pass held
       its pass buffer for about 29 us, so the link's fourth packet found
       the three buffers held and was dropped as an overflow, at the nodes'
       average rate as well as back to back. The tile was shown from three
       passes.
     - high
     - The jump frees the discarded frames' records and buffers at once.
       The tile writer sends every group of rows of a tile whose frame no
       longer holds its buffer to the spare region above the image, and a
       buffer that a jump freed does not reopen for the frame it held for
       65,535 core clocks (specification, Frames, Opening, and Frame
       store, Layout).
     - ``make test-top-extra`` cases ``framejump_two_paced`` (the
       finding's input, at the nodes' average rate), ``framejump_two_burst``
       (back to back), ``framejump_links_paced`` and
       ``framejump_links_burst`` (four links, three open tiles each), each
       with every pass accepted, no overflow and the model's image;
       ``make test-sched`` cases ``frame_jump_two_prompt``,
       ``frame_jump_reopen``, ``frame_jump_reopen_hold`` and
       ``frame_jump_linkdown``; ``make test-writer`` mode ``spare``; model
       tests ``test_frame_jump.py``; Murphi fault runs ``release13`` and
       ``uncheckedwriter``. Each fails on the release 1.3 RTL or rule, and
       the writer mode on three planted writer faults

