============================================
Accumulation and resolve unit: specification
============================================

The unit takes four streams of rendered 32x32 tiles, one per render node, and
turns them into one 1280x1024 image per frame at 60 Hz. Every tile arrives once
per rendering pass, four passes per frame. For each pixel we add the weighted
passes in binary32, keep the nearest depth, divide by the sum of the received
weights and round to 10 bits per color. Resolved pixels (color and 16-bit
depth) go into a frame store of three HyperRAM ports, and the video unit reads
the store in raster order and sends it to the channel blender at 108 MHz, with
its frame timing genlocked to house sync.

The image is defined by the bit-exact Python model under ``model/``. Where
this text and the model disagree, that is a bug in one of them, and the
testbench compares the video output with the model pixel for pixel.

The unit runs on an LFE5U-85F-8 in CABGA554 on a board whose pinout is frozen.

.. contents::
   :local:
   :depth: 1


Data path
=========

Four identical lanes, one per link, meet at the frame store. Lanes 0 and 1
sit on the left half of the die beside their receivers, lanes 2 and 3 on the
right half.

.. code-block:: text

   link n --> receiver --> pass buffer --> scheduler --> lane (4 slots)
                (link clock)  (dual clock)                     |
                                                               v
   video <-- line reader <-- HyperRAM x3 <-- writer <-- pool <-- resolve path

Each receiver deserializes its link and writes every packet into a pass
buffer. A packet becomes visible to the core only when its CRC and length
check out. The scheduler of that link decides, from the packet sequence alone,
whether each pass is accepted. The lane multiplies the pass's samples by the
pass weight and adds them into a tile slot. When a tile is done, a resolve
path divides its sums by the tile's weight sum and writes 10-bit codes into a
resolved-tile buffer in the pool. The writer moves resolved tiles into the
frame store, and the frame manager tracks which frames are complete. At the
start of the last vertical blanking line the video unit switches to the newest
complete frame.


Link
====

Electrical
----------

Each link has eight data pairs and a forwarded clock pair, all LVDS at 2.5 V
with the receiver's 100 ohm internal termination. The forwarded clock runs at
300 MHz and data are sampled on both edges, 600 Mb/s per pair. The receiver
builds its edge clock from the forwarded clock through ECLKSYNCB and divides it
by 3.5 in CLKDIVF, so one 56-bit word arrives per 85.7 MHz divided clock. No
PLL is used on the link side.

Bit order
---------

Every data pair (lane of the link, numbered 0 to 7) carries seven bits per
word. Bit 0 is sent first. Bit 0 of lane ``i`` is control bit ``i``, and bits
1 to 6 of lane ``i`` are payload bits ``6i`` to ``6i+5``. A word therefore has
an 8-bit control field ``ctrl`` and a 48-bit payload ``data``.

Words
-----

==========  ================  ===========================================
ctrl        Word              Payload
==========  ================  ===========================================
0xFF        idle              fixed pattern, see below
0x00        sample            one sample (see Sample format)
0x01        tile header       frame, tile column, tile row, node slot
0x02        pass header       pass index
0x03        CRC               CRC-32 of the packet
0x04        end of frame      frame number
other       invalid           counts as a framing error
==========  ================  ===========================================

An idle word carries one of two lane patterns on every lane. Pattern A is
``0000111`` and pattern B is ``0001111`` (written bit 6 down to bit 0, so bit
0, the control bit, is 1 in both). Idle words alternate A, B, A, B. No
rotation of either pattern equals the other pattern or itself, so the
receiver can find the bit boundary of each lane from any run of idle words,
and the A/B phase tells it how to line up lanes that arrive a whole word apart.
In payload terms, idle A is ``data = 0x0C30C30C30C3`` (``0b000011`` per lane)
and idle B is ``0x1C71C71C71C7`` (``0b000111`` per lane).

Tile header payload: ``data[7:0]`` frame number, ``data[13:8]`` tile column,
``data[19:14]`` tile row, ``data[21:20]`` node slot (0 to 2), other bits zero.
Pass header payload: ``data[1:0]`` pass index, other bits zero. End-of-frame
payload: ``data[7:0]`` frame number, other bits zero. CRC payload:
``data[31:0]`` CRC, other bits zero.

Packet
------

A pass travels as one packet of 1027 words: tile header, pass header, 1024
samples in raster order within the tile (sample ``k`` is pixel ``x = k mod
32``, ``y = k div 32`` of the tile), then the CRC word. Idle words may appear
between packets but never inside one. An end-of-frame word stands between
packets.

The CRC is CRC-32 as in IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final inversion) over the payloads of the tile header, the
pass header and the 1024 samples, six bytes per word with ``data[7:0]`` first.
The control fields are not covered, because any control value other than the
expected one already fails the packet.

The receiver discards a packet and counts it when the CRC differs, when a word
inside the packet has an unexpected control value (an idle, an end of frame or
a header in place of a sample), or when a tile header is not followed by a
pass header. A CRC word whose bits 47:32 are not zero fails the check and
counts as a CRC error. A tile header seen inside a packet aborts that packet
and starts a new one, so one lost word costs at most two packets.

Between packets the receiver skips idle words, passes on end-of-frame words
and starts a packet at a tile header. Any other word, and any word that drops
a packet for its control value or length, counts one framing error and starts
a discard. A discard ignores every word, end-of-frame words included, until the
next tile header, because an end-of-frame control on a damaged sample would
carry a random frame number. A packet cut by a link reset or loss is dropped
without a count. A lost link counts as lost, not as a realignment.

Alignment and loss
------------------

After its reset the receiver trains on idle words. For each lane it steps the
IDDR71B word alignment (ALIGNWD) until the lane shows pattern A or B for 16
words in a row with the alternation intact, in either bit order (see below).
Lanes whose phase disagrees with lane 0 are a whole word off, and the window
position each lane has reached tells which side is ahead. The receiver then delays by one word the lanes
that are ahead, which may be lane 0 and the lanes in step with it, and
declares the link aligned when all eight lanes agree for 16 more words. Skew
between lanes of up to one word (7 bit times) is absorbed this way. Each lane
also has a DELAYF, which the eye sweep below sets for each lane on its own,
or which takes the fixed value of ``LINK_DELAY`` on every lane when
``LINK_MODE`` asks for it.

The receiver does not assume which way ALIGNWD moves the window. Every 7-bit
window of the idle stream is one of 14 words and shows its bit position, so
the position of lane 0 read before and after one of its steps gives the
direction, and the window positions of all lanes are counted in that
direction. A phase counts only when two words in a row are the two windows
of one position, as idle words are, so data words seen during training do
not set it. If lanes a word apart lock before lane 0 has stepped, every lane
takes one more step, which shows the direction, and trains again. A step
moves the window by two bits and 7 is prime, so the word is found from any of
the seven starting positions.

Nor does the receiver assume which output of the IDDR71B carries the first
bit in time. With the first bit on Q0 a lane reads pattern A as ``0000111``
and B as ``0001111``, and with the first bit on Q6 it reads them reversed,
``1110000`` and ``1111000``. Every lane keeps its own order flag and accepts
the patterns in either order. A pattern in the other order turns the flag
round and starts the lane's run of 16 again. From then on the lane's words
are reversed, when the flag is set, before the deskew and the word assembly.
All lanes of a link use the same primitive, so the link goes on to the 16
verifying words only when all eight lanes locked in the same order. A
disagreement can only be a false lock, and training starts over. Lane 0's
bit phase for the ALIGNWD direction is read in both orders as well, and a
measurement counts only when lane 0 was read in the same order before and
after the step.

A single word does not tell the order. Reversed, pattern A is the window of
the idle stream three bits after the word boundary and B the window four bits
after it, and the 14 windows of the idle stream read in the other order are
again the same 14 words. Only the alternation tells. The table gives the two
words a lane sees at each window position, read in the right and in the
wrong order, and the bit errors that would make the wrong reading show A and
B in turn (position 0 is the word boundary).

========  ===================  ===================  ==============
Position  Right order          Wrong order          Errors needed
========  ===================  ===================  ==============
0         0000111, 0001111     1110000, 1111000     12
1         1000011, 1000111     1100001, 1110001     10
2         1100001, 1100011     1000011, 1100011     6
3         1110000, 1110001     0000111, 1000111     2
4         1111000, 0111000     0001111, 0001110     2
5         0111100, 0011100     0011110, 0011100     6
6         0011110, 0001110     0111100, 0111000     10
========  ===================  ===================  ==============

So no position shows A and B alternating in the wrong order. A lane could lock
wrongly only with at least two bit errors in every other word of its 16-word
run, that is 16 errors, and the link would still have to pass the agreement
of all eight lanes and the 16 verifying words. The other way round, a received idle
word is at least 6 bits from either pattern of the other order, so a single
bit error during training breaks a run but never turns a lane round. Lane 0's
phase pairs of the two orders are disjoint and at least 2 bits apart over the
two words, so one bit error cannot give a phase in the wrong order either. A
wrong order therefore keeps the link down rather than passing wrong words.

An aligned link loses alignment after 4 consecutive bad words, a bad word
being one with an invalid control value or an idle word whose lanes are not
all pattern A or all pattern B. It then retrains, which
is counted. A packet cut by the loss is discarded.

The link is *down* while its forwarded clock is missing, while it is in reset
and while it is training. The restart sequencer on the core clock watches the
divided clock through a toggle synchronizer. When no toggle is seen for 64
core clocks (0.7 us) the link is declared lost, its receiver is held in reset,
and its status bit is set. A link whose clock has not run since
configuration is down but not declared lost, and a core reset does not
declare a lost link lost again. When toggles are seen again for 256 core
clocks, the sequencer stops ECLKSYNCB, resets CLKDIVF and the IDDR71Bs,
loads the DELAYF taps (see Eye centring), restarts the edge clock, and
releases the link logic through a synchronizer on the divided clock. A soft
reset of the link runs the same sequence. The receiver then sweeps its eye
if the sequence asked for it, and trains as above.

Eye centring
------------

The clock reaches the IDDR71Bs through ECLKSYNCB and the edge clock tree,
each data pair through its own DELAYF, and the board adds its own skew
between pairs. No single delay suits every pair, so by default each lane
finds its own eye. ``LINK_MODE`` bit 0 selects the fixed mode instead, in
which every lane takes ``LINK_DELAY``, as in release 1.0; it stays for
bring-up. Either mode applies from the next restart of each link.

*Sweep.* A sweep runs on the divided clock after the restart sequencer has
released the link logic and before training. It first pulls LOADN low on all
eight DELAYFs, so it never depends on where an earlier sweep or restart left
them, and then visits taps 0 to 127 with all lanes together, one MOVE pulse
per tap. After each LOADN or MOVE the next 4 words are ignored while the
delay settles, and the next 1,148 words are observed, 1,152 words (13.44 us)
per tap. A lane passes a tap when it shows 16 clean words in a row inside the
observation window. A clean word is one that, with the word before it on the
same lane, forms the two windows of one bit position of the idle stream, in
either bit order: the phase test that training applies to lane 0, here
applied to every lane. It needs no word alignment, and data words of the
packets that the node keeps sending do not pass it.

The window length follows from the idle rule of the interface specification
(section Link protocol at the pins): a node sends its idle words as one run
of at least 70 words in each packet period of 1,116 words (a 1,027-word
packet and 89 spare words). Runs are then at most 1,046 words apart, and a
window that starts just too late to see 16 clean words of one run (15 of
the run's 69 clean words left) still sees 16 of the next after 1,078 words.
1,148 words, one packet period and two runs of 16, leave 70 words over.
A sweep takes 128 x 1,152 words, 1.720 ms, and the lanes step together, so
it always takes that long.

*Idle check.* A sweep means something only while the node sends idle words.
If they start during a sweep, every tap before them fails and the run that
follows begins where they began, not where the eye opens. So when no lane
passes tap 0, the sweep stops and looks for idle words: one window at tap 32
(32 MOVE pulses after a LOADN, 0.70 to 0.96 ns at 22 to 30 ps, about half a
unit interval), then one at tap 0, and so on in turn. A lane whose tap 0
sits in the closed part of its eye passes at tap 32, as long as the closed
part is narrower than 0.70 ns, which the link budget leaves (0.55 ns). Once
any lane passes one of them the sweep starts again from tap 0 with a new
window. After 128 windows without idle words, including the sweep's own
tap 0, the sweep fails. A sweep whose tap 0 passes on some lane goes on at
once.

*Choice of tap.* In tap order, we look for each lane's first failing tap
and the passing run that follows it. The run ends at the last passing tap
before the next failing one, or at tap 127 if no failing tap closes it.
The lane is centred on the middle of that run, rounding down, and its width
is the number of taps in the run. A lane with no failing tap, or no passing
tap, fails the sweep. A lane whose taps all fail after its first failure
takes the run that the failure ended, which starts at tap 0. For example, a
lane that passes taps 0 to 9, fails 10 to 17, passes 18 to 76 and fails
from 77 on takes the run 18 to 76, with centre 47 and width 59.

The tap size is not known well: we assume 25 ps typical and allow 22 to
30 ps over process, voltage and temperature. At 22 ps the 128 taps span
2.82 ns, 1.69 unit intervals. So we do not ask for a run closed on both
sides: a run cut off by tap 127 starts within one unit interval and one tap
of tap 0 and still spans at least 1.13 ns, and its middle lies 0.56 ns
inside the eye. The chosen run always starts within one unit interval of
tap 0, which keeps the centre low, where a change of tap size moves the
sample point least.

*Evaluation.* The lanes only test for clean words during the sweep. Each
tap's eight pass flags go into a store of 128 words of 8 bits in distributed
RAM, and after the last tap a single evaluator applies the choice of tap to
one lane at a time. It reads the store in nine passes of 128 clocks, one tap
per clock. Pass n finds the run of lane n, and rewrites the flags of lane
n - 1, whose centre is known by then, as one bit per tap that says whether
the tap lies below that centre. Pass 8 only rewrites lane 7. With eight
clocks of wait for the last tap's flags, two of pipeline and one to take
the result, the evaluation takes 1,163 divided clocks (13.6 us) after the
last window, whatever the eyes look like. A lane without an eye fails the
sweep when the evaluation ends.

*Centring.* After the evaluation the sweep pulls LOADN low again and then
steps: in each step of four divided clocks, each lane whose tap count is
below its centre gets one MOVE pulse, which the bits the evaluation left
in the store give for each step. Every lane reaches its own centre in at
most 127 steps (6 us). After 4 settling words training begins.

*Skew.* A lane that centres one eye later samples one bit later, and every
chosen run starts within one unit interval of tap 0, so the sweep adds at
most one bit of skew between the lanes of a link. Training absorbs up to 7
bits (the word alignment of each lane and the one-word deskew), so the
board's skew between the pairs of one link must stay within 6 bits (see the
interface specification).

*Failure.* A sweep fails when any lane fails. The link side then reports an
eye failure to the core and waits, with training held off. The core counts
it (link counter ``eye_fail``) and starts the full restart sequence, which
sweeps again. A node that runs its forwarded clock before it sends idle
words therefore costs a failed sweep every 1.84 ms until its idle words
come, and the link comes up by itself.

*Held taps.* The core-clock restart sequencer, which is never stopped by a
link reset or a loss, holds the taps and run widths of the link's last
passing sweep. At the start of each restart sequence, once it has stopped
the edge clock, it captures ``LINK_MODE``, ``LINK_DELAY`` and its decision
to sweep, and passes the mode and the decision to the link side with the
release, so a register write during a restart or a sweep never mixes two
settings. The sequence loads the DELAYFs by LOADN and then MOVE pulses per
lane: ``LINK_DELAY`` on every lane in the fixed mode, tap 0 before a sweep,
and the held taps otherwise. In the automatic mode the link sweeps:

* at the first restart after configuration, when no taps are held;
* after a soft reset of the link through ``CONTROL``;
* after a change of mode, since a restart in the fixed mode drops the held
  taps;
* after a failed sweep;
* after a loss of alignment while the link is up, from the link side and
  without a restart;
* when training with the held taps has not reached alignment within 4
  windows (4,608 words, 53.8 us) of the release, again from the link side.

A returning link (its forwarded clock lost and back) therefore trains first
with the held taps and comes up about as fast as in the fixed mode, about
10 us. If its eye has moved while it was away, it sweeps after the
time-out. Nothing re-centres a link that stays up. A link whose eye has
drifted is re-centred by a soft reset, or by its next loss of alignment.

*Link-up times.* From a steady clock, in the automatic mode, with the core
clock at 90 MHz:

=====================================  ===============  ===============
Step                                   Held taps lock   Held taps fail
=====================================  ===============  ===============
Clock seen steady, 256 core clocks     2.8 us           2.8 us
Restart steps, 48 core clocks          0.5 us           0.5 us
DELAYF loading, 4 core clocks per tap  up to 5.6 us     up to 5.6 us
Held-tap time-out, 4 windows           none             53.8 us
Idle check, tap 0 and tap 32 windows   none             28.6 us
Sweep, 128 windows                     none             1,720.3 us
Evaluation, 1,163 clocks               none             13.6 us
Centring, 127 steps of 4 clocks        none             5.9 us
Training, up to two packet periods     26.0 us          26.0 us
Total at most                          35.1 us          1,857.3 us
=====================================  ===============  ===============

The second column is the worst
return, whose held taps fail first, and whose tap 0 fails on every lane so
that the idle check runs once with idle words present. A restart that
sweeps at once, at configuration or after a soft reset, loads no taps and
has no time-out, and takes at most 1,797.9 us once the node sends idle
words. Totals are summed before rounding.

The sweep results, the tap in use and the width of the chosen run of each
lane, cross to the core once per sweep through a toggle with held data.
The evaluator writes them one lane at a time, but the toggle turns only
once all eight lanes are written. ``LINK_TAP`` reads the core's copy, which
changes only when the core sees the toggle turn, so a sweep cut short by a
loss or a link reset, even in its evaluation, never shows there, and the
link comes back on the held taps of its last passing sweep. In the fixed mode
each lane reads ``LINK_DELAY`` with width 0, and before the first sweep
both read 0. They are valid while the link is up, which ``STATUS`` shows.


Sample format
=============

A sample has a shared-exponent color and a depth:

==========  =======  ==================================================
Bits        Field    Meaning
==========  =======  ==================================================
8:0         R        red mantissa, unsigned
17:9        G        green mantissa, unsigned
26:18       B        blue mantissa, unsigned
31:27       E        shared exponent
47:32       Z        depth, unsigned, smaller is nearer
==========  =======  ==================================================

The color value of channel ``c`` is ``c_mant * 2^(E - 24)``. Every such value
(0, or 2^-24 up to 511 * 2^7 = 65408) is exactly a binary32 number, so the
decode is exact and never produces a subnormal.


Arithmetic
==========

Weights
-------

The host sets one binary32 weight per pass index. A legal weight is +0 or a
positive normal number below 2^16 and not below 2^-64. A weight set that
contains any other value is refused (see Host interface), so the datapath only
ever sees zero or a positive normal weight.

Products and sums
-----------------

For each accepted pass ``p`` of a tile and each pixel and channel, the lane
forms the product ``v * w[p]`` rounded to nearest even in binary32. The first
accepted pass of a tile writes its products into the slot. Every later pass
adds its product to the stored sum, rounded to nearest even. Sums are formed in
the order the passes were accepted, which is always increasing pass index:

``S = (((v0*w0) + (v1*w1)) + (v2*w2)) + (v3*w3)``, leaving out passes that were
not accepted.

All operands are zero or positive normal numbers. A product lies between
2^-88 and 2^32 when it is not zero, and a sum of at most four of them is below
2^34, so neither underflow, overflow, infinities nor NaNs can occur. There are
no negative values, so additions never cancel and never need a left shift.
This is the reason for the weight range. Negative weights would give
cancellation and a normalize shifter inside the read-modify-write loop, and
filters with negative lobes are not used for pass accumulation.

Depth
-----

The first accepted pass writes its depth. Each later pass keeps the smaller of
the stored and the new depth.

Weight sum
----------

The weight sum ``W`` of a tile is the binary32 sum of the weights of its
accepted passes, in pass order, rounded to nearest even, with the same
association as the sums above. ``W`` is the same for every pixel of the tile.

Resolve
-------

For each channel the color code is

``code = min(1023, round_half_even(1023 * S / W))``

computed exactly from the binary32 values ``S`` and ``W``, as a division of
real numbers would give it. When ``W`` is zero the code is 0. ``S`` is never
negative, so no lower clamp is needed. Examples: four passes at weight 0.3
give ``W = 1.2000000476837158`` (the binary32 sum), and a tile whose pass 2 was
dropped has ``W = 0.9000000357627869``; ``S = W`` gives code 1023, ``S =
W/2`` gives 511.5 rounded to 512.

The resolve path computes the quotient by a pipelined restoring division of
the 24-bit significands, aligned by their exponents, to 10 integer bits plus a
guard bit and a sticky bit. An exponent difference (S over W) of 1 or more
always clamps to 1023 and one of -12 or less always gives 0, so only the
differences between need a quotient. This is exact by construction. The architecture
described a reciprocal estimate settled by a multiply-and-compare. We use the
division instead because it needs no reciprocal table or error bound, costs no
multipliers, and fits the same pipeline budget.

Resolved pixel
--------------

A resolved pixel has 48 bits: ``[9:0]`` red code, ``[19:10]`` green,
``[29:20]`` blue, ``[45:30]`` depth, ``[47:46]`` zero.


Scheduler
=========

Each link has its own scheduler. It reads packet descriptors in link order and
applies the rules below. Acceptance depends only on the sequence of packets of
that link and on the frame state, never on timing within that link.

Node slots
----------

A node may have at most three tiles open at once. It numbers them with a node
slot (0 to 2) in every tile header and reuses a node slot only after it has
sent the last pass it intends for the tile in that slot. The scheduler keeps
one tile record per node slot: frame, column, row, last accepted pass, the
lane slot holding the sums, the weight set and ``W``.

Acceptance of a pass
--------------------

For a pass packet with header frame ``F``, column ``x``, row ``y``, node slot
``s`` and pass ``p``:

1. If ``x`` or ``y`` is outside the tile grid, or ``s`` is 3, the pass is
   dropped (``bad_header``).
2. If node slot ``s`` holds an open tile for the same ``F``, ``x`` and ``y``:
   the pass is accepted when ``p`` is greater than the last accepted pass,
   otherwise dropped (``out_of_order``).
3. If node slot ``s`` holds a different open tile, that tile is closed and
   resolved with the passes it has (``closed_short`` if it has fewer than four),
   and the pass continues as a new tile.
4. A new tile asks the frame manager to *claim* ``(F, x, y)``. The claim
   succeeds when frame ``F`` is open or can be opened (see Frames) and the tile
   has not been claimed in that frame by any link. On success the tile opens in
   node slot ``s`` with this pass as its first accepted pass, and receives the
   frame's weight set and frame-store buffer. On failure the pass is dropped
   (``stale_frame``, ``frame_full`` or ``duplicate_tile``, as answered). When
   the frame manager answers *retry*, the scheduler keeps the pass, closes
   the tiles of any close the frame manager has sent meanwhile, and claims
   again, and the link's later packets wait behind it.
5. After a pass with ``p = 3`` has been accumulated, its tile closes and
   resolves.

Every tile resolved with fewer than four accepted passes counts as
``closed_short``, whatever closed it (pass 3, node-slot reuse, end of frame or
deadline).

A tile that has been resolved can never be claimed again in the same frame, so
a late duplicate of any of its passes is dropped as ``duplicate_tile``.

An end-of-frame word for frame ``F`` closes every tile of that link whose
frame is ``F`` or older, and reports ``F`` to the frame manager.

The rule of step 3 replaces the oldest-tile rule of the architecture. With the
oldest-tile rule a corrupt last pass of one tile made a healthy tile look like
the oldest, and closed it early. Node slots tie each close to the tile that
the node itself retired.

Lane slots
----------

Each lane has four tile slots. A new tile takes a free lane slot and waits for
one when all four are busy (three open tiles and one being resolved, at
most). A slot is busy from the claim until the resolve path has read its last
pixel.


Lane
====

The lane replays one accepted pass at a time, at one sample per core clock,
from the pass buffer into a lane slot. A slot is 1024 words of 112 bits:
``[31:0]`` red sum, ``[63:32]`` green sum, ``[95:64]`` blue sum, ``[111:96]``
depth, built from seven 1Kx18 block RAMs with their own two ports. The first
pass writes without reading. Later passes read, add and write back.

Within one slot a pixel is read again only by the next pass of that tile, at
least 1024 clocks later, while the read-modify-write pipeline is shorter than
64 clocks. There is no read-after-write hazard and no forwarding path. An
assertion in the lane checks that no address of a slot is read while a write
to the same slot and address is in flight, including a read and a write of
one address in the same clock, which the lane model showed to be a collision
when a tile is not longer than the pipeline.

The scheduler claims a tile before it takes a lane slot for it. A claim never
waits for a lane slot, and a lane slot waits only for a resolve that needs no
claim, so the order cannot deadlock. This argument was not model-checked,
because the slot model takes the slot first.


Resolve, pool and writer
========================

A tile is done when its pass 3 has been accumulated, when its node slot is
reused, when its link's end-of-frame word arrives, or when its frame is closed
by a deadline. The resolve path of its lane then reads the slot at one pixel
per core clock and writes resolved pixels into one of ten buffers of the
resolved-tile pool. Each pool buffer holds one tile as 512 words of two
pixels (96 bits). A resolve path waits for a free pool buffer before it
starts, and frees the lane slot when it has read the last pixel. Free
buffers are granted one per clock in round-robin order over the four paths,
so no path waits for more than three grants to the others (Interface
specification, section Where requests meet).

The writer takes full pool buffers in the order they were filled. It moves
three tile rows at once, one to each HyperRAM controller, reading two pixels
per core clock in turn from the three rows. A pool read takes four core
clocks from the writer's request to its data, because the block RAM output
is registered before the ten buffers are merged. Before each row it pushes a
header word with the row's frame-store address. When the last row of a tile
has been pushed it frees the pool buffer, and when every controller has taken
the tile's last word out of its write FIFO it reports the tile as written to
the frame manager. A controller takes up to two rows into its row buffer
before it writes them, so a tile can be reported as written while its last
rows are still on their way to the devices. No read can see them missing. A
frame is first read at its switch point, and then only lines 0 and 1, which
its tiles write first. Line 2 is fetched when line 0 leaves active video, at
least 25 us after the switch point at the full raster, while a buffered row
waits at most for the reads of lines 0 and 1 and two row writes, about
11 us.

A memory reset empties the write FIFOs. Up to three tiles that were pushed but
not yet taken are lost without a written report, so their frame is discarded,
and the tile being pushed restarts from its first row. A tile whose frame was
discarded in the meantime goes to the spare region (see Frames, Opening),
and its written report still counts towards the discarded frame's drain.


Frames
======

Frame numbers are 8 bits and are compared modulo 256: frame ``A`` is newer
than ``B`` when ``(A - B) mod 256`` is between 1 and 127.

The frame manager keeps:

* up to two open frames, each with its frame number, frame-store buffer, weight
  set, bitmap of claimed tiles and bitmap of written tiles,
* the last closed frame number, which may be invalid,
* the newest frame number seen in an end-of-frame word, which may be invalid,
* the state of the four frame-store buffers: free, open, or with the video
  unit.

Opening
-------

A claim for frame ``F`` that is not open opens it when fewer than two frames
are open and a frame-store buffer is free, unless ``F`` is the last closed
frame or up to 8 frames older than it, which gives ``stale_frame`` (a late
pass). A claim for a closing frame also gives ``stale_frame``. With two frames
open, or no free buffer, the answer is ``frame_full``. When the frame opens,
the pending weight set becomes current if its first frame is not newer than
``F``, and the frame copies the current set.

A valid last closed frame normally lies 1 to 8 frames behind the nodes. Any
other ``F`` outside those 17 numbers means that the nodes' count has jumped,
for example when every node stalled in rendering for nine frame periods or
more while its frame count ran on with house sync. The count then starts
again. With no frame open, ``F`` opens and the last closed, newest
end-of-frame and last handed-over numbers become invalid. With a frame open,
the claim is answered retry and the open frames are discarded as when all
four links go down (see Closing), which makes those numbers invalid too. The
claim then comes again and opens ``F`` with its first pass. For example,
after frames 20 and 21 the nodes stall and resume with frame 31: its first
claim opens it, and 31 is shown at its switch point as usual. Had the nodes
stalled after two passes of a tile of 22, with no end of frame, the first
claim of 31 discards 22 and its second opens 31, whose tile is resolved from
all four passes.

A jump frees the records and buffers of the frames it discards at once, so
the claim that comes again finds them free, also with two frames open at the
jump. Tiles of those frames that are still being resolved or queued for the
frame store must not reach the buffer, which may already belong to the new
frame. The tile writer therefore checks each group of three rows as it
starts. When no open or closing frame of the tile's number holds the tile's
buffer, the group goes to the spare region instead (see Frame store,
Layout). Tiles of frames that drain after a memory reset or a link loss go
there too. A group that starts four core clocks or more after the frame
manager freed the buffer is sent there, and one that started earlier is
ahead of every word of the new frame in the write FIFOs. For 65,535 core
clocks (728 us) after the newest jump, a buffer that a jump freed does not
reopen for the frame it held, because written reports of that frame's
remaining tiles would count for the new one. Such a claim takes another free
buffer, or is ``frame_full`` when there is none.

A scheduler leaves a tile that it claims while a close is waiting out of that
close, because the frame manager sent the close before it answered the claim.
After a jump of 128 frames or more the new frame looks older than the
discarded ones, and the close would otherwise take its tile.

A claim that is both stale and full is ``stale_frame``, and a claim for a
closing frame is ``stale_frame`` even for a tile already claimed.

Closing
-------

Each frame deadline, a host-set line of the output timing, closes every open
frame that is not newer than the newest end-of-frame frame number, and
broadcasts the newest closing frame to the schedulers. An end-of-frame report
moves the newest end-of-frame number unless it is for that frame or one up to
8 frames older, so a late report never moves it back, and a jump of the
nodes' count moves it whatever its size. A frame
that has just started therefore survives the deadline, which covers start-up
in mid-frame and a link that has returned. Each scheduler resolves its open
tiles of the closing frames. When all of them are resolved and written, the
frame is *complete* if every tile of the grid was written, and *discarded*
(counted) otherwise, and its buffer is freed. A frame also completes without
a deadline as soon as every tile of the grid has been written.

A frame closes at the deadline that closes it, or when its last tile is
written if that comes first, and the last closed frame number is updated then
if the frame is newer. A late pass for a frame that completed early is
therefore ``stale_frame``. A closing frame keeps its buffer and counts as open
until it completes or is discarded.

When all four links are down the open frames are counted as discarded,
every scheduler closes its open tiles of those frames as a deadline would,
and the last closed, newest end-of-frame and last handed-over numbers become
invalid. Weight sets are kept. After a core reset the open frames are
discarded uncounted. Either way the frame number of the next good packet
starts the count again, whatever it is.

A frame discarded by a memory reset or the loss of every link keeps its
buffer and one of the two frame records until its claimed tiles are written,
or for at most 65,535 core clocks (728 us), because a tile lost in the write
FIFOs is never reported written. A claim that needs a third record meanwhile
is ``frame_full``. For example, when a memory reset cuts frame ``F`` and the
later passes of ``F`` open it again, the first passes of ``F + 1`` are
refused as ``frame_full`` until the discarded ``F`` gives its record back.

Display
-------

A complete frame is handed to the video unit when it is newer than the last
frame handed over, and otherwise freed and counted as skipped. The video unit
holds at most two buffers: the one on display and the newest complete frame
waiting. A newer complete frame replaces the waiting one, which is released
and counted as skipped. At the switch point, the start of the last vertical
blanking line, a waiting frame goes on display and the previous one is
released. Without a waiting frame the current one repeats, which is counted.
Released buffers return to the frame manager as free. With two frames open,
one waiting and one on display, all four frame-store buffers are in use. A
waiting frame that a pixel reset drops is counted as skipped too, also when
the pixel reset comes during or just after a core reset (see Resets).

Before any frame is displayed, and while the memory domain is in reset or
recalibrating, the video data outputs are zero.

A switch point with no frame on display counts nothing. Only a frame closed
by a deadline can be late. It is counted when it completes after the first
switch point that follows that deadline, and a discarded frame is never late.

Weight sets
-----------

The host stages four weights and commits them from a named frame ``N``. A
commit is refused and counted when a staged weight is illegal, when ``N`` is
open or closing, when an open frame is newer than ``N``, or when ``N`` is not
newer than a valid last closed frame. An accepted commit replaces a pending
set, and a refused one leaves it unchanged. A commit takes the staged weights
at its write, so later writes to ``WEIGHT0`` to ``WEIGHT3`` change only the
next commit. Until the first accepted commit takes effect, and after a core
reset, which also drops a pending set, frames use the reset weights, 0.25
each.

Lost link
---------

A lost link leaves its tiles unclaimed, so the frames it was part of are
discarded, the last full frame repeats, and the link's status bit is set.
When the link returns it trains by itself, its status bit clears, and its
next whole frame completes. Output resumes within three frames of the
return without any host access. In the automatic mode the link trains first
with its held taps. A return whose held taps no longer lock sweeps after the
held-tap time-out, and keeps the three frames only when the nodes' frame end
lies inside the window that Latency window derives.


Frame store
===========

Each of the three HyperRAM controllers (``hyperram_ctrl``, in the memory
domain) drives two 64-Mbit x8 devices side by side as one 16-bit port at
150 MHz DDR, four bytes per clock. Both devices of a port get the same
command, the same chip select timing and the same clocks, and only their
data differ. A port word is 32 bits: ``[15:0]`` go to device A and
``[31:16]`` to device B, and on each device the byte ``[15:8]`` is sent on
the rising CK edge and ``[7:0]`` on the falling edge.

Layout
------

Pixel line ``y`` of tile column ``x`` (32 pixels, 192 bytes, 48 port words)
lives in controller ``c = (x + y) mod 3``, at port word address

``a = b * 2^20 + y * 672 + (x div 3) * 48``

where ``b`` is the frame-store buffer (0 to 3). Two pixels ``p0, p1`` (96 bits)
occupy three port words: ``p0[31:0]``, ``{p1[15:0], p0[47:32]}``,
``p1[47:16]``. A controller's share of line ``y`` is contiguous and holds 13 or
14 segments. The line splits evenly over the three controllers, and the 32
rows of a tile split 11/11/10 over them whatever the tile order. The region
above ``b * 2^20 + 1024 * 672`` in buffer 0 holds the calibration pattern at
port word address 0x0FFF00 and the spare region, 48 words at 0x0F0000 of
every controller, which takes the tiles of discarded frames (see Frames,
Opening).

Four buffers are needed, not three: one on display, one complete and waiting
for the switch point, and two open. With three, a fast node that starts frame
``F+2`` while ``F`` waits and ``F+1`` is open finds no buffer.

I/O cells
---------

A ``hyperram_phy`` per device holds the I/O cells:

============  ===========================================================
Signal        I/O cells
============  ===========================================================
DQ[7:0]       ODDRX1F on ``clk_mem``, tristate pin buffer, DELAYF,
              IDDRX1F on ``clk_mem``
RWDS          as DQ
CK            ODDRX1F on ``clk_mem90`` with D0 = clock enable, D1 = 0
CK_N          ODDRX1F on ``clk_mem90`` with D0 = not enable, D1 = 1
              (port 2 only)
CS_N          fabric flip-flop on ``clk_mem``
RESET_N       fabric flip-flop on ``clk_mem``, shared by both devices
============  ===========================================================

Ports 0 and 1 drive CK as an SSTL18D_I pair. The bottom banks of port 2 have
no differential output, so CK_N is a pin of its own there, driven as the
complement of CK and high while CK is stopped. The pads are tristate
assignments, which ``synth_ecp5`` leaves on the ports, and nextpnr places
them in the pin buffers with the DDR registers and the delay in the IOLOGIC
of the same pin.

The output enables of DQ and RWDS are registered on ``clk_mem`` one stage
deep, like the ODDRX1F, so enable and data change on the same edge. The CK
enable leaves a ``clk_mem`` register, is caught on the falling edge of
``clk_mem90`` (three quarters of a period later) and reaches the CK ODDRX1F
half a period after that. A direct ``clk_mem`` to ``clk_mem90`` path would
leave only a quarter period.

Configuration and commands
--------------------------

After a reset and the power-up wait of 150 us (see Memory reset) the
controller writes configuration register 0 with 0x8F1F (normal operation,
fixed latency, initial latency 6 clocks, legacy wrapped bursts, which the unit
never uses), and calibrates. With fixed latency the device counts twice the latency
(12 clocks) from the third command clock, so the first data word follows 11
clocks after the command and refresh never changes a burst's length. The
controller therefore needs no RWDS check during the command.

The command-address word is 48 bits: ``[47]`` read, ``[46]`` register space,
``[45]`` linear burst (always 1), ``[44:16]`` word address bits 31 to 3,
``[2:0]`` word address bits 2 to 0. A port word address ``a`` is zero-extended
to 32 bits, so the command carries ``A = {a[31:3], 13'd0, a[2:0]}``.

=====================  ==================  =====================================
Burst                  Command             Data
=====================  ==================  =====================================
CR0 write              ``0x600001000000``  ``0x8F1F`` in slot 4, no latency
Row write at ``a``     ``{3'b001, A}``     48 words, slots 15 to 62
Read at ``a``, ``n``   ``{3'b101, A}``     ``n`` words (1 to 336), from slot 15
=====================  ==================  =====================================

For example the calibration pattern at ``0x0FFF00`` is written with
``0x2001FFE00000`` and read with ``0xA001FFE00000``.

Bursts
------

A write burst is one tile row (48 port words). A read burst is at most 336
port words. A burst is counted in slots of one ``clk_mem`` period, numbered
from the slot in which CS_N falls. CK runs only in the command, latency and
data slots, and its rising edge falls a quarter period into each slot.

=========  =========================================================
Slot       Bus
=========  =========================================================
0          CS_N low, first command byte driven, CK stopped
1 to 3     command, six bytes, ``[47:40]`` on the first rising edge
4 to 14    latency, RWDS and DQ released by the controller
15 ...     data, one port word per slot (read or write)
tail       CS_N still low and CK stopped, 1 slot after a write and 3
           after a read
gap        CS_N high, at least 6 slots before the next slot 0
=========  =========================================================

The first data word is in CK clock 14, counting the first command clock as
clock 0. A register write has no latency and its one word follows in slot 4.
For a write the controller drives DQ and RWDS from slot 14 on, with RWDS low
for the whole data phase (no byte is masked). The device drives RWDS high
during every command, because fixed latency is set, and in a read holds it
low from then until the data.

The device refreshes during the latency and while CS_N is high. The
controller keeps CS_N low for at most a 336-word read, 2.36 us, against the
4 us limit of the device, and holds CS_N high when it has no work.

===============================  ==================  =================
Quantity                         Clocks              At 150 MHz
===============================  ==================  =================
Row write, CS_N low              64                  427 ns
Read of 336 words, CS_N low      354                 2.36 us
CS_N high, read or write next    6                   40 ns
CS_N high, write after write     8                   53 ns
Read request to first word       25 to 26            167 to 173 ns
Power-up wait after RESET_N      22500               150 us
RESET_N low after reset release  40                  267 ns
===============================  ==================  =================

The gap after a write row is two slots longer when another row follows,
because the second half of the row buffer is handed over in those slots. The
request latency was measured in the HyperRAM testbench (``make
test-hyperram``) with the engine idle, over tCKD from 1.0 to 5.5 ns.

The controller does one burst at a time. Write rows are loaded from the
writer's FIFO into a block RAM of two rows, so that a burst never waits for
data once it has started, and the next row can load while one is written. A
row is sent only when all 48 words are in. A header word (bit 32 set) always
starts a new row, and a data word that arrives without a header is dropped.
A read request is held in one register and cut into bursts of at most 336
words, so a longer request (up to 1023 words) is also served, in order. At a
burst boundary a pending read always goes first, then a full write row.

Read capture
------------

Read data are recognised after the IDDRX1F, in ``hyperram_capture``, one per
device. RWDS goes through the same DELAYF and IDDRX1F as the data, so every
clock gives two RWDS samples, the one taken on the rising edge (Q0) and the
one taken on the following falling edge (Q1). The controller arms the
capture in slot 12, after the RWDS high of the command has passed, and the
capture waits for the first high sample:

* high in Q0: each word is ``{Q0, Q1}`` of one clock (aligned),
* high only in Q1: each word is ``{Q1, next Q0}``, straddling two clocks
  (shifted).

From then on it takes one word per clock, exactly as many as were requested,
without looking at RWDS again. The position of the first high sample, in
half clocks after arming, is kept for calibration. If no high sample is seen
within 16 clocks, the capture streams the requested number of words anyway
and flags a timeout, so a read always returns its full length. The words of
devices A and B pass through four-word queues and leave as one port word
with ``rd_data_valid`` when both are present.

This relies on two properties. The device must not pause a linear burst
(the controller assumes no row-boundary latency inside a burst), and Q0 of
IDDRX1F must hold the earlier sample of the pair. If the hardware paired the
samples the other way, words would be built from bytes of different words
and calibration would fail visibly with ``cal_fail`` rather than pass with
wrong data.

Calibration
-----------

The controller calibrates after every memory reset. All 18 DELAYF inputs of
a port (DQ 0 to 7 and RWDS of both devices) are stepped together. A DELAYF is
reset to tap 0 with LOADN and moved one tap up per MOVE pulse with DIRECTION
low. Each read below is 16 words of the pattern at ``0x0FFF00``.

1. Write CR0 with ``0x8F1F``, then write the 16-word pattern. No line of
   either device repeats its pattern under a shift of one or two half
   clocks, so a read taken in the wrong half clock never matches.
2. Read at taps 2, 6, 10 and so on to 126, 32 reads. A read votes for
   its device's alignment, aligned when the first RWDS high sample came in
   the rising sample and shifted when it came in the falling one, if it
   had no timeout and every word showed RWDS high then low. The alignment
   with more votes is the device's reference. One transition of RWDS
   splits the 128-tap range into two runs, one per alignment. A read inside
   its 0.4 ns invalid window may find the strobe early, late or not at
   all, but then its strobe is not clean in every word, so it has no vote
   whatever RWDS does in the window. The reference is therefore the
   alignment of the longer run, or of either run when the two are within a
   few taps of each other. A device without a single vote fails the
   calibration at once.
3. For each tap from 0 to 127, read the pattern. An input passes at that tap
   when its device saw RWDS in the reference alignment without a timeout,
   and, for DQ, both bits of every word match the pattern, or, for RWDS,
   every word showed high then low. A strobe found a whole clock late has
   the reference alignment, but then the words are read a clock late and
   fail the pattern.
4. Per input, keep the longest run of consecutive passing taps and move the
   input from tap 0 to the middle of that run (halfway taps rounded towards
   the end of the run).
5. Read once more with the final taps. Every input must pass.

If an input has no passing tap, or the last read fails, ``cal_fail`` is set
and the controller starts again from the CR0 write, so a failing port keeps
retrying. ``cal_fail`` clears and ``calibrated`` is set only when a
calibration passes. In ``make test-hyperram`` and ``make test-hyperram-window`` one calibration took 72.8 to
84.2 us (10,900 to 12,600 clocks) after the power-up wait, depending on how far
the inputs had to be moved and on the device model's invalid window.

In that testbench the device model drives data at a clock-to-out time tCKD
from 1.0 to 5.5 ns after each CK edge, with random bytes from 0.4 ns before
that, and a skew of 0.15 ns across DQ 0 to 7. For example, with tCKD of
3.0 ns the inputs of a device settle on taps 40, 40, 39, 39, 38, 38, 37, 37
for DQ 0 to 7 and 40 for RWDS (test ``calibrate tCKD 3.0/3.0 ns``). The
testbench checks that every input ends at least 0.5 ns inside its eye.

Memory reset
------------

The memory reset sets CS_N high and RESET_N low within one memory clock,
because their pin registers carry no reset, so a burst in progress is cut
wherever it is. CK stops with the same delay. A write cut this way may leave part of its
row in the device. After the reset is released RESET_N stays low for 40
more clocks, because the reset controller may release after only 16, and
then the controller waits the power-up time and calibrates as above. Both
ports report not ready from the first clock after the release until
``calibrated`` is set, and no read word comes out in between.

Interface timing at 150 MHz
---------------------------

A DQ bit lasts half a period, 3.33 ns. Figures marked assumed are not taken
from a data sheet of the fitted parts and must be confirmed against the
device data sheet and the ECP5 I/O timing before the board is brought up.

Writes, at the device pins:

================================================  =========  ==============
Term                                              Value      Source
================================================  =========  ==============
CK edge after DQ change, from ``clk_mem90``       1.67 ns    quarter period
``clk_mem90`` phase error                         0.10 ns    assumed
DQ to CK output skew, same bank ODDRX1F           0.30 ns    assumed
Board mismatch DQ to CK                           0.10 ns    assumed
CK duty cycle distortion                          0.15 ns    assumed
Setup and hold left at the device                 1.02 ns    per side
Device input setup and hold (tIS, tIH)            0.60 ns    assumed
Margin                                            0.42 ns    per side
================================================  =========  ==============

Reads, at the IDDRX1F after the DELAYF:

================================================  =========  ==============
Term                                              Value      Source
================================================  =========  ==============
Half bit                                          3.33 ns
Data invalid window after each CK edge            0.40 ns    assumed
``clk_mem`` jitter                                0.10 ns    assumed
IDDRX1F setup plus hold                           0.30 ns    assumed
Eye at the capture flip-flop                      2.53 ns
DELAYF range, 128 taps of 25 ps                   3.20 ns    assumed typical
Worst margin after centring, each side            0.60 ns
================================================  =========  ==============

The absolute delay of the read path does not matter. CK leaves the pin
about 1.7 ns plus the ODDRX1F output delay after the ``clk_mem`` edge, the
device adds tCKD of 1 to 5.5 ns, and the capture finds the word from RWDS
whatever whole or half clock it lands in. Static skew between inputs is
removed because each input is centred on its own. The worst margin comes
from the sweep being shorter than a bit. A 2.53 ns eye leaves 32 failing
taps, so at least 48 taps of one run pass, and the middle of that run is at
least 24 taps (0.6 ns) from an edge of the eye. The margin is usually about
twice that.

The taps are not tracked after calibration. Drift of tCKD or of the DELAYF
tap size with temperature and voltage must stay below the remaining margin,
or the memory domain must be reset to calibrate again.


Video
=====

The output is 1280x1024 at 60 Hz from a 108 MHz pixel clock: 1688 clocks per
line (1280 active, front porch 48, sync 112, back porch 248) and 1066 lines
(1024 active, front porch 1, sync 3, back porch 38), both syncs active high.
Line 0 is the first active line. All timing values are registers, so a short
raster for simulation uses the same build.

Each pixel clock the output carries 30 color bits, 16 depth bits and DE, HS
and VS, launched on the pixel clock and forwarded with the clock through an
ODDRX1F so that the blender samples on the rising edge in the middle of the
data.

The line reader fetches each line from the three controllers into line
buffers two lines ahead of display. Every line read is issued as one or two
read bursts per controller.

Genlock
-------

House sync is a pulse per frame from the studio, taken through a two-flop
synchronizer. Its rising edge marks the start of output line 0, plus the
offset field of the ``GENLOCK`` register in pixel clocks. At each edge the unit measures
the phase error between the edge and its own frame start. It corrects the
error by changing the length of the last line of vertical blanking by at
most ``GENLOCK_STEP`` clocks per frame (default 256), which tracks a
frequency offset of up to 142 ppm. Only that line's blanking changes. The
correction is the phase error plus a frequency term, the measured difference
between the house sync period and the frame length. An edge that comes after
the frame start it belongs to (an offset below the output pipeline, the reset
value 0 included) is measured from the edge before, so the phase is wrapped
by the measured house sync period, not by the frame length. Otherwise the
loop would settle off by the drift per frame. ``GENLOCK`` bit 1 selects the falling edge of house sync.

The frame start is taken from the raster counters, which run ahead of the
pins, and the edge reaches the loop through the synchronizer, so the loop
adds a lead of nine clocks (``PIPELINE_LEAD`` in ``rtl/video_unit.sv``) to
every phase it measures:

===========================================================  ======
Stage                                                        Clocks
===========================================================  ======
line reader (read address, line buffer, output register)     3
pixel register, first stage at the edge of the video region  1
pixel register, second stage                                 1
output register                                              1
ODDRX1F                                                      1
house sync synchronizer                                      2
total                                                        9
===========================================================  ======

A register added to the video pipeline or the synchronizer must raise the
lead by one, or the output settles a clock off its place after lock.

Lock is declared after four frames in a row with an error of at most two
clocks, and lost after two frames in a row with a larger error. While
locked, the first frame with a larger error is taken as a disturbed edge
rather than a move of house sync: that frame is corrected by the frequency
term alone, and an edge period more than two clocks away from the filtered
frequency is kept out of the filter. A single late, early, extra or missing
edge therefore neither drops lock nor moves the raster.

When unlocked, or at the second such frame, an error that the step cannot
pull in within four frames makes the frame counters jump to the house sync
phase at the next edge (a crash lock), which can shorten one output frame.
The step pulls a late raster in by the step less the frequency term per
frame, and an early one by the step plus that term, so the limit is four
times that amount, and never more than one line. Near the tracking limit the
pull-in is slow. At 140 ppm on the full raster a step of 256 leaves 4 clocks
per frame one way, so an error above 16 clocks that way is taken by a crash
lock, where waiting would take up to 420 frames. With the frequency term at
its limit (house sync out of range) the limit is one line. Without a house
sync edge for three frame periods the unit runs free at the nominal timing
and clears ``house_sync_present``.

From a cold start, with house sync within the step's range, lock is declared
by the tenth frame start after the first house sync edge. The first edge
only starts the period measurement, and a slow house sync can put the second
edge after the second frame start, so the third frame start at the latest
decides with the measured period. From there the loop either crash locks or
pulls the error in within four frames, and then needs four frames in the
window. At ±140 ppm with a step of 256 the longest case (a 16-clock error the
slow way) locks at the ninth frame start, so lock is due within ten frame
periods of the first edge.

Frame CRC
---------

The video unit computes a CRC-32 of the colors of every frame it sends, so
that the host can check the image during simulator qualification without
capturing it. The CRC covers the 30 color bits of each active pixel (DE
high) as they leave on the pins, with a blanked pixel counting as zero, in
raster order from the first pixel of line 0 to the last pixel of the last
active line. Each pixel adds its bits in the order ``red[0]`` to ``red[9]``,
``green[0]`` to ``green[9]``, ``blue[0]`` to ``blue[9]``, one pixel per pixel
clock. Depth is not covered.

The CRC is that of Ethernet and zlib: polynomial 0x04C11DB7 taken in
reflected bit order (feedback constant 0xEDB88320), initial value
0xFFFFFFFF and final XOR 0xFFFFFFFF. For a frame whose pixel count is a
multiple of four it equals ``zlib.crc32`` of the color bit stream packed
into bytes bit 0 first, four pixels to 15 bytes. For example, four pixels
with every color bit set give 0x09AAB77F, and a full 1280x1024 frame of
zero colors gives 0x7032FEF8.

At the end of each active area, the start of vertical blanking, the unit
latches the CRC with the number of the frame on display, and sends both to
the core domain within a microsecond, long before the next active area.
The host reads them in ``CRC_STATUS`` and ``FRAME_CRC`` (see the interface
specification, section Frame CRC). The report says whether the frame was
displayed, which means that every active pixel came from the frame store.
A frame that repeats at a switch point is reported again with the same
number and CRC. When the output is blanked (before the first frame, while
the memory domain is down, after a late line or a crash lock) the report is
not displayed and its CRC covers the zeros that were sent. Free run changes
nothing, since the raster and its reports go on at the nominal timing.

Each report carries a 16-bit sequence count, which is 1 for the first
report after a core or pixel reset and steps by one with every report. A
host reads ``CRC_STATUS``, then ``FRAME_CRC``, then ``CRC_STATUS`` again,
and keeps the pair when both status reads agree. We
chose this over a copy taken when one of the registers is read, because it
keeps every register read free of side effects, and the count also shows
the host how many frames it did not see. Reports are 16.7 ms apart and the
three reads take about 3 us, so a retry is rare.

After a core or a pixel reset both registers read 0 until the first report.
A core reset leaves the pixel side alone, so the frame then in progress is
reported whole when it ends, and a frame that ends while the core domain
is in reset is not reported. A report still crossing when a core reset
asserts is lost. A pixel reset restarts the CRC with the
raster, and the first report covers the first active area after it.

The CRC runs on the pixel clock beside the output register, which it
shadows with its own input register. The state is not the usual CRC
register but that register divided by x^30 modulo the polynomial, and
inverted. In that form a pixel enters the state by plain
wiring (``red[0]`` at bit 0), and the loop holds only the multiply by x^30
modulo the polynomial and a constant, an XOR of 11 to 16 state bits and
one color bit per state bit (three LUT levels). One more step of the loop
with zero colors after the last pixel turns the state into the final CRC,
which the handshake takes in the next clock. The state rests at 0x36CEC187
through vertical blanking. Its inverse is the value that 30 steps take to
the usual initial value 0xFFFFFFFF. The displayed flag of a report starts
set at each active area, clears on any active pixel that is not from the
frame store, and counts only when the last pixel of the last active line
went out from the store. A memory reset or crash lock in the blanking after
that pixel therefore leaves a frame shown whole reported as displayed. A
crash lock into the blanking ends the active area it cuts, which is
reported, not displayed. A crash lock into the active area continues it,
blanked, so one report, not displayed, covers the lines before and after
the jump. Either way the frame after is reported as usual.


Test pattern
------------

For bring-up without render nodes, ``VIDEO_SOURCE`` bit 0 puts a test
pattern on the video output in place of the frame store. The pattern is made
on the pixel clock in the video unit and follows the raster and genlock like
any frame. The bit crosses to the pixel clock through a two-flop
synchronizer and is sampled at each switch point, which decides the source
of the whole next frame, so no frame is part pattern and part image.

In the active area, with ``x`` the pixel and ``y`` the line, and every
value 10 bits:

* Lines ``y < V_ACTIVE / 2`` (rounded down) hold eight vertical color bars
  of ``w = H_ACTIVE / 8`` pixels (rounded down). Bar ``b`` covers pixels
  ``b * w`` to ``(b + 1) * w - 1``, and the last bar runs to the end of the
  line. The bars are white, yellow, cyan, green, magenta, red, blue and
  black, each color at 0 or 1023.
* The other lines hold a ramp, the same on red, green and blue: ``x`` modulo
  1024, so every code appears once per line at the full raster.
* A red block (1023, 0, 0) of 32 by 32 pixels covers lines ``V_ACTIVE / 2``
  to ``V_ACTIVE / 2 + 31`` and pixels ``x0`` to ``x0 + 31``. ``x0`` is 0 in
  the first frame of every run of pattern frames and steps by one pixel per
  frame, back to 0 in the frame after it reaches ``H_ACTIVE - 32`` (or lies
  beyond it after a raster change), so a frozen output shows at once.
* Depth is 0.

Outside the active area the outputs are zero as for any frame. ``STATUS``
bit 11 (displaying) reads 0 while the pattern is shown. The pattern
needs no memory, so it is not blanked while the memory domain is down. A
pixel reset turns the pattern off until the next switch point after it and
sets ``x0`` back to 0.

The frame CRC covers a pattern frame like any other. Its report is not
displayed (no pixel came from the frame store) and carries the pattern flag
(``CRC_STATUS`` bit 10). While the pattern is shown, the frame store goes on
as usual: frames are handed over, fetched and released, and counted as
repeated or skipped, so switching back shows the newest frame at once.


Host interface
==============

The host reaches 32-bit registers through QSPI, SPI mode 0, SCK at most
25 MHz. Every phase uses all four IO lines, most significant nibble first.

==========  ==========  ======================================
Phase       SCK cycles  Content
==========  ==========  ======================================
opcode      2           0x38 write, 0xEB read
address     4           16-bit byte address, bits 1:0 ignored
dummy       8           read only, IO released by the host
data        8           32-bit register value
==========  ==========  ======================================

The unit drives IO only during the data phase of a read, changing it on the
falling edge of SCK. The eight dummy cycles (320 ns at 25 MHz) cover the
round trip to the core domain. A write takes effect in the core domain within
100 ns of the last rising edge of SCK. Chip select must stay high for at
least 40 ns between transfers. The register map is in the interface
specification.


Resets
======

A board reset and the PLL lock signals feed one reset controller. It asserts
each domain's reset asynchronously and releases it on that domain's own clock
after 16 clocks. Every unit of a domain is released on the same edge. The
reset reaches the units through branches of their own, the memory reset
through one stage per HyperRAM port before those, and the controller hands
out each root early by the clocks that these flops take. Each link, the
memory domain, the pixel domain and the core domain can also be reset alone
by writing the ``CONTROL`` register, and a link also by loss detection.

While a domain is in reset every FIFO or handshake that faces it reports full
or busy, so no port accepts a transfer while the logic behind it is in reset.

==========  ================================================================
Domain      Effect of its reset alone
==========  ================================================================
Link n      The packet being received is dropped. Packets whose descriptors
            have crossed are finished by the core. The pass buffer's two
            sides restart their pointers together once it is empty. The link
            retrains, and its status bit stays set until it is aligned. In
            the automatic mode a link reset through ``CONTROL`` sweeps the
            eye again first, a loss trains with the held taps.
Core        The links keep their alignment. Open frames and slots are
            discarded, counters and registers
            other than ``CONTROL`` return to their reset values, and every
            pass buffer restarts empty at a packet boundary, so every packet
            in progress at the reset, or begun before the pass buffer
            reopens, is dropped without a count. No frame opens
            until the video unit has reported which buffers it holds, so the
            buffer on display is never written.
Memory      Bursts in progress are abandoned and the controllers recalibrate.
            Write data pushed during the reset are not accepted and the
            writer holds. The video line reader's requests and line slots
            are reset with the memory domain, and it requests no line until
            the controllers have calibrated. Its read addresses take the
            pixel reset only, so the pixels already in its pipeline go out
            as read, and the output blanks from the first pixel that enters
            after the reset. The frame manager sees the reset and discards every
            open frame and every complete frame not yet handed over, as when
            all links are down, because any of them may have lost a row. The
            last closed, newest end-of-frame and last handed-over numbers
            become invalid as well.
            Video data outputs are zero until the next complete frame is
            shown. The devices keep their contents through the reset.
Pixel       Video outputs go low and timing restarts at line 0. A frame
            waiting for the switch point is released first and counted as
            skipped, because it was never shown, and so is a frame whose
            handover was still crossing when the reset asserted. The video unit then releases
            all its buffers by a holds report that names none, and genlock
            reacquires. A frame that completes during the reset is handed over
            after that report. The frame CRC registers read 0 until the first
            report after the restart.
Host        Chip select high resets the QSPI shift logic.
==========  ================================================================

A frame waiting for the switch point when the core domain is reset stays with
the video unit. If a pixel reset drops it, during the core reset or after it,
the frame is released as skipped once the video unit's side of the crossing
runs again, ahead of the holds report, so ``frame_skipped`` reads 1 after the
two resets. The video unit sees a core reset at its second pixel clock edge
after the reset asserts. A pixel reset that asserts before that edge counts
as coming with the core reset, as at a board reset, and the waiting frame is
freed uncounted by the report that names no buffer.


Clock crossings
===============

Every signal that crosses between clock domains goes through one of three
structures: an asynchronous FIFO whose Gray pointers step by one, a toggle
handshake with held data, or a two-flop synchronizer for a level.

==========================  ============  ============  ====================
Crossing                    From          To            Structure
==========================  ============  ============  ====================
Packet descriptors          link n        core          async FIFO, 8 deep
Freed packets               core          link n        Gray count
Pass buffer data            link n        core          dual-clock RAM
Link events, link up        link n        core          toggle, level
Pass buffer open            core          link n        level
Pass buffer flushed         link n        core          level
Eye sweep failed            link n        core          level
Eye sweep results           link n        core          toggle handshake
Mode and sweep decision     core          link n        level, held
Divided clock alive         link n        core          toggle
Write bursts                core          memory        async FIFO, 512 deep
Line requests               pixel         memory        async FIFO
Line data                   memory        pixel         dual-clock RAM, Gray
                                                        count of lines done
Frame handover, release     core, pixel   pixel, core   toggle handshake
Deadline, switch events     pixel         core          toggle
Registers to pixel domain   core          pixel         toggle handshake
``VIDEO_SOURCE`` bit        core          pixel         level
Holds request               core          pixel         level
Calibration status          memory        core          level
Calibration status          memory        pixel         level
Frame CRC report            pixel         core          toggle handshake
House sync                  pin           pixel         two-flop
Register access             host (SCK)    core          toggle handshake
==========================  ============  ============  ====================

nextpnr ignores false paths, so ``flow/check_timing.py`` reads every crossing
from each seed's timing report and checks the arrival at its endpoint against
the shorter of the source and destination periods. A crossing must go from a
flop output straight to a flop data input. The exceptions are asynchronous
reset assertion into a flop reset, the reset of CLKDIVF and the IDDR71Bs, the
LOADN and MOVE inputs of the DELAYFs, and the ports of the dual-clock RAMs.
``clk_mem`` and ``clk_mem90`` come from one PLL 90 degrees apart, so paths
between them are held to the spacing of their edges (1.667 ns rise to rise).

The link restart sequencer (``rtl/link_restart.sv``) drives the CLKDIVF and
IDDR71B reset and the DELAYF controls from the core clock, but only while
ECLKSYNCB is stopped, so nothing on the link side is clocked when they
change. The eye sweep (``rtl/link_sweep.sv``) drives LOADN and MOVE through
the same nets from the divided link clock while the link runs. That path
needs no timing because the DELAYF has no clock. LOADN low loads its start
value and a falling edge of MOVE steps it by one tap, whenever they arrive.
The sweep holds LOADN low for four divided clocks and each MOVE pulse for
two, and ignores the next four words before it observes (see Eye centring),
so an edge that arrives early or late only changes which of the ignored
words is the first to see the new tap. nextpnr times the path all the same,
because it takes every input of an I/O logic cell as a register input on the
cell's clock (here the divided link clock) with a nominal 0.1 ns setup, so
the sweep's path counts in the link word clock's figure. The sequencer and the
sweep meet in one LUT ahead of each control, and the report gives a net only
one launch clock, so a control net that it launches from the core shows up
as a crossing and is listed as an exception.


Derived sizes and margins
=========================

Link and lane rates
-------------------

A full frame has 1280 x 1024 pixels and four passes, at 60 frames per second,
spread over four nodes: 78.64 Msamples/s per node. A packet carries 1024
samples in 1027 words, so a link carries 78.87 Mwords/s against the 85.71
Mwords/s it can send, 92.0% of its capacity. The lane replays a pass in 1024
core clocks plus a gap between commands of at most 8 clocks, 79.3 M clocks/s,
88% of the 90 MHz core clock.

Frame store
-----------

A frame is 1280 x 1024 x 6 bytes = 7.86 MB, so the writes are 472 MB/s and
the line reads the same. A write burst is one tile row: 3 command clocks, 12
latency clocks, 48 data clocks and about 7 clocks of chip-select recovery, 70
clocks or 467 ns, an efficiency of 69%. A controller holds 10 or 11 rows of
every tile, 5.1 us of write bursts per tile. Its share of a line is at most
672 words in two bursts of 336, about 716 clocks or 4.8 us per 15.6 us line,
31% of its time. Tiles arrive at one per 12 us on average (four links, four
passes of 12 us each), so a controller is busy 31% + 5.1/12 = 74% of the time
at full rate. Line 0 is fetched in the last blanking line, at least 13.3 us ahead
(1432 pixel clocks, one line less the largest genlock shortening), and later
lines 19.4 us ahead. That is 2.5 and 3.6 times the longest share (4.8 us) plus
a write burst ahead of it.

Each controller port holds four buffers of 1024 x 672 port words (2.75 MB)
in 16 MB, one buffer per MB-aligned quarter.

Pool and pass buffer
--------------------

A resolve path takes its pool buffer when it starts a tile and keeps it until
the writer has pushed the tile's last row group into the write FIFOs. From
its grant the path reads the lane slot, frees the slot 1,028 clocks later and
hands the tile to the writer after 1,046, so it takes 1,047 clocks (11.6 us)
per tile. The writer moves one tile at a time in eleven row groups of 49
clocks and gives the buffer back 552 clocks after it took the tile, one tile
every 551 clocks (6.1 us) while the FIFOs have room. A group starts only when
each of its FIFOs has room for a whole row (at most 463 of the 512 words
reserved and not yet taken), and a controller holds two more rows in its row
buffer, so the writer runs up to about eleven rows ahead of a controller.

The pool is busiest with the four nodes in phase. In the full-rate node's
order every link finishes three tiles with three consecutive packets, so the
four paths ask for twelve buffers in three rounds of four, one packet period
(1,078.6 clocks at the full link rate) apart. The first buffer is back
1,598 clocks after the first round asks and the others follow 551 clocks
apart, so the second is back 8 clocks before the third round. With eight
buffers the third round finds two buffers for four paths, and the last two
wait 545 and 1,095 clocks for the third and fourth releases. With ten, all
four find one, with those 8 clocks to spare.

Line reads take more than 8 clocks. A controller reads its share of a
line (624 or 672 words in two bursts) in 4.5 or 4.8 us of every 15.6 us
line, and at the switch point it reads lines 0 and 1 back to back in 9.3 us.
A row write takes 72 memory clocks (43.2 core clocks) against the writer's
49, so after a read a controller catches up only 5.8 clocks per row. Two
single line reads within the first four tiles of a burst hold the fourth
release back by up to 155 clocks. The switch point's reads, when they start
as the writer begins the burst's first tile, hold the second release back
until 354 clocks after the third round. The round-robin grant serves the
paths in the order in which they ask, so the longest wait falls on the link
whose pass 3 reaches its scheduler last, by a clock or more.

These figures come from an event-level model of the unit at the full rate
(``model/pool_bound.py``), which follows the clock counts of the RTL for the
links, schedulers, lanes, resolve paths, pool grant, writer, write FIFOs and
HyperRAM bursts, with the line reads of the full raster. It reproduces the
full-rate run with the nodes in phase (run record Full-rate run). With the
links reaching their schedulers up to one clock apart, as that run's first
round waits show, it gives longest waits of 1, 1, 543 and 1,249 clocks on
paths 0 to 3, as measured, and third-round waits of 542.9 and 1,139 clocks on
average over the line phase, against 542.8 and 1,129.6 in the run
(``python3 model/pool_bound.py inphase``). Pool waits of the four paths in the
worst burst, in clocks (``python3 model/pool_bound.py worst``):

=======  ====================  ====================  ====================
Buffers  No line read          Single line reads     Switch point
=======  ====================  ====================  ====================
8        1, 2, 545, 1,095      1, 2, 545, 1,250      1, 355, 906, 1,456
10       1, 2, 3, 4            1, 2, 3, 4            1, 2, 3, 355
11       1, 2, 3, 4            1, 2, 3, 4            1, 2, 3, 4
=======  ====================  ====================  ====================

A pool wait reaches a link only through the lane slots, because a waiting
path keeps the slot of its tile. A link waits for a lane slot only when a new
tile reaches the head of its pass buffer while all four slots are busy. The
node then has at most two other tiles open, so at least two closed tiles
still hold slots, and the new tile waits for the older one, X, to be read.
If every tile is closed by its pass 3, the node can open its second open tile
only after X's pass 3, so the new tile is at least the third packet after it.
X asks for the pool 1,046 clocks after its pass 3 reaches the scheduler, and
the new tile looks for a slot 3,247 clocks after it, so the lane waits for
X's pool wait less 1,173 clocks (13.0 us). A tile closed short by node-slot
reuse (the node withheld its pass 3, or the pass was lost) keeps its lane
slot until the next tile of its node slot arrives. That tile can then be the
new one, in the second packet after X's pass 3, and the lane waits for X's
pool wait less about 100 clocks (1.1 us).

The longest pool waits fall in the third round on a link's third tile of the
burst, which no closed tile follows. A link can still put two tiles into a
burst, with its pass 3 packets in the first and third rounds and a pass 0 in
between, and keep two tiles open. Its third-round tile, X, then waits up to
905 clocks with eight buffers, for the third release, because eleven tiles
ask before the third round ends. If the link's next packets are the pass 3 of
its third tile and the pass 0 of two new tiles, the second new tile finds all
four slots busy, but X's slot comes free 283 clocks before it looks. If the
link has instead withheld its third tile's pass 3, the second new tile takes
that node slot, closes the tile and finds all four slots busy a packet
earlier. This is the worst alignment for the lane slots. Links 0 to 2 run as
above. Link 3 runs in phase with them, one clock later, and sends its first
three tiles in the same order. It then opens tiles 3, 4 and 5 in node slots
0, 1 and 2 and sends their passes 0 to 2 round robin. Tile 4's pass 3 comes
with the others' first round, then tile 6's pass 0 in node slot 1, tile 3's
pass 3 with the others' third round, and tile 7's pass 0 in node slot 0. Tile
5 gets no pass 3, so tile 8's pass 0 in node slot 2 closes it, and tile 8
waits 795 clocks (8.8 us) for a lane slot behind tile 3, which waits 905
clocks for the pool. With ten or eleven buffers the third round finds four
buffers even when the switch point's reads hold the second release back, so
tile 3 does not wait.

The pass buffer holds three packets of 1,024 samples (3,072 words). A packet
takes a slot at its tile header only if fewer than three committed packets
are still held, as the link side sees the lane's frees, and it is dropped and
counted as an overflow otherwise. With packets back to back at the full link
rate the lane replays each in 1,024 clocks, so a tile header finds one packet
held, or two when the lane started the one before a few clocks late. The
oldest packet that must be freed for the new one to fit was freed 1,079
clocks (12.0 us) before, so the lane could stand still for one more packet
period before a packet is lost. We call that time the room. A lane-slot wait
takes its length off the room, and the lane then makes up 54.6 clocks per
packet at the full link rate and 148 at the average of 1,116 words per
packet. The claims of new tiles, which the frame manager serves one at a
time in six clocks, put the last of four links up to 26 clocks behind, which
it makes up within a packet.

The worst alignments found for each pool size (``python3 model/pool_bound.py
worst``, and searches of 6,000 alignments for each size and figure over the
node leads, the packet orders and the phase of the line reads, ``python3
model/pool_bound.py search``):

=======  ============  =====================  =====================  ==========
Buffers  Longest pool  Lane-slot wait and     Lane-slot wait and     Block RAMs
         wait          room, every tile       room, one tile
                       complete               closed short
=======  ============  =====================  =====================  ==========
8        16.2 us       0, 12.0 us             9.0 us, 3.2 us         187 of 208
10       3.9 us        0, 12.0 us             0, 12.0 us             193 of 208
11       4 clocks      0, 12.0 us             0, 12.0 us             196 of 208
=======  ============  =====================  =====================  ==========

With complete tiles no pool size makes a lane wait for a slot, so the waits
never reach a pass buffer. With eight buffers a tile closed short beside the
switch point's reads leaves 3.2 us of room, less than a third of a packet
period, and the lane needs 15 packets to make up the longest lane-slot wait,
812 clocks, that the search found. That wait needs the switch point's reads,
once a frame. With single line reads the same order holds the lane for at
most 433 clocks (7.2 us of room left), which the lane makes up in eight
packets, before that link's next burst twelve packets later, so the lane does
not fall behind across repeated waits. With ten buffers the longest wait,
3.9 us, falls on a tile whose slot no new tile needs, and the room stays
12.0 us. With eleven no path waits longer than the four clocks of the
round-robin grant. Whatever the pool size, a tile closed short leaves about
100 clocks (1.1 us) of pool wait before its link waits for a lane slot.

The unit has ten buffers. Eight fail the rule that every pass buffer keeps
one packet period of room. With ten, the longest wait, 3.9 us, falls on a
tile whose slot no new tile needs, so every pass buffer keeps its 12.0 us of
room in every alignment the model found. Eleven would also end the waits
themselves, but block RAM row 22, which holds the pool beside the write
FIFOs and line buffers, has room for only ten groups of three adjacent
block RAMs, and the eleventh buffer would put the pool's read merge across
two rows of the crowded band. The margin that ten leave is small: the third
round finds its buffers with 8 clocks to spare when no line read
intervenes.

For a testbench, the worst alignment for the pool is the four nodes in phase
on equal bit periods in the full-rate node's order, with the raster's switch
point 35 to 41 us after the start of the first pass-3 packet of a burst. The
longest waits come with the switch point 35.9 us after it, when the writer
starts the burst's first tile. With the nodes' frame end anywhere from line 0
to line 980 the switch point falls inside the nodes' traffic. In the
full-rate runs with the nodes in phase no pass buffer held more than one
packet and no lane stalled. The ``inphase`` case of the top-level testbench
drives the in-phase case and checks that the overflow counters stay at zero.


Latency window
--------------

A frame goes on display at the switch point, the start of line 1065, and its
first line reaches the pins one line (15.6 us) later. After the deadline the
frame manager may still have to resolve and write the last open tiles: at
most twelve tiles, 89 us at 7.4 us each, plus the handover crossing. The
deadline line must therefore come at least 7 lines (109 us) before the switch
point, so ``DEADLINE`` must not exceed line 1058 at the full raster.

The requirement is that a frame's first line reaches the pins within one
frame period (16.67 ms) of its last tile. That holds when the nodes' last
tile of a frame completes after the switch point of the previous period plus
one line, and before the deadline. The nodes' frame end, which is locked to
house sync, must fall in that window, and the host sets ``DEADLINE`` just
after it. A frame that completes after its switch point is counted as late.

A returning link must also bring its output back within three frames (see
Lost link). Let the frame end lie a time ``e`` after the switch point, and
let the link need a time ``U`` from its return to training. A link that
returns just less than ``U`` before the start of a node frame misses that
frame, and the next one completes one period later, goes on display at the
following switch point and reaches the pins one line after it. Its first
line then comes ``3P + U + line - e`` after the return, for a frame period
``P``, which stays within three frames only when ``e >= U + line``. With the
held taps ``U`` is at most 35.1 us, so a frame end from line 3 on keeps the
bound. A return whose held taps no longer lock needs ``U`` = 1,857.3 us
(see Eye centring), so the three frames then hold only for a frame end at
or after the start of line 119, 1,875.6 us after the switch point at the
full raster, and we keep one more line for the counts that this sum rounds,
line 120. The window for the nodes' frame end is therefore from line 120
to the deadline for the three-frame return in every case, from line 3 for
a return with the held taps, and from line 0 for the latency alone. A frame end earlier
than line 120 is allowed, and a return that needs a sweep then takes up to
four frames.

Block RAMs and multipliers
--------------------------

===============================  ==========  ===========
Use                              Block RAMs  Multipliers
===============================  ==========  ===========
Pass buffers, 4 x 3K x 48        36
Tile slots, 4 x 4 x 7            112
Resolved-tile pool, 10 x 512x96  30
HyperRAM write FIFOs             3
HyperRAM row buffers             3
Line buffers, 3 x 3              9
Lane products, 4 x 3 x 2                     24
Video unit                                   1
Total, of 208 and 156            193         25
===============================  ==========  ===========

Each lane product is a 9-bit by 24-bit significand multiply, which takes two
18x18 multipliers. The resolve division uses no multipliers. Synthesis of the
whole design gives exactly these counts (``make synth``).

Pins
----

The CABGA554 has 27 I/O on its bottom edge (bank 4 has 14 and bank 8 has
13), and three 16-bit HyperRAM ports need 75. Port 0 therefore sits in the
left upper bank 7 and port 1 in the right upper bank 2, both at 1.8 V, and
port 2 uses the bottom banks 8 and 4. The links need 36 pins per side and go
in the lower side banks 6 and 3 (48 pins each). The full list is in the pin
plan.
