=====================================================
Top-level cases for lost links, latency and genlock
=====================================================

Nine cases were added to the top-level testbench for lost links, both edges
of the latency window, genlock and the link bit order (``make top-extra``,
listed in ``model/README.rst``). Each compares the video output with the
model pixel for pixel and reads counters and status bits over QSPI. The new
checks sit in ``tb/top/tb_top_checks.svh`` and are driven by the
``checks.txt`` that ``model/daloa_model/cases_link.py`` writes beside each
case. ``linkloss`` and ``alllinks`` of ``make test-top`` got the same lost
link checks.

The last pass ran all sixteen cases with the RTL and testbench of commit
a2a16c9, three at a time with ``flow/run_cases.py`` on a shared machine. Later
commits change only comments and documents. All sixteen pass: smoke 68
checks, errors 67, weights 68, inphase 60, linkloss 76, alllinks 84, drift
68, and the nine below.

Results
=======

============== ====== ======== =============================================
Case           Checks CPU time What the new checks saw
============== ====== ======== =============================================
loss_replay    81     487 s    link 0 declared down 9 us before its lane
                               finished the pass, lost bit set during the
                               loss, frame 123 complete and shown, output
                               back 0.35 frame periods after the return
loss_blanking  82     478 s    lost bits of links 3 and 1 set in blanking,
                               link 3 up again before its frame, 145
                               discarded and 144 repeated, output back 0.14
                               and 1.84 frame periods after the returns
latency_late   68     528 s    latency 0.231 frame periods (175 us) for
                               every frame, none late
latency_early  74     429 s    worst latency 0.983 frame periods, for the
                               frames sent across the edge
genlock_fast   75     523 s    locked at edges 8 and 9, line 0 at 0.09 to
                               0.17 pixel clocks from the pulse
genlock_slow   80     635 s    lock held through the late pulse of edge 8
                               (read at edges 8, 9 and 10), 0.42 to 0.53
                               clocks
housesync      86     795 s    locked before, present and locked clear 3.5
                               periods into the gap, locked again 4.5
                               periods after it, 0.30 clocks
freerun        73     403 s    present and locked clear, every output frame
                               49152 pixel clocks
bitorder       65     514 s    ALIGNWD stepping later, lanes of links 0 and
                               2 skewed by up to six bits, all links up and
                               every frame shown
linkloss       76     428 s    link 2 lost and repeating bits set during the
                               loss, output back 1.45 frame periods after
                               the return
alllinks       84     416 s    every lost bit set, output back 1.10 frame
                               periods after the return of each link
============== ====== ======== =============================================

The latency is measured from the start of the end-of-frame word that follows
a frame's last packet on the latest link to the first pixel of that frame at
the pins, and must not exceed one frame period (455.1 us on this raster, 758.5
us for ``latency_late``). The normal frames of the short-raster cases, whose
nodes finish 122 us after the edge, reach the pins after 0.732 periods. The
phase of line 0 is taken where the testbench samples DE, on the rising edge
of ``vid_clk`` half a pixel clock into the bit.

Checks seen failing
===================

Every new check was run once on an input that must fail it. These runs used
the testbench of commits 7fd32ab and 1e316a1 and, for the last three rows, the
named RTL file of an older commit with everything else as in 1e316a1.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Check
     - Bad input
     - Result
   * - return of output within N frames
     - ``loss_blanking`` with a limit of one frame
     - fails, link 1 back after 1.84 periods
   * - no host access before output returns
     - a STATUS read 150 us after link 1 returns
     - fails, 1 host access
   * - register read at the end
     - IRQ_STATUS expected 0xAB instead of 0xAA
     - fails
   * - output frame length
     - 49151 clocks expected on a genlocked raster
     - fails, 6 of 6 frames
   * - lane replaying at the loss
     - the same on link 3, lost in vertical blanking
     - fails, lane idle
   * - latency within a frame period
     - ``latency_early`` with the last packets inside the last line of the
       period
     - fails, 1.0185 periods for frames 183 and 185
   * - register read during the run
     - ``genlock_slow`` on the ``video_genlock`` of commit 5030c5d
     - fails at edges 8, 9 and 10, present but not locked
   * - phase of line 0
     - the same run
     - fails, -11.6 to -11.5 clocks
   * - link bit order (``bitorder``)
     - ``bitorder`` on the ``link_align`` of commit 9a6e488
     - fails, links 0 and 2 deliver no good packet and no frame is shown

The first five were planted together in a copy of ``loss_blanking`` (80
checks passed, 5 failed, each of them). The latency input is
``latency_early`` with the last packets ending 10 us before the edge instead
of 6 us after it, inside the last line, which the window excludes. Its
pixels still matched, because frames 183 and 185 were shown whole, a period
later. A read of the repeating bit in ``loss_blanking`` 20 us after the edge
where 145 would have been shown also failed (bit 10 clear), because 144 was
still on its first showing then, and that read was taken out.

The first ``bitorder`` run used only the lane skews of the testbench's
nodes (two bits at most). No lane ended a word from lane 0, so the deskew
direction never mattered and the case also passed on the old
``link_align``. The case now skews the lanes of links 0 and 2 by up to six
bits, both ways round lane 0, which the old ``link_align`` fails.

First-bit order
===============

``bitreverse`` and ``bitreverse_later`` were added later. They reuse the
``bitorder`` stimulus, with the lanes of links 0 and 2 skewed by up to six
bits both ways round lane 0, and run every IDDR71B model with the first bit
in time on Q6 (``+IDDR71B_FIRST_BIT_Q6``), the second also with ALIGNWD
stepping later. We ran them with ``bitorder`` on the RTL and testbench of
commit ac36af6, three at a time with ``flow/run_cases.py``:

================  ======  ========  =======================================
Case              Checks  CPU time  Result
================  ======  ========  =======================================
bitorder          66      632 s     all links up at the end, frames 10 to
                                    13 shown
bitreverse        66      642 s     the same
bitreverse_later  66      633 s     the same
================  ======  ========  =======================================

Both new cases were seen failing once, on the ``link_align`` of commit
099d383 with the testbench and primitive models of commit ee7e94e. Each
passed 49 checks and failed 12: no link came up (``STATUS`` bits 3:0 read 0
at the end), none of frames 10 to 13 was shown, and the ``accepted`` counter
of every link read 0 instead of 32. The seven cases of ``make test-top``
passed on commit ac36af6 as well (smoke 69 checks, errors 68, weights 69,
inphase 61, linkloss 77, alllinks 85, drift 69).

All cases on the merged RTL
===========================

After the frame CRC, the first-bit order detection, the genlock crash lock
and the pixel-reset fix were merged, ``make test-top-extra`` ran all fifteen
cases on commit bc5aa75 (a clean worktree, three at a time, about 70 minutes
next to place-and-route and full-rate runs). Thirteen passed. ``resetcore``
failed one check: its ``CONTROL`` read 4.5 us after link 0's reset found the
link already trained again (0x4, the model gives 0x5), because the read was
placed too close to the end of the retraining. ``hostregs`` failed two: it
still read 0x068 as an address that names no register, and that is
``CRC_STATUS`` now. Commit e837248 moved the read to 2 us after the reset and
the unnamed address to 0x070, and both cases then passed with the same
simulator build.

==================  ======  ========
Case                Checks  Time (s)
==================  ======  ========
resetcore           105     621
resetvideo          92      588
resetports          95      580
hostregs            179     627
loss_replay         98      735
loss_blanking       99      673
latency_late        85      803
latency_early       91      603
genlock_fast        92      713
genlock_slow        97      810
housesync           103     1075
freerun             90      604
bitorder            82      811
bitreverse          82      804
bitreverse_later    82      771
==================  ======  ========

The check counts grew against the earlier passes because every case now
reads the frame CRC registers after the run and a frame later.

Not run
=======

The full raster is not simulated, so both edges of the latency window and the
genlock limit are shown on the short raster only, with ``DEADLINE`` placed
109 us before the switch point and ``GENLOCK_STEP`` scaled to 7 (142.4 ppm on
49152 clocks, as 256 is on the full raster). The extra cases are not in CI:
together they take about 180 CPU minutes, about 70 minutes on three jobs here.
