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
| `make test-top-extra` (or `make top-extra`) | twelve more top-level cases: one domain reset at a time and every register (`resetcore`, `resetvideo`, `hostregs`), lost links, the latency window, genlock and the link bit order (`TOP_EXTRA_CASES`, about 40 minutes on four jobs, outside CI) |
| `make lint` | Verilator lint of the whole RTL, after `make lint-icarus` (the HyperRAM controller and tile writer elaborated in Icarus) |
| `make synth`, `make pack` | whole-design synthesis and packing for the device |
| `make fullsize` | place and route of the whole design on four seeds, with the timing and crossing checks (outside CI) |
| `make release` | `fullsize` plus the bitstream, from a clean checkout |
| `make model` | the Murphi protocol models (outside CI, needs `rumur`) |
| `make coverage`, `make fourstate` | line coverage of the top-level cases, and the four-state Icarus run (outside CI) |
| `make netlist-smoke` | the smoke case on the synthesized netlist with the ECP5 cell models, about 40 minutes (outside CI) |
| `make fullrate` | the whole design at the full raster and full rate in Verilator, `FULLRATE_FRAMES` frames (default 60) from four word-level nodes, every displayed frame checked by CRC against the model (outside CI, about five minutes per frame) |

## Full-size implementation

`make fullsize` synthesizes if needed (when the content of the RTL or the
synthesis script has changed), prints the cell counts, checks the floorplan
regions, places and routes seeds 1 to 4 side by side (static placer,
router2, `flow/floorplan.py`), checks each seed with `flow/check_timing.py`,
and draws the committed seed into `build/pnr/placement.png`. `FLOORPLAN=0`
runs without regions. `make release` writes `build/daloa_top.bit` from seed 1
once its check passes.

Each seed folder holds `report_excerpt.txt`, the placement and routing dumps
(`placement.txt`, `routed.txt`, from `flow/dump_placement.py`), the
estimated worst paths per clock before routing (`estimate.txt`, from
`flow/estimate_paths.py`, which reproduces the placer's clock figures) and
router2's congestion maps (`heatmap/`). `make place` places without routing
and prints the estimates, and `flow/wire_density.py` ranks the areas of a
placement by wire demand.

## Status

Figures name the commit whose RTL they were made from.

| Target | State | Evidence |
|---|---|---|
| Output bit-exact to the model | met on the seven short-raster cases of CI at full width (clean, errors, weights, in-phase nodes, one link lost, all links lost, drifting house sync) and on the twelve cases of `make test-top-extra` (resets, host port, lost links, latency window, genlock, link bit order) | `.ci/run`, commit 5b5c05e; `make test-top-extra` on the RTL of commit f882481, 12 of 12 |
| No lane stall or repeated frame at full rate, 78.6 Msamples/s per link and 472 MB/s each way | met in Verilator for 24 frames with the four nodes in phase and house sync at +140 ppm, 20 frames with the nodes up to 300 us apart at -140 ppm and 16 frames with four node clocks at -140 ppm, every displayed frame bit-exact by CRC; links driven at word level; the 60-frame run stopped after 45 correct frames and is not met (known issues) | `make fullrate`, `runs/fullrate.rst`, commits c3e7846, 9fe5d34 and 7e9a204 |
| Each domain reset alone in mid-traffic, outcome as specified | met: each link, the core, the memory and the pixel domain reset through `CONTROL`, chip select cut short and a board reset give frames bit-exact to the model and counters and status as the model's, with no port taking a transfer during a reset (`resetcore`, `resetvideo`) | `make test-top-extra`, `runs/reset-cases.rst`, RTL of commit f882481 |
| Every register from the host | met: every register read, every writable one written and read back, refused commits counted, raster and deadline writes taking over at vertical blanking | `hostregs` case of `make test-top-extra`, RTL of commit f882481 |
| Unit tests, model tests, lint, synthesis and packing in CI | met, CI passed in 702 s on a clean clone with an empty HOME, on a loaded machine | `.ci/run`, commit 5b5c05e |
| Planted faults caught by CI | 4 of 4 (three in the RTL, one in the constraints) | `tests/mutants.csv`, `.ci/run`, commit 5b5c05e |
| Lost link: last full frame repeats, status bit set and cleared, output back within three frames with no host access | met on four cases (mid-packet, mid-replay, twice in vertical blanking, all links); output back 0.14 to 1.84 frame periods after the return | `make test-top` (`linkloss`, `alllinks`) and `make test-top-extra`, `runs/top-extra.rst`, commit a2a16c9, again on the RTL of commit f882481 |
| First line at the pins within one frame period of the last tile, never a partial frame | met at both edges of the window on the short raster: 0.23 periods at the late edge, 0.98 at the early edge | `make top-extra` (`latency_late`, `latency_early`), `runs/top-extra.rst`, commit a2a16c9 |
| Genlock at the 142 ppm limit, lock kept through one disturbed pulse, loss of house sync and free run | met on the short raster with `GENLOCK_STEP` scaled to 7: locked within 0.6 clocks at +142 and -142 ppm; not met at the full raster, where the full-rate runs at +140 and -140 ppm did not report lock within 48 and 23 edges of a cold start (known issues) | `make test-video`, `make test-top-extra` (`genlock_fast`, `genlock_slow`, `housesync`, `freerun`), commit a2a16c9, again on the RTL of commit f882481 |
| Link alignment whichever way ALIGNWD steps | met: both directions, word boundary at each of the seven positions, a link reset while packets flow | `make test-link`, `make test-top-extra` (`bitorder`), commit a2a16c9, again on the RTL of commit f882481 |
| Line coverage of the RTL by the top-level testbench, 90% | met, 94.7% over the smoke, errors and linkloss cases | `make coverage`, `runs/coverage.rst`, commit 83146cb |
| Synthesized netlist bit-exact to the model | met: the smoke case passes on the netlist of the RTL of commit f882481 (68 of 68); the other six cases passed by hand on the netlist of commit 9a6e488 | `make netlist-smoke`, `runs/netlist-smoke.rst` |
| Protocol model checks | both Murphi models pass, cut down to bounded runs | `runs/murphi.rst` |
| Pins | 208 pins on the frozen plan, every port with ball and I/O standard | `make test-pins`, `doc/pins.rst` |
| Resources | 33,136 LUT4, 5,300 carry cells, 183 distributed RAMs (44,834 LUT4 sites), 38,522 flip-flops, 187 of 208 block RAMs, 25 multipliers | `make synth`, commit f882481 |
| Every clock at its rate with no hold violation, on the committed seed and one of three others | met in run 8: seeds 2 (committed) and 4 meet every clock (core 98.3 and 93.1, memory 159.6 and 177.6, pixel 119.4 and 126.8 MHz); seed 1 misses the core clock at 88.5 MHz; seed 3 stalled in global placement | `make fullsize`, `runs/fullsize-r8.rst`, commit f882481; `make release` from a fresh clone of commit c65ce29 gave the same figures |
| Clock crossings listed, synchronized and bounded | met: 689 per seed in run 8, including 207 through distributed-RAM FIFO storage, all within their bounds | `flow/check_timing.py`, `runs/fullsize-r8.rst`, commit f882481 |
| Bitstream packs | met for seed 2 (1.5 MB compressed), in the working checkout and in the fresh-clone `make release` | `flow/bitstream.sh`, `runs/fullsize-r8.rst`, commit c65ce29 |
| Four-state run, no unknown control output after reset | met, 43 outputs watched to 100 us | `make fourstate`, `runs/fourstate.rst`, commit a39eda6, again on the RTL of commit f882481 |

## Known issues

* Timing closure is met on seeds 2 and 4 of run 8 but not on all seeds:
  seed 1 misses the core clock by 1.7 percent (the pool's bus select fanned
  out to all eight buffers), and seed 3 stalled in global placement. The
  committed seed was changed from 1 to 2 after run 8, because seed 2 was the
  lowest seed to meet every clock. `make release` from a fresh clone of
  commit c65ce29 (same RTL and flow as f882481) reproduced run 8 and wrote
  the bitstream. Runs 3 to 8
  (`runs/fullsize-r3.rst` to `runs/fullsize-r8.rst`) took the core clock from
  45.5 MHz in run 1 to 98.3 MHz, each with fixes taken from the previous
  run's routed paths.
* The static placer sometimes never finishes global placement on this
  design (block RAM overlap stuck near 16 percent): seed 2 of run 5, seeds 2
  to 4 of run 6 and seed 3 of run 8. Leaving the HyperRAM controllers' block
  RAMs out of their regions made it rarer; its cause inside the placer was
  not found, and `make fullsize` stops such a seed only at its time limit
  (`PNR_TIMEOUT`).
* The HyperRAM controller's combinational `wr_ready` into the writer's FIFO
  is timed only in the full design, where the memory clock meets its rate
  (run 8); the out-of-context runs do not cover it (`runs/hyperram-ooc.rst`,
  `runs/writer-ooc.rst`).
* The 60-frame full-rate run did not complete: it stopped 792 ms in, after
  45 displayed frames that all match the model's CRCs, when its time-limit
  process was ended by hand and took the simulation with it, so its last 15
  frames and end-of-run checks never ran. The longest complete full-rate run
  is 24 frames (`runs/fullrate.rst`); 60 frames take about 3.5 CPU hours. The
  full-rate runs drive the links at word level, with the six HyperRAM
  devices on one output delay and, in all but one run, the four nodes on one
  clock, so the link I/O primitives and sub-bit skew are covered only by the
  short cases. With the nodes in phase, resolve paths 2 and 3 wait up to
  1.3 ms per frame for pool buffers, because the pool grants by fixed priority,
  while paths 0 and 1 hardly wait. The pass buffers never held more than one
  packet waiting.
* In the full-rate runs at +140 and -140 ppm the genlock did not report lock
  within 48 and 23 house-sync edges of a cold start, although every frame
  was displayed whole and on time: the frequency term starts from zero, the
  phase error grows to about 250 clocks, and the step leaves about 4 clocks
  per frame to pull it in (`runs/fullrate.rst`).
* The four-state run has no host traffic, tiles or displayed frame; it
  covers reset, calibration and the idle raster (`runs/fourstate.rst`).
* The netlist runs (`runs/netlist-smoke.rst`) are zero-delay and two-state,
  before placement, and their block RAM and multiplier models are the
  project's own. `make netlist-smoke` runs only the smoke case; the other
  six cases passed once by hand.
* From the pins, a register read cannot reach the core in the first clock
  after a core soft reset at 25 MHz. The top-level probe sends its first
  five SCK edges at 50 MHz, and the unit test covers the clocks around the
  release at the register port (`runs/reset-cases.rst`).
* Three of the reset port checks never met a transfer to refuse and were not
  seen to fail: a packet committed during a core reset, a line request
  during a memory reset and a handover during a pixel reset.
* A pixel reset that drops a waiting frame does not count it as skipped,
  and no case drives it. `STATUS` bit 8 (genlock locked) is not modelled,
  and `GRID` is only written and read back at the top level.
* The genlock limit is simulated on the short raster only, with
  `GENLOCK_STEP` scaled to 7, and both edges of the latency window with
  `DEADLINE` 109 us before the switch point (`runs/top-extra.rst`). At the
  full raster only the late edge runs (`late3` in `runs/fullrate.rst`), and
  no frame there is closed by the deadline itself. The twelve cases of
  `make test-top-extra` are not in CI, which would grow by about forty
  minutes.
* Line coverage (94.7%) was measured at commit 83146cb and not again since
  the later RTL changes.
* The frame CRC of each displayed frame (the later change) is not built.
* Units exceed the requirement's LUT estimates: two resolve units use about
  9,450 LUT positions against 7,000, the writer 3,374 against 2,000, the video
  unit 3,630 and the host port 1,845 against 1,500 each (figures of an
  earlier synthesis, not remeasured). The whole design (44,834 LUT4 sites at
  commit f882481) is within the 46,900 estimate.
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
