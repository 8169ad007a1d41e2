==================================
Resolve unit out-of-context timing
==================================

The resolve unit (``rtl/resolve_unit.sv`` with two ``resolve_path`` and six
``resolve_channel``) was placed and routed alone at 120 MHz, a third above
the 90 MHz core clock, on two seeds side by side. ``make ooc-resolve`` runs
these steps and prints the summary below:

.. code-block:: text

   yosys -p "read_slang rtl/daloa_pkg.sv rtl/resolve_channel.sv \
       rtl/resolve_path.sv rtl/resolve_unit.sv --top resolve_unit; \
       synth_ecp5 -nowidelut -top resolve_unit -json resolve_unit.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
       --placer static --json resolve_unit.json --freq 120 --seed N \
       --report report-N.json

Yosys 0.69 and nextpnr 0.11.1 were used.

Results
=======

===  ================  ==========  ==========
Run  RTL               Seed 1      Seed 2
===  ================  ==========  ==========
r1   final version     186.64 MHz  178.44 MHz
===  ================  ==========  ==========

Both seeds meet 120 MHz after routing on the first run, so no change was
needed. The worse seed has 2.73 ns of slack at 120 MHz (5.60 ns path), which
is 5.51 ns at 90 MHz.

========================  ==================  =====================
Resource                  Used                Of the device
========================  ==================  =====================
``TRELLIS_COMB``          5150                83640
``TRELLIS_FF``            4568                83640
DP16KD                    0                   208
MULT18X18D                0                   156
========================  ==================  =====================

Yosys reports 2368 ``LUT4`` and 1178 ``CCU2C`` for the unit, so each path
takes about 1180 ``LUT4`` and 590 ``CCU2C`` (another 1180 LUT positions). Almost all of it is the 36 restoring
steps of each path (three channels of twelve), each a 25-bit subtract in
13 ``CCU2C`` and a 24-bit restore multiplexer in ``LUT4``.

What limits it
==============

On both seeds the critical path is one division step, from a remainder
register through the carry chain of the trial subtraction to the borrow,
which drives the restore multiplexer of the next remainder:

.. code-block:: text

   logic    0.29  4.53 ...channel.g_step[11].difference_CCU2C...
   routing  0.78  5.31 ...channel.g_step[11].difference[25]
   logic    0.18  5.49 ...channel.g_step[11].difference_CCU2C...
   setup    0.00  5.60 ...channel.remainder_TRELLIS_FF_Q_2...

What was not done
=================

The restore multiplexers cost 24 ``LUT4`` per step, about 1700 per unit. A
non-restoring step can put the add or subtract select on the C input of
each ``CCU2C`` (Yosys maps ``$alu`` the same way when BI is a signal), so it
costs no LUTs beyond the carry chain. Yosys does not infer that from
behavioural code, and a hand-instantiated ``CCU2C`` needs a definition that
``read_slang`` can see, which the ECP5 ``cells_bb.v`` does not provide. That
change was not made or measured.
