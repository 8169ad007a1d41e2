===============
Unit boundaries
===============

These are the ports between the units inside the FPGA. Types come from
``rtl/daloa_pkg.sv``. Every reset is active high, asserted asynchronously and
released on the clock of its own domain. A ``valid``/``ready`` pair transfers
on a rising clock edge where both are high. An ``ev_*`` output is a
single-clock pulse counted by the register unit. Arrays of per-link or
per-controller signals are unpacked arrays indexed by link or controller.

Clocks: ``clk_core`` 90 MHz, ``clk_mem`` 150 MHz and ``clk_mem90`` the same
shifted by 90 degrees, ``clk_pixel`` 108 MHz, link divided clocks 85.7 MHz
(inside the receivers), QSPI SCK (inside the host port).

Link receiver (``link_rx``, one per link)
=========================================

====================  ======  =========  ============================================
Port                  Dir     Clock      Meaning
====================  ======  =========  ============================================
clk_core, rst_core    in                 core clock and reset
soft_reset            in      core       one-clock pulse, resets this link alone
delay_value[6:0]      in      core       ``LINK_DELAY``, taken at each restart
link_fixed            in      core       ``LINK_MODE`` bit 0, taken at each restart
link_clk              in      pin        forwarded clock (P pin, LVDS)
link_data[7:0]        in      pin        data lanes (P pins, LVDS)
desc_valid/ready      out/in  core       descriptor FIFO read side
desc                  out     core       ``descriptor_t``
pb_addr[11:0]         in      core       ``{buffer[1:0], sample[9:0]}``
pb_data[47:0]         out     core       sample, two clocks after ``pb_addr``
pb_free               in      core       pulse: the oldest pass buffer handed out is
                                         free again (one per pass descriptor, in
                                         descriptor order, never for end of frame)
link_up               out     core       aligned and out of reset
ev_crc_error          out     core       packet dropped for CRC
ev_framing_error      out     core       packet dropped for control or length
ev_overflow           out     core       good packet dropped, no free pass buffer
ev_realign            out     core       alignment lost and retrained
ev_lost               out     core       forwarded clock lost
ev_eye_fail           out     core       an eye sweep failed (the link restarts)
lane_tap[7:0][6:0]    out     core       DELAYF tap in use of each lane, held
lane_width[7:0][7:0]  out     core       width in taps of each lane's chosen run
====================  ======  =========  ============================================

The parameter ``SWEEP_WINDOW_WORDS`` (1152) sets the words per tap of the eye
sweep, and the held-tap time-out is four such windows.

Pass buffers are handed out in the order 0, 1, 2, 0, ... and freed in the same
order, so the free count that crosses back is a Gray counter that steps by one.

Scheduler (``scheduler``, one per link)
=======================================

======================  ======  ==============================================
Port                    Dir     Meaning
======================  ======  ==============================================
grid_cols[5:0]          in      tile columns of the grid
grid_rows[5:0]          in      tile rows of the grid
desc_valid/ready, desc  in      from the receiver
pb_free                 out     to the receiver
claim_valid/ready       out/in  claim request to the frame manager
claim_tile              out     ``tile_id_t``, ``store`` ignored
claim_done              in      one-clock answer to the accepted request
claim_status            in      ``claim_status_t``, with ``claim_done``
claim_store[1:0]        in      frame-store buffer, with ``claim_done``
claim_weights[127:0]    in      the frame's weights, pass ``p`` at
                                ``[32p+31:32p]``, with ``claim_done``
eof_valid/ready         out/in  end-of-frame report
eof_frame[7:0]          out     its frame number
close_valid             in      pulse: close every open tile whose frame is
                                ``close_frame`` or older
close_frame[7:0]        in      with ``close_valid``
close_done              out     pulse: every tile named by the last close has
                                been handed to resolve
lane_cmd_valid/ready    out/in  one pass to accumulate
lane_cmd                out     ``lane_cmd_t``
lane_done               in      pulse: the oldest lane command is fully written
resolve_valid/ready     out/in  one tile to resolve
resolve_req             out     ``resolve_req_t``
slot_free               in      pulse: resolve has read the slot
slot_free_id[1:0]       in      with ``slot_free``
ev_accepted             out     pass accepted
ev_bad_header           out     dropped, tile outside grid or node slot 3
ev_out_of_order         out     dropped, pass index not higher
ev_stale_frame          out     dropped, claim answered stale
ev_frame_full           out     dropped, claim answered full
ev_duplicate_tile       out     dropped, claim answered duplicate
ev_closed_short         out     tile resolved with fewer than four passes
======================  ======  ==============================================

A claim is answered ``CLAIM_OK``, ``CLAIM_STALE``, ``CLAIM_FULL``,
``CLAIM_DUPLICATE`` or ``CLAIM_RETRY`` (three bits). On a retry the
scheduler serves any close that is waiting and then claims the same tile
again. A tile that opens while a close is waiting, or in the clock one
arrives, is left out of that close.

The scheduler keeps ``W`` per tile and adds ``w[p]`` of each accepted pass in
binary32 with the same rounding as the lane, using ``fp32_add`` (six clocks,
one add per clock).

Frame manager (``frame_manager``)
=================================

==============================  ======  ========================================
Port                            Dir     Meaning
==============================  ======  ========================================
grid_cols, grid_rows            in      grid
claim_* [4]                     io      one port per scheduler, as above; claims
                                        are served one at a time, lowest link
                                        first among those waiting
eof_* [4]                       io      end-of-frame reports
close_valid, close_frame        out     broadcast to all schedulers
close_done[3:0]                 in      per scheduler
written_valid, written_tile     in      from the writer: tile is in the frame
                                        store
handover_valid/ready            out/in  complete frame to the video unit
handover_store, handover_frame  out
release_valid                   in      pulse: video released a buffer
release_store, release_skipped  in      which, and whether it was never shown
holds_valid                     in      pulse: video reports the buffers it holds;
                                        it may come at any time and more than
                                        once, names none after a pixel reset,
                                        and is authoritative
holds[3:0]                      in      with ``holds_valid``
holds_request                   out     level: frame manager waits for a report
deadline, switch_point          in      pulses from the video unit
link_up[3:0]                    in
memory_reset                    in      level, core clock: memory domain in
                                        reset (from the reset controller)
weights_staged[127:0]           in      staging registers
commit_valid, commit_frame      in      host commit of the staged set
commit_refused                  out     pulse when a commit is refused
last_closed[7:0], _valid        out     status
store_live[3:0]                 out     to the writer: an open or closing frame
                                        holds the buffer
store_frame[7:0] [4]            out     that frame's number, per buffer
ev_frame_complete               out
ev_frame_discarded              out
ev_frame_skipped                out     counted on a release with skipped set
                                        or a complete frame that is not newer
ev_frame_late                   out
ev_weight_refused               out
==============================  ======  ========================================

The frame manager works through its operations one at a time: a claim, a
weight commit, a deadline, a finished frame, the start of a discard and each
discarded frame. It picks the next one a clock ahead, in the clock after the
previous one, so ``claim_ready`` comes from a register and is high no earlier
than the clock after ``claim_valid`` rises. A claim accepted in clock t is
answered with ``claim_done`` in t+5, and the next claim can be accepted in
t+6. The top level registers the answer (``claim_done`` with its status,
buffer and weights) once beside each scheduler, so a scheduler sees it in
t+6. A commit goes ahead of every other operation but waits for a claim
already accepted, so ``commit_refused`` follows ``commit_valid`` by 3 to 8
clocks. The host cannot read ``WEIGHT_COMMIT`` that soon after writing it.

Lane (``lane``, one per link)
=============================

=====================  =====  =============================================
Port                   Dir    Meaning
=====================  =====  =============================================
cmd_valid/ready, cmd   in     ``lane_cmd_t``
pb_addr, pb_data       io     pass buffer read, two-clock latency
done                   out    pulse per command, after its last write
rd_slot[1:0]           in     resolve read port
rd_addr[9:0]           in
rd_data[111:0]         out    two clocks after ``rd_addr``
=====================  =====  =============================================

``cmd_ready`` is high when the lane is idle and in the clock that issues a
command's last sample. A command accepted in clock t pulses ``done`` in
t+1039, and back-to-back commands follow with no gap. The resolve path must
drive ``rd_slot`` and ``rd_addr`` from registers.

Resolve path (``resolve_path``, one per lane, two in each ``resolve_unit``)
===========================================================================

=======================  ======  ===========================================
Port                     Dir     Meaning
=======================  ======  ===========================================
req_valid/ready, req     in      ``resolve_req_t`` from the scheduler
rd_slot, rd_addr,        io      to the lane's read port
rd_data
slot_free, slot_free_id  out     to the scheduler
alloc_request            out     level: wants a pool buffer
alloc_grant              in      pulse, with ``alloc_buffer``
pool_we                  out     write two pixels
pool_buffer              out     ``pool_index_t``
pool_addr[8:0]           out     pixel pair ``k`` holds pixels ``2k``, ``2k+1``
pool_data[95:0]          out     ``{pixel 2k+1, pixel 2k}``
done_valid/ready         out/in  tile resolved into the pool
done_tile, done_buffer   out     ``tile_id_t`` and pool buffer
=======================  ======  ===========================================

``pool_we`` is asserted at most every second clock, ``alloc_request`` drops
the clock after the grant, and ``done_ready`` answers one clock after
``done_valid``, lowest port first. A request is taken to ``done_valid`` in
1046 clocks when a pool buffer is free.

``alloc_buffer``, ``pool_buffer`` and ``done_buffer`` are pool buffer
indices of type ``pool_index_t``, which is ``$clog2(POOL_BUFFERS)`` bits
wide. ``POOL_BUFFERS`` in the package is 10, so the indices have four bits.

Writer (``tile_writer``, with the pool and the write FIFOs)
===========================================================

=========================  ======  =========  ================================
Port                       Dir     Clock      Meaning
=========================  ======  =========  ================================
rst_mem                    in      mem        memory reset as the port stages
                                              fall (``rst_mem_level``), sampled
                                              for the write side's clear
rst_mem_port [3]           in      mem        port stages of the memory reset,
                                              roots of the read-side branches
alloc_*, pool_*, done_*    io      core       four resolve-path ports
written_valid, _tile       out     core       tile read out of the write FIFOs
                                              by every controller
store_live, store_frame    in      core       from the frame manager; a group
                                              of a tile whose frame does not
                                              hold its buffer goes to the
                                              spare region
wr_valid/ready [3]         out/in  mem        burst words to the controllers
wr_word[32:0] [3]          out     mem        ``{1, addr[21:0]}`` header, then
                                              48 words ``{0, data[31:0]}``
=========================  ======  =========  ================================

HyperRAM controller (``hyperram_ctrl``, three)
==============================================

=======================  ======  ============================================
Port                     Dir     Meaning (memory clock)
=======================  ======  ============================================
clk_mem, clk_mem90, rst  in      ``rst`` is the port's stage of the memory
                                 reset, the root of the controller's branches
wr_valid/ready, wr_word  in      from the writer's FIFO
rd_valid/ready           in/out  line read request
rd_addr[21:0]            in      port word address
rd_len[9:0]              in      port words, 1 to 1023, split into bursts
                                 of at most 336
rd_data_valid            out     one per word, in request order
rd_data[31:0]            out
calibrated, cal_fail     out     status levels
hr_ck[1:0]               out     CK of devices A and B (P pins)
hr_ck_n[1:0]             out     CK# of devices A and B, used by port 2 only
hr_cs_n[1:0]             out
hr_rwds[1:0]             inout
hr_dq[15:0]              inout   device A ``[7:0]``, device B ``[15:8]``
hr_reset_n               out
=======================  ======  ============================================

Video unit (``video_unit``)
===========================

The video unit holds the video timing, genlock, line reader with its line
buffers, and the pixel side of every handshake with the frame manager. Its
memory-domain part takes the read ports of the three controllers, and its
core-domain part the handover, release, holds, deadline and switch ports
listed under the frame manager, with the same names and opposite directions.
Its configuration inputs are core-domain register values, carried across by a
toggle handshake and loaded at the start of vertical blanking.
The memory branch of each line fetch takes its root from that controller's
stage of the memory reset (``rst_mem_port[3]``), and the reset of the line
reader's requests and slots bridges from ``rst_mem`` (``rst_mem_level`` of
the reset controller), which falls with the stages. Its read addresses and
controller pick take the pixel reset alone, as the raster flags beside them
do.
The frame CRC report leaves on the core clock as ``frame_crc[31:0]``,
``frame_crc_number[7:0]``, ``frame_crc_displayed``, ``frame_crc_valid`` and
``frame_crc_sequence[15:0]``, all changing in the same clock, and
``frame_crc_pattern``, set when the reported frame was the test pattern.
``cfg_pattern`` (``VIDEO_SOURCE`` bit 0) is a core-domain level that the
video unit synchronizes and samples at each switch point.

Host port (``host_qspi``) and registers (``registers``)
=======================================================

``host_qspi`` runs on SCK and asks the core for one register access at a
time through a toggle handshake: ``req`` (toggle), ``req_write``,
``req_addr[15:0]``, ``req_wdata[31:0]`` held until the next request, and
``ack`` (toggle) with ``rdata[31:0]`` held. ``registers`` is in the core
domain, holds the register map of the interface specification, and counts
every ``ev_*`` pulse. For ``LINK_TAP`` it drives ``tap_lane[2:0]`` from the
access address, and ``daloa_top`` registers, beside each link, the chosen
lane's ``{lane_width, lane_tap}`` into ``tap_pick[14:0]``, so only 15 bits
per link cross the die.
