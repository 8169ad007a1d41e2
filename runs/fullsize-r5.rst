=============================================
Full-size run 5: memory clock met, core short
=============================================

Run 5 took commit 30469e6: run 4's RTL with the fixes named in its record
(grid product over two registered steps, the register file's read over two
clocks, per-controller pixel and memory branches for the request bridges,
the claim answer registered beside each scheduler), the writer's clear from
a memory soft reset, the video output reset from the top-level reset cases,
and regions that give each HyperRAM controller its reset branch, its write
FIFO and the memory side of its line fetch. Synthesis gave 32,717 LUT4,
5,244 carry cells and 38,238 flip-flops.

Seeds 1, 3 and 4 routed in 15 to 20 minutes. Seed 2's placer was still
legalizing after 40 minutes and is reported below as far as it got.

================  ========  ========  ========  ========  ===========
Clock (MHz)       Required  Seed 1    Seed 3    Seed 4    Run 4 best
================  ========  ========  ========  ========  ===========
core              90        78.01     84.25     72.43     79.25
memory            150       166.89    163.27    150.60    128.87
memory 90         150       236.74    236.97    251.76    279.64
pixel             108       105.25    87.36     125.06    129.97
links (worst)     85.7      105.02    103.79    103.35    103.94
QSPI SCK          25        94.25     104.89    89.75     107.53
================  ========  ========  ========  ========  ===========

The memory clock now meets 150 MHz on every routed seed. No seed reported a
hold violation, and the crossing check passed all 689 crossings on each
(207 of them through distributed-RAM storage). The pixel clock failed on
two seeds, and the core clock on all.

Causes
======

* Pixel. The reset-case fix that clears the 49 video data ODDRs with the
  pixel reset took the video unit's branch to the top edge; on seed 3 it ran
  11.5 ns from that branch.
* Core. The writer's sent-queue compare (13.2 ns on seed 1, 13.5 on seed 4)
  was pulled toward port 2 by the popped counts of the write FIFO, which now
  sits in the controller's region. On seed 4 the frame manager's path into
  its claim weights (13.9 ns) crossed 23 tiles toward the claim copies, and
  the register file's select reached its OR gate through a 10 ns detour.
  The schedulers stayed at 11.2 to 12.0 ns, and their end-of-frame request
  into the frame manager at 11.4 ns.

Fixes for the next run
======================

* The video pins take their own reset branch beside the output registers.
* Each popped count is registered again at the writer.

The frame manager's claim output and the schedulers' command logic were not
changed.
