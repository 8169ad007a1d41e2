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
| `make top-extra` | the top-level cases for lost links, the latency window, genlock and the link bit order (`TOP_EXTRA_CASES`, about an hour on three jobs, outside CI) |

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
| Output bit-exact to the model | met on seven short-raster cases at full width (clean, errors, weights, in-phase nodes, one link lost, all links lost, drifting house sync) and the nine cases of `make top-extra` | `make test-top`, `make top-extra`, `runs/top-extra.rst`, commit a2a16c9 |
| Unit tests, model tests, lint, synthesis and packing in CI | met, CI passes in about 19 minutes | `.ci/run` on a clean clone, commit 9e15b2a |
| Planted faults caught by CI | 4 of 4 | `tests/mutants.csv`, commit 9e15b2a |
| Lost link: last full frame repeats, status bit set and cleared, output back within three frames with no host access | met on four cases (mid-packet, mid-replay, twice in vertical blanking, all links); output back 0.14 to 1.84 frame periods after the return | `make test-top` (`linkloss`, `alllinks`) and `make top-extra`, `runs/top-extra.rst`, commit a2a16c9 |
| First line at the pins within one frame period of the last tile, never a partial frame | met at both edges of the window on the short raster: 0.23 periods at the late edge, 0.98 at the early edge | `make top-extra` (`latency_late`, `latency_early`), `runs/top-extra.rst`, commit a2a16c9 |
| Genlock at the 142 ppm limit, lock kept through one disturbed pulse, loss of house sync and free run | met on the short raster with `GENLOCK_STEP` scaled to 7: locked within 0.6 clocks at +142 and -142 ppm | `make test-video`, `make top-extra` (`genlock_fast`, `genlock_slow`, `housesync`, `freerun`), commit a2a16c9 |
| Link alignment whichever way ALIGNWD steps | met: both directions, word boundary at each of the seven positions, a link reset while packets flow | `make test-link`, `make top-extra` (`bitorder`), commit a2a16c9 |
| Line coverage of the RTL by the top-level testbench, 90% | met, 94.7% over the smoke, errors and linkloss cases | `make coverage`, `runs/coverage.rst`, commit 83146cb |
| Protocol model checks | both Murphi models pass, cut down to bounded runs | `runs/murphi.rst` |
| Pins | 208 pins on the frozen plan, every port with ball and I/O standard | `make test-pins`, `doc/pins.rst` |
| Resources | 46,929 LUT4 sites, 36,770 flip-flops, 187 of 208 block RAMs, 25 multipliers | `make synth`, commit a2a16c9 |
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
* The 60-frame full-size, full-rate Verilator run is not built, so no stall
  or repeat has been shown at full rate. The model's own 60-frame control run
  shows none.
* The four-state run fails: Icarus 13 cannot parse the RTL's named
  assignment patterns, `inside` and packed-array localparams
  (`runs/coverage.rst`, `make fourstate`). The smoke test of the synthesized
  netlist has not been run.
* No top-level case resets the core, memory or pixel domain alone; those
  resets are covered only by unit tests and the frame manager's tests.
* The latency window and the genlock limit are simulated on the short raster
  only, with `DEADLINE` 109 us before the switch point and `GENLOCK_STEP`
  scaled to 7 (`runs/top-extra.rst`). The cases of `make top-extra` are not
  in CI, which would grow by a full round of top-level cases.
* The genlock and link alignment changes have been synthesized but not
  placed and routed, so their timing on the pixel and link clocks is unknown.
* The frame CRC of each displayed frame (the later change) is not built.
* Units exceed the requirement's LUT estimates: two resolve units use about
  9,450 LUT positions against 7,000, the writer 3,374 against 2,000, the video
  unit 3,630 and the host port 1,845 against 1,500 each. The whole design
  (46,929 LUT4 sites) is 29 over the 46,900 estimate since the link
  alignment measures the ALIGNWD direction and genlock gained its hold and
  house-period wrap, which together added 538 (46,391 at commit 9a6e488).
* HyperRAM and link pin timing rest on assumed device and board figures
  (`doc/interface.rst`, `doc/specification.rst` section Frame store); no tool
  checks them. The link assumes that the IDDR71B puts the first bit in time
  on Q0 (with the other order it never trains). The ALIGNWD direction is
  measured during training, and `make test-link` runs both directions.
* The Murphi models are bounded (two or three house frames, two tiles, two
  passes, frame numbers modulo 8) and do not check display order
  (`model/murphi/README.rst`).
* HyperRAM contents are assumed to survive RESET#; a memory reset loses up to
  three tiles in the write FIFOs and discards the frames they belong to.
* The crossing check cannot see paths through the distributed-RAM FIFO
  entries, whose output nextpnr times on the read clock only.
