=====================================================
Full-size run 4: core and memory clocks still short
=====================================================

Run 4 took commit 14e85b3: run 3's RTL with the fixes named in its record
(registered grid product, status copies beside the register file, the video
config compare and line-buffer write register, per-channel weight copies in
resolve) and the HyperRAM controller and writer at 200 MHz out of context
with the block RAM output register on the write FIFOs. Synthesis gave
32,731 LUT4, 5,243 carry cells, 37,632 flip-flops, 187 block RAMs and 25
multipliers. Seeds 1 to 4 were placed and routed with the same regions as
run 3 (``make fullsize``). All four routed, in 20 to 30 minutes.

================  ========  ========  ========  ========  ========  ===========
Clock (MHz)       Required  Seed 1    Seed 2    Seed 3    Seed 4    Run 3 best
================  ========  ========  ========  ========  ========  ===========
core              90        72.59     79.25     78.23     75.81     76.30
memory            150       128.37    128.87    118.69    117.95    148.28
memory 90         150       274.12    244.50    279.64    271.89    305.06
pixel             108       104.91    129.97    125.09    122.07    145.35
links (worst)     85.7      115.94    98.44     103.94    112.75    112.50
QSPI SCK          25        96.82     61.58     107.53    63.84     122.79
================  ========  ========  ========  ========  ========  ===========

No seed reported a hold violation, and the crossing check passed its 689
crossings on every seed, including the 207 through distributed-RAM storage.
The core clock gained 3 MHz at best and the memory clock lost its seed 1
figure of run 3. The pixel clock failed on seed 1 only.

Causes
======

The routed dumps, read with ``flow/estimate_paths.py``:

* Core. The frame manager's grid product was registered, but the six
  shift-and-add terms alone took 13.0 to 13.4 ns from the registered grid.
  The register file's read multiplexer took 12.4 to 13.8 ns, of which more
  than 4 ns is the ``word`` register's fan-out to the multiplexer. The
  schedulers took 11.5 to 13.1 ns from their descriptor register through the
  command logic to the resolve request enable, spread between the receiver
  and the lane, and their end-of-frame request into the frame manager's
  deadline logic 11.4 to 12.5 ns.
* Memory. The line fetch of controller 2 was stretched 40 tiles between
  port 2 at the bottom edge and the rest of the video unit; the write FIFO's
  block RAM of port 2 sat in row 22 while its controller sat at the bottom
  (7.4 ns); port 0's reset branch sat far from its controller (7.4 ns).
* Pixel, seed 1. The video unit's pixel branch reached controller 1's
  request bridge 82 tiles away (9.5 ns).

Fixes for the next run
======================

* The grid product is built over two registered steps of three terms.
* The register file registers a one-hot select from the word and ORs the
  selected values a clock later.
* Each controller's request bridges take local pixel and memory branches.
* Each controller's region also holds its reset branch, its write FIFO and
  the memory side of its line fetch and request FIFO.
* The claim answer is registered beside each scheduler, so its weight table
  is filled from a local flop.

The schedulers' own command and request logic, and the end-of-frame
handshake into the frame manager, were not changed.
