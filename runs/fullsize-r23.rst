===============================================================
Full-size run 23: seeds 9 to 16 of the release 1.2 netlist
===============================================================

Run 22 (``runs/fullsize-r22.rst``) left no seed of 1 to 8 with every clock
5 % over its rate on the release 1.2 RTL of commit 14fe400. Run 23 places
and routes the same synthesized netlist on seeds 9 to 16, with the flow,
constraints, regions and block RAM sites unchanged
(``make fullsize PNR_SEEDS="9 10 11 12 13 14 15 16" SEED=9 MARGIN=``, the
netlist copied from run 22's build, so the bar was applied by hand
afterwards). It ran beside the other sign-off runs (load average about 20
on 15 cores) in 47 minutes. Every seed routed and none reported a hold
violation. Seeds 10, 12, 14 and 16 meet every clock at its rate with all
1,260 crossings in bound, and seed 14 is the only one with 5 % to spare. It
is now the committed seed (commit f3b0a3a), with ``PNR_SEEDS`` 9 to 16.

=====  ========================================  ==========
Seed   core / memory / pixel / links             Result
=====  ========================================  ==========
9      96.95 / 143.72 / 115.85 / 97.47           memory
10     93.62 / 155.06 / 113.01 / 100.75          met,
                                                 +3.4 %
11     88.11 / 140.15 / 117.87 / 95.67           core,
                                                 memory
12     92.69 / 161.50 / 123.32 / 102.90          met,
                                                 +3.0 %
13     97.85 / 146.58 / 123.50 / 99.78           memory
14     **98.36 / 162.97 / 116.01 / 97.08**       met,
                                                 +7.4 %
15     87.79 / 148.74 / 116.24 / 97.41           core,
                                                 memory
16     96.67 / 155.84 / 135.76 / 100.42          met,
                                                 +3.9 %
=====  ========================================  ==========

MHz from the routed timing report, the links column the slowest word clock.
Seed 14's check with the bar::

    $ python3 flow/check_timing.py build/pnr/seed14 --min-margin 5
    core           $glbnet$clk_core                        90.000     98.36   +9.29%  PASS
    memory         $glbnet$clk_mem                        150.000    162.97   +8.65%  PASS
    memory 90      $glbnet$clk_mem90                      150.000    267.81  +78.54%  PASS
    pixel          $glbnet$clk_pixel                      108.000    116.01   +7.42%  PASS
    QSPI SCK       $glbnet$qspi_sck$TRELLIS_IO_IN          25.000    174.49 +597.96%  PASS
    link 0 word    $glbnet$receiver[0].rx.clk_link         85.714    101.94  +18.93%  PASS
    link 1 word    $glbnet$receiver[1].rx.clk_link         85.714    109.47  +27.71%  PASS
    link 2 word    $glbnet$receiver[2].rx.clk_link         85.714     97.08  +13.26%  PASS
    link 3 word    $glbnet$receiver[3].rx.clk_link         85.714    111.54  +30.14%  PASS
    result: PASS (0 failures, 1260 crossings, worst clock pixel +7.4%, margin bar 5%)

Seed 14's worst paths are port 0's calibration tap counter into a DELAYF
move flop (memory, 6.13 ns, 4.84 ns of routing), the register port's read
select into the write value (core, 10.17 ns, 8.69 ns of routing) and the
genlock's frequency limit into its filter (pixel, 8.62 ns, 6.19 ns of
routing). The crossing with least slack is port 2's CK enable into the 90
degree clock, 2.747 ns against 5.000 ns.

Over runs 22 and 23 one of sixteen seeds clears the bar and nine meet the
rates, against three and four of eight in run 21 with a netlist that
differs only in the calibration vote. The margin of the committed seed is
therefore a property of the seed more than of the design, as the known
issues say.

.. image:: fullsize-r23-placement.png
   :alt: placement of seed 14 of run 23 with the floorplan regions
