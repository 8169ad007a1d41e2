=========================================
HyperRAM controller out-of-context timing
=========================================

One ``hyperram_ctrl`` was placed and routed alone at 200 MHz, a third above
the 150 MHz memory clock, on two seeds side by side (``make ooc-hyperram``):

.. code-block:: text

   yosys -p "read_slang -v sim/ecp5/DP16KD.v rtl/block_ram.sv \
       rtl/hyperram_capture.sv tb/hyperram/ooc_phy.sv \
       rtl/hyperram_ctrl.sv --top hyperram_ctrl; \
       synth_ecp5 -top hyperram_ctrl -nowidelut -json hyperram_ctrl.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
       --placer static --json hyperram_ctrl.json --freq 200 --seed N \
       --report report_N.json

Yosys 0.69 and nextpnr 0.11.1 were used. The real PHY cannot be placed out of
context. With ``rtl/hyperram_phy.sv`` nextpnr stops while packing:

.. code-block:: text

   ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with
   pin-constrained PIO (while processing 'g_device[1].phy.g_pad[8].in_delay').

The controller was therefore timed with ``tb/hyperram/ooc_phy.sv`` in place
of the PHY. It has the same ports and the same fabric registers (CS_N, CK
gate, output enables), and ordinary flip-flops on the same clock edges
where the ODDRX1F and IDDRX1F sit, so every path between the controller and
its I/O cells ends on a timed register. The pads are inputs and the DELAYF
is left out.

Results
=======

===  ===============================================  ===========  ===========
Run  RTL                                              Worse seed   Better seed
===  ===============================================  ===========  ===========
r1   first version                                    113.07 MHz   114.32 MHz
r2   run tracker read and write in separate clocks    117.43 MHz   119.29 MHz
r3   burst engine by phases, read length registered   136.17 MHz   140.81 MHz
r4   register after the block RAM, registered         155.04 MHz   163.16 MHz
     tracker entry for the delay moves
r5   burst request registered, command shifted out,   173.64 MHz   190.44 MHz
     tracker update over three clocks
r6   ``no_rw_check`` on the write buffer, write word  191.06 MHz   197.43 MHz
     registered, end of phase from constants
r7   block RAM written a clock after the handshake,   194.36 MHz   197.12 MHz
     no reset on the CK ODDRX1F
r8   CK# output added, pads as tristate assignments   192.27 MHz   193.84 MHz
                                                      (seed 1)     (seed 2)
r9   r8 with the pin registers without reset,         197.01 MHz   197.12 MHz
     commit 9a6e488, run again                        (seed 2)     (seed 1)
r10  write buffer block RAM with its output           204.42 MHz   215.56 MHz
     register, commit 591b7f9                         (seed 2)     (seed 1)
r11  rewritten for Icarus, commit 37dc2e1             199.28 MHz   201.09 MHz
                                                      (seed 2)     (seed 1)
r12  command slot from the phase, read index          213.45 MHz   228.89 MHz
     counter, registered pass flag, commit 70983ea    (seed 1)     (seed 2)
===  ===============================================  ===========  ===========

The figures are the Fmax of ``clk_mem`` on seeds 1 and 2. nextpnr prints a
``Max frequency`` line twice, an estimate after placement and the routed
figure at the end. From r9 on the table gives the routed figure. The r9 logs
show an estimate of 192.27 MHz on seed 1 and 199.40 MHz on seed 2, so the
192 MHz quoted for r8 may well be an estimate. ``clk_mem90`` drives only a few
flip-flops per device and reached more than 390 MHz in every run.

The first version had 8.7 ns paths through arithmetic. The run tracker read
its LUT RAM entry, added, compared and wrote it back in one clock, and a new
burst computed its whole slot plan (three adders in a row) in the clock it
started. Each fix moved one such piece behind a register. In r3 the burst
engine became a phase counter with fixed phase lengths, in r4 the block RAM
output got its own register, and in r5 the request from the control state
machine to the engine became a registered copy staged every clock.

Up to r9 the limit was the block RAM of the write buffer. Yosys maps it
without its output register, and nextpnr gives that output a clock-to-out
of 4.26 ns, so only a flip-flop placed right beside the block RAM can meet
5 ns. The report of r9 shows this path on both seeds:

.. code-block:: text

   seed 1:  clk-to-q  4.26  4.26 Source write_buffer.0.0.DOB11
            routing   0.81  5.07 Net buffer_read[29] (62,46) -> (61,47)
   seed 2:  clk-to-q  4.26  4.26 Source write_buffer.0.0.DOB12
            routing   0.81  5.08 Net buffer_read[30] (62,46) -> (62,47)

Earlier versions of this record said that nextpnr times every DP16KD with
its no-register figures. That is wrong for nextpnr 0.11.1. We placed one
DP16KD driving 18 flip-flops both ways and got 4.26 ns clock-to-out with
``REGMODE_B = "NOREG"`` and 0.72 ns with ``"OUTREG"``, over the same 0.81 ns
of routing. The write buffer already had a second register behind the
block RAM, so in r10 ``rtl/block_ram.sv`` instantiates the DP16KD in its
36-bit pseudo dual-port mode with the output register in that place. The
latency is unchanged. ``sim/ecp5/DP16KD.v`` models that one mode for
Verilator and Icarus and gives read_slang the ports and parameters, because
``cells_bb.v`` lacks the DP16KD.

With the block RAM out of the way, r10 was limited by control logic:
4.89 ns from ``pass_latched`` through the 18-input AND of the verify check
to the enable of ``cal_fail`` on seed 2, and 4.64 ns from ``burst_kind``
through the whole next-phase decode to the enables of the 35 non-constant
bits of ``burst_command`` on seed 1. r11 changed only syntax for Icarus
(``inside`` became a list of compares and three enum ternaries became if
statements), yet the new netlist placed worse. Both seeds were then limited
by the ``burst_command`` enables, at 4.97 and 5.02 ns. The shift only needs to know whether the next
slot is a command slot, which follows from the phase and ``phase_last``
alone, so r12 computes it that way. r12 also makes ``read_index`` a counter
beside ``slot`` (it was an adder in front of the pattern table, 4.87 ns on
seed 2 in an intermediate run) and registers the AND of the pass vector a
clock ahead.

The worst paths of r12:

.. code-block:: text

   seed 1:  clk-to-q  0.40  0.40 Source apply_center_TRELLIS_FF_Q_3.Q
            (four LUTs, tap == apply_center and the state decode)
            setup     0.00  4.68 Source input_index_TRELLIS_FF_Q_2.CE
            1.29 ns logic, 3.39 ns routing
   seed 2:  clk-to-q  0.40  0.40 Source g_device[1].capture.position_TRELLIS_FF_Q.Q
            (five LUTs, position compare and the pass vector)
            setup     0.00  4.37 Source pass_all_TRELLIS_FF_Q.DI
            1.29 ns logic, 3.07 ns routing

Two more seeds on r12 gave 234.03 MHz (seed 3) and 220.99 MHz (seed 4).
Earlier, two more seeds on r6 gave 188.22 MHz (a 5.31 ns path from the
registered request into the burst engine) and 198.26 MHz (the block RAM
path again).

Utilisation of r12 in nextpnr is 1224 ``TRELLIS_COMB``, 1029 ``TRELLIS_FF``
(r9: 1242 and 1054), 12 ``TRELLIS_RAMW`` and 1 of 208 DP16KD. The stand-in
adds about 60 flip-flops. With the real PHY, Yosys gives 922 LUT4, 82 CCU2C,
12 TRELLIS_DPR16X4, 899 TRELLIS_FF, 1 DP16KD, 22 ODDRX1F (two of them for
CK#, which only port 2 connects), 18 IDDRX1F, 18 DELAYF and 18 tristate
buffers per controller.

PHY at the board pins
=====================

To place the real PHY, ``tb/hyperram/place_top.sv`` puts one controller on
the port 0 pins of ``constraints/daloa.lpf`` (bank 7). ``osc_25m`` and
``qspi_sck`` stand in for ``clk_mem`` and ``clk_mem90`` so that no PLL is
needed, and the port is fed from a register chain. This is a full place and
route at 150 MHz, not out of context, and is part of ``make test-hyperram``:

.. code-block:: text

   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json place_top.json \
       --lpf port0.lpf --freq 150 --placer static --seed N

=============================  ==========  ==========  ==========  ==========
Clock                          r8 seed 1   r8 seed 2   r12 seed 1  r12 seed 2
=============================  ==========  ==========  ==========  ==========
``clk_mem`` (``osc_25m``)      192.23 MHz  197.08 MHz  203.21 MHz  208.46 MHz
``clk_mem90`` (``qspi_sck``)   283.29 MHz  263.16 MHz  283.29 MHz  283.29 MHz
=============================  ==========  ==========  ==========  ==========

Both seeds of r8 are limited by the same block RAM path as out of context
(5.20 and 5.07 ns). In r12 seed 1 is limited at 4.92 ns by ``burst_kind``
through the output-enable logic to the RWDS release register of device 0,
and seed 2 at 4.80 ns by the same ``tap == apply_center`` path as out of
context. The test runs seed 1 only, seed 2 was run by hand on the same
netlist. The r11 netlist reached 187.16 MHz on seed 1, limited at 5.34 ns by
the write handshake from the wrapper's registers (``wr_valid`` and
``wr_ready`` into the row loader), which out of context is not timed.

All 18 DQ and RWDS pins get one IOLOGIC each with their ODDRX1F, DELAYF and
IDDRX1F, and the two CK pins one each (``IOLOGIC: 20/224``). The first try,
with an earlier copy of this wrapper, failed while packing because the
output enable registers carried ``syn_useioff``:

.. code-block:: text

   ERROR: Failed to pack flipflop 'dut.g_device[0].phy.rwds_release_TRELLIS_FF_Q'
   with 'syn_useioff' set into IOLOGIC.

The attribute was removed, and the enables stay in the fabric. A run on r6
also showed a 6.2 ns path from the write handshake into the block RAM write
port, which the out-of-context runs cannot see because their inputs are not
timed. r7 registers the write. From r8 on the pads are plain tristate
assignments, which ``synth_ecp5`` leaves on the ports and nextpnr puts into
the pin buffers, so the design needs no BB cell and reads with the same
``read_slang -v cells_bb.v`` as the whole design.

What failed and what was not checked
====================================

Up to r9 the 200 MHz target was not met out of context. From r12 on it is
met on seeds 1 to 4, with 4.68 ns on the worst path, which leaves 0.32 ns at
200 MHz and 1.99 ns at 150 MHz. r11 shows how thin such a margin is. A change
of syntax alone moved the worst path of seed 1 by 0.33 ns.

Not checked here:

* timing between the pins and the devices. nextpnr does not time I/O, and
  the budget in the specification rests on assumed figures,
* the crossing from ``clk_mem`` to the falling edge of ``clk_mem90``
  (CK enable). nextpnr reports it as a cross-domain path, 0.92 and 0.94 ns
  out of context and up to 2.67 ns at the pins, and does not check it. Its
  budget is three quarters of a period, 5.0 ns at 150 MHz,
* ports 1 and 2, and the bottom-edge split of port 2 over banks 8 and 4,
* ``wr_ready`` and ``rd_ready`` are combinational outputs of controller
  registers. In the full design ``wr_ready`` runs on into the move and fetch
  enables of the writer's FIFO. Out of context neither side times it, and at
  the pins only the controller's part is seen,
* the DP16KD model covers the 36-bit pseudo dual-port mode only. Its port
  mapping follows the Yosys map for ``PDPW16KD``, and no gate-level
  simulation of the block RAM was run.

Pin registers without reset
===========================

The first full-size run found the memory clock limited to 107.9 MHz by
``rst_mem`` routed from the reset controller to the IOLOGIC reset of port 2's
pins at the bottom edge (8.8 ns of routing). The DDR data registers do not
need a reset, and CS_N and the pad releases follow the controller, which holds
them inactive in reset. These registers therefore lost their reset and got
safe power-up values instead. CS_N now goes high two memory clocks after the
reset is asserted rather than at once, and the reset test checks that.
