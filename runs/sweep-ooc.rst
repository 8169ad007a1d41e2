====================================
Eye sweep out of context, 114.3 MHz
====================================

One link's eye sweep, ``link_sweep`` with its lanes and evaluator, was
synthesized and placed alone at the production window of 1,152 words per
tap, before and after the lanes lost their run search to the shared
evaluator (see the specification, section Eye centring). The commands are
``make synth-sweep`` and ``make ooc-sweep``::

   yosys 0.69: read_slang rtl/daloa_pkg.sv rtl/link_sweep_lane.sv rtl/link_sweep_eval.sv \
     rtl/link_sweep.sv --top link_sweep -G WINDOW_WORDS=1152; synth_ecp5 -top link_sweep -nowidelut
   nextpnr-ecp5 0.11.1 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
     --sdc link_sweep.sdc --seed 1 (and 2, side by side)

The SDC file constrains ``clk_link`` to 8.75 ns (114.3 MHz), a third above
the divided link clock of 85.7 MHz. The before row is commit c40fa49 through
the same commands, without ``link_sweep_eval.sv``. A LUT4 site is a LUT4,
half a carry cell or a sixth of a distributed RAM, as
``flow/check_floorplan.py`` counts them.

Results
=======

========================  =====  =====  =======  ===  ==========  =========  =========
Sweep                     LUT4   CCU2C  DPR16X4  FF   LUT4 sites  Seed 1     Seed 2
========================  =====  =====  =======  ===  ==========  =========  =========
before (c40fa49)          735    116    0        456  967         188.2 MHz  187.1 MHz
flag store and evaluator  460    25     16       387  606         193.5 MHz  182.5 MHz
========================  =====  =====  =======  ===  ==========  =========  =========

The frequencies are nextpnr's after routing. Run 13's record gives 92 carry
cells for the sweep before. Yosys 0.69 on this machine maps 116, 92 of them
outside the lanes, and we take its figures as the reference. The sweep now
takes 63 percent of the LUT4 sites it took, and the four links about 2,420
instead of 3,870.

The whole design (``make synth``, ``flow/check_synth.py``) went from
51,486 to 49,995 LUT4 sites of 83,640 (61.6 to 59.8 percent, 1,491 fewer
for the four sweeps) and from 43,577 to 43,301 flip-flops, with the same
187 DP16KD. The before figure is commit c40fa49, synthesized from an
exported copy.

The same synthesis with ``--best-effort-hierarchy`` and ``-noflatten``
shows where the sites went (its totals differ from the flat ones by a few
cells):

=====================================  ===================  ===================
Part                                   Before               After
=====================================  ===================  ===================
Eight lanes                            416 LUT4, 24 CCU2C   184 LUT4
Evaluator and its store                (in the lanes)       122 LUT4, 11 CCU2C,
                                                            16 DPR16X4
Sequence, results and centring         336 LUT4, 92 CCU2C   161 LUT4, 14 CCU2C
=====================================  ===================  ===================

A lane keeps only its clean-word test (19 LUT4) and run counter. The counter
is a 5-bit LFSR whose clear is the flip-flops' synchronous reset, so it
needs no carry cells. The 128 x 8 store takes 16 DPR16X4, 96 sites, and
its read multiplexer over eight banks 56 LUT4. The eight centre and width
adders are gone, and so are the eight 7-bit comparators of the centring,
because the evaluator leaves the below-centre bits in the store. Comparisons
of the window count with 3 and 4 had become carry chains, and now test the
upper count bits.

Worst path on seed 1 after routing, from the tap counter through the store's
read multiplexer to a MOVE flip-flop of the centring::

   clk-to-q  0.40  0.40 Source tap_TRELLIS_FF_Q_3.Q
   routing   1.05  1.45 Net tap[3] (71,29) -> (72,28)
   logic     0.18  1.63 Source evaluator.flags.0.1$DPRAM_COMB1.F
   logic     0.18  4.36 Source lanes[3].sweep_lane.passed_LUT4_C_Z_LUT4_Z_2_D_LUT4_Z.F
   setup     0.00  5.17 Source delay_move_TRELLIS_FF_Q_2.DI
   1.48 ns logic, 3.69 ns routing

Not met and not checked
=======================

* The aim was about half of the sites. At 606 the sweep is still 63
  percent, and the flag store with its multiplexer is 152 sites of it. A
  store of each lane's run state (8 x 17 bits in distributed RAM), updated
  one lane at a time after every tap, would find the runs during the sweep
  instead of after it. A sketch of that evaluator synthesized to 83 LUT4,
  8 CCU2C and 5 DPR16X4 (129 sites, against 240 here), but it would need
  the centring comparators back, and it was neither finished nor
  simulated.
* The sweep was not placed inside the receivers' regions, and no full-size
  run has this netlist yet.
* Paths to and from the ports of ``link_sweep`` are not timed here.
