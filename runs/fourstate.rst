=======================
Four-state run (Icarus)
=======================

Verilator is a two-state simulator, so a register without a reset starts at
zero there and can hide an unknown value on an output. The four-state run
builds the whole top level in Icarus Verilog 13 with the six HyperRAM models,
the QSPI host and four node models, and checks that no control output, video
data bit or QSPI data bit is ever unknown after reset. Since release 1.2 the
run carries traffic. The host reads and writes every register over QSPI, and
then the ``linkloss`` case of the top-level testbench plays on the four
links: tiles on every link, four frames shown at the pins and compared with
the model pixel by pixel, and link 2 losing its forwarded clock for 670 us in
the middle of a packet and coming back.

Command::

    make fourstate      # case, Icarus build and the 4.9 ms run, about 110 minutes

The target writes the case with the model's generator, builds the design and
the testbench for the same sweep window, and runs ``vvp`` under a time
limit. A case made for another window stops the testbench at once.

=====================  ==============  ==============================================
Variable               Default         Meaning
=====================  ==============  ==============================================
``FOURSTATE_CASE``     ``linkloss``    top-level case played on the links
``FOURSTATE_WINDOW``   128             words per sweep tap, in the case and the build
                                       (``TB_SWEEP_WINDOW_WORDS``)
``FOURSTATE_RTL``      ``rtl/*.sv``    RTL list, to try rewritten copies
``FOURSTATE_TIMEOUT``  10800           limit of the run in seconds of wall time
=====================  ==============  ==============================================

Icarus warns about the ``unique case`` of ``fp32_add`` on every clock in
which a lane adds unknown data (see What the run leaves out). The target
leaves those warnings out of ``sim.log`` and gives their number on its last
line, 842,527 in the run below.

The run
=======

We use the case's short raster (128 x 64 active pixels in 512 x 96, a frame
of 455.1 us), its 4 x 2 tile grid and the CI cases' sweep window of 128
words, so that the links are up after 204 us instead of 1.8 ms. The times
below are those of the run on commit 16a5237.

==============  ===========================================================
Time            Step
==============  ===========================================================
0.01 us         ``reset_n`` low for 200 ns, outputs watched from its release
2.8 us          both PLLs locked and the domain resets released
4.75 us         register tour over QSPI at 25 MHz, until 151 us
151 us          the case's grid, raster and deadline written, the pixel
                domain restarted through ``CONTROL`` bit 6, and the case's
                weights committed from frame 101
204 us          all four links up, link checks
300 us          first house-sync edge, one every 455.1 us after it
755 us          frame 101 on every link
1,210 us        frame 102 on every link
1,245 us        link 2 stops its forwarded clock for 670 us after one pass
                and 500 words of the next, ``host_irq_n`` falls 0.8 us later
1,518 us        frame 101 shown, and repeated in the next two frames
1,922 us        link 2 up again on its held taps, 7.3 us after its clock
                returned
2,884 us        frames 104, 105 and 106 shown, one per frame, 102 and 103
                discarded
4,249 us        last frame of the case, then the final reads, the counters
                cleared on line 0 of the next frame, and the end at 4,943 us
==============  ===========================================================

The register tour reads the reset value of every register in the map, the 32
``LINK_TAP`` entries and seven addresses that name no register. It then
writes all ones and then a mixed pattern to the weights, ``IRQ_ENABLE``,
``GRID``, the raster and genlock registers and ``VIDEO_SOURCE``, and reads
each back through its field mask. It writes to every read-only register
(``LINK_TAP`` at its first and last address) and to three holes and reads
them unchanged, and finally puts the reset values back and enables every
interrupt. The timing and genlock registers act only at the start of vertical
blanking, which the full raster reaches 16 ms after reset, and
``VIDEO_SOURCE`` only at a switch point, so none of the test values reaches
the raster before the case values replace them. ``CONTROL`` is written by the
raster restart.

Once every link is up, the testbench reads ``STATUS`` and ``CONTROL``,
checks each ``LINK_TAP`` against the eye of the DELAYF and IDDR71B models
(tap within 1 of the centre and width within 2, as in ``tb_top``), and
writes and reads back ``LINK_MODE`` and ``LINK_DELAY``. These two act only
at the next restart of a link, and they are 0 again long before link 2 is
lost, so the loss restarts the link in the automatic mode.

From the first frame shown, the testbench reads ``CRC_STATUS``,
``FRAME_CRC`` and ``CRC_STATUS`` again just after every frame ends at the
pins, and compares the report with the CRC of the colors at the pins and
with the model's CRC of the frame. At the end it reads the model's 58
counters, ``line_late``, which the model leaves out, and the case's final
registers. It checks ``IRQ_STATUS`` against ``host_irq_n`` and clears it,
and then writes every counter and reads it back as 0, starting on line 0 so
that no repeat at a switch point lands between a write and its read.

Checks
======

From the release of ``reset_n`` (210 ns) to the end, every change of a
watched signal is checked, so a short X between clock edges is caught. Each
signal that is X or Z at any time is one failure, reported with the time it
was first seen. The 43 signals of the first version are the first rows of
the table, and the levels of the six PHYs now go through wires (see Icarus
problems met).

=====================================  ==============================================
Group                                  Watched signals
=====================================  ==============================================
Video                                  ``vid_clk``, ``vid_de``, ``vid_hs``, ``vid_vs``
Host                                   ``host_irq_n``, ``qspi_io_oe``, ``cfg_flash_cs_n``
Frame store pins                       ``hrN_cs_n``, ``hrN_ck``, ``hr2_ck_n``, ``hrN_reset_n``
Each of the six PHYs                   RWDS and DQ output enables, RWDS level while driven
STATUS register inputs                 ``link_up``, ``link_lost``, ``genlock_locked``,
                                       ``house_sync_present``, ``repeating``,
                                       ``displaying``, ``calibrated``, ``cal_fail``
Video data, new                        ``vid_red``, ``vid_green``, ``vid_blue``, ``vid_depth``
QSPI, new                              the four tristate registers, and the output
                                       register of each IO pin while it drives the pin
Each of the six PHYs, new              the DQ level while driven
=====================================  ==============================================

That makes 55 watched signals. The other checks, with their number in the
run on commit 16a5237:

=========================================  ======  =============================================
Checks                                     Number  Passes when
=========================================  ======  =============================================
Register tour                                 112  every read gives the reset value, the written
                                                   fields or the unchanged value, and
                                                   ``host_irq_n`` stays high
Case raster                                     2  ``GRID`` and ``V_SYNC`` read back
Every link up                                  40  ``STATUS``, ``CONTROL``, 32 ``LINK_TAP``, the
                                                   link mode registers written and read back
Memory calibrated at 100 us                     1  ``calibrated`` is 111
Frames at the pins                             24  each of the 8 frames shown has every pixel,
                                                   matches a frame of the model and comes in
                                                   the model's order
Frame CRC reports                              41  each of the 6 reports is stable, valid, equal
                                                   to the pins' CRC and the model's, names the
                                                   frame shown, and steps its sequence by one
Reads of the case                               3  ``STATUS`` with link 2 lost and the frame
                                                   repeating, links up and ``IRQ_STATUS`` at
                                                   the end
Counters                                       59  the model's 58 counters read its values, and
                                                   ``line_late`` reads 0
Counters cleared                               59  every counter reads 0 after a write
End of run                                     21  every frame the model shows was shown, the
                                                   interrupt and its clear, the weight commit, one
                                                   sweep per link with only idle words during
                                                   it, four link streams played to their ends,
                                                   no X or Z read by the host, no HyperRAM
                                                   model violation
=========================================  ======  =============================================

The first version's 45 checks are all kept: the 43 watched signals, the
HyperRAM model violations and calibration by 100 us. The testbench also
fails unless both PLLs lock and the three domain resets are released within
20 us, and its watchdog ends the run six frames after the case's last edge.
It prints ``FAIL`` lines and ``N passed, M failed``, and ``make fourstate``
fails unless ``vvp`` ended with status 0 and every check passed.

What the run leaves out
=======================

* The node models drive every lane in phase with the forwarded clock. The
  per-lane offsets of the top-level testbench are left out, because Icarus
  rejects ``link_node_tx`` (see Icarus problems met).
* Each link sweeps once, at start, and link 2 returns on its held taps, so
  no sweep after a loss is run.
* The links sweep 128 words per tap, not the production 1,152, which would
  put the links up at 1.8 ms.
* Only the ``linkloss`` case runs. There is no packet error, no soft reset
  other than the pixel restart, no board reset after the start, no genlock
  drift, no test pattern and no full raster. The case's resume and latency
  checks are printed as not checked.
* The DQ and RWDS levels that the HyperRAM models drive on reads are not
  watched, since they come from the testbench.
* The QSPI watch takes the pins' output registers, so contention on the
  pins shows only where the host samples them, in the data of its reads.
* The lanes' adders still compute on unknown data while idle, because the
  data path has no reset, which gives the ``unique case`` warnings above.
  These are not outputs.
* The netlist after synthesis was not simulated.

Release 1.2 results
===================

The run below is ``make fourstate`` on commit 16a5237, whose RTL is that of
c40fa49. It passed every check, with 427 QSPI accesses. From ``sim.log``::

    [210.0 ns] reset released, watching 55 outputs
    [151270.0 ns] case raster set and the pixel domain restarted
    [204178.0 ns] every link is up
    [1518373.0 ns] displayed frame 101, as the model
    [1766273.0 ns] link2_lost_and_frame_repeating: register 000c reads 00007e4b
    [2883706.0 ns] displayed frame 104, as the model
    [2886591.0 ns] CRC_STATUS 00060368, FRAME_CRC 264f004b; pins 264f004b, frame 104
    irq_link2_lost_and_back: register 0010 reads 00000144
    watched outputs: 55, of which 0 were X or Z; 427 QSPI accesses
    shown frames: 101 104 105 106
    417 passed, 0 failed

=============================  =======================  =======================
Figure                         First version, bc5aa75   Release 1.2, 16a5237
=============================  =======================  =======================
simulated time                 100 us                   4.94 ms
watched signals                43                       55
checks                         45                       417
frames shown and compared      none                     8 (101 and 106 three
                                                        times, 104, 105)
frame CRC reports read         none                     6
wall time                      64 s                     2,827 s of ``vvp``
=============================  =======================  =======================

The target measured the wall time of ``vvp`` on a machine shared with other
jobs, with a load average between 4 and 20 on its 15 cores. The whole
target, with the case and the Icarus build, took 47 min 11 s, and the run
with the planted fault below 3,084 s of ``vvp``. On commit 2710def, which
cleared two counters instead of all and ended at 4.31 ms, the run passed
356 checks in 2,839 s of ``vvp``.

On the release 1.2 candidate
----------------------------

The sign-off run of ``make fourstate`` on commit aa451ef, the release 1.2
RTL, from a fresh clone beside the other sign-off runs, passed 417 of 417
checks in 4,198 s of ``vvp``. Its first attempt, on ec0c240, did not
compile: Icarus refused a conditional of two enum values in the new sweep
evaluator, which aa451ef casts (``runs/signoff-1.2-candidate.rst``).

Checks seen to fail
-------------------

We planted a register without its reset in a copy of ``registers.sv`` outside
the repository: ``irq_status`` lost its clear from the reset branch, so it
starts unknown and stays so until it is written. The first version could not
see this, because ``host_irq_n`` stays high while ``IRQ_ENABLE`` is 0 and
nobody reads the register. ``make fourstate`` with the copy in
``FOURSTATE_RTL`` (commit 16a5237) failed, with ``vvp`` ending on status 1::

    FAIL: IRQ_STATUS reset: register 0010 reads 00000Xxx, expected 00000000 under mask ffffffff (at 9450.0 ns)
    FAIL: host_irq_n is x with every interrupt enabled and none pending (at 140710.0 ns)
    FAIL: irq_link2_lost_and_back: register 0010 & 000000ff reads 000000XX, expected 00000044 (at 4309265.0 ns)
    FAIL: IRQ_STATUS 00000XXX with every interrupt enabled, host_irq_n 0 (at 4310205.0 ns)
    FAIL: the QSPI host sampled X or Z in 9 read nibbles (at 4943149.0 ns)
    FAIL: qspi_io driven by the unit is X or Z at 9270.0 ns
    FAIL: host_irq_n is X or Z at 79856.0 ns
    410 passed, 7 failed

The same target on the real RTL passed, as above, and on commit 2710def the
planted fault gave the same seven failures. On the testbench of commit
000dd8c it gave six, because the interrupt check at the end compared an
unknown ``host_irq_n`` with an unknown expectation and passed. Commit 2710def
makes that check and the ``CRC_STATUS`` check fail on any unknown bit.

The level watches of the PHYs were tried with forces in a copy of the
testbench of commit 000dd8c, which was not committed. With ``pad_out`` bit 8
of device 10 forced to X at 60 us, nothing was reported while its RWDS was
released, and forcing the release low for 2 ns gave ``hr10 rwds_drive is X or
Z at 60002.0 ns``. With bit 3 of device 21 forced to X from 60 us, the report
came when the controller next drove DQ, ``hr21 dq_drive is X or Z at
69507.0 ns``.

Icarus problems met
-------------------

* ``tb/common/link_node_tx.sv`` does not compile in Icarus 13 (unpacked
  array parameter, unpacked struct, a variable lifetime override), so the
  testbench has its own node model, ``fourstate_node``, which queues words,
  idle runs and stops in order and sends them at bit level without lane
  offsets. A stop takes effect after the words queued before it.
* Icarus 13 reports some expressions as unknown when no bit of them is. In
  a small test ``$isunknown`` returned 1 for a conditional, a unary and a
  concatenation of known values. The first version's form of the RWDS level
  watch, a conditional inside the watch, reported the DQ levels of all six
  devices as unknown at 5,023 ns in the first run of this version, where a
  print showed 00000000. Every level now goes through a wire, and
  ``$isunknown`` sees only signals. The first version's passing RWDS level
  watch is therefore weak evidence.
* ``vvp`` crashed with a segmentation fault at the first frame compared, on
  a variable declared with an initial value inside a block of an automatic
  function. Such variables are now declared at the top of the function.
* The QSPI pad reads Z for a delta cycle after its tristate register drives
  it, before the buffer follows, so the watch takes the pin's output
  register instead of the pad.

History
=======

The sections below record the first version of the run, with its figures.
The first version built the whole top level in Icarus Verilog 13 with the
six HyperRAM models and the QSPI host, sent idle words on the four links,
pulsed ``reset_n`` low for 200 ns and ran to 100 us. There was no host traffic
and no tile, so the run covered reset, PLL lock, link alignment, the memory
power-up (``MEMORY_POWER_UP_CLOCKS`` of 300) and the calibration of the three
memory controllers, which ends near 70 us, and then 30 us of idle operation.
No frame was displayed and ``vid_vs`` never toggled, because a frame of the
full raster takes 16.7 ms. The Icarus build and the 100 us run took about
60 s.

Checks
------

From the release of ``reset_n`` (210 ns) to the end, every change of a
watched signal is checked, so a short X between clock edges is caught. Each
signal that is X or Z at any time is one failure, reported with the time it
was first seen.

=====================================  ==============================================
Group                                  Watched signals
=====================================  ==============================================
Video                                  ``vid_clk``, ``vid_de``, ``vid_hs``, ``vid_vs``
Host                                   ``host_irq_n``, ``qspi_io_oe``, ``cfg_flash_cs_n``
Frame store pins                       ``hrN_cs_n``, ``hrN_ck``, ``hr2_ck_n``, ``hrN_reset_n``
Each of the six PHYs                   RWDS and DQ output enables, RWDS level while driven
STATUS register inputs                 ``link_up``, ``link_lost``, ``genlock_locked``,
                                       ``house_sync_present``, ``repeating``,
                                       ``displaying``, ``calibrated``, ``cal_fail``
=====================================  ==============================================

That makes 43 watched signals. Two more checks fail the run: a protocol
violation reported by any HyperRAM model, and a controller that is not
calibrated at 100 us. The testbench also fails unless both PLLs lock and
the three domain resets are released within 20 us. It prints ``FAIL`` lines
and ``N passed, M failed``, and ``make fourstate`` fails unless every check
passed.

Getting Icarus to compile the design
------------------------------------

Icarus 13 rejects several constructs that Verilator and ``read_slang``
accept. They were rewritten in plain SystemVerilog that all three tools
read, without a change of behaviour.

===================================================  ==============================================
Construct                                            Rewrite
===================================================  ==============================================
assignment pattern with member names or ``default``  concatenation, positional pattern or a loop
``inside``                                           explicit comparisons
packed-array localparam from a function              flat vector, indexed with ``+:``
unpacked array of localparam type                    flat vector
member select of an unpacked array element           one array per field, a packed array, or a
                                                     whole element copied to a struct first
array element driven by ``assign`` and by a process  ``always_comb`` for that element
slice of an unpacked array on a port                 per-instance arrays assigned element-wise
bit select of a variable element of a packed array   concatenation as the target
``assert property``                                  immediate ``assert`` on the clock edge
ternary of two enum values assigned to an enum       ``if`` and ``else``
``break`` in ``always_comb``                         a loop without it
===================================================  ==============================================

In this branch the rewrites are in ``video_pkg``, ``video_unit``,
``scheduler``, ``lane``, ``link_packet``, ``link_restart``, ``link_align``,
``resolve_channel`` and ``daloa_top``.

The scheduler's tile table is now one array per field. This removed about
480 LUTs from each scheduler. The old table was an unpacked array of
200-bit structs written member by member, and the likely saving is the logic
that merged those partial writes into whole entries, which we did not
confirm. Flip-flop, carry, RAM and multiplier counts did not change. A bounded equivalence check
of the old and new scheduler in Yosys (``miter -equiv``, ``sat -seq 12``
from all-zero state, inputs free) found no difference.

=================  =========  =========
``make synth``     Before     After
=================  =========  =========
LUT4                  34,815     33,097
LUT4 sites            46,391     44,673
TRELLIS_FF            36,674     36,674
CCU2C                  5,239      5,239
TRELLIS_DPR16X4          183        183
DP16KD                   187        187
MULT18X18D                25         25
=================  =========  =========

Still rejected
~~~~~~~~~~~~~~

Five files still stop Icarus. They are changed in other work, so they were
left alone here. The rewrites below were tried in copies outside the
repository. With them the design compiles, passes lint and passes this run
(``make fourstate FOURSTATE_RTL=...`` with the copies in the list), and
``test-sched`` (55 passed) and ``test-writer`` (96 passed at both clock
ratios) pass with the copies in place of the originals.

======================  =============================  ==========================================
File                    Lines (this branch)            Construct and proposed rewrite
======================  =============================  ==========================================
``frame_manager.sv``    75 to 90 and every             unpacked array of ``frame_t`` with member
                        ``frames[...]`` use            selects; one array per field
                        (about 50)                     (``frame_valid[2]`` and so on)
``frame_manager.sv``    541 to 546                     member-name pattern; one assignment per
                                                       field
``frame_manager.sv``    173 to 177                     ``break`` in ``always_comb``; keep the
                                                       lowest valid link in ``eof_link`` and set
                                                       ``eof_ready[n] = eof_take && eof_link == n``
``hyperram_ctrl.sv``    359                            ``inside``; three comparisons
``hyperram_ctrl.sv``    810, 840, 875                  enum ternary into ``state``; ``if``/``else``
``tile_writer.sv``      101, 102, 278, 279, 350, 353,  ``'{default: ...}``; a loop over the
                        395 to 401, 446 to 450         elements
``tile_writer.sv``      153, 356, 491                  member-name patterns; concatenations
``tile_writer.sv``      192, 193, 486, 508             member of ``done_queue[head]`` and
                                                       ``sent[head]``; copy the element to
                                                       ``done_oldest`` and ``sent_oldest`` first,
                                                       and ``last_word`` to a packed array
``tile_writer.sv``      205 to 220                     unpacked-array localparam ``THIRDS``; flat
                                                       ``logic [64*7-1:0]``, read with ``+:``
``tile_writer.sv``      338                            ``read_tag`` as a packed array
``writer_fifo.sv``      78, 114                        ``'{default: '0}``; a loop
``writer_pool.sv``      43, 72                         ``'{default: 1'b0}``; a loop
``writer_pool.sv``      57                             member-name pattern; concatenation
``writer_pool.sv``      68                             ``bus`` as a packed array (member selects at
                                                       96 to 99)
======================  =============================  ==========================================

With the copies, synthesis gives 32,797 LUT4 (44,373 sites), 300 fewer than
the After column. The frame manager goes from 1,799 to 1,438 LUTs, for the
same reason as the scheduler, and every other count is unchanged. The same
bounded check of the old and rewritten frame manager found no difference
over 8 clocks. Over 10 clocks it did not finish in 25 minutes.

Causes of unknown values
------------------------

Once the design compiled, the first run flagged 11 of the 24 signals the
testbench watched then: ``vid_clk``, ``vid_de``, ``vid_hs`` and every CK and
CK# of the frame store. The cause was the ``ODDRX1F`` model in
``sim/ecp5``. Its RST is tied low wherever the design uses it, so its two
half-select toggles started unknown and stayed so. The device clears them at
configuration through GSR, and the model now starts them at zero. No RTL
register was the cause. Every watched output is X-free from the release of
``reset_n``, including the PLL lock time, because the domain resets act
asynchronously.

Two faults on the testbench side showed up after that.

* The HyperRAM model drove only DQ7 on reads in Icarus. There, the threads
  forked by an automatic task see the variables of the task's latest call
  rather than their own, so every bit took bit 7's value. Calibration found
  no passing tap and failed at 59.5 us, and the chip-select checks fired on
  the wrong burst. Each delayed action of the model is now a forked call of
  an automatic task, followed by ``#0`` so the call has copied its
  arguments. The model also lost its associative array (Icarus has none) in
  favour of a fixed array with a written flag per page.
* CK# of ports 0 and 1 reached the models through a continuous inversion of
  CK, and Icarus sometimes ran the model's CK edge first, which gave 19,952
  "CK# is not the complement of CK" reports in 40 us. The testbench now sets
  CK# ahead of CK in one process.

======================================  ===============================  ===========
Run                                     Result                           Checks
======================================  ===============================  ===========
first compile, 40 us, 24 signals        11 signals X                     13 of 24
``ODDRX1F`` cleared, 40 us              no X, 19,952 CK# reports         24 of 24
final testbench and model, 100 us       no X, calibrated, no reports     45 of 45
======================================  ===============================  ===========

Result with the copies of the five files, commit 533b6b0::

    [210.0 ns] reset released, watching 43 outputs
    [2810.0 ns] PLLs locked and resets released
    [100000.0 ns] status: calibrated 111, link_up 1111, displaying 0
    45 passed, 0 failed

The check was seen to fail on bad input, in copies of the testbench that
were not committed:

* ``force vid_hs = 1'bx`` for 1 ns at 50 us gave
  ``FAIL: vid_hs is X or Z at 50000.0 ns`` and ``44 passed, 1 failed``, and
  ``make fourstate`` stopped with exit status 2.
* ``force dut.memory1.g_device[0].phy.rwds_release = 1'bx`` for 2 ns at
  80 us gave ``FAIL: hr10 rwds_oe is X or Z at 80000.0 ns``.
* Ending the run at 60 us gave ``FAIL: the memory controllers are not all
  calibrated (000)``.

Other tests
-----------

On this branch ``make lint``, ``make synth`` (``check_synth`` passes),
``test-lane``, ``test-sched``, ``test-resolve``, ``test-video``,
``test-link`` and ``test-hyperram`` (18 of 18) pass, and so do all seven
top-level cases, run with two jobs (``flow/run_cases.py --jobs 2``, 462 to
574 s each). The lane's latency checks are now immediate assertions, and
they still fire: with ``MUL_LATENCY`` set to 6 in a copy of ``lane.sv``,
``test-lane`` stopped with ``fp32_mul latency differs from MUL_LATENCY``.

Not checked
-----------

* ``make fourstate`` on this branch alone still stops at the five files
  above. The passing run used the rewritten copies.
* The lanes' adders compute on unknown data while idle, because the data
  path has no reset. Icarus warns about the ``unique case`` in ``fp32_add``
  on every clock (about 108,000 lines in ``sim.log``). These are not control
  outputs and were not changed.
* The run has no host access, no tile and no displayed frame. Each device
  sees 132 bursts, all of them calibration, and no pixel data, ``vid_vs``
  edge or interrupt is exercised. Data outputs (``vid_red`` and so on, DQ levels)
  are not watched.
* The netlist after synthesis was not simulated.

Repeats on later RTL
--------------------

The run was repeated without change to the testbench on the RTL of commit
f882481 and again on that of commit bc5aa75, which adds the frame CRC, the
link's first-bit order detection and the genlock and pixel-reset fixes.
Both passed all 45 checks (the 43 watched signals and the two checks
above); the second took 64 s.

Release 1.2
-----------

The sign-off run on 14fe400 ran out of its 5,400 s limit at 1.97 ms of the
4.94 ms it simulates, beside every other sign-off run at a load average of
about 28 (the candidate's run took 70 minutes at about 20). Up to there it
had the links up, the first frame displayed as the model's, link 2 lost and
back, and a frame CRC report as the pins', with no check failed. A second
attempt at raised priority reached only 0.76 ms in 42 minutes and was
stopped.

The run then ran to its end from a fresh clone of 1ea7775, whose RTL and
testbenches are 14fe400's, with its limit raised on the command line
(``make fourstate FOURSTATE_TIMEOUT=10800``), beside four single-thread
simulations at a load average of about 6. It passed 417 of 417 checks in
6,461 s, with 55 watched outputs never X or Z after their reset, 427 QSPI
accesses and 842,527 ``unique case`` warnings left out. It showed frames
101 (three times, while link 2 was lost), 104, 105 and 106 as the model's,
and every frame CRC report matched the pins with its displayed bit set, for
example ``CRC_STATUS`` 0x00040365 for frame 101. The run is slower than
the candidate's (4,198 s) on this machine at a lower load; the limit's
default is 10,800 s since this run, up from 5,400 s, which was too short
for it here.

Release 1.3
-----------

The run on a fresh clone of 114a0d9, which has the release 1.3 RTL, passed
417 of 417 checks in 4,959 s at a load average of about 10 to 25. An
earlier run on 44b5068 passed 417 of 417 in 5,428 s.

Release 1.4
-----------

The run on a fresh clone of 2134b3b, which has the release 1.4 RTL,
passed 417 of 417 checks in 3,884 s at a load average of about 16 to 27.
It showed frames 101, 104, 105 and 106 as the model's, compared 7
displayed frames and read 6 frame CRC reports, and none of the 55 watched
outputs was X or Z after its reset.
