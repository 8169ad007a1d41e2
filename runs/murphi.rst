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
