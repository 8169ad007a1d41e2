=================
Murphi model runs
=================

Both models were run with ``make model`` (rumur v2025.02.02, verifiers built
with ``cc -O2 -mcx16``, two threads each).

::

   link_protocol_frames: 186084 states, 1973436 rules fired in 26s.
   link_protocol_reset: 75811 states, 865304 rules fired in 12s.
   link_protocol_loss: 408815 states, 4313245 rules fired in 57s.
   lane_slots: 406276 states, 13098756 rules fired in 122s.
   4 passed, 0 failed

The whole target took 4 minutes. One run of the link model with a core reset
and a loss of every link together (two house frames) passed with 1,357,922
states in 200 s and is not part of the target.

Size
====

The first link model put every step of the claim, close and lane handshakes
into its own rule and kept frame numbers relative to an endless house frame.
It passed 12 million states without finishing. Cutting it to two passes and
frame numbers modulo 4 did not help, because the independent steps of two
schedulers, the frame manager and the video unit multiplied. Merging the
short handshakes and bounding the run brought it down:

=====================================================  ======================
Model                                                  States
=====================================================  ======================
Every handshake its own rule, endless house frame      over 7.1 million, 395 s
Claim, answer and close in one step, endless frame     over 2.8 million, 233 s
The same, run of two house frames                      20,921, 2 s
=====================================================  ======================

The first two were stopped unfinished. The remaining limits are listed in
``model/murphi/README.rst``.

What the models found
=====================

Each finding was first seen as an error trace and then fixed in the model.

* With the open frames discarded at once when every link is lost, a closed
  tile of frame 0 that was still waiting for resolve was written after the
  links returned and frame 0 had opened again in the same buffer. The write
  matched the new frame: ``written tile was never claimed``. Frames closed by
  the loss must drain before their buffer is freed, and take no claims
  meanwhile. Test input ``tests/cases/murphi_flush_stale_tile.txt``.
* With the last handed-over number kept across a loss of every link, a frame
  of the new count with that number opened again and could be skipped:
  ``a frame opened again after it was handed over``. The number must become
  invalid with the others, and a complete frame still waiting to be handed
  over at the loss is discarded. ``murphi_restart_last_handed.txt``.
* A deferred flush (a close still pending when every link dropped) let the
  links return and a new frame complete before the old frames were closed.
  The flush now invalidates the numbers at once, and claims are answered
  ``frame_full`` until its close has been sent.
* Without a close of the last closed number when a frame completes before its
  deadline, a late pass opened the frame again.
  ``murphi_complete_then_late.txt``.
* Planted faults, each caught: a frame manager that does not wait for the
  holds report after a core reset (``every frame-store buffer has one
  owner``, ``murphi_core_reset_handover.txt``), no duplicate check
  (``tile written twice in one frame``, ``murphi_duplicate_tile.txt``), and in
  the lane model a tile no longer than the pipeline (``lane read a pixel in
  the clock of its write``), resolve started with a command pending, and a
  slot freed at the first resolve read.
* A frame manager that hands over a frame older than the last one handed
  over was not caught. The models do not check display order.

An early link model with frame numbers modulo 4 failed its liveness check
because a late end-of-frame word became the newest one and no later word
could pass it within the bounded run. That was an effect of the small
modulus, and the runs above use modulo 8.

Core reset in steps
===================

The link model first took a core reset as one step and the copy of the
waiting frame to be the waiting frame itself, so it could not see a pixel
reset landing while the core reset was crossing into the pixel clock. In
release 1.1 the core reset cleared the copy, which took the waiting frame
again only at the fourth pixel clock edge after the video unit's core reset
was released. A pixel reset in between dropped the frame uncounted, which
``make test-video`` test ``core_pixel_reset`` showed on the release 1.1 RTL
for a pixel reset anywhere from the core reset's assertion to 1 ns after the
third pixel clock edge after its release.

The model now splits the core reset as the pixel side sees it (asserted,
seen by the copy, released, copy running again) and models the copy. With
``COPY_SURVIVES`` false, the release 1.1 copy, the run with two frames, one
core reset and one pixel reset failed within 25,246 states::

   Rule "video unit sends a handover" fired.
   Rule "core reset asserted", delivered: true fired.
   Rule "the core reset reaches the copy" fired.
   Rule "pixel reset" fired.
   Rule "core reset released" fired.
   Rule "video sends a message" fired.
   Rule "video unit takes a message" fired.
   Assertion failed: frame freed without being shown or counted as skipped

``make model`` on the fixed model (rumur v2025.02.02, ``cc -O2 -mcx16``,
two threads each)::

   link_protocol_frames: 250325 states, 2682711 rules fired in 38s.
   link_protocol_reset: 170402 states, 2002227 rules fired in 29s.
   link_protocol_loss: 593410 states, 6413676 rules fired in 91s.
   link_protocol_pixel: 178231 states, 2070559 rules fired in 30s.
   link_protocol_resets: 801208 states, 9646303 rules fired in 157s.
   link_protocol_release10: 16908 states, 103077 rules fired in 1s.
   link_protocol_release11: 25246 states, 213467 rules fired in 2s.
   lane_slots: 406276 states, 13098756 rules fired in 123s.
   8 passed, 0 failed

The whole target took 8 minutes 55 seconds, next to top-level simulations.
The two failing variants stop at their first error, so their state counts
change from run to run with two threads. The target itself fails when a
variant finds no error: with the release 1.1 variant run without a core
reset (``release11:2:0:0:1:COPY_SURVIVES``, 92,753 states, no error) and
with a constant name that the model does not have, it reported ``1 passed,
2 failed`` and stopped with an error.

Frame number jumps
==================

The release 1.2 frame manager answers ``stale_frame`` to a claim that is not
1 to 8 frames newer than the last closed frame. After a render stall of 9
frame periods or more, every claim is stale and nothing opens until the
nodes' numbers come round to the window again. The model now follows the
new rule. A claim 3 to 5 frames away from the last closed frame (modulo 8)
opens its frame and forgets the history when no frame is open, and
otherwise discards the open frames. An end of frame that far away moves the
newest end-of-frame number. The nodes may skip frame numbers once per run,
and a new check in the claim asserts that a claim that far away is never
``stale_frame`` with no frame open. ``JUMP_RESTART`` false keeps the
release 1.2 rule, and that variant fails the check within 618 states::

   Rule "node sends a pass", l: 1, late: true, t: 1, s: 0, p: 1 fired.
   Rule "deadline" fired.
   Rule "node ends its frame", l: 0, late: false fired.
   Rule "deadline" fired.
   Rule "nodes skip frame numbers", k: 1 fired.
   Rule "node sends a pass", l: 0, late: false, t: 0, s: 0, p: 0 fired.
   Assertion failed: claim stale with no frame open after the frame numbers jumped

Frame 7 closes as the last closed frame, the nodes come back at frame 2
instead of 1, and the claim for frame 2 is stale. Without the stall the same
variant finds no error in 20,589 states, and ``make model`` then fails.

Every part of the new rule is needed. With one part taken out, the stall
run (two house frames, one thread) fails:

==========================================  ===========================================  ========
Taken out                                   Error                                        States
==========================================  ===========================================  ========
History forgotten when a jump opens         a frame opened again after it was handed     15,152
                                            over
Open frames discarded at a jump             liveness, a frame of the old numbering       303,491
                                            never closes
End of frame moved by a jump                liveness, as above                           305,241
==========================================  ===========================================  ========

An error planted in each branch showed that the model reaches a jump that
opens its frame (within 1,682 states), one that discards open frames
(3,904) and an end of frame moved by a jump that looks older (1,700). The
``frames`` and ``loss`` runs reach jumps without a stall too, when no claim
opens a frame for two house frames or when a pass waits for a lane slot
across the loss of every link.

The stall first could come at any step, with any skip from 1 to 7. Each
liveness failure below left a frame of the old numbering open that looked
newer than every later end of frame, so no deadline closed it before the
run ended. We added one condition after each (these runs came before the
deadline change below):

======================================================  ==================  ===========
Stall allowed                                           States              Result
======================================================  ==================  ===========
At any step                                             7,362,248, 1711 s   liveness
Every pass written, none waiting for a lane slot        33,105 (one frame)  liveness
... and a frame closed, nodes not brought back behind   492,258             liveness
... and only skips that jump                            311,712             liveness
... and every frame up to the newest end of frame       307,188, 58 s       passes
closed
======================================================  ==================  ===========

In the first, a pass of frame 1 waiting for a lane slot was claimed after
a jump had discarded the open frames and made the last closed number
invalid, so frame 1 opened again beside the new frames at 7. In the second,
frame 0 was open when the nodes jumped to 5 before any frame had closed,
and frame 5 opened beside it. The third brought the nodes one number back,
and in the fourth a frame opened at the start was still open, though an
end of frame covered it, when a jump of 3 made it look newer. The third
stands for a stall of 255 frame periods, which no numbering can tell from
nodes stepping one frame back. The fourth comes from the small modulus: in
the RTL the open frame would look newer only after a jump of more than 125
frames, and then the late link's claim is a jump as well and discards it.
The first two are not effects of the model's size. The new rule opens any
claim while the last closed number is invalid, so a pass of the old
numbering that comes after the restart (a link still finishing its frame
after a jump, or a frame open before any frame has closed) opens its frame
again. In the RTL the house count goes on, so such
a frame should close once the end-of-frame numbers pass it, or, after a
jump of more than 127 frames, meet the new frame of the same number and
take its passes beside its own old tiles. That is reasoning from the
model's traces and has not been run on the RTL. The stall run keeps the
last condition, and the Murphi models document (Link protocol) lists what
it leaves out.

With the new rule the deadline closed frames already discarded after the
loss of every link, which made a discarded frame's number the last closed
one (frame 0, and the new count's frame 5 was then a jump). The RTL's
deadline skips draining frames, and the model's now skips discarded ones,
which took the ``loss`` run from 966,880 to 926,197 states.

``make model`` (rumur v2025.02.02-1, ``cc -O2 -mcx16``, two threads each)::

   link_protocol_frames: 299205 states, 3183160 rules fired in 55s.
   link_protocol_reset: 170402 states, 2002227 rules fired in 38s.
   link_protocol_loss: 926197 states, 10143163 rules fired in 178s.
   link_protocol_pixel: 178231 states, 2070559 rules fired in 33s.
   link_protocol_resets: 801208 states, 9646303 rules fired in 170s.
   link_protocol_stall: 306484 states, 3534911 rules fired in 69s.
   link_protocol_release10: 8553 states, 55124 rules fired in 1s.
   link_protocol_release11: 53475 states, 520792 rules fired in 8s.
   link_protocol_release12: 618 states, 2750 rules fired in 0s.
   lane_slots: 406276 states, 13098756 rules fired in 155s.
   10 passed, 0 failed

The whole target took 14 minutes 46 seconds on a machine loaded by other
simulations (load average about 8). The ``loss`` run, the longest, used 178
of its 300 s. Render stalls together with resets or losses, and more than
one stall per run, were not run.

Retry after a jump
==================

The link model now follows the frame manager and schedulers of RTL commit
44b5068. In release 1.2 a claim that found a jump with a frame open was
answered ``stale_frame`` while the open frames were discarded, so the first
pass of the new frame was lost and its tile opened with the next pass. The
frame manager now answers retry, the scheduler keeps the pass and claims
again once the discard has run, and while a frame that a jump discarded
still holds its record, a claim that finds no room is answered retry
instead of ``frame_full``. The loss of every link or a memory reset ends
that wait. ``JUMP_RETRY`` true gives the new rule and false the release 1.2
rule. In the model a pass answered retry waits in its scheduler, its link
sends nothing more meanwhile, and the pass claims again at any later step.

A new check in the claim covers the first pass of the newest frame. The
claim that finds the jump, and every claim of a pass that waited, must not
be ``stale_frame`` unless its frame has closed since, nor ``frame_full``
while a frame discarded by a jump holds a record. Release 1.2 fails it in
the new fault run ``release12jump`` (two frames, one stall) within 2,595
states::

   Rule "node sends a pass", l: 0, late: false, t: 1, s: 1, p: 0 fired.
   Rule "node ends its frame", l: 0, late: false fired.
   Rule "tile is resolved and written", k: lslot_t_1 fired.
   Rule "deadline" fired.
   Rule "node sends a pass", l: 1, late: false, t: 1, s: 0, p: 1 fired.
   Rule "nodes skip frame numbers", k: 2 fired.
   Rule "node sends a pass", l: 0, late: false, t: 0, s: 0, p: 0 fired.
   Assertion failed: first pass of the newest frame refused after a jump with a frame open

Frame 0 closes at the deadline with one tile, link 1 opens frame 1 with its
tile, the nodes skip two numbers, and link 0's claim for frame 3 discards
frame 1 and is answered ``stale_frame``.

The first version of the check asked that the waiting pass be accepted in
the end, unless its frame had closed. It failed four times, once on the
model and three times on states that the rule allows:

==========  ==============================================================  =========
Run         State                                                           States
==========  ==============================================================  =========
``stall``   the discarded frame had gone with all its tiles written, but    37,659
            the model still held claims for the discard's close, so the
            retried pass was ``frame_full``
``stall``   while link 0's first pass of frame 3 waited, the house frame    71,102
            moved on and link 1 opened frames 2 and 4 in both records
``loss``    a frame discarded by the loss of every link and link 1's        411,358
            frame 4 held the records when link 0's frame 5 claimed again
``loss``    the video unit held three buffers (one waiting, one in the      1,126,754
            release queue, one handed over) and frame 4 the fourth
==========  ==============================================================  =========

The first was a fault of the model. Its discard waits to send its close
until no other close is pending, and claims meanwhile were ``frame_full``
even when nothing was left to close. A pending discard whose frames have
all gone is now dropped at once, as the frame manager discards at once.
The other three are ``frame_full`` answers that the rule gives on purpose,
once no frame discarded by the jump holds a record, so the check now allows
them. In the RTL a retry waits only until the discarded frames' tiles are
written, 728 us at most, far less than the frame period that the second
needs. The third and fourth came from passes of the old numbering that
waited for a lane slot across the loss of every link and opened frames
again after it.

Each part of the new rule is needed. With one part taken out (the last two
on one thread):

===================================================  ==========  =========
Taken out                                            Run         States
===================================================  ==========  =========
Retry at the jump (release 1.2, ``release12jump``)   ``stall``   2,595
Retry while a record is held by a discarded frame    ``stall``   8,216
The same, but kept while the discard's close waits   ``frames``  52,432
===================================================  ==========  =========

Each fails the new check. In the last, frames 0 and 1 are open with no end
of frame, frame 2 is three past the last closed frame 7, the jump discards
both, and link 0's second claim finds both records held until its own
closed tiles are written. An error planted in the claim showed that the
runs reach a retried pass of link 1 that is accepted (14,698 states in the
``stall`` run), a retry for a record held after the discard's close has
gone (25,581), a retried pass that is late and ``stale_frame`` (9,599), two
frames open at a jump (``frames``, 37,905) and both records held by frames
a jump discarded while a claim retries (``frames`` 52,432, ``loss``
357,681). The ``stall`` run reaches neither of the last two in its 525,361
states, because a stall starts only with every pass written.

The assertion does not mark the first pass with a ghost bit. It holds
every pass that waited, for a retry or a lane slot, to the same rule,
because a ghost bit took the ``loss`` run to 2,113,699 states and 293 s
against its 300 s limit.

``make model`` (rumur v2025.02.02-1, ``cc -O2 -mcx16``, two threads each)::

   link_protocol_frames: 317590 states, 3076702 rules fired in 49s.
   link_protocol_reset: 170402 states, 2002227 rules fired in 35s.
   link_protocol_loss: 1737819 states, 14491253 rules fired in 248s.
   link_protocol_pixel: 178231 states, 2070559 rules fired in 35s.
   link_protocol_resets: 801208 states, 9646303 rules fired in 182s.
   link_protocol_stall: 525361 states, 4895329 rules fired in 83s.
   link_protocol_release10: 8863 states, 49449 rules fired in 0s.
   link_protocol_release11: 48426 states, 464650 rules fired in 5s.
   link_protocol_release12: 1197 states, 5540 rules fired in 0s.
   link_protocol_release12jump: 2595 states, 13212 rules fired in 0s.
   lane_slots: 406276 states, 13098756 rules fired in 131s.
   11 passed, 0 failed

=================  =====================  =====================
Run                Release 1.2 model      44b5068 model
=================  =====================  =====================
``frames``         299,205, 55 s          317,590, 49 s
``reset``          170,402, 38 s          170,402, 35 s
``loss``           926,197, 178 s         1,737,819, 248 s
``pixel``          178,231, 33 s          178,231, 35 s
``resets``         801,208, 170 s         801,208, 182 s
``stall``          306,484, 69 s          525,361, 83 s
``release12jump``  not run                fails, 2,595
``lane_slots``     406,276, 155 s         406,276, 131 s
=================  =====================  =====================

The whole target took 15 minutes 4 seconds at a load average of 17 to 20.
Every fault run failed with its own error, the release 1.0 and 1.1 variants
on ``frame freed without being shown or counted as skipped`` and the
release 1.2 candidate on ``claim stale with no frame open after the frame
numbers jumped``. The ``loss`` run is the one at risk. It used 248 of its
300 s, about 100 s of it in the liveness check, and 250 s in a run of its
own at the same load, so a busier machine can push it over the limit. If
it does, the ``loss`` run should get a limit of its own (450 s would do)
rather than fewer states.

Not checked: the schedulers' exemption of a tile claimed while a close
waits, and two closes that meet in one scheduler, since the model applies
a close in the step that sends it. Memory resets, the drain time-out, the
pass buffers that fill while a pass waits, a retry that meets a memory reset
or a loss of every link in the clocks of the claim, stalls in runs with
resets or losses, and more than one stall per run are left out as well.

Jump frees at once
==================

The link model now follows the frame manager and tile writer of RTL commit
0abc14f. A claim that finds a jump with frames open is still answered
retry, but the discarded frames give their records and buffers back in the
same step, and their open tiles are closed. Their tiles that still wait for
the writer are written later. The writer sends such a tile to the spare
region when no open or closing frame of its number holds its buffer, and a
buffer freed by a jump does not reopen for its old frame while a tile of
that frame and buffer is still in a lane slot. ``JUMP_FREES`` false gives
the release 1.3 rule (a4407e3), in which the discarded frames keep their
records until their tiles are written and a claim without room is answered
retry meanwhile. ``WRITER_CHECK`` false gives a writer that puts every tile
into its buffer. ``JUMP_RETRY`` false still gives release 1.2 with its
draining discard, so ``release12jump`` checks the same rule as before.

Two checks are new. A tile of a frame that a jump discarded must never be
written into a buffer that another frame holds. A pass that waited, and the
claim that finds the jump, must not be answered ``frame_full``, or retry
without a jump of its own, when a record and a buffer would be free if the
frames discarded by a jump held none. Release 1.3 fails the second in the
new fault run ``release13`` (three house frames) within 3,741 states::

   Rule "node sends a pass", l: 1, late: true, t: 1, s: 0, p: 1 fired.
   Rule "deadline" fired.
   Rule "node sends a pass", l: 0, late: false, t: 0, s: 0, p: 0 fired.
   Rule "node ends its frame", l: 1, late: true fired.
   Rule "deadline" fired.
   Rule "node sends a pass", l: 0, late: false, t: 0, s: 0, p: 0 fired.
   Rule "frame manager closes the discarded frames" fired.
   Rule "node sends a pass", l: 1, late: true, t: 1, s: 0, p: 0 fired.
   Rule "scheduler claims a waiting pass", l: 0 fired.
   Assertion failed: first pass of the newest frame held back by frames a jump discarded

Frame 7 closes at the second deadline, and link 0's first pass of frame 2
finds the jump and discards frame 1, whose tile 0 is closed but not yet
written. Link 1, a frame behind, opens frame 1 again in the other record,
so the retried pass finds both records held and is answered retry once
more. The writer without its check fails the first in ``uncheckedwriter``
(three house frames) within 5,697 states: the jump frees frame 0 and its
buffer, link 1 opens frame 2 in that buffer, and link 0's tile of frame 0
is then written into it (``tile of a discarded frame written into a buffer
another frame holds``). In the ``loss`` size the two faults fail within
181,983 and 97,746 states. In the ``stall`` size release 1.3 fails within
28,831 states, while the unchecked writer finds no error in 258,018,
because a stall starts only with every pass written and link 1 writes its
tiles at once.

The hold is needed too. With a free buffer open to any frame, the new
check fails within 6,666 states in the ``frames`` size and 62,728 in the
``loss`` size. After the jump, link 1 opens the old frame 1 again in the
buffer that the jump freed, and link 0's tile of the discarded frame 1
passes the writer's check and lands in it.

Errors planted in the model (one at a time, two threads) showed which runs
reach each part of the rule:

============================================================  ========  =========  =========
Planted error at                                              frames    stall      loss
============================================================  ========  =========  =========
A tile of a discarded frame goes to the spare region          2,513     1,881      106,703
The same while another frame holds its buffer                 5,588     not hit    110,857
A claim meets a free buffer held back from its frame          5,336     not hit    111,519
A pass that waited opens with a discarded tile on its way     2,852     not hit    54,542
A jump frees two frames with a tile in a lane slot            2,786     2,001      25,375
============================================================  ========  =========  =========

A plant that was not hit let its run finish without an error, at the same
states as the run itself (201,723 for ``stall``).

The first version held a freed buffer back with a time-out of its own, a
rule that could end the hold at any step after the last tile was out. The
``loss`` run with it stopped at 900 s after 7,990,000 states. Two changes
brought it back. A closed lane slot now forgets the last pass it took,
which only an open slot checks, and that roughly halves every run (the
release 1.3 model went from 317,590 to 147,212 states in ``frames`` and
from 1,737,819 to 833,888 in ``loss``). The hold now lasts exactly while a
tile of the frame is in a lane slot, because with the time-out the ``loss``
run still had 3,063,396 states and took 640 s. Making deadlines wait for
the discarded tiles saved only 3 % more and was dropped. These trials ran
at a load average of about 30.

``make model BUILD=...`` on 0abc14f with the model and documents as
changed here (rumur v2025.02.02-1, ``cc -O2 -mcx16``, two threads each)::

   link_protocol_frames: 215344 states, 2181617 rules fired in 38s.
   link_protocol_reset: 90700 states, 1076345 rules fired in 21s.
   link_protocol_loss: 1385093 states, 13856717 rules fired in 247s.
   link_protocol_pixel: 95623 states, 1112514 rules fired in 20s.
   link_protocol_resets: 425466 states, 5153889 rules fired in 93s.
   link_protocol_stall: 201723 states, 2153495 rules fired in 37s.
   link_protocol_release10: 9242 states, 66326 rules fired in 1s.
   link_protocol_release11: 12487 states, 111825 rules fired in 1s.
   link_protocol_release12: 371 states, 1325 rules fired in 0s.
   link_protocol_release12jump: 944 states, 4496 rules fired in 0s.
   link_protocol_release13: 3741 states, 17502 rules fired in 0s.
   link_protocol_uncheckedwriter: 5697 states, 29781 rules fired in 0s.
   lane_slots: 406276 states, 13098756 rules fired in 122s.
   13 passed, 0 failed

=====================  =====================  =====================
Run                    44b5068 model          0abc14f model
=====================  =====================  =====================
``frames``             317,590, 49 s          215,344, 38 s
``reset``              170,402, 35 s          90,700, 21 s
``loss``               1,737,819, 248 s       1,385,093, 247 s
``pixel``              178,231, 35 s          95,623, 20 s
``resets``             801,208, 182 s         425,466, 93 s
``stall``              525,361, 83 s          201,723, 37 s
``release12jump``      fails, 2,595           fails, 944
``release13``          not run                fails, 3,741
``uncheckedwriter``    not run                fails, 5,697
``lane_slots``         406,276, 131 s         406,276, 122 s
=====================  =====================  =====================

The whole target took 12 minutes 12 seconds at a load average of about 18.
Every fault run failed with its own error. The ``loss`` run is still the
one at risk: it used 247 of its 300 s here, and the same model took 350 s
in a trial at a load average near 30.

Not checked: the hold's real time-out, so a claim of the old frame number
after its last tile but within 65,535 clocks of the jump, the writer's check
per group of rows and the four clocks after a free in which a group still
goes to the image, and tiles lost in the write FIFOs by a memory reset,
which the model leaves out as before.
