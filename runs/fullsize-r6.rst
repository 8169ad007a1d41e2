==========================================================
Full-size run 6: three seeds never finish global placement
==========================================================

Run 6 took commit 60d3d21: run 5's RTL and regions with the video pins on
their own reset branch and the writer's popped counts registered again.
Seed 1 placed and routed in about 15 minutes. On seeds 2, 3 and 4 the static
placer's block RAM overlap stayed between 16 and 18 percent for about 3,800
iterations (25 minutes), the same stall as seed 2 of run 5, and they were
stopped.

================  ========  ========  =========================================
Clock (MHz)       Required  Seed 1    Limiting path
================  ========  ========  =========================================
core              90        77.18     scheduler decision (the fix came after)
memory            150       131.32    port 2 reset branch to a controller 51 tiles away
memory 90         150       273.97
pixel             108       99.43     one reset branch for the 49 output ODDRs
links (worst)     85.7      103.76
QSPI SCK          25        121.30
================  ========  ========  =========================================

No hold violation, and the crossing check passed its 689 crossings.

Cause and fix
=============

The stalled seeds share one change since run 4: the HyperRAM regions hold
their controllers' block RAMs, and port 2's region spans the bottom edge
across the lanes' bottom RAM row. The regions now leave those block RAMs
free, and port 2's region keeps to the middle of the bottom edge so that
its controller cannot spread from its reset branch. The video pins take a
reset branch per seven pins.
