# daloa-accum

Four-pass accumulation and resolve unit for flight-simulator image generators,
in SystemVerilog, for an LFE5U-85F-8 in CABGA554 on a board with a frozen
pinout, at 1280x1024 and 60 Hz.

Four render nodes send 32x32 tiles over 600 Mb/s 7:1 LVDS links. The unit
accumulates four weighted passes per pixel in binary32, keeps the nearest
depth, resolves to 10-bit color with an exact division, writes a
four-buffer HyperRAM frame store over three 16-bit ports, and sends raster
video to the channel blender, genlocked to house sync.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the unit's behaviour, formats, rules and derived sizes |
| `doc/interface.rst` | ports, pins, registers, and what happens where requests meet |
| `doc/units.rst` | ports between the units inside the FPGA |
| `doc/design_review.rst` | review findings and the test or run covering each |
| `doc/clocks.rst`, `doc/pins.rst` | clock plan, pin and bank plan |
| `runs/` | short records of the runs that decided something |

## Build and test

The tools are those of this machine: Yosys (with `read_slang`), nextpnr-ecp5,
ecppack, Verilator, Icarus Verilog and Python 3.11. `build/` is a scratch
folder and is never committed.

Test command (what CI runs, through `.ci/run`, after it has put pytest into
a virtual environment under `build/venv`):

    make -j8 ci

Other targets:

| Target | What it does |
|---|---|
| `make test` | every unit test, the model tests and the short full-width top-level testbench |
| `make lint` | Verilator lint of the whole RTL |
| `make synth`, `make pack` | whole-design synthesis and packing for the device |
| `make fullsize` | place and route of the whole design on four seeds, with the timing and crossing checks (outside CI) |
| `make release` | `fullsize` plus the bitstream, from a clean checkout |
| `make model` | the Murphi protocol models (outside CI, needs `rumur`) |
| `make coverage`, `make fourstate` | line coverage of the top-level cases, and the four-state Icarus run (outside CI) |
| `make fullrate` | the whole design at the full raster and full rate in Verilator, `FULLRATE_FRAMES` frames (default 60) from four word-level nodes, every displayed frame checked by CRC against the model (outside CI, about five minutes per frame) |

## Full-size implementation

`make fullsize` synthesizes if needed, prints the cell counts, checks the
floorplan regions, places and routes seeds 1 to 4 side by side (static placer,
router2, `flow/floorplan.py`), checks each seed with `flow/check_timing.py`,
and draws the committed seed into `build/pnr/placement.png`. `FLOORPLAN=0`
runs without regions. `make release` writes `build/daloa_top.bit` from seed 1
once its check passes. Each seed folder holds `report_excerpt.txt`.

## Status

Figures name the commit whose RTL they were made from.

| Target | State | Evidence |
|---|---|---|
| Output bit-exact to the model | met on seven short-raster cases at full width (clean, errors, weights, in-phase nodes, one link lost, all links lost, drifting house sync) | `make test-top`, commit 83146cb |
| No lane stall or repeated frame at full rate, 78.6 Msamples/s per link and 472 MB/s each way | met in Verilator for 24 frames with the four nodes in phase and house sync at +140 ppm, 20 frames with the nodes up to 300 us apart at -140 ppm and 16 frames with four node clocks at -140 ppm, every displayed frame bit-exact by CRC; links driven at word level; the 60-frame run had shown 45 frames correctly when recorded and cannot finish before the time limit | `make fullrate`, `runs/fullrate.rst`, commits c3e7846, 9fe5d34 and 7e9a204 |
| Unit tests, model tests, lint, synthesis and packing in CI | met, CI passes in about 19 minutes | `.ci/run` on a clean clone, commit 9e15b2a |
| Planted faults caught by CI | 4 of 4 | `tests/mutants.csv`, commit 9e15b2a |
| Line coverage of the RTL by the top-level testbench, 90% | met, 94.7% over the smoke, errors and linkloss cases | `make coverage`, `runs/coverage.rst`, commit 83146cb |
| Protocol model checks | both Murphi models pass, cut down to bounded runs | `runs/murphi.rst` |
| Pins | 208 pins on the frozen plan, every port with ball and I/O standard | `make test-pins`, `doc/pins.rst` |
| Resources | 46,391 LUT4 sites, 36,674 flip-flops, 187 of 208 block RAMs, 25 multipliers | `make synth`, commit 9e15b2a |
| Core 90 MHz, memory 150 MHz, pixel 108 MHz | not met: 45.5, 107.9 and 95.3 MHz routed in run 1; run 2 did not finish routing | `runs/fullsize-r1.rst` (commit 94fc2bf), `runs/fullsize-r2.rst` (commit 9e15b2a) |
| Link word clocks 85.7 MHz, QSPI 25 MHz, hold | met in the first full-size run | `runs/fullsize-r1.rst` |

## Known issues

* Core, memory and pixel clocks miss their rates in the only completed
  full-size run (`runs/fullsize-r1.rst`: 45.5, 107.9 and 95.3 MHz). The
  causes found there (frame manager claim lookup, `rst_mem` to the pins of
  port 2, the line-buffer read path) were fixed, but the second run
  (`runs/fullsize-r2.rst`, commit 9e15b2a) did not finish routing on any of
  four seeds within an hour, and its pre-route estimates (about 60, 100 and
  73 MHz) show the three clocks still short. The router congestion has not
  been located. No seed meets every clock, so the release condition
  (committed seed and one of three others) is not met.
* The frame manager reaches 106 MHz out of context against the 120 MHz
  target a third above the core clock (`runs/sched-ooc.rst`); the HyperRAM
  controller and writer reach 192 and 191 MHz against 200 MHz on the memory
  clock (`runs/hyperram-ooc.rst`, `runs/writer-ooc.rst`).
* Only one seed of the first full-size run finished routing; seed 1 with and
  without regions was stopped after 50 minutes of router congestion.
* Pre-route critical paths of the second run are unknown, because nextpnr
  reports paths only after routing.
* The longest complete full-rate run is 24 frames (`runs/fullrate.rst`); the
  60-frame run takes about 3.5 CPU hours and had displayed 45 frames
  correctly, without a complete result, when the record was written. The full-rate runs drive the links at word level, with the
  six HyperRAM devices on one output delay and, in all but one run, the four
  nodes on one clock, so the link I/O primitives and sub-bit skew are covered
  only by the short cases. With the nodes in phase, resolve paths 2 and 3 wait up to 1.3 ms
  per frame for pool buffers, because the pool grants by fixed priority,
  while paths 0 and 1 hardly wait. The pass buffers never held more than one
  packet waiting.
* In the full-rate runs at +140 and -140 ppm the genlock did not report lock
  within 48 and 23 house-sync edges of a cold start, although every frame
  was displayed whole and on time: the frequency term starts from zero, the
  phase error grows to about 250 clocks, and the step leaves about 4 clocks
  per frame to pull it in (`runs/fullrate.rst`).
* The four-state run fails: Icarus 13 cannot parse the RTL's named
  assignment patterns, `inside` and packed-array localparams
  (`runs/coverage.rst`, `make fourstate`). The smoke test of the synthesized
  netlist has not been run.
* No top-level case resets the core, memory or pixel domain alone or drives
  the late edge of the latency window; those resets are covered only by unit
  tests and the frame manager's tests.
* The frame CRC of each displayed frame (the later change) is not built.
* Units exceed the requirement's LUT estimates: two resolve units use about
  9,450 LUT positions against 7,000, the writer 3,374 against 2,000, the video
  unit 3,630 and the host port 1,845 against 1,500 each. The whole design
  (46,391) is within the 46,900 estimate.
* HyperRAM and link pin timing rest on assumed device and board figures
  (`doc/interface.rst`, `doc/specification.rst` section Frame store); no tool
  checks them. The link assumes ALIGNWD steps the IDDR71B word two bits
  earlier and that Q0 is the first bit in time.
* The Murphi models are bounded (two or three house frames, two tiles, two
  passes, frame numbers modulo 8) and do not check display order
  (`model/murphi/README.rst`).
* HyperRAM contents are assumed to survive RESET#; a memory reset loses up to
  three tiles in the write FIFOs and discards the frames they belong to.
* Genlock loses lock on one frame with an error above two clocks (no
  hysteresis) and pulls in slowly near its 142 ppm tracking limit.
* The crossing check cannot see paths through the distributed-RAM FIFO
  entries, whose output nextpnr times on the read clock only.
