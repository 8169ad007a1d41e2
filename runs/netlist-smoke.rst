======================================
Smoke case on the synthesized netlist
======================================

The whole design was synthesized, written out as a Verilog netlist of ECP5
cells and run under the top-level testbench ``tb/top/tb_top.sv`` in place of
the RTL. The ``smoke`` case passed with the same 68 checks as the RTL, and
the two logs agree line by line, including the simulated time of every
displayed frame. The other six top-level cases were then run on the same
netlist build and passed as well. The RTL is that of commit 9a6e488. Yosys
0.69 and Verilator 5.046 were used.

Commands::

    make netlist-smoke                  # synthesis, netlist, build, smoke case
    make netlist-smoke NETLIST_DIR=build/netlist-fault \
      NETLIST_EDIT="setparam -set INIT 16'h8000 c:video.u_output.show_LUT4_C_Z_LUT4_Z_39"
    python3 flow/run_cases.py --sim build/netlist/obj/Vtb_top --cases CASES --jobs 3 \
      --timeout 3600 errors weights inphase linkloss alllinks drift

How the netlist is built
========================

``tb_top`` sets ``MEMORY_POWER_UP_CLOCKS`` to 300, and a netlist cannot take
a parameter, so ``make netlist-smoke`` runs its own synthesis with
``flow/synth.tcl`` and ``TOP_PARAMETERS="MEMORY_POWER_UP_CLOCKS=300"``,
which ``read_slang -G`` applies. Everything else is the synthesis of
``make synth``. With the shorter count the three power-up counters lose six
bits each, and the netlist has 18 flip-flops, 9 ``CCU2C`` and one ``LUT4``
fewer than ``make synth`` gives for the same commit (36,674, 5,239 and
34,815). Yosys reads the JSON back, renames the module to
``daloa_top_netlist`` and writes it with ``write_verilog -noattr``, flat with
the instance paths in the cell and net names (55.7 MB).
``tb/netlist/daloa_top.sv`` wraps it under the RTL's name and parameter and
stops if the testbench asks for another power-up count.

=====================  ======  ==================================
Cell                    Count  Model
=====================  ======  ==================================
``TRELLIS_FF``         36,656  Yosys ``ecp5/common_sim.vh``
``LUT4``               34,814  Yosys ``ecp5/common_sim.vh``
``CCU2C``               5,230  Yosys ``ecp5/ccu2c_sim.vh``
``DP16KD``                187  ``sim/ecp5/DP16KD.v`` (new)
``TRELLIS_DPR16X4``       183  Yosys ``ecp5/common_sim.vh``
``ODDRX1F``               112  ``sim/ecp5``
``DELAYF``                 86  ``sim/ecp5``
``$_TBUF_``                58  Yosys ``simcells.v``
``IDDRX1F``                54  ``sim/ecp5``
``IDDR71B``                32  ``sim/ecp5``
``MULT18X18D``             25  ``sim/ecp5/MULT18X18D.v`` (new)
``CLKDIVF``                 4  ``sim/ecp5``
``ECLKSYNCB``               4  ``sim/ecp5``
``EHXPLLL``                 2  ``sim/ecp5``
=====================  ======  ==================================

The Yosys models are used where Yosys installs them. ``cells_sim.v`` itself
is not read, because it declares ``DP16KD`` as an empty blackbox and Yosys
has no model of ``MULT18X18D`` at all. Its two included files are read
instead, with ``NO_INCLUDES`` defined so that the flip-flop and I/O wrappers
stay out. Those wrappers contain a ``BB`` that would clash with
``sim/ecp5/BB.v``, and the netlist uses none of them (the pads are ``$_TBUF_``
cells). The Yosys files have no model of IDDR71B, ECLKSYNCB, CLKDIVF, DELAYF,
EHXPLLL, ODDRX1F or IDDRX1F, so those come from ``sim/ecp5`` as in the RTL
runs, with the parameters the RTL gave them.

The two new models cover the modes that ``synth_ecp5`` maps to. The block
RAM holds 1024 words of 18 bits, takes widths 1 to 36 per port, byte enables
in the low address bits for widths 18 and 36, and the three write modes. A
36-bit read port drives DOA with the low half and DOB with the high half.
The multiplier is combinational. Both stop with ``$fatal`` on an output
register, chip select or pipeline register, which the netlist does not use.
All 187 block RAMs have the same width on both ports (148 at 18 bits with
read-before-write, 39 at 36 bits as a simple dual port), so the mixed-width
addressing was not exercised. A short random test of the 18-bit and 36-bit
modes against a reference array (5000 cycles, not committed) found no
difference before the netlist was run.

The build needed only two waivers, for the ``specify`` blocks and for
``<=`` in the initial blocks of the Yosys models. The remaining warnings are
the testbench's ``ZERODLY`` notes, which the RTL build prints as well.
Flip-flop start values, distributed RAM contents and the PLL needed no
change.

Results
=======

The netlist figures are from ``make netlist-smoke`` with ``NETLIST_JOBS=2``,
while a second simulation ran beside it. The RTL was built with the flags of
``make test-top`` but two jobs, and run alone on the same case files.

==================================  ===========  ===========
Figure                              RTL          Netlist
==================================  ===========  ===========
Verilator build                     47 s         23.8 min
Generated C++                       --           207 MB
Verilator memory                    --           3.8 GB
Smoke case, wall time               438 s        820 s
Simulated time per second           9.99 us      5.25 us
Checks passed                       68 of 68     68 of 68
Frames shown                        21 to 26     21 to 26
==================================  ===========  ===========

Of the netlist build, 3.7 minutes are verilation and 19.8 minutes C++
compilation at ``-Os`` (with three jobs the build took 20.5 minutes). A
first run of the same binary took 969 s on a busier machine. The netlist runs
about 1.9 times slower than the RTL, so no search for a bottleneck was made.
From the netlist log::

    [1518373000] displayed frame 21
    ...
    [3793929000] displayed frame 26
    shown frames: '{'h15, 'h16, 'h17, 'h18, 'h19, 'h1a}, blank frames before the first: 2
    68 passed, 0 failed

The six other cases were generated with ``daloa_model.gen`` into a folder
of their own and run three at a time with the binary of ``make
netlist-smoke``. They took 27 minutes in all.

==========  ======  ==========
Case        Checks  Wall time
==========  ======  ==========
errors      67      816 s
weights     68      817 s
inphase     60      729 s
linkloss    66      792 s
alllinks    67      773 s
drift       68      820 s
==========  ======  ==========

Every check passed. These logs were not compared line by line with RTL runs.

Planted fault
=============

The fault run changes one LUT in the netlist. The LUT forms bit 5 of the red
output register from ``de``, ``show`` and the pixel bit (``INIT`` 16'hc000),
and the fault sets its ``INIT`` to 16'h8000, so the bit is always 0 because
input A of that LUT is tied low. Only this one line of the netlist differs.

The faulty netlist was built in its own folder (20 minutes) and failed the
case with exit status 1 from ``flow/run_cases.py`` and from make::

    FAIL: displayed frame 2 matches no complete frame; closest is 21 with 3710 of 8192 pixels
      pixel (1, 0): got 099cbfffffdf, frame 21 has 099cbfffffff
    ...
    case smoke: FAIL (exit 1, 54 passed, 14 failed, 831 s)

All seven displayed frames missed, by about 4,500 of 8,192 pixels each,
and every pixel the testbench listed differed only in red bit 5. The six
frames of the case were reported as never shown.

A second check ran the good netlist against an expected file with one pixel
of frame 23 changed in red bit 0 (``2f3b40000000`` to ``2f3b40000001``,
line 16490 of ``expected.txt``). It failed with exit status 1 and the two
expected misses::

    FAIL: displayed frame 4 matches no complete frame; closest is 23 with 8191 of 8192 pixels
      pixel (99, 0): got 2f3b40000000, frame 23 has 2f3b40000001
    FAIL: frame 23 was never shown
    case smoke: FAIL (exit 1, 66 passed, 2 failed, 829 s)

What was not covered
====================

* ``make netlist-smoke`` runs only the ``smoke`` case. The other six cases
  were run once by hand, as above.
* The run is a zero-delay, two-state simulation of the netlist before
  placement. It shows that synthesis kept the function of the RTL, not that
  the placed design meets timing, and Verilator cannot show an X from an
  uninitialized register.
* The I/O primitives, the block RAM and the multiplier are the project's own
  behavioural models, so the netlist run checks them no more than the RTL
  runs do. The block RAM pin and bit order follows the Yosys mapping files,
  not a vendor model.
* Only the read port of the 24 writer-pool RAMs uses the block RAM reset,
  and it never writes, so the model's choice to block a write during reset
  was not exercised.
* ``make netlist-smoke`` is not part of CI, because the build alone takes
  about 20 minutes.

Repeat on the final RTL
=======================

After the timing fixes of runs 3 to 8, the block RAM output registers of
the writer FIFOs and the new top-level checks, ``make netlist-smoke`` was
run again on the RTL of commit f882481, with the testbench built with
``NETLIST`` defined, which leaves out the probes that name RTL hierarchy.
The smoke case passed, 68 checks of 68, in 1,110 s of simulation on a loaded
machine. The block RAM model now also covers the output register
(``REGMODE`` ``OUTREG``), which the writer FIFOs and the HyperRAM write
buffers use. The other six cases were not repeated on this netlist.

The smoke case was run once more on the netlist of the RTL of commit
bc5aa75, which adds the frame CRC (the case now also reads ``CRC_STATUS``
and ``FRAME_CRC`` over QSPI and compares them with the pins and the model),
the link's first-bit order detection and the genlock and pixel-reset
fixes. It passed, 84 checks of 84, in 1,284 s of simulation with three
other simulations and a place-and-route run on the machine.

Release 1.1: every CI case
==========================

For release 1.1 ``make netlist-smoke`` runs all seven CI cases on the
netlist, four at a time. The CI cases sweep 128 words per tap, so the
netlist is synthesized with ``SWEEP_WINDOW_WORDS=128`` as well as the short
power-up count, and the wrapper stops when the testbench asks for another
window. With the testbench asking for 1,152 against a netlist made for 128,
the wrapper stopped at time 0 as it should:

.. code-block:: text

   %Fatal: daloa_top.sv:63: Assertion failed in t.dut: netlist was
   synthesized with SWEEP_WINDOW_WORDS = 128, testbench asks for 1152

The first build on commit 53ac689 failed in Verilator: the QSPI pads, whose
registers now sit in the I/O cells, synthesize to ``TRELLIS_IO`` cells, and
Verilator rejects the tristate of their Yosys model at the top level
("Unsupported: tristate in top-level IO"). Commit 29e4733 maps them to
``$_TBUF_`` cells with ``tb/netlist/trellis_io.v`` before the netlist is
written, and the run was repeated from a fresh clone of that commit. The
RTL, constraints and synthesis are those of 53ac689.

.. code-block:: text

   case smoke: pass (exit 0, 90 passed, 0 failed, 1970 s)
   case errors: pass (exit 0, 89 passed, 0 failed, 1862 s)
   case weights: pass (exit 0, 90 passed, 0 failed, 1979 s)
   case inphase: pass (exit 0, 82 passed, 0 failed, 1975 s)
   case linkloss: pass (exit 0, 98 passed, 0 failed, 1857 s)
   case alllinks: pass (exit 0, 106 passed, 0 failed, 1840 s)
   case drift: pass (exit 0, 90 passed, 0 failed, 1878 s)
   7 passed, 0 failed

The whole target took 92 minutes. Each netlist case has five checks fewer
than on the RTL (95 against 90 for ``smoke``). The four sweep monitors and
one reset check read RTL hierarchy and are left out with ``NETLIST``. The
rest of the smoke log, every displayed frame and its simulated time
included, is the same as the RTL's.
