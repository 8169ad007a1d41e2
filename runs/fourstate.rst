=======================
Four-state run (Icarus)
=======================

Verilator is a two-state simulator, so a register without a reset starts at
zero there and can hide an unknown value on an output. The four-state run
builds the whole top level in Icarus Verilog 13 with the six HyperRAM models
and the QSPI host, sends idle words on the four links, pulses ``reset_n`` low
for 200 ns and runs to 100 us. There is no host traffic and no tile, so the
run covers reset, PLL lock, link alignment, the memory power-up
(``MEMORY_POWER_UP_CLOCKS`` of 300) and the calibration of the three memory
controllers, which ends near 70 us, and then 30 us of idle operation. No
frame is displayed and ``vid_vs`` never toggles, because a frame takes
16.7 ms.

Command::

    make fourstate      # Icarus build and the 100 us run, about 60 s

Checks
======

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
====================================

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
--------------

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
========================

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
===========

On this branch ``make lint``, ``make synth`` (``check_synth`` passes),
``test-lane``, ``test-sched``, ``test-resolve``, ``test-video``,
``test-link`` and ``test-hyperram`` (18 of 18) pass, and so do all seven
top-level cases, run with two jobs (``flow/run_cases.py --jobs 2``, 462 to
574 s each). The lane's latency checks are now immediate assertions, and
they still fire: with ``MUL_LATENCY`` set to 6 in a copy of ``lane.sv``,
``test-lane`` stopped with ``fp32_mul latency differs from MUL_LATENCY``.

Not checked
===========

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
====================

The run was repeated without change to the testbench on the RTL of commit
f882481 and again on that of commit bc5aa75, which adds the frame CRC, the
link's first-bit order detection and the genlock and pixel-reset fixes.
Both passed all 45 checks (the 43 watched signals and the two checks
above); the second took 64 s.
