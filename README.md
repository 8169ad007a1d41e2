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
| `doc/floorplan.rst` | placement regions, their fill, the comparison without them and the placer stall |
| `runs/` | short records of the runs that decided something |

## Build and test

The tools are those of this machine: Yosys (with `read_slang`), nextpnr-ecp5,
ecppack, Verilator, Icarus Verilog and Python 3.11. `build/` is a scratch
folder and is never committed.

Test command (what CI runs, through `.ci/run`, after it has put pytest and
docutils into a virtual environment under `build/venv`):

    make -j8 ci

Other targets:

| Target | What it does |
|---|---|
| `make test` | every unit test, the model tests and the short full-width top-level testbench |
| `make test-sweep` | the link eye sweep at bit level: nine scenarios (pair offsets over more than a bit with whole-bit skews up to six bits, taps of 22, 25 and 30 ps with tap 0 at the start, middle and end of an eye, a narrow eye with jitter, a stuck pair, the forwarded clock 5 ms before any idle word, lanes between eyes, fixed mode and mode writes during a restart, and a link lost before, during and just after the evaluation that follows the last tap, with `LINK_TAP` read at every core clock), each lane's tap and width against the testbench's own eye centre (about 6 minutes on three jobs with the build); `make fault-sweep` plants nine faults (42 minutes) |
| `make test-sweep-eval`, `make synth-sweep` | the eye sweep alone at word level with a 24-word window: about 1,000 random pass maps against the run rules, the published results and the centring, and link resets in the sweep, the evaluation and the centring that must publish nothing (in CI, under a minute); `make synth-sweep` synthesizes one sweep out of context and prints its cell counts (`runs/sweep-ooc.rst`) |
| `make test-top-extra` (or `make top-extra`) | thirty-three more top-level cases at the production sweep window: one domain reset at a time, resets timed onto the transfers their ports must refuse, and every register (`resetcore`, `resetvideo`, `resetports`, `hostregs`), the test pattern, a handover at a pixel reset, a pixel reset just after a core reset, a memory reset after the last active pixel of a frame (`memoryreset_blanking`) and during a line's active pixels (`memoryreset_line`), lost links and returns on held or new taps, the latency window, genlock, both link bit orders, per-pair link offsets and jumps in the nodes' frame numbers with and without frames open, on one link and on four, at the nodes' average rate and back to back (`TOP_EXTRA_CASES`, outside CI) |
| `make test-hyperram-window` | HyperRAM calibration at every tCKD from 1.0 to 5.5 ns in 0.01 ns steps (device A going up while device B comes down), with DQ and RWDS random, low or high in their invalid window (`HYPERRAM_WINDOWS`); every power-up must calibrate at the first attempt with every input at least 0.5 ns inside its eye (outside CI, about 4 minutes on four jobs) |
| `make test-video-full` | the video unit at the full raster: genlock at +140 and -140 ppm from seven start conditions, each checked for lock (six of them within ten frames) and for the first pixel's error after lock (outside CI, about 13 minutes on two jobs) |
| `make docs` | every document under `doc/` and `runs/` converted by docutils, failing on any warning (in CI) |
| `make lint` | Verilator lint of the whole RTL, after `make lint-icarus` (the HyperRAM controller and tile writer elaborated in Icarus) |
| `make synth`, `make pack` | whole-design synthesis and packing for the device |
| `make fullsize` | place and route of the whole design on eight seeds side by side, each stopped after 75 minutes (`PNR_TIMEOUT`), with the timing and crossing checks and the release gate over the seeds (outside CI, about 45 minutes) |
| `make release` | `fullsize` plus the bitstream, from a clean checkout |
| `make model` | the Murphi protocol models (outside CI, needs `rumur`) |
| `make coverage` | line coverage of the top-level cases (outside CI) |
| `make fourstate` | the whole design in Icarus Verilog, four-state: reset, calibration, every register written and read over QSPI, the `linkloss` case's tiles on all four links at the 128-word sweep window with every displayed frame and frame CRC against the model, link 2's clock lost and back, and 55 outputs and levels watched for X and Z after their reset (outside CI, about 110 minutes on this machine, limit 3 hours, `runs/fourstate.rst`) |
| `make test-writer-sizes` | the writer's tests at pool sizes 8, 10 and 11 (`POOL_BUFFERS=n` builds another size in folders of its own) |
| `make netlist-smoke` | the seven CI top-level cases on the synthesized netlist with the ECP5 cell models, synthesized for their 128-word sweep window (`NETLIST_CASES`, outside CI) |
| `make fullrate` | the whole design at the full raster and full rate in Verilator, `FULLRATE_FRAMES` frames (default 60) from four word-level nodes, every displayed frame and every frame CRC report checked against the model, genlock lock by the twelfth house-sync edge; by default the nodes on four clocks 100 us apart and house sync at -140 ppm; the simulator is built with gcc profile-guided optimization, about four minutes before the run (outside CI, about five and a half minutes per frame on this machine, six hours for 60 frames). `FULLRATE_LEAD_US="0 0 0 0"` puts the nodes in phase, `FULLRATE_WITHHOLD` makes nodes withhold the last passes of chosen tiles, `FULLRATE_LINKS=bit` drives the real receivers at bit level with per-pair offsets and `FULLRATE_LOSE` loses a link; the pool wait of every resolve path is checked against its bound in every run. `FULLRATE_ALIGN=worst` drives the worst alignment of the pool derivation (nodes in phase, the switch point 35.9 us after a burst's first pass-3 packet, link 3 closing a tile short in the even frames) and checks every frame's pool waits, pass-buffer fill, lane-slot waits and switch point against the ten-buffer bounds in `mk/fullrate.mk` (about 25 minutes for `FULLRATE_FRAMES=4`) (`runs/fullrate.rst`) |

## Full-size implementation

`make fullsize` synthesizes if needed (when the content of the RTL or the
synthesis script has changed), prints the cell counts, checks the floorplan
regions, places and routes seeds 9 to 16 (`PNR_SEEDS`) side by side (static placer on
one thread, router2, `flow/floorplan.py`, every block RAM pinned to its
site in `flow/ram_sites.txt`), stops a seed still routing after 75
minutes, checks each seed with
`flow/check_timing.py`, which prints every clock's margin over its rate,
and draws the committed seed into `build/pnr/placement.png`. The committed
seed (`SEED`, 14) must reach every clock at least 5 % above its rate
(`MARGIN`, empty for no bar), while the other seeds are judged at the rates.
Seed 11 is committed, the seed with the widest margin on the release 1.4
netlist, at least 8 % on every clock (run 26, where seeds 14 and 3 clear the
bar too). The run ends with a release gate (`flow/check_seeds.py`)
that prints every seed's verdict and fails unless four or more seeds report,
the committed seed passes with its bar, and at least one other seed meets
every clock at its rate with no hold violation and every crossing within
its bound. A seed without a readable verdict fails the gate too.
`FLOORPLAN=0` runs without regions. `make release` writes
`build/daloa_top.bit` from the committed seed once the gate has passed.

A block RAM that `flow/ram_sites.txt` does not list, or a listed name that
the netlist lacks, stops the run. `RAM_PARTIAL=1` places such block RAMs
freely instead, for a placement to regenerate the list from with
`flow/ram_sites.py`, whose `--group-pool` option puts the three block RAMs
of each pool buffer in neighbouring columns of one block RAM row, with
`--by-index` in buffer order from left to right (`doc/floorplan.rst`,
sections Release 1.2 and Changing the floorplan).

Each seed folder holds `report_excerpt.txt`, the placement and routing dumps
(`placement.txt`, `routed.txt`, from `flow/dump_placement.py`), the
estimated worst paths per clock before routing (`estimate.txt`, from
`flow/estimate_paths.py`, which reproduces the placer's clock figures) and
router2's congestion maps (`heatmap/`). `make place` places without routing
and prints the estimates, and `flow/wire_density.py` ranks the areas of a
placement by wire demand.

## Status

Release 1.4 is the current release, commit f718409. It mends a fault of
release 1.3 that lost a pass after a jump in the nodes' frame numbers with
two frames open. Its RTL is that of commit 0abc14f, its flow that of 731ff3a,
which commits seed 11, and its testbenches and model those of f718409; the
later commits change documents and records only. The sign-off runs ran
from fresh clones with empty build folders on commits whose RTL, and whose
testbenches for the run in question, are the release's
(`runs/signoff-1.4.rst`). Rows name the commit where it is not f718409.
What these runs leave open is in the known issues. Releases 1.3, 1.2, 1.1
and 1.0 follow, with their own figures.

## Release 1.4

Release 1.4 mends the fault that simulation of release 1.3 at its pins
found (`doc/design_review.rst`, section Release 1.4 findings). With two
frames open at a jump in the nodes' frame numbers, the discarded frames
kept their records until their tiles were written, so the new frame's first
pass waited and held its pass buffer, and a later pass of the same link
overflowed, at the nodes' average rate too. A jump now frees the discarded
frames' records and buffers at once, and the tile writer sends their
remaining tiles to a spare region above the image (specification, Frames,
Opening). The design was placed and routed again in full (run 26), so no
ECO script or patch exists for this change, and seed 11 is committed.

| Target | Figure in the release runs | Run |
|---|---|---|
| Every clock at its rate, no hold violation, all crossings bounded, on the committed seed and at least one of three others, all reported | met: committed seed 11 at core 101.20 MHz, memory 168.83, pixel 116.89, links 106.17 at worst; seeds 13, 14 and 16 also meet every clock; all eight seeds routed with no hold violation and 1,260 crossings within bounds on each | `make release` on 731ff3a, `runs/release-1.4.rst` (identical to run 26, `runs/fullsize-r26.rst`) |
| Committed seed 5 % over every rate | met on seed 11: core +12.4 %, memory +12.6 %, pixel +8.2 %, links +23.9 %; of sixteen seeds 11, 14 (+5.9 %) and 3 (+5.4 %) clear the bar | `runs/fullsize-r26.rst` |
| Release build from a fresh clone | seed 11 packed, 1,632,888 bytes; netlist and all eight configurations identical to run 26 | `make release` on 731ff3a, `runs/release-1.4.rst` |
| No pass lost after a frame-number jump with two frames open | the new frame opens with its first pass and every tile is shown from all four passes, no overflow counted, on one link and on four links with three open tiles each, at the nodes' average rate and back to back; each case fails on release 1.3 with overflows; the claim again is answered ok within 24 core clocks of the first, before any discarded tile is written | `make test-top-extra` (`framejump_two_paced`, `framejump_two_burst`, `framejump_links_paced`, `framejump_links_burst`); `make test-sched` 242 of 242 (`frame_jump_two_prompt`, `frame_jump_reopen`, `frame_jump_reopen_hold`, `frame_jump_linkdown`); `make test-writer` mode `spare`; `make model` 13 of 13 (fault runs `release13` and `uncheckedwriter` fail as they must) |
| Output bit-exact to the model in every top-level case | 7 of 7 CI cases; 33 of 33 extra cases, among them `framejump_two_paced` 103, `framejump_two_burst` 105, `framejump_links_paced` 103 and `framejump_links_burst` 103 checks passed | `.ci/run`, `make test-top-extra`, `runs/signoff-1.4.rst` |
| Full rate without lane stall or repeated frame, 60 frames | nodes 100 us apart at -140 ppm 201 of 201 checks in 15,715 s, every displayed frame with the model's CRC; worst alignment 281 of 281 in 15,482 s, longest pool wait 338 clocks against 355, within the fill, lane-slot and switch-point bounds of `mk/fullrate.mk` | `make fullrate`, `make fullrate FULLRATE_ALIGN=worst` on 0abc14f, `runs/fullrate.rst` |
| Frames closed by the deadline with withheld passes | 109 of 109 checks in 3,458 s, 12 frames shown with the model's CRC, the frames with withheld passes closed at the deadline (8 tiles closed short) | `make fullrate FULLRATE_FRAMES=12 FULLRATE_WITHHOLD=...` on 731ff3a |
| Bit-level links at full rate, per-pair offsets, a link lost and back on its held taps | 113 of 113 checks in 3,530 s, link 2 lost for 2,000 us and up on its held taps 8.0 us after its clock returned, the other 11 frames shown with the model's CRC | `make fullrate FULLRATE_FRAMES=12 FULLRATE_LINKS=bit FULLRATE_LOSE=2:6:2000` on 731ff3a |
| Synthesized netlist bit-exact to the model | the smoke case passes on the synthesized netlist, 90 of 90 checks | `make netlist-smoke NETLIST_CASES=smoke` on cb6f9d5 |
| Four-state run with traffic | 417 of 417 in 3,884 s: outputs never X or Z after reset, frames and frame CRC reports as the model's | `make fourstate` on 2134b3b, `runs/fourstate.rst` |
| Line coverage 90 % | 92.8 % (3,774 of 4,069 lines) over smoke, errors and linkloss, each passing | `make coverage` on cb6f9d5 |
| Genlock at the full raster | 7 of 7: every start locked as required | `make test-video-full` on cb6f9d5 |
| Calibration for every tCKD from 1.0 to 5.5 ns | 4 x 451 power-ups calibrated at the first attempt, 72.8 to 84.2 us each | `make test-hyperram-window` on cb6f9d5 |
| Eye sweep faults | 9 of 9 planted sweep faults caught | `make fault-sweep` on cb6f9d5 |
| Protocol models | 13 of 13 Murphi runs; the release 1.0, 1.1, 1.2 candidate, 1.2 and 1.3 variants and a writer without its check fail as they must | `make model` on the model of fbc69e1, `runs/murphi.rst` |
| CI on a clean clone | passed with an empty HOME in 1,832 s beside nine other sign-off runs (load 16 to 27), 6 of 6 planted faults caught, 7 of 7 top-level cases (1,414 to 1,502 s each) | `.ci/run` on f718409 |
| Pins | 208 pins on the frozen plan, every port with ball and I/O standard | `make test-pins` (CI), `doc/pins.rst` |
| Resources | 37,944 LUT4, 5,725 carry cells, 247 distributed RAMs (50,876 LUT4 sites, 60.8 %), 43,822 flip-flops (52.4 %), 193 of 208 block RAMs, 25 multipliers | `make synth` in the release build |

## Release 1.3

Release 1.3 mends two faults that simulation of release 1.2 at its pins
found (`doc/design_review.rst`, section Release 1.3 findings). After a jump
in the nodes' frame numbers with a frame open, the claim of the new frame's
first pass was refused as `stale_frame`, so that tile was resolved without
its first pass. The frame manager now answers such a claim retry and the
scheduler claims again once the open frames are discarded, and a claim that
finds the frame records held by frames the jump discarded waits for them
(specification, Frames, Opening). A memory reset during a line's active
pixels moved the read address of the pixels still in the line reader, so
two or three pixels went out that were neither the frame's nor zero. The
line reader's read side now takes the pixel reset only (specification,
Resets). The design was placed and routed again (runs 24 and 25), and seed
14 is committed.

| Target | Figure in the release runs | Run |
|---|---|---|
| Every clock at its rate, no hold violation, all crossings bounded, on the committed seed and at least one of three others, all reported | met: committed seed 14 at core 95.16 MHz, memory 159.54, pixel 125.45, links 92.23 at worst; seeds 9 and 15 also meet every clock; all eight seeds routed with no hold violation and 1,260 crossings within bounds on each | `make release` on 7861460, `runs/release-1.3.rst` (identical to run 25, `runs/fullsize-r25.rst`) |
| Committed seed 5 % over every rate | met on seed 14: core +5.7 %, memory +6.4 %, pixel +16.2 %, links +7.6 %; of sixteen seeds only 14 and 1 clear the bar, and the seed committed after run 24 (15) fell to +4.6 % | `runs/fullsize-r24.rst`, `runs/fullsize-r25.rst` |
| Release build from a fresh clone | seed 14 packed, 1,629,630 bytes; netlist and all eight configurations identical to run 25 | `make release` on 7861460, `runs/release-1.3.rst` |
| The first pass after a frame-number jump with frames open is kept | new frame opened with its first pass and shown from all four passes after a jump with one frame open, with two open, with the node slot reused (the finding's input) and after a jump of 150; no pass `stale_frame`; each case fails on release 1.2 | `make test-top-extra` (`framejump_open`, `framejump_two`, `framejump_reuse`, `framejump_far_open`): 103, 105, 103 and 103 checks passed; `make test-sched` 177 of 177 (`frame_jump_open`, `frame_jump_two_open`, `frame_jump_far_close`, `frame_jump_linkdown`); `make model` 11 of 11 (fault run `release12jump` fails on the release 1.2 rule) |
| Every pixel at the pins the frame's or zero after a memory reset | a memory reset at every pixel clock of two active lines and around a frame's last pixel (281 resets), each pixel checked and the displayed bit exact; the finding's two timings through the host port; both fail on release 1.2 | `make test-video` 23 of 23 (`memory_reset_pixels`, `crc_memory_tail`), `make test-top-extra` (`memoryreset_line`: 121 of 121) |
| Output bit-exact to the model in every top-level case | 7 of 7 CI cases; 29 of 30 extra cases; `framejump_two_burst` fails as listed in the known issues (99 passed, 5 failed: link 0's overflow counter reads 1 and frame 92 resolves from three passes) | `.ci/run`, `make test-top-extra`, `runs/signoff-1.3.rst` |
| Full rate without lane stall or repeated frame, 60 frames | met on 44b5068: nodes 100 us apart at -140 ppm 201 of 201 checks in 17,806 s, every displayed frame with the model's CRC; worst alignment 281 of 281 in 16,991 s, within the pool-wait, fill, lane-slot and switch-point bounds of `mk/fullrate.mk` | `make fullrate`, `make fullrate FULLRATE_ALIGN=worst` on 44b5068, `runs/fullrate.rst` |
| Frames closed by the deadline with withheld passes | 109 of 109 checks in 4,469 s, 12 frames shown with the model's CRC, the frames with withheld passes closed at the deadline | `make fullrate FULLRATE_FRAMES=12 FULLRATE_WITHHOLD=...` on 114a0d9 |
| Bit-level links at full rate, per-pair offsets, a link lost and back on its held taps | 113 of 113 checks in 4,354 s, link 2 lost and back on its held taps, the other frames shown with the model's CRC | `make fullrate FULLRATE_FRAMES=12 FULLRATE_LINKS=bit FULLRATE_LOSE=2:6:2000` on 114a0d9 |
| Synthesized netlist bit-exact to the model | the smoke case passes on the synthesized netlist, 90 of 90 checks | `make netlist-smoke NETLIST_CASES=smoke` on 03f4d21 |
| Four-state run with traffic | 417 of 417 in 4,959 s: outputs never X or Z after reset, frames and frame CRC reports as the model's | `make fourstate` on 114a0d9, `runs/fourstate.rst` |
| Line coverage 90 % | 92.9 % (3,758 of 4,047 lines) over smoke, errors and linkloss, each passing | `make coverage` on 03f4d21 |
| Genlock at the full raster | 7 of 7: every start locked as required | `make test-video-full` |
| Calibration for every tCKD from 1.0 to 5.5 ns | 4 x 451 power-ups calibrated at the first attempt, 72.8 to 84.2 us each | `make test-hyperram-window` on 27140da (HyperRAM sources as released) |
| Eye sweep faults | 9 of 9 planted sweep faults caught | `make fault-sweep` on 27140da (link sources as released) |
| Protocol models | 11 of 11 Murphi runs; the release 1.0, 1.1, 1.2 candidate and 1.2 variants fail as they must | `make model` on bf0ff90, `runs/murphi.rst` |
| CI on a clean clone | passed with an empty HOME in 1,762 s beside eight other sign-off runs (load 10 to 25), 6 of 6 planted faults caught, 7 of 7 top-level cases (1,388 to 1,510 s each) | `.ci/run` on 00a556f |
| Pins | 208 pins on the frozen plan, every port with ball and I/O standard | `make test-pins` (CI), `doc/pins.rst` |
| Resources | 37,707 LUT4, 5,717 carry cells, 247 distributed RAMs (50,623 LUT4 sites, 60.5 %), 43,701 flip-flops (52.2 %), 193 of 208 block RAMs, 25 multipliers | `make synth` in the release build |

## Release 1.2

Release 1.2 buys back timing margin, bounds the worst case of the pool and
mends three faults that simulation of the release 1.2 candidate (aa451ef)
at its pins found: a calibration that never finished for devices whose data
transition put DELAYF tap 64 in the invalid window, a frame window that
refused every frame for good after the nodes' frame numbers jumped by more
than eight, and a frame CRC that reported a frame shown whole as not
displayed after a memory reset or crash lock in its last line's blanking
(`doc/design_review.rst`, sections Release 1.2 review and Release 1.2
sign-off findings). The release gate now needs four seeds reported and one
besides the committed seed passing. The specification's sections Pool and
pass buffer, Eye centring, Latency window, Calibration, Frames and Frame
CRC, and `doc/floorplan.rst` section Release 1.2, describe the changes.
The candidate's sign-off runs, which stopped when the faults were found,
are in `runs/signoff-1.2-candidate.rst`.

| Target | Figure in the release runs | Run |
|---|---|---|
| Every clock at its rate, no hold violation, all crossings bounded, on the committed seed and at least one of three others, all reported | met: committed seed 14 at core 98.36 MHz, memory 162.97, pixel 116.01, links 97.08 at worst; seeds 10, 12 and 16 also meet every clock; all eight seeds routed with no hold violation and 1,260 crossings within bounds on each | `make release` on f3b0a3a, `runs/release-1.2.rst` (identical to run 23, `runs/fullsize-r23.rst`) |
| Committed seed 5 % over every rate | met on seed 14 alone of sixteen: core +9.3 %, memory +8.7 %, pixel +7.4 %, links +13.3 %; no seed of 1 to 8 met it (run 22, best +4.5 %), so seed 14 is committed | `runs/fullsize-r22.rst`, `runs/fullsize-r23.rst` |
| Release gate of four seeds | `make fullsize` fails unless four or more seeds report, the committed seed passes with its bar and one other passes at the rates; run 22 failed it (committed seed 3 at +2.0 %, no bitstream) | `tests/flow/test_seed_gate.py` (in CI, fails on the candidate's `flow/pnr.sh`), `runs/fullsize-r22.rst` |
| Release build from a fresh clone | seed 14 packed, 1,630,817 bytes; netlist and all eight configurations identical to run 23 | `make release`, `runs/release-1.2.rst` |
| Calibration for every tCKD from 1.0 to 5.5 ns whatever DQ and RWDS do in their invalid window | one calibration and no `cal_fail` at every point: 3.60/3.65 ns with random windows (16 power-ups) and RWDS low (8), 91 points with RWDS low and 46 random in CI; 4 x 451 points in 0.01 ns steps with random, low and high windows; 72.8 to 84.2 us per calibration, every input at least 0.5 ns inside its eye | `make test-hyperram`, `make test-hyperram-window` on 87cb5f4 (the release RTL) |
| Frames shown after the nodes' frame numbers jump | jumps of 10, 149 and of 10 with a frame left open: every new frame shown, counters as the model's; 134 scripted checks of the frame manager; the Murphi model with stalls passes, and its variant with the candidate's rule fails | `make test-top-extra` (`framejump`, `framejump_open`, `framejump_far`), `make test-sched`, `make model` (8ff0441) |
| Frame CRC displayed bit | set for a frame shown whole with a memory reset or crash lock anywhere in the blanking after its last pixel, clear when one lands before it | `make test-video` (`crc_memory_tail`, `crc_crash_tail`), `make test-top-extra` (`memoryreset_blanking`) |
| Output bit-exact to the model in every top-level case | 7 of 7 CI cases; 25 of 25 extra cases: 23 on 14fe400 (including `framejump`, `framejump_open`, `framejump_far`, `memoryreset_blanking` and the reset cases), and `pattern` and `return_sweep` on 1ea7775 (the release RTL), after `return_sweep` ran past its 90-minute limit at a load of about 28 on 14fe400 | `.ci/run`, `make test-top-extra`, `runs/signoff-1.2.rst` |
| Full rate without lane stall or repeated frame, 60 frames | met at the worst alignment on 1ea7775 (the release RTL): 281 of 281 checks, frames 200 to 259 shown with the model's CRC, 64 frame CRC reports matched, 78.658 Msamples/s on links 0 to 2 and 78.627 on link 3 (closing short), 471.948 MB/s each way, longest pool waits 1, 1, 2 and 338 clocks (bound 355), no lane-slot wait, at most one packet held; the default run (nodes 100 us apart) stopped unfinished at 1,000 of about 1,085 ms, 59 frames complete, no check failed | `make fullrate FULLRATE_ALIGN=worst`, `make fullrate`, `runs/fullrate.rst` |
| Frames closed by the deadline with withheld passes | 109 of 109 checks; 12 frames shown with the model's CRC, the frames with withheld passes closed at the deadline, a closed tile waiting up to 1,047 core clocks for its resolve path, no lane-slot wait | `make fullrate FULLRATE_FRAMES=12 FULLRATE_WITHHOLD=...` on 1ea7775, `runs/fullrate.rst` |
| Bit-level links at full rate, per-pair offsets, a link lost and back on its held taps | 113 of 113 checks; every pair centred on a run of 58 or 59 taps, the same taps at the end; link 2 stopped for 2 ms, up on its held taps 8.0 us after its clock returned, its frame 205 never shown and the other eleven shown with the model's CRC | `make fullrate FULLRATE_FRAMES=12 FULLRATE_LINKS=bit FULLRATE_LOSE=2:6:2000` on 1ea7775, `runs/fullrate.rst` |
| Synthesized netlist bit-exact to the model | the smoke case passes on the synthesized netlist, 90 of 90 checks | `make netlist-smoke NETLIST_CASES=smoke` |
| Four-state run with traffic | 417 of 417 on 1ea7775 (the release RTL) in 6,461 s with a 3-hour limit: 55 outputs never X or Z after reset, frames 101, 104, 105 and 106 and every frame CRC report as the model's; the first attempt, on 14fe400 at a load of about 28, ran out of its 90-minute limit at 1.97 of 4.94 ms with no check failed | `make fourstate`, `runs/fourstate.rst` |
| Line coverage 90 % | 93.2 % (3,742 of 4,017 lines) over smoke, errors and linkloss, each passing | `make coverage` |
| Genlock at the full raster | 7 of 7: lock 5 to 8 frames after the first edge from six cold starts at +140 and -140 ppm, first pixel within -0.49 to +0.33 clocks | `make test-video-full` |
| Protocol models | 10 of 10 Murphi runs, among them the stall run; the release 1.0, 1.1 and candidate variants fail as they must | `make model` on 8ff0441, `runs/murphi.rst` |
| Pool size from the worst alignment | ten buffers: longest pool wait 3.9 us with the switch point's line reads, no lane-slot wait, 12.0 us of room in every pass buffer, in every alignment of the model's searches | `model/pool_bound.py`, specification section Pool and pass buffer |
| Smaller eye sweep | 606 LUT4 sites per link against 967 (63 %, not the half aimed at); 4,175 of 4,175 checks in nine scenarios; 18,386 checks on random pass maps; 9 of 9 planted sweep faults on 1ea7775 (the release RTL) and on aa451ef | `make test-sweep`, `make test-sweep-eval` (CI), `make fault-sweep`, `runs/sweep-ooc.rst` |
| CI on a clean clone | passed with an empty HOME on 1ea7775 in 1,467 s beside four single-thread runs (load 6 to 12), 6 of 6 planted faults caught, 7 of 7 top-level cases, each about 1,180 s; on f3b0a3a in 2,041 s beside the other sign-off runs (load about 20); a first attempt on 14fe400 at a load of about 28 failed by time-outs only (`runs/signoff-1.2.rst`) | `.ci/run` |
| Pins | 208 pins on the frozen plan, every port with ball and I/O standard | `make test-pins` (CI), `doc/pins.rst` |
| Resources | 37,861 LUT4, 5,718 carry cells, 247 distributed RAMs (50,779 LUT4 sites, 60.7 %), 43,671 flip-flops (52.2 %), 193 of 208 block RAMs, 25 multipliers | `make synth` in the release build |

## Release 1.1

Release 1.1 is commit 53ac689. It adds, to release 1.0, per-pair eye
centring on the links, a video test pattern, QSPI pin registers in the I/O
cells, a count for a frame whose handover is crossing at a pixel reset, a
pixel register ahead of the video output and per-block-RAM pool data
selects (the specification, sections Eye centring and Test pattern; the
interface specification, sections Link protocol at the pins, Registers and
Host port). Its RTL, constraints, flow and testbenches were frozen there, and
the sign-off runs below ran on it from fresh clones
(`runs/signoff-1.1.rst`). Two testbench faults that these runs found were
fixed after the freeze, in the netlist simulation's pad mapping (29e4733)
and in the timing of two reset probes (1839152, 25af5a8), and the runs they touch
were repeated on those commits; none of them changes the RTL or the
implementation flow. The other commits after 53ac689 change only documents
and run records, except 583fbdf, which only reorders the CI target's parts.

| Target | Figure in the release runs | Run |
|---|---|---|
| Every clock at its rate, no hold violation, all crossings bounded, on the committed seed and at least one other | met on seeds 2 (committed) and 7 of eight: core 94.00 and 93.41 MHz (90), memory 153.47 and 151.47 (150), pixel 113.66 and 110.27 (108), links 92.37 and 92.20 at worst (85.7), 1,260 crossings within bounds on each; seeds 1, 3 and 4 did not route within 75 minutes, seeds 5, 6 and 8 miss the memory, core or pixel clock | `make release` (runs `make fullsize`), `runs/release-1.1.rst`, `runs/fullsize-r17.rst` |
| Release build from a fresh clone | seed 2 packed, 1,616,450 bytes; netlist and the configurations of seeds 2 and 7 identical to run 17 | `make release`, `runs/release-1.1.rst` |
| Full rate, nodes on four clocks 100 us apart, house sync at -140 ppm | 201 of 201 checks; 60 displayed frames with the model's CRC; every link at 78.658 Msamples/s, at most 1 packet waiting, pool wait one clock per tile | `make fullrate`, `runs/fullrate.rst` section Release 1.1 |
| Pool wait with the nodes in phase | 201 of 201 checks; largest wait per tile 1, 1, 543 and 1249 clocks on paths 0 to 3, largest per frame period 57,968 and 120,385 clocks on paths 2 and 3 (the pool full, within the round-robin bound); no lane stall, pass buffers at most 1 of 3 packets | `make fullrate FULLRATE_LEAD_US="0 0 0 0"` |
| Frames closed by the deadline with withheld passes | 205 of 205 checks; 60 displayed frames with the model's CRC, the five frames with withheld passes (204, 216, 228, 240 and 252) closed at the deadline, 20 tiles counted as closed short (6, 4, 4 and 6 on links 0 to 3) and every other counter as the model's; a closed tile waited up to 1,047 core clocks for its resolve path at those deadlines, no lane waited for a lane slot, pass buffers at most 1 of 3 packets | `make fullrate FULLRATE_WITHHOLD=...` |
| Bit-level links at full rate, per-pair offsets, a link lost and back on its held taps | 209 of 209 checks; 59 displayed frames with the model's CRC; every pair centred with runs of 58 or 59 taps, the same taps at the end; link 2 stopped for 2 ms in place of frame 229, up on its held taps 7.9 us after its clock returned, frame 228 shown again and 229 never, as the model predicts; 16,505 s for the run (15.7 CPU seconds per simulated millisecond) | `make fullrate FULLRATE_LINKS=bit FULLRATE_LOSE=2:30:2000` |
| Output bit-exact to the model, resets, registers, lost links, latency window, genlock, link bit orders, eye sweep at the top level, test pattern | 7 of 7 CI cases; 17 of 20 extra cases on 53ac689, where `resetcore`, `resetports` and `hostregs` failed one probe-timing check each; all three pass with the probe timing fixed after the freeze (1839152, 25af5a8); the five new release 1.1 cases (`linkbits`, `return_held`, `return_sweep` at the lower edge of the latency window, `pattern`, `pixelreset_handover`) passed on 53ac689 | `make test`, `make test-top-extra`, `runs/signoff-1.1.rst` |
| Eye sweep at bit level | 2,721 of 2,721 checks on eight scenarios in CI; 8 of 8 planted faults caught on 53ac689 | `make test-sweep`, `make fault-sweep` |
| Synthesized netlist bit-exact to the model | all seven CI cases on the netlist (29e4733) | `make netlist-smoke`, `runs/netlist-smoke.rst` |
| Four-state run | 45 of 45 | `make fourstate` |
| Line coverage 90 % | 93.5 % | `make coverage` |
| Genlock at the full raster with the longer pixel pipeline | lock 5 to 8 frames after the first edge from six cold starts at +140 and -140 ppm, first pixel within -0.49 to +0.33 clocks | `make test-video-full` |
| Protocol models | 7 of 7 Murphi runs, the release 1.0 variant failing as it must | `make model` |
| CI on a clean clone | passed with an empty HOME beside the full-rate runs, in 1,246 s on commit 039dee7 and in 1,305 s on 25af5a8 (both testbench fixes), 6 of 6 planted faults caught | `.ci/run` |
| Resources | 38,412 LUT4, 5,988 carry cells, 183 distributed RAMs (51,486 LUT4 sites, 61.6 %), 43,577 flip-flops (52.1 %); 55,022 of 83,640 logic cells after packing (65.8 %), 187 of 208 block RAMs, 25 multipliers | `make synth`, run 17 |

## Release 1.0

Release 1.0 is commit 09479f6. Its RTL, constraints, flow and testbenches were
frozen there, and every sign-off run below ran on that commit from an empty
build folder (`runs/signoff-1.0.rst`). The commits after it change only
documents and run records. Every target of the specification is met in
these runs; what they leave unchecked is in the known issues.

| Target | Figure in the release runs | Run |
|---|---|---|
| Every clock at its rate, no hold violation, all crossings bounded | all four seeds: core 95.7, 104.4, 99.4 and 92.3 MHz (90), memory 171.2, 175.8, 156.7 and 162.9 (150), pixel 133.5, 132.5, 116.1 and 119.8 (108), links 97.98 at worst (85.7); 750 crossings within bounds on each | `make fullsize`, run 12, `runs/fullsize-r12.rst` |
| Release build from a fresh clone | seed 2 packed, 1,533,012 bytes; netlist and all four placements identical to run 12 | `make release`, `runs/release-1.0.rst` |
| Full rate without lane stall or repeated frame, 78.6 Msamples/s per link, 472 MB/s each way | 60 frames with the nodes on four clocks 100 us apart and house sync at -140 ppm: 78.658 Msamples/s accepted on each link, 471.948 MB/s written and read, every frame shown once and in order with the model's CRC, all 61 frame CRC reports matched, at most one packet waiting in any pass buffer, 193 of 193 checks | `make fullrate`, `runs/fullrate.rst` section Release 1.0 |
| Pool wait of every resolve path bounded | at most three grants to other paths, four clocks while a buffer is free, with all four paths asking; in the full-rate run one clock per tile on each path (19,200 clocks over 60 frames) | `make test-writer`, `make fullrate` |
| Output bit-exact to the model, resets, registers, lost links, latency window, genlock, link bit orders | 7 of 7 CI cases and 15 of 15 extra cases | `make test`, `make test-top-extra`, `runs/signoff-1.0.rst` |
| Genlock at the full raster | lock 5 to 8 frames after the first edge from six cold starts at +140 and -140 ppm; in the full-rate run lock at edge 7, never lost | `make test-video-full`, `make fullrate` |
| Synthesized netlist bit-exact to the model | smoke case 84 of 84 | `make netlist-smoke` |
| Four-state run | 45 of 45 | `make fourstate` |
| Line coverage 90 % | 94.8 % | `make coverage` |
| Protocol models | 4 of 4 Murphi runs | `make model` |
| CI on a clean clone | passed in 827 s with an empty HOME, 5 of 5 planted faults caught | `.ci/run` |
| Resources | 34,304 LUT4, 5,336 carry cells, 183 distributed RAMs (46,074 LUT4 sites, 55.1 %), 40,176 flip-flops (48.0 %), 187 of 208 block RAMs, 25 multipliers | `make synth`, run 12 |

## Known issues

Release 1.4 (commit f718409):

* **A pass from before a jump can open its old frame.** After the nodes'
  frame numbers jump, the last closed number is invalid until the new frame
  closes, so a pass that still carries the old number (one waiting for a
  lane slot on another link, say) opens its old frame beside the new one.
  The Murphi model found this (`runs/murphi.rst`); it was not run on the
  RTL. Reading the RTL, a jump of less than 128 frames discards that frame
  at the first deadline after the new frame's end of frame. After a larger
  jump the old frame looks newer and stays open, holding a frame record and
  a buffer, until the count comes round to its number, about two seconds.
  A late end of frame from the old numbering can likewise move the newest
  end-of-frame number back, and a pending weight set named before a jump
  of 128 or more waits until the count reaches its frame. Two
  closes of a jump's discard that meet in a scheduler after a jump of 128
  or more, followed by a late end of frame and a deadline, could likewise
  close the new frame's first tile after one pass (found by reading the
  RTL, not simulated). Within 728 us of the jump such a frame opens in a
  buffer other than the one the jump freed from it.
* A core or board reset that comes between a link reset through `CONTROL`
  and the restart's capture of it drops the link's request to sweep, so
  the link trains on its held taps.
* **Timing varies between seeds.** On the release 1.4 netlist five of
  sixteen seeds meet every clock at its rate and three (11, 14 and 3) have
  5 % to spare, and the core clock spans 84.3 to 101.9 MHz (run 26). On
  the release 1.3 netlist, 237 LUT4 smaller, seed 11 missed the core
  clock and seed 14 cleared the bar by 0.7 %. Seed 11's worst paths are
  scheduler 2's state into its claim answer and pass weight, port 1's
  calibration tap into its pass-all compare and the video timing's running
  flag into its line counter.
* The whole design is 50,876 LUT4 sites (37,944 LUT4, 5,725 carry cells, 247
  distributed RAMs) against about 46,900 in the requirement's unit
  estimates.
* CI takes about 31 minutes, over the 20 aimed at: 1,832 s on a clean clone
  of f718409 beside nine other sign-off runs (load 16 to 27), set by the
  seven top-level cases (1,414 to 1,502 s each).
* The Murphi `loss` run needed 247 s of its 300 s limit (1,385,093 states);
  in a trial at a load average near 30 it took 350 s, so a busy machine
  can time it out.
* The Murphi model holds a buffer that a jump freed from its old frame
  while a tile of that frame is still in a lane slot, not for the RTL's
  65,535 core clocks, so a claim of the old frame after its last tile has
  left the lane slots and before the hold ends is not covered by the model.
  The sched case `frame_jump_reopen_hold` checks the RTL's hold.
* When every link goes down the model frees the records of the discarded
  frames at once, while the RTL holds them until their tiles are written.
  No case claims a frame in that time, so no case depends on it.
* The release 1.2 items below from `Ten pool buffers` on hold for release
  1.4 as well.

Release 1.2 (RTL, flow and testbenches of commit 14fe400):

* **Default 60-frame full-rate run not finished.** The sign-off ran in
  two rounds. The first, on 14fe400, ran every sign-off run at once (load
  20 to 30 on 15 cores); its full-rate runs, the four-state run, two extra
  top-level cases and a first CI attempt ran out of time or were stopped
  with no check failed. They ran again from fresh clones of 1ea7775, whose
  RTL, testbenches and flow are the release's, with the bit-level full-rate
  run and `make fault-sweep`, and passed (`runs/signoff-1.2.rst`), except
  the default `make fullrate` (nodes 100 us apart, -140 ppm). At about 3
  simulated ms per minute it needs six hours, and it was stopped at 1,000
  of about 1,085 ms with 59 frames complete and no check failed; its frame
  checks come at its end. The 60-frame run at the worst alignment passed.
  The four-state run needs about 110 minutes here, so its default limit was
  raised from 90 minutes to three hours after the freeze.
* CI takes about 24 minutes, over the 20 aimed at: 1,467 s on a clean clone
  of 1ea7775 beside four single-thread simulations, set by the seven
  top-level cases (about 1,180 s each) after their build.
* **Timing varies widely between seeds.** On the release 1.2 netlist nine
  of sixteen seeds meet every clock at its rate, but only seed 14 has 5 %
  to spare, and the core clock spans 85.0 to 98.4 MHz and the memory clock
  137.8 to 163.0 MHz over the sixteen (runs 22 and 23,
  `runs/fullsize-r22.rst`, `runs/fullsize-r23.rst`). Run 21, on a netlist
  that differs only in the calibration vote, had three of eight seeds over
  the bar. Port 0's calibration tap counter into its state and DELAYF move
  flops sets the memory clock on five of run 22's seeds and on seed 14, with
  about 5 ns of routing. In run 19 the worst paths were single long wires: the pool's write bus to block
  RAMs at the far end of row 22 (seeds 1, 3 and 4), the `LINK_MODE` bit into
  link 1's held widths (seed 2), the video pixel reset branch into the
  raster timing in the top rows (seeds 4 and 6), the schedulers' claim and
  close logic (seeds 5, 6 and 8), and port 2's reset stage into its right
  PHY's capture branch, 68 tiles, which sets seed 5's memory clock
  (156.30 MHz). Register copies for the first three (run 20,
  `runs/fullsize-r20.rst`) left no seed 5 % over its rates and were not
  kept. Another nextpnr build or device database may lose the margin.
* The whole design is 50,779 LUT4 sites (37,861 LUT4, 5,718 carry cells, 247
  distributed RAMs) against about 46,900 in the requirement's unit
  estimates. Each eye sweep is 606 LUT4 sites, 63 % of release 1.1's 967
  and not the half aimed at: its flag store and read multiplexer take 152
  (`runs/sweep-ooc.rst`).
* Ten pool buffers leave little spare: the third round of an in-phase burst
  finds its buffers with 8 clocks to spare when no line read intervenes, and
  a tile closed short leaves about 100 clocks of pool wait before its link
  waits for a lane slot. The derivation rests on an event-level model whose
  searches are heuristic (6,000 alignments per size and figure); it runs
  about 17 clocks longer than the RTL at the switch point.
* The full-rate worst-alignment mode checks the pass buffer fill through RTL
  hierarchy, and its dropped-packet check has never seen a drop.
* The pixel reset that lands just after a core reset is reached at the top
  level only with the host's QSPI clock at 100 MHz, in a gap tuned to 1.85 ns
  of margin (`pixelreset_corereset`); at the specified 25 MHz only a loss of
  PLL B's lock reaches it. The copy of the waiting frame samples
  `waiting_valid`, which the pixel reset clears asynchronously, so a
  metastable sample could lose or double the skipped release. A pixel reset
  that comes with the core reset, as at a board reset, still frees the
  waiting frame uncounted.
* The eye sweep's LOADN and MOVE controls into the DELAYF are timed by
  nextpnr as register inputs with a nominal setup, and the DELAYF model
  (`sim/ecp5/DELAYF.v`) steps on MOVE's rising edge; if the device steps on
  the falling edge, two of the four settling words remain, which no
  simulation checks.
* The four-state run has its own node model without per-lane offsets (the
  node transmitter does not compile in Icarus), covers one case at the
  128-word sweep window, and takes about 110 minutes on this machine.
* `genlock_start_fast_pull` keeps its 14-clock pull-in only with its first
  edge moved from 752 to 753 clocks, because the pixel pipeline grew by a
  clock; at 752 it locked a frame later, with the first pixel at -0.58 to
  -0.25 clocks (`doc/interface.rst`).
* `make fault-sweep` counted its ninth fault missed once under heavy load,
  when the stuck scenario ran past the runner's 10-minute limit; the limit
  is 30 minutes since ec0c240, and the fault was caught when run alone.
* CI elaborates the whole design in Icarus only since d871513 (`make
  lint-icarus`, which fails on ec0c240's line); before, an Icarus-only
  error could reach the four-state run, as it did on ec0c240.

Release 1.1 (commit 53ac689):

* **Thin memory-clock margin, two of eight seeds.** Only seeds 2 and 7 meet
  every clock, with the memory clock 2.3 and 1.0 percent above its rate;
  seeds 1, 3 and 4 do not converge in routing within 75 minutes, and seeds
  5, 6 and 8 miss the memory, core or pixel clock (worst core 80.17 MHz on
  seed 6). The failing paths are long wires through the top middle of the
  die, where the pool, the line reader and the frame CRC share rows 16 to
  28; seed 2's worst memory path is the memory reset's release into the
  bottom controller's line-fetch branch (`runs/fullsize-r17.rst`). A
  different nextpnr build or device database may well lose timing.
* The whole design is 51,486 LUT4 sites (38,412 LUT4 and 5,988 carry
  cells) against about 46,900 in the requirement's unit estimates; the four
  eye sweeps take about 3,700.
* With the nodes in phase, resolve paths 2 and 3 wait for a pool buffer in
  every burst, about 6 and 12 us (up to 13.9 us with a line read), because
  the writer releases a tile every 550 core clocks and only two have left
  when the third round starts. The specification now derives this (section
  Pool and pass buffer); ten buffers would avoid it. No lane stalled and no
  pass buffer held more than one packet in the runs, but the lane-slot bound
  with these waits is not derived.
* `resetcore`, `resetports` and `hostregs` failed one check each on the
  frozen commit, because their reset probes still timed the read request
  for release 1.0's QSPI port. The probes were fixed after the freeze
  (1839152, 25af5a8), and those three cases passed on those commits, not
  on 53ac689.
  The netlist run likewise needed a pad mapping added after the freeze
  (29e4733).
* The top-level CI cases run the eye sweep with a window of 128 words
  (`SWEEP_WINDOW_WORDS`) so that CI stays within its time, with nodes that
  send only idle words during every sweep; the production window of 1,152
  words runs in `make test-sweep`, the extra top-level cases and the
  bit-level full-rate run. The netlist run uses the 128-word window and has
  five checks fewer than the RTL run, which read RTL hierarchy.
* CI takes about 20 minutes on this machine, set by the seven top-level
  cases (each 940 to 1,080 s with the rest of CI beside them): 1,246 and
  1,305 s on clean clones beside the four full-rate runs, 1,307 s on
  af310b5 with no other run of the project beside it, and 1,218 s on
  583fbdf, which runs lint, the documents and packing beside the other
  parts instead of before and after them.
* The Murphi link model takes each reset as one step, so a pixel reset that
  lands in the few pixel clocks after a core reset, before the copy of the
  waiting frame follows it again, is not covered; reading the RTL, such a
  frame would be freed uncounted. The core side's exception for a release
  that arrived since the reset never decided anything in the model.
* The QSPI I/O cell register figures are assumed (nextpnr has no timing
  model for them), and the read request now rises one SCK edge later.

Release 1.0 (commit 09479f6):

* The committed seed meets every clock with at least 14 percent margin, but
  seed 4 of run 12 meets the core clock by only 2.5 percent (the register
  port's write request into the host-side registers). A seed's result
  repeats exactly on this machine; another nextpnr build or device database
  would give other placements (`runs/seed-reproduction.rst`). The pixel
  clock's worst path on run 10's committed seed, the clock enable of the
  video timing's configuration register, was left as it was
  (`runs/fullsize-r10.rst`).
* The static placer has in earlier runs stalled in global placement on this
  design (block RAM overlap stuck near 16 percent: seed 2 of run 5, seeds 2
  to 4 of run 6, seed 3 of run 8). It did not happen in runs 9 to 12. Its
  cause inside the placer was not found, and `make fullsize` stops such a
  seed only at its time limit (`PNR_TIMEOUT`).
* The HyperRAM controller's combinational `wr_ready` into the writer's FIFO
  is timed only in the full design, where the memory clock meets its rate
  (run 12); the out-of-context runs do not cover it (`runs/hyperram-ooc.rst`,
  `runs/writer-ooc.rst`).
* The full-rate runs drive the links at word level, with the six HyperRAM
  devices on one output delay, so the link I/O primitives and sub-bit skew
  are covered only by the short cases. No full-rate frame is closed by its
  deadline rather than by the nodes' end-of-frame words. In the release run the nodes were 100 us apart, so the resolve paths never asked for the pool together; the bound under contention is shown by the writer's unit test only, and no full-rate run with the nodes in phase was made on the release RTL (the earlier in-phase runs, with fixed priority, had lanes 2 and 3 waiting up to 1.3 ms per frame).
* The writer's allocator run drives the pool's buffer releases and reads
  its free map inside the RTL, because the real writer frees a buffer only
  about every 520 clocks; a buffer handed out twice is caught by the
  testbench's own record. That a path drops its request the clock after its
  grant is followed by the testbench but not checked.
* The four-state run has no host traffic, tiles or displayed frame; it
  covers reset, calibration and the idle raster (`runs/fourstate.rst`).
* The netlist runs (`runs/netlist-smoke.rst`) are zero-delay and two-state,
  before placement, and their block RAM and multiplier models are the
  project's own. `make netlist-smoke` runs only the smoke case; the other
  six cases passed once by hand on an older netlist.
* From the pins, a register read cannot reach the core in the first clock
  after a core soft reset at 25 MHz. The top-level probe sends its first
  five SCK edges at 50 MHz, and the unit test covers the clocks around the
  release at the register port (`runs/reset-cases.rst`).
* The reset port checks each meet one transfer in `resetports`. Its reset
  offsets come from the testbench's timing and hold to about 100 ns, and
  the case fails if a check meets none. A line request during a memory
  reset is refused by the line reader's own reset, so the request FIFO's
  full flag behind it is not exercised at the top level. A handover still
  crossing into the video unit when a pixel reset asserts is freed without
  being counted as skipped (a few pixel clocks wide, not driven by a case);
  the release 1.1 RTL counts it.
* `STATUS` bit 8 (genlock locked) is not modelled; the testbenches check it
  against the specification's lock bound instead. `GRID` is only written
  and read back at the top level.
* The genlock limit is simulated at the top level on the short raster only,
  with `GENLOCK_STEP` scaled to 7; at the full raster the unit tests and
  the full-rate runs cover it. Both edges of the latency window run on the
  short raster with `DEADLINE` 109 us before the switch point
  (`runs/top-extra.rst`); at the full raster only the late edge runs
  (`late3` in `runs/fullrate.rst`). The fifteen cases of
  `make test-top-extra` are not in CI, which would grow by about an hour.
* The frame CRC covers the 30 color bits only, not depth or blanking, and a
  host that reads `CRC_STATUS` and `FRAME_CRC` around a report must compare
  the sequence counts of two status reads. Its repeats during a link outage
  are checked at the pins and in the video unit test, not over QSPI. The
  video unit grew by 10.5 percent in LUT4 when synthesized alone, against
  8.5 percent counted in the whole design and 5.1 percent in LUT4 sites.
* Units exceed the requirement's LUT estimates in LUT4 sites of the run 12
  synthesis: two resolve units 9,500 against 7,000, the writer 3,189
  against 2,000, the video unit 3,810 against 1,500, and the host port
  1,852 against 1,500. The whole design (46,074 LUT4 sites) is within the
  46,900 of the estimates.
* HyperRAM, link, video and QSPI pin timing rest on device, board and
  blender figures that are partly assumed (`doc/interface.rst` sections
  Video and host port timing and Link protocol at the pins,
  `doc/specification.rst` section Frame store); no tool checks them, and nextpnr does not time the
  paths between the I/O registers and the pins. The QSPI read setup margin
  moves with placement (2.84 ns on run 9's committed placement, 2.47 ns on
  the release placement of run 12); the release 1.1 RTL puts those
  registers in the I/O cells. The link
  trains whichever IDDR71B output carries the first bit and whichever way
  ALIGNWD steps; `make test-link` runs all four combinations, and
  `make top-extra` runs three of them on the whole design.
* The Murphi models are bounded (two or three house frames, two tiles, two
  passes, frame numbers modulo 8) and do not check display order
  (`model/murphi/README.rst`).
* HyperRAM contents are assumed to survive RESET#; a memory reset loses up to
  three tiles in the write FIFOs and discards the frames they belong to.
