=========================================================
Full-size run 3: routes on every seed, core still short
=========================================================

Run 3 took the RTL of commit 15722f5: the reset branches, registered grid
copies and control crossings named in the placement diagnosis
(``fullsize-r3-diagnosis.rst``), the frame manager at 120 MHz out of
context (``frame-manager-ooc.rst``), and the light floorplan, which holds
only the lanes' and the pool's block RAMs and multipliers, the receivers
and the HyperRAM PHYs. Synthesis gave 34,573 LUT4, 5,239 carry cells,
183 distributed RAMs, 37,250 flip-flops, 187 block RAMs and 25 multipliers.
Seeds 1 to 4 ran with the regions, and seed 1 without them as the
comparison, all side by side on a loaded machine (``make fullsize``).

Result
======

Every seed with regions routed, in 20 to 60 minutes, where run 2 routed
none in an hour. Without regions seed 1 was still at 847 overused wires
after 187 router2 passes (about 40 minutes) and was stopped, so the
regions are kept.

================  ========  ========  ========  ========  ========  ======
Clock (MHz)       Required  Seed 1    Seed 2    Seed 3    Seed 4    Run 1
================  ========  ========  ========  ========  ========  ======
core              90        72.55     74.28     73.82     76.30     45.46
memory            150       148.28    104.70    124.97    134.75    107.89
memory 90         150       225.02    305.06    290.53    277.16    232.45
pixel             108       133.19    131.41    145.35    130.11    95.26
links (worst)     85.7      100.66    110.67    112.50    108.13    104.7
QSPI SCK          25        122.79    102.25    94.04     79.03     89.17
================  ========  ========  ========  ========  ========  ======

No seed reported a hold violation. The crossing check found 689 crossings
on each seed, 207 of them through distributed-RAM FIFO storage, whose
worst routed delay is 0.84 ns against bounds of 6.7 ns and more. The
check's only crossing failures were the video reset bridges' ``preset``
nets, an asynchronous reset assertion into a release chain that the
exception list did not yet name (fixed in the check). The pixel clock, the
memory 90 clock, the links and the QSPI clock pass on every seed.

.. code-block:: text

   seed 1
   Info: Max frequency for clock '$glbnet$clk_pixel': 133.19 MHz (PASS at 108.00 MHz)
   Info: Max frequency for clock '$glbnet$clk_mem90': 225.02 MHz (PASS at 150.01 MHz)
   ERROR: Max frequency for clock '$glbnet$clk_mem': 148.28 MHz (FAIL at 150.01 MHz)
   ERROR: Max frequency for clock '$glbnet$clk_core': 72.55 MHz (FAIL at 90.00 MHz)

Causes
======

``flow/estimate_paths.py`` on the routed dump (``routed.txt``) lists every
failing endpoint by unit pair. The core clock's worst paths on all four
seeds:

=================================================  ============  =========================================
Path                                               Worst ns      Cause
=================================================  ============  =========================================
grid copy to frame manager ``complete_each_now``   13.3 to 14.1  six-by-six product of the grid, combinational
video config compare to ``u_config_link.held``     13.0          150-bit compare drives the held enables
register file read multiplexer                     12.4 to 13.1  status inputs routed from every corner
scheduler tile table to ``add_a``                  11.3 to 12.5  scheduler spread over 45 tiles
resolve ``weight_sum`` to the channel dividers     11.4 to 11.5  one register feeds dividers 71 tiles away
=================================================  ============  =========================================

The memory clock's worst paths, on every seed, are in the video unit's
line fetch (``data_valid`` to ``write_lane`` and ``pair``), whose few
flops were stretched between their controller and the line buffer's RAM
(routes of 2 to 5.5 ns). Seed 4 also showed ``memory2`` to the writer's
FIFO, the combinational ``wr_ready`` that the controller's out-of-context
run does not time.

Fixes for the next run
======================

* Frame manager: the grid product is registered.
* Register file: the status inputs pass through a register beside it.
* Video: the config compare is registered, and the line buffer's write
  port is registered again beside its RAM (the line-done count follows one
  clock later).
* Resolve: each channel takes its own copy of the weight sum.
* HyperRAM controller and writer at 200 MHz out of context, with the block
  RAM output register on the writer FIFOs (``hyperram-ooc.rst``,
  ``writer-ooc.rst``).

The scheduler's spread and the controller's combinational ``wr_ready``
were not addressed before the next run.

The placement of seed 1 is in ``fullsize-r3-placement.png`` (regions
outlined).
