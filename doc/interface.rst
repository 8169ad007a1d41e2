=======================
Interface specification
=======================

The unit sits between four render nodes and the channel blender. Each node
sends its rendered tiles over its own LVDS link, and the unit sends the
resolved image to the blender as parallel video at 108 MHz, with its frame
timing locked to the studio's house sync. Three HyperRAM ports of two devices
each hold the frame store and are driven by the unit alone. The host sets the
pass weights, the raster and the frame deadline, and reads status and event
counters, through a QSPI register port. The board supplies a 25 MHz
oscillator and a reset. What the unit does with the image is defined in the
specification and the bit-exact model. This document gives what is seen at
the ports and registers.

.. contents::
   :local:
   :depth: 1


Ports
=====

These are the ports of ``daloa_top``. Balls and I/O standards are those of
``constraints/daloa.lpf``, which ``make test-pins`` checks against the port
list (see the pin and bank plan). Buses are listed bit 0 first, and a
differential port gives its P ball and then its N ball after a slash. Timing
names the clock that launches an output or samples an input.

Clocks, reset and configuration
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 18 18 18 30

   * - Port
     - Dir
     - Bank
     - Balls
     - Standard
     - Timing
     - Function
   * - ``osc_25m``
     - in
     - 0
     - A2
     - LVCMOS33
     - 25 MHz clock
     - Board oscillator on ULC_GPLL1T_IN, reference of PLL A (core and
       memory clocks) and PLL B (pixel clock).
   * - ``reset_n``
     - in
     - 0
     - A3
     - LVCMOS33, pull-up
     - asynchronous
     - Board reset, active low. Any low pulse resets every domain.
   * - ``cfg_flash_cs_n``
     - out
     - 8
     - AB2
     - LVCMOS18
     - static
     - Select of the configuration flash, held high after configuration.

Host
----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 18 18 18 30

   * - Port
     - Dir
     - Bank
     - Balls
     - Standard
     - Timing
     - Function
   * - ``qspi_sck``
     - in
     - 0
     - A12
     - LVCMOS33
     - clock, 25 MHz at most
     - QSPI clock, SPI mode 0, on PCLKT0_0.
   * - ``qspi_cs_n``
     - in
     - 0
     - A11
     - LVCMOS33, pull-up
     - asynchronous, high for at least 40 ns between transfers
     - Chip select, active low. High resets the shift logic at once.
   * - ``qspi_io[3:0]``
     - inout
     - 0
     - C11 B11 E11 D11
     - LVCMOS33, 8 mA, slow slew, pull-up
     - sampled on rising SCK, driven from falling SCK
     - Opcode, address and data, most significant nibble first.
   * - ``host_irq_n``
     - out
     - 0
     - A10
     - LVCMOS33, 4 mA, slow slew
     - ``clk_core``, asynchronous to the host
     - Interrupt, active low. Driven both ways, so it cannot be wired-OR.

Video
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 18 18 18 30

   * - Port
     - Dir
     - Bank
     - Balls
     - Standard
     - Timing
     - Function
   * - ``vid_clk``
     - out
     - 1
     - E13
     - LVCMOS33, 8 mA, fast slew
     - ``clk_pixel`` through ODDRX1F
     - Forwarded pixel clock, 108 MHz, rising in the middle of each data bit.
   * - ``vid_de``, ``vid_hs``, ``vid_vs``
     - out
     - 0
     - C10, D10, E10
     - LVCMOS33, 8 mA, fast slew
     - ``clk_pixel``, sampled on rising ``vid_clk``
     - Data enable, horizontal and vertical sync, active high.
   * - ``vid_red[9:0]``
     - out
     - 1
     - E14 D13 D14 C13 C14 B13 B14 A14 A15 D16
     - LVCMOS33, 8 mA, fast slew
     - as ``vid_de``
     - Red code, resolved pixel bits [9:0].
   * - ``vid_green[9:0]``
     - out
     - 1
     - E16 B16 C16 A16 A17 B17 C17 D17 E17 C18
     - LVCMOS33, 8 mA, fast slew
     - as ``vid_de``
     - Green code, pixel bits [19:10].
   * - ``vid_blue[9:0]``
     - out
     - 1
     - D18 E19 D19 C19 B19 A18 A19 A21 A22 B21
     - LVCMOS33, 8 mA, fast slew
     - as ``vid_de``
     - Blue code, pixel bits [29:20].
   * - ``vid_depth[15:0]``
     - out
     - 0
     - D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8 C8 E8 D8 D9 C9
     - LVCMOS33, 8 mA, fast slew
     - as ``vid_de``
     - Depth, pixel bits [45:30].
   * - ``house_sync``
     - in
     - 0
     - B4
     - LVCMOS33, pull-down
     - asynchronous, two-flop synchronizer on ``clk_pixel``
     - Studio frame pulse for genlock. It must stay high and low for at
       least two pixel clocks (18.5 ns) to be seen. The active edge is set
       by ``GENLOCK`` bit 1.

Links
-----

Every link port is LVDS at 2.5 V with the receiver's 100 ohm termination on
(``DIFFRESISTOR=100``). Each link clock sits on a PCLK pin of its bank.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 30 10 14 24

   * - Port
     - Dir
     - Bank
     - Balls (P/N)
     - Standard
     - Timing
     - Function
   * - ``link0_clk``
     - in
     - 6
     - H2/H1
     - LVDS
     - 300 MHz clock
     - Forwarded clock of node 0, on PCLKT6_0.
   * - ``link0_data[7:0]``
     - in
     - 6
     - K2/J1 K3/L3 L2/M1 K1/L1 N1/N2 N3/M3 P4/P5 P6/N4
     - LVDS
     - both edges of ``link0_clk``
     - Lanes 0 to 7 of link 0.
   * - ``link1_clk``
     - in
     - 6
     - H3/J3
     - LVDS
     - 300 MHz clock
     - Forwarded clock of node 1, on PCLKT6_1.
   * - ``link1_data[7:0]``
     - in
     - 6
     - R4/T5 R6/T4 V4/U5 U6/U4 W4/V6 W5/W6 T3/U3 R3/P3
     - LVDS
     - both edges of ``link1_clk``
     - Lanes 0 to 7 of link 1.
   * - ``link2_clk``
     - in
     - 3
     - H25/H26
     - LVDS
     - 300 MHz clock
     - Forwarded clock of node 2, on PCLKT3_0.
   * - ``link2_data[7:0]``
     - in
     - 3
     - K25/J26 K24/L24 L25/M26 K26/L26 N26/N25 N24/M24 P23/P22 P21/N23
     - LVDS
     - both edges of ``link2_clk``
     - Lanes 0 to 7 of link 2.
   * - ``link3_clk``
     - in
     - 3
     - H24/J24
     - LVDS
     - 300 MHz clock
     - Forwarded clock of node 3, on PCLKT3_1.
   * - ``link3_data[7:0]``
     - in
     - 3
     - R23/T22 R21/T23 V23/U22 U21/U23 W23/V21 W22/W21 T24/U24 R24/P24
     - LVDS
     - both edges of ``link3_clk``
     - Lanes 0 to 7 of link 3.

HyperRAM
--------

Bit 0 of a two-bit port belongs to device A and bit 1 to device B, and
``hrN_dq[7:0]`` is device A. Outputs are launched on ``clk_mem`` except CK,
which leaves an ODDRX1F on ``clk_mem90``. DQ and RWDS are captured by an
IDDRX1F on ``clk_mem`` behind a DELAYF that calibration sets. Both devices of
a port share ``hrN_reset_n``. The board must pull ``hr2_cs_n[0]`` high,
because its ball is the WRITEN pin of the configuration bank and the FPGA
does not drive it while it loads.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 30 14 14 24

   * - Port
     - Dir
     - Bank
     - Balls
     - Standard
     - Timing
     - Function
   * - ``hr0_ck[1:0]``
     - out
     - 7
     - E4/F3 F5/F4
     - SSTL18D_I, fast slew
     - ``clk_mem90``
     - CK and CK# pair, 150 MHz, stopped between bursts.
   * - ``hr0_cs_n[1:0]``
     - out
     - 7
     - F1 H5
     - LVCMOS18, fast slew
     - ``clk_mem``
     - Chip select.
   * - ``hr0_rwds[1:0]``
     - inout
     - 7
     - D2 K5
     - LVCMOS18, fast slew
     - ``clk_mem``
     - Read-write data strobe.
   * - ``hr0_dq[15:0]``
     - inout
     - 7
     - D4 D3 B1 B3 E1 E3 D1 F2 J6 K6 H4 L5 J4 M6 M4 K4
     - LVCMOS18, fast slew
     - ``clk_mem``
     - Data, both CK edges.
   * - ``hr0_reset_n``
     - out
     - 7
     - H6
     - LVCMOS18
     - ``clk_mem``
     - Device reset, active low.
   * - ``hr1_ck[1:0]``
     - out
     - 2
     - E23/F24 F22/F23
     - SSTL18D_I, fast slew
     - ``clk_mem90``
     - As port 0.
   * - ``hr1_cs_n[1:0]``
     - out
     - 2
     - F26 H22
     - LVCMOS18, fast slew
     - ``clk_mem``
     - As port 0.
   * - ``hr1_rwds[1:0]``
     - inout
     - 2
     - D25 K22
     - LVCMOS18, fast slew
     - ``clk_mem``
     - As port 0.
   * - ``hr1_dq[15:0]``
     - inout
     - 2
     - D23 D24 B26 B24 E26 E24 D26 F25 J21 K21 H23 L22 J23 M21 M23 K23
     - LVCMOS18, fast slew
     - ``clk_mem``
     - As port 0.
   * - ``hr1_reset_n``
     - out
     - 2
     - H21
     - LVCMOS18
     - ``clk_mem``
     - As port 0.
   * - ``hr2_ck[1:0]``
     - out
     - 8, 4
     - AA2 AB24
     - LVCMOS18, fast slew
     - ``clk_mem90``
     - CK, 150 MHz, stopped low between bursts.
   * - ``hr2_ck_n[1:0]``
     - out
     - 8, 4
     - AB3 AA24
     - LVCMOS18, fast slew
     - ``clk_mem90``
     - CK#, the complement of CK from its own ODDRX1F, high while CK is
       stopped. The bottom banks have no differential output.
   * - ``hr2_cs_n[1:0]``
     - out
     - 8, 4
     - AD3 AA22
     - LVCMOS18, fast slew
     - ``clk_mem``
     - Chip select, from a fabric flip-flop because AD3 has no IO register.
   * - ``hr2_rwds[1:0]``
     - inout
     - 8, 4
     - AC2 AB25
     - LVCMOS18, fast slew
     - ``clk_mem``
     - Read-write data strobe.
   * - ``hr2_dq[15:0]``
     - inout
     - 8, 4
     - AE2 AD2 AF2 AE1 AD1 AC1 AB1 AA1 AE25 AD25 AF25 AE26 AD26 AC26 AB26
       AA26
     - LVCMOS18, fast slew
     - ``clk_mem``
     - Data. Bits 7:0 share the configuration data pins D0 to D7 with the
       flash.
   * - ``hr2_reset_n``
     - out
     - 4
     - AA23
     - LVCMOS18
     - ``clk_mem``
     - Device reset, active low.

The burst format, calibration and the timing budget of these pins are in the
specification, section Frame store.


Link protocol at the pins
=========================

Words, packets, the CRC, idle patterns and training are defined in the
specification, section Link. At the pins a link is a forwarded 300 MHz clock
and eight data pairs at 600 Mb/s, sampled on both clock edges, so a unit
interval is 1.667 ns and a 56-bit word of seven bits per pair takes
11.667 ns (85.714 MHz). The transmitter must launch each clock edge in the
middle of its data bit, a quarter of the clock period after the data
change, as the node model of the testbenches does (``tb/common``).

Inside the FPGA the clock reaches the IDDR71B through ECLKSYNCB and the edge
clock tree, while each data pair passes a DELAYF. The extra insertion delay
of the clock path is not in any data sheet we have, and the board's pairs
differ, so by default each pair finds its own eye at every training: the
link sweeps the DELAYF of all eight pairs through its 128 taps and centres
each pair in its own passing run (see the specification, section Eye
centring). The DELAYF has 128 taps of 25 ps (assumed typical, 22 to 30 ps
allowed), a range of 2.8 to 3.8 ns, more than one and a half unit
intervals, so any static offset of a pair can be centred. Training also
finds whether the IDDR71B puts the first bit in time on Q0 or on Q6, so
neither order has to be known in advance.

The board and the node must meet two rules for this:

* **Idle runs.** A node sends its idle words as one run of at least 70 words
  in every packet period, as training already needs. At full rate a packet
  period is 1,116 words, the 1,027-word packet and about 89 spare words.
  The sweep observes each tap for 1,148 words, enough to find 16 clean idle
  words from any start phase.
* **Skew.** Whole bits of skew between the pairs of one link are taken up by
  the word alignment of each pair and up to one word (7 bits) by the
  one-word delay of the lanes that arrive early. The sweep can add one bit,
  since a pair may centre in the next eye, so the board's skew between the
  pairs of one link must stay within 6 bits (10.0 ns at 600 Mb/s),
  including the node's own skew. No skew limit holds between links.

The budget of one pair, after centring:

==========================================  ========  ===============
Term                                        Value     Source
==========================================  ========  ===============
Unit interval                               1.667 ns
Clock edge to data centre at the pins       0.20 ns   assumed
Clock and data jitter, peak to peak         0.15 ns   assumed
Receiver input skew and duty cycle          0.10 ns   assumed
IDDR71B setup plus hold                     0.30 ns   assumed
Tap quantization of the centre, 2 taps      0.05 ns   at 25 ps
Drift after centring, tap size and clock    0.17 ns   assumed
Margin, each side                           0.35 ns
==========================================  ========  ===============

Release 1.0 spent 0.20 ns on the skew between pairs within a bit, which one
shared delay had to serve. Each pair now has its own centre, so that term
goes. In its place come the quantization of the centre, whose run edges are
known to a tap each side, and a drift term: nothing re-centres a link that
stays up, and a centre near tap 97, the highest that the choice of run
allows at 22 ps, moves 24 ps for each percent that the tap size changes.
The drift term allows 5 % on the tap size at that tap (0.12 ns) and 0.05 ns
on the clock path. A link whose eye has moved further must be re-centred by
a soft reset through ``CONTROL`` or by its next loss of alignment.

The link testbench (``make test-sweep``) drives offsets within the bit that
differ by more than a unit interval between the pairs of one link, whole-bit
skews of up to six bits and an unknown clock-path offset, with taps of 22,
25 and 30 ps and a setup and hold window that leaves a narrow eye.

``LINK_MODE`` bit 0 selects the fixed mode of release 1.0 instead, for
bring-up: every pair of every link takes ``LINK_DELAY``, so the offset left
by the board and the clock path must then agree across all pairs within the
margin. The passing range is found by stepping ``LINK_DELAY``, resetting the
links through ``CONTROL`` at each step and watching ``crc_error`` and
``realign``. Both registers apply at the next restart of each link.

After its clock returns, a link comes up within about 10 us when its held
taps still lock: 256 core clocks to see the clock steady, the restart
sequence with four core clocks per DELAYF tap, then training. At the first
training after configuration, after a soft reset or a mode change, the link
sweeps first and comes up within 1.77 ms, and a return whose held taps no
longer lock within 1.83 ms (see the specification, section Eye centring,
for the steps). Training must find all of its idle words in one run,
because any other word restarts it. A lane may need six word alignment
steps of six words each, then 16 matching words, and the link another 16
on all lanes, so a run of about 70 idle words is needed. When lane 0 needs
no step but other lanes end a word apart, every lane takes one more step to
show the ALIGNWD direction, and training takes a second run. The direction
is kept until the next link reset. In ``make test-link`` (fixed mode) a link
reset during packets with 80 idle words between them came up in the first
gap and lost no later packet, whichever way ALIGNWD stepped.


Registers
=========

The host reads and writes 32-bit registers through the QSPI port (see the
specification, section Host interface). Addresses are byte addresses and bits
1:0 are ignored, so every register is a word. A read of an address that is not
in the map returns 0, and a write to it is ignored. Bits not listed in a
register read as 0. A write to a read-only register is ignored.

Every register except ``CONTROL`` returns to its reset value when the core
domain is reset. An access that reaches the core domain while it is in reset
is not performed. A write is lost and a read returns 0xFFFFFFFF. The access
counts as reaching the core domain in the clock where the core sees the
synchronized request, so an access seen in the first clock after the reset is
released is performed.

Register map
------------

=========  ===============  ======  ==========  =============================================
Address    Name             Access  Reset       Function
=========  ===============  ======  ==========  =============================================
0x000      ID               R       0x44414C4F  constant, "DALO" in ASCII
0x004      VERSION          R       0x00010100  register map version 1.1
0x008      CONTROL          R/W1    0           soft resets, see below
0x00C      STATUS           R       inputs      link, genlock, display and memory state
0x010      IRQ_STATUS       R/W1C   0           sticky events
0x014      IRQ_ENABLE       R/W     0           events that drive ``host_irq_n``
0x018      FRAME_STATUS     R       inputs      displayed and last closed frame numbers
0x020      WEIGHT0          R/W     0x3E800000  staged weight of pass 0, binary32 (0.25)
0x024      WEIGHT1          R/W     0x3E800000  staged weight of pass 1
0x028      WEIGHT2          R/W     0x3E800000  staged weight of pass 2
0x02C      WEIGHT3          R/W     0x3E800000  staged weight of pass 3
0x030      WEIGHT_COMMIT    R/W     0           commit of the staged weights, see below
0x034      GRID             R/W     0x00002028  tile columns [5:0] (40), rows [13:8] (32)
0x040      H_TOTAL          R/W     1688        clocks per line [11:0]
0x044      H_ACTIVE         R/W     1280        active pixels per line [11:0]
0x048      H_SYNC           R/W     0x05A00530  HS from pixel [11:0] (1328) up to [27:16] (1440)
0x04C      V_TOTAL          R/W     1066        lines per frame [11:0]
0x050      V_ACTIVE         R/W     1024        active lines [11:0]
0x054      V_SYNC           R/W     0x04040401  VS from line [11:0] (1025) up to [27:16] (1028)
0x058      DEADLINE         R/W     1030        line of the frame deadline [11:0]
0x05C      GENLOCK          R/W     0x00000001  enable [0], polarity [1], offset [31:8]
0x060      GENLOCK_STEP     R/W     256         largest last-line correction [11:0], clocks
0x064      LINK_DELAY       R/W     0           DELAYF setting of every link lane [6:0]
0x068      CRC_STATUS       R       0           frame CRC report: frame, displayed, valid, sequence
0x06C      FRAME_CRC        R       0           CRC-32 of the colors of the reported frame
0x070      LINK_MODE        R/W     0           fixed delay [0]: 1 = ``LINK_DELAY`` on every pair
0x074      VIDEO_SOURCE     R/W     0           test pattern [0]: 1 = pattern, 0 = frame store
0x100      link counters    R/W     0           see Counters
0x200      global counters  R/W     0           see Counters
0x300      LINK_TAP         R       0           tap and run width of each pair, see below
=========  ===============  ======  ==========  =============================================

The sync ranges include the first value and exclude the second, so the
default HS is high for pixels 1328 to 1439 and VS for lines 1025 to 1027.
``GRID`` is passed to the schedulers and the frame manager as it is written.
The video timing registers, ``DEADLINE``, ``GENLOCK`` and ``GENLOCK_STEP``
take effect at the next start of vertical blanking (see Video and host port
timing). ``LINK_MODE`` and ``LINK_DELAY`` are applied at the next restart of
each link, and ``VIDEO_SOURCE`` at the next switch point.

Link taps
---------

``LINK_TAP`` of lane ``i`` of link ``n`` is at ``0x300 + 0x20 * n + 4 * i``.

=======  ===================================================================
Bits     Meaning
=======  ===================================================================
6:0      DELAYF tap in use
15:8     width of the chosen passing run, in taps (1 to 128); 0 in the
         fixed mode and before the first sweep
=======  ===================================================================

The values change once per sweep, or at each restart in the fixed mode,
where the tap reads ``LINK_DELAY``. They hold through a loss of the link, a
core reset and a board reset, and only configuration clears them. The same
holds for the decision whether to sweep, so after a board reset a returning
link in the automatic mode trains on its held taps. The values describe the
link only while it is up (``STATUS`` bits 3:0). The width times the tap
size (25 ps typical) is the eye opening that the sweep measured, to within a
tap.

CONTROL
-------

Writing a 1 to a bit starts the reset of one domain, and writing 0 does
nothing. A bit reads 1 from the write until the reset controller has
reported that reset, and as long as the reset is in progress. A link bit
also reads 1 whenever that link is not up (``STATUS`` bits 3:0 clear),
whatever the cause, so after a link reset it stays 1 until the link has
trained. ``CONTROL`` is reset only by the board reset, so a core reset
started here does not clear it.

====  ==========================
Bit   Reset
====  ==========================
0-3   link 0 to link 3
4     core domain
5     memory domain
6     pixel domain
====  ==========================

STATUS and FRAME_STATUS
-----------------------

=======  ===========================================================================
STATUS   Meaning
=======  ===========================================================================
3:0      link n aligned and out of reset (``link_up``)
7:4      link n lost: set when the link is declared lost, cleared when it is aligned
8        genlock locked
9        house sync present
10       the frame on display is repeating
11       displaying: a frame from the frame store is on the pins, not blanked
         (late line, crash lock, memory reset) and not the test pattern
14:12    memory controller n calibrated
15       a memory controller reports a calibration failure
=======  ===========================================================================

=============  ===================================================
FRAME_STATUS   Meaning
=============  ===================================================
7:0            number of the frame on display, 0 until a frame goes on
               display after a pixel reset
15:8           last closed frame number
16             last closed frame number valid
=============  ===================================================

Frame CRC
---------

``FRAME_CRC`` holds the CRC-32 of the colors of the last frame whose active
area has ended, and ``CRC_STATUS`` the rest of that report (see the
specification, section Frame CRC, for the bits covered and the CRC
parameters). Both change in the same core clock, once per frame.

============  ===================================================================
CRC_STATUS    Meaning
============  ===================================================================
7:0           number of the frame on display (as ``FRAME_STATUS`` bits 7:0)
8             displayed: every active pixel of the frame came from the frame store
9             valid: a report has arrived since the last core or pixel reset
10            test pattern: the frame was the test pattern (see the specification)
31:16         sequence count, 1 for the first report after a reset
============  ===================================================================

To read a consistent pair, the host reads ``CRC_STATUS``, ``FRAME_CRC`` and
``CRC_STATUS`` again, and repeats the three reads when the two status values
differ. A step of more than one in the sequence count between two pairs means
that frames went by unread. For example, ``CRC_STATUS`` = 0x002C0321 and
``FRAME_CRC`` = 0x66A30F2D report frame 0x21 (33), displayed, as the 44th
frame since the last reset.

Interrupts
----------

Each ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it.
An event in the same clock as the clear sets the bit again. ``host_irq_n`` is
low while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, one core
clock after the bits change.

=====  ============================================================
Bit    Event
=====  ============================================================
3:0    link n lost
7:4    link n aligned again after it was lost
8      frame discarded
9      frame late
10     a memory controller reported a calibration failure
=====  ============================================================

Weight commit
-------------

A write to ``WEIGHT_COMMIT`` asks the frame manager to use the four staged
weights from frame ``N`` = bits 7:0 of the written value (see the
specification, section Frames). A read returns ``N`` of the last commit in
bits 7:0 and, in bit 8, whether the frame manager refused that commit. Bit 8
is cleared by the next commit. A refusal arriving in the same clock as a new
commit write sets it.

Counters
--------

Every counter is 32 bits wide and wraps. A write of any value clears it, and
a pulse in the same clock as the clear is counted after it, so the counter
then reads 1. A read returns every pulse that came before the clock in which
the core handles the read. A pulse in that clock is counted after the read
and shows in the next one. Each counter input may pulse at most three times
in any 120 core clocks, which every event source meets with a wide margin.

The counter of event ``k`` of link ``n`` is at ``0x100 + 0x40 * n + 4 * k``,
the global counters start at 0x200.

===  ==================  ====================================================
k    Link counter        Counted when
===  ==================  ====================================================
0    crc_error           a packet is dropped for its CRC
1    framing_error       a packet is dropped for a control value or length
2    overflow            a good packet is dropped for lack of a pass buffer
3    realign             alignment is lost and retrained
4    lost                the forwarded clock is lost
5    accepted            a pass is accepted
6    bad_header          a pass is dropped, tile outside the grid or slot 3
7    out_of_order        a pass is dropped, pass index not higher
8    stale_frame         a pass is dropped, frame not open and not openable
9    frame_full          a pass is dropped, no frame or buffer free
10   duplicate_tile      a pass is dropped, tile already claimed
11   closed_short        a tile is resolved with fewer than four passes
12   eye_fail            an eye sweep fails and the link restarts
===  ==================  ====================================================

=======  ================  ====================================================
Address  Global counter    Counted when
=======  ================  ====================================================
0x200    frame_complete    a frame completes
0x204    frame_discarded   a frame is discarded
0x208    frame_skipped     a complete frame never goes on display
0x20C    frame_repeated    the frame on display repeats at a switch point
0x210    frame_late        a frame completes after its switch point
0x214    weight_refused    a weight commit is refused
0x218    line_late         a frame is blanked because a line was not fetched
=======  ================  ====================================================

Addresses in the counter ranges that name no counter read 0.

A link reset through ``CONTROL`` counts neither ``realign`` nor ``lost``.

A core reset clears every counter. A frame waiting for the switch point when
the core reset asserts is still counted as skipped if a pixel reset then
drops it, also during the core reset, so ``frame_skipped`` can read 1 right
after the two resets (see the specification, section Resets). A pixel reset
that asserts before the video unit's second pixel clock edge after the core
reset counts as coming with it and adds nothing.


Video and host port timing
==========================

Raster
------

The pixel clock counts pixels ``h`` from 0 to ``H_TOTAL - 1`` in a line and
lines ``v`` from 0 to ``V_TOTAL - 1`` in a frame. Line 0 is the first active
line and pixel 0 the first active pixel, so DE is high for ``h < H_ACTIVE``
and ``v < V_ACTIVE``. HS and VS are active high and VS changes at the start
of a line. With the reset values this is the 1280x1024 at 60 Hz raster of the
specification, section Video.

=============  =====================  ===================
Quantity       Value                  Register
=============  =====================  ===================
Pixel clock    108 MHz
Line           1688 clocks            ``H_TOTAL``
Frame          1066 lines             ``V_TOTAL``
Frame length   1,799,408 clocks       ``H_TOTAL * V_TOTAL``
Switch point   start of line 1065     ``V_TOTAL - 1``
Deadline       start of line 1030     ``DEADLINE``
=============  =====================  ===================

The raster registers must satisfy ``H_ACTIVE < H_TOTAL``,
``H_ACTIVE <= 1344`` (42 tile columns, the width of a frame-store line),
``V_ACTIVE + 2 <= V_TOTAL``, ``DEADLINE < V_TOTAL`` and ``GENLOCK_STEP <
HSYNC start``. Written values cross to the pixel clock within a few clocks
and wait there until the raster enters line ``V_ACTIVE``, the start of
vertical blanking, where all of them take over at once. After a core reset
the reset values cross in the same way and take over at the next start of
vertical blanking. A change written during vertical blanking waits for the
next frame. After a pixel reset the raster starts at line 0 as soon as the
first register values have crossed.

The deadline pulse marks the start of line ``DEADLINE`` and the switch-point
pulse the start of line ``V_TOTAL - 1``. Both reach the core domain three to
four core clocks later.

Outputs
-------

Every video output leaves through an ODDRX1F on ``clk_pixel`` and is
LVCMOS33 with 8 mA and fast slew. The data, DE, HS and VS registers have
D0 = D1, so these pins change on the rising edge of the pixel clock.
``vid_clk`` has D0 = 0 and D1 = 1, so it rises on the falling edge, in the
middle of each 9.26 ns bit, and the blender samples on that rising edge. At
the blender's inputs the budget is:

=====================================================  =======  =======  ======================
Term                                                   Setup    Hold     Source
=====================================================  =======  =======  ======================
Half the bit, data change to rising ``vid_clk``        4.63 ns  4.63 ns  108 MHz ``clk_pixel``
ODDRX1F output skew, any video pin to ``vid_clk``      0.50 ns  0.50 ns  assumed
``clk_pixel`` duty cycle, 40/60 at worst               0.93 ns  0.93 ns  assumed
``clk_pixel`` jitter, rising to falling edge           0.10 ns  0.10 ns  assumed
Board skew, any video trace to ``vid_clk``             0.15 ns  0.15 ns  assumed
Window left at the blender                             2.95 ns  2.95 ns
Blender setup and hold                                 1.50 ns  1.00 ns  assumed
Margin                                                 1.45 ns  1.95 ns
=====================================================  =======  =======  ======================

The output skew covers the primary clock reaching IO registers in banks 0
and 1 and the spread of 50 output buffers, for which we have no data sheet
figure. ``clk_pixel`` is CLKOS of PLL B, the VCO divided by 5. No data sheet
we have gives the duty cycle of an odd divider, so we take two VCO cycles
high and three low, or the reverse. The specification gives no setup or hold
for the blender. nextpnr does not time the paths from the IO registers to
the pins and takes the clock tree as ideal, so the full-size runs (latest,
run 9) give no figure for any of these terms. As in the frame store budget
(specification, section Interface timing at 150 MHz), every figure marked
assumed must be confirmed before the board is brought up.

The colour and depth outputs are zero:

* outside active video,
* before a frame has been displayed,
* while any memory controller is in reset or not calibrated, and from a
  memory reset until a frame handed over after it goes on display,
* for the rest of a frame once one of its lines was not fetched in time,
  which is counted once in ``line_late``,
* from a crash lock until the frame after the next switch point.

During a pixel reset DE, HS, VS and the data outputs are low, and ``vid_clk``
keeps running.

Line fetch
----------

The video unit asks each controller for its share of line ``y + 2`` when line
``y`` leaves active video, and for lines 0 and 1 at the switch point, from
the buffer that goes on display there. A share is at most 672 port words in
two bursts. At the full raster the margins are:

======================  ==================  ==========
Fetch                   Time before needed  Clocks
======================  ==================  ==========
line 2 and later        19.4 us             2096 pixel
line 0                  13.3 us at least    1432 pixel
longest share           4.8 us              716 memory
======================  ==================  ==========

Line 0 has the least time, one line minus the largest genlock shortening.
With a write burst in progress ahead of the read (0.47 us), the margin for
line 0 is still 2.5 times the longest share.

Genlock
-------

The house sync input is taken through a two-flop synchronizer after the
``GENLOCK`` polarity bit (1 makes the falling edge active). With the unit
locked, the first pixel of line 0 leaves the pins ``GENLOCK`` offset pixel
clocks after the active house sync edge, where the synchronizer delay and the
output pipeline are already allowed for. The offset must be less than the
frame length.

At each frame start the unit measures its phase error against the last edge.
It then lengthens or shortens the last line of vertical blanking by the
filtered frequency error plus the phase error, at most ``GENLOCK_STEP``
clocks, before the start of horizontal sync of that line. The frequency error
is the difference between the frame length and the measured edge-to-edge
period. Until lock each period is taken as it is, because it is measured
outside the loop, and once locked the term moves by a quarter of the
difference per edge. The frames that follow a crash lock get the frequency
term alone, so that the crash leaves no error behind. With ``GENLOCK_STEP`` = 256 this
tracks 256 / 1,799,408 = 142 ppm.

============================  ==================================================
Condition                     Behaviour
============================  ==================================================
lock                          four consecutive frame errors of at most 2 clocks
error above 2 clocks, locked  the first such frame keeps lock and is corrected
                              by the frequency term alone, and while locked an
                              edge period more than 2 clocks off the filtered
                              frequency does not update the filter
loss of lock                  a second frame error above 2 clocks in a row
crash lock                    when unlocked or at the second such frame, an
                              error that the step cannot pull in within four
                              frames (at most one line): the counters are
                              loaded at the next edge, cutting one frame
house sync absent             no edge for three frame periods (checked against
                              ``3 * H_TOTAL * V_TOTAL``), then free run at
                              the nominal timing and ``house_sync_present`` low
genlock disabled              free run at the nominal timing
============================  ==================================================

The testbench pixel clock runs 80 ppm slow (its half period is rounded to
1 ps), so every house sync rate below is set against the clock as it runs.
In simulation on a 200 x 24 raster with a step of 16, lock came 5 frames after
house sync appeared at 0.41 of a frame from the raster's phase, through one
crash lock, at +100, -100 and +2500 ppm. Once locked, the first pixel of line
0 stayed within -0.98 to +1.02 pixel clocks of the target at 100 ppm and at
-0.34 at 2500 ppm (``tb/video``, tests ``genlock_plus``, ``genlock_minus``
and ``genlock_fast``). On the 512 x 96 raster of the top-level cases with a
step of 7, which tracks 142.4 ppm as a step of 256 does on the full raster,
house sync at +142 and -142 ppm locked after 6 frames and then stayed within
-0.45 to +0.53 clocks (tests ``genlock_limit_slow`` and ``genlock_limit_fast``).
Locked on the 200 x 24 raster at 100 ppm, an edge 40 clocks late, one 40
clocks early, an extra edge in mid-frame and a missing edge each left lock
and the raster alone, and the first pixel of line 0 stayed within -0.94 to
+0.70 clocks afterwards (test ``genlock_glitch``).

On the full raster with the reset values of ``GENLOCK`` and
``GENLOCK_STEP``, the tests below start the raster cold and bring the first
house sync edge in at a set number of clocks after the raster starts, 140 ppm
fast (a shorter period, as in the full-rate run at +140 ppm) or slow. The
specification's bound is lock within ten frame periods of the first edge,
and the first pixel of line 0 must then stay within two clocks over five
frames. Lock is given in frame periods from the first edge, and the first
pixel against the target.

===========================  ================  ===================  =============  ===========  ====================
Test                         House sync (ppm)  First edge (clocks)  Lock (frames)  Crash locks  First pixel (clocks)
===========================  ================  ===================  =============  ===========  ====================
``genlock_start_fast_run``   140 fast          31322                5.00           1            -0.25 to +0.09
``genlock_start_slow_run``   140 slow          31322                5.00           1            -0.09 to +0.25
``genlock_start_fast_near``  140 fast          1799308              6.00           1            -0.33 to 0.00
``genlock_start_slow_near``  140 slow          100                  6.00           1            0.00 to +0.33
``genlock_start_fast_pull``  140 fast          753                  8.00           0            -0.49 to -0.16
``genlock_start_slow_pull``  140 slow          1798414              5.00           0            -0.09 to +0.25
===========================  ================  ===================  =============  ===========  ====================

The ``_run`` tests put the first edge where the full-rate run has it
(290.02 us after the raster starts), and the ``_near`` tests 100 clocks from
a frame start. The ``_near`` tests leave a 252-clock error the slow way, which
the loop used to pull in at 4 clocks per frame over some 60 frames and now
takes by a crash lock. ``genlock_start_fast_pull`` is close to the longest
case of the bound, a 14-clock error the slow way pulled in over four frames,
and ``genlock_start_slow_pull`` a 1000-clock error pulled in the fast way.
The first error grows by a clock with every clock of the genlock lead, so
that test's first edge moved from 752 to 753 clocks when the lead grew from
8 to 9. At 752 the error is 15 clocks, and the case locked after 9.00 frames
with the first pixel at -0.58 to -0.25 clocks.
``genlock_full`` (house sync 140 ppm slow, 20 lines out, offset 1000) locked
after 5 frames and then stayed within -1.30 to +0.03 clocks. Before these
tests it ran house sync against the nominal clock, which made 140 ppm into
60 ppm. The seven tests make up ``make test-video-full``, which ran in 13
minutes on two jobs.

The first pixel figures cover the five frames after lock. We ran
``genlock_start_fast_pull`` with its first edge at 752 clocks on a copy of
the testbench that prints every frame for 27 frames after lock, once with
the lead of 8 and once with the lead of 9. In both the error falls by about
0.083 clocks a frame and steps back by a clock after -0.66, so it runs from
-0.66 to +0.26 clocks. The tests' two-clock limit holds, but a window of
five frames shows a part of that range that depends on the frame of lock.

Host port
---------

The QSPI port follows the specification, section Host interface. SCK comes
in on PCLKT0_0 and reaches the port's registers through the primary clock
tree. Each IO pin has its input register, its output register and its
tristate register in its I/O cell (``syn_useioff``, packed by nextpnr, which
stops with an error if it cannot), so no fabric route lies between a pin and
its registers. The input registers sample on the rising edge of SCK, and in a
read the output and tristate registers drive IO and its enable from the
falling edge. The unit drives IO from the falling edge after the 14th rising
edge and releases it on the falling edge after the 22nd, once the host has
sampled the last nibble, or at once when chip select goes high. At 25 MHz
with a host duty cycle of 45/55 (assumed), each half period of SCK is at
least 18 ns.

Opcode, address and write data, host to unit, at the input registers:

=====================================================  ========  ========  ======================
Term                                                   Setup     Hold      Source
=====================================================  ========  ========  ======================
SCK low before the rising edge, high after it          18.00 ns  18.00 ns  assumed duty cycle
Host clock to IO out, max and min                      5.00 ns   0.00 ns   assumed
Board skew, IO trace to SCK trace                      0.20 ns   0.20 ns   assumed
IO input buffer, LVCMOS33                              1.00 ns             assumed
SCK ball to the input registers, buffer and tree                 3.00 ns   assumed
Input register in the I/O cell, setup and hold         1.00 ns   1.00 ns   assumed
Margin                                                 10.80 ns  13.80 ns
=====================================================  ========  ========  ======================

Read data, unit to host, at the host's inputs:

=====================================================  ========  ========  ======================
Term                                                   Setup     Hold      Source
=====================================================  ========  ========  ======================
SCK low after the falling edge, high before it         18.00 ns  18.00 ns  assumed duty cycle
SCK ball to the output registers, buffer and tree      3.00 ns             assumed
Output register in the I/O cell, clock to out          1.00 ns             assumed
IO output buffer, LVCMOS33 8 mA slow slew              3.00 ns             assumed
Board, SCK to the unit and IO back, 1 ns each way      2.00 ns             assumed
Host input setup and hold                              3.00 ns   1.00 ns   assumed
Margin                                                 6.00 ns   17.00 ns
=====================================================  ========  ========  ======================

Delays that would help are not counted. The setup of the first table takes no
SCK insertion, and the hold of the second takes no unit or board delay.
Every term is fixed by the I/O cell and the clock tree, so none moves with
placement. Release 1.0 kept these registers in the fabric, and its routed
terms moved from seed to seed (read setup 2.84 ns on run 9's committed
placement, 2.47 ns on run 12's). nextpnr has no timing model for the I/O
cell registers, so their figures are assumed until a data sheet value is
taken. nextpnr does time the fabric paths into the output registers (half an
SCK period) and out of the input registers (a whole period). In the
placement without regions that checked the packing, their estimates were
2.4 to 3.8 ns and 2.5 to 3.3 ns.

One I/O cell has one clock, one enable and one set/reset for its three
registers. Chip select therefore resets the pin registers only when the
transfer is not a write, because the last nibble of a write is held only in
the input registers until the core has copied it (within four core clocks,
against at least 58 ns before the next transfer's first rising edge). The
input registers take a new sample only while chip select is low.

A read raises its request to the core on the 7th rising edge, one edge later
than with the registers in the fabric, because the last address nibble now
spends an edge in the input register. The answer must be back by the 12th
rising edge, five SCK periods later (200 ns at 25 MHz). The core side needs
at most 7 core clocks (78 ns) to answer, and the answer crosses back through
two SCK flops. A read whose answer has not come back returns 0xFFFFFFFF. A
write raises its request on its last rising edge, and in simulation the
register changed 36.0 to 40.8 ns later at 10 to 33.3 MHz (``tb/host``, test
``timing``), within the 100 ns of the specification.

Chip select high resets the shift logic at once. The 40 ns of the
specification are more than the unit needs, and the next request cannot come
earlier than six SCK periods after chip select falls, long after the core has
taken the previous write.


Where requests meet
===================

The tables below list every place where two requests can reach one address,
buffer or piece of state in the same clock or while one of them is still
crossing, with the outcome. Where the order is free, both outcomes are
legal and a testbench must accept either. The owner is the unit that
enforces the rule. Tests are named by make target and test, by testbench,
or by model test. The scheduler and the frame manager rows restate the
specification, sections Scheduler and Frames, and the protocol model
``model/murphi/link_protocol.m``.

Frames and claims
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 44 12 22

   * - Requests
     - Outcome
     - Owner
     - Shown by
   * - Two links claim the same tile of one frame
     - Claims are served one at a time. The first served is answered ok and
       the other ``duplicate_tile``, which drops its pass and counts it on
       its own link. In the same clock the lower link is served first.
     - frame manager
     - model ``test_duplicate_claim_in_open_frame``, case ``errors`` (a tile
       sent by two links), Murphi model (claims of both links meet on one
       tile). No RTL test yet.
   * - All four schedulers claim in the same clock
     - One claim is served at a time, lowest link first among those
       waiting. A scheduler has at most one claim outstanding, so a claim
       waits for at most three others.
     - frame manager
     - No test yet.
   * - A claim and a deadline in the same clock
     - Order free. A claim served first opens its tile, and the close that
       the deadline broadcasts then covers it, because a scheduler applies a
       close only between descriptors. A claim served after the deadline is
       answered ``stale_frame`` if the deadline closed its frame.
     - frame manager, scheduler
     - Murphi model (both orders). Model ``test_guard_catches_packet_at_deadline``
       shows that the case generator refuses a case with this race. No RTL
       test yet.
   * - An end-of-frame report for frame F and a deadline in the same clock
     - Order free. Taken first, the report lets this deadline close F and
       every older open frame. Taken second, F stays open. It still completes
       when its last tile is written, and if a tile is missing it is
       discarded at the next deadline instead of this one.
     - frame manager
     - Model ``test_deadline_without_end_of_frame_closes_nothing`` and
       ``test_deadline_spares_frames_newer_than_newest_end_of_frame`` (the
       two orders, not in one clock). No RTL test yet.
   * - A deadline while the previous close is still going on (not every
       ``close_done`` seen)
     - The deadline waits until that close has ended, so a scheduler never
       holds two closes.
     - frame manager
     - Murphi model. No RTL test yet.
   * - A weight commit naming frame N and the first claim of N in the same
       clock
     - Order free. Commit first: the commit is accepted if otherwise legal,
       and the claim opens N with the new set. Claim first: N opens with
       the current set, and the commit is refused because N is open
       (``WEIGHT_COMMIT`` bit 8 and ``weight_refused``). Every tile of N uses
       one set either way. The frame manager takes the commit before a claim
       it has not yet accepted and after one it has.
     - frame manager
     - Model ``test_commit_racing_frame_opening`` (both orders), case
       ``weights``, model ``test_guard_catches_commit_racing_first_packet``.
       ``tb/sched/commit_race_tb.sv`` (``make test-sched``) sweeps the commit
       from 10 clocks before to 10 clocks after the claim.

Display
-------

.. list-table::
   :header-rows: 1
   :widths: 22 44 12 22

   * - Requests
     - Outcome
     - Owner
     - Shown by
   * - A handover crossing a release
     - Order free. The two use separate handshakes and never name the same
       buffer, because the frame manager hands over only a buffer it holds
       and the video unit releases only one it holds. A released buffer is
       free from the clock its release arrives.
     - video unit, frame manager
     - ``make test-video``, test ``display`` (a newer frame replaces the
       waiting one), Murphi model.
   * - A holds report crossing a handover
     - The report can leave the pixel side before a handover in flight is
       taken there. The core side of the video unit adds the buffer of a
       handover still in flight to the report, so the frame manager never
       frees a buffer that is on its way to the display. After a reset of
       either side no handover is accepted until the report has arrived.
     - video unit
     - ``make test-video``, tests ``pixel_reset`` and ``core_reset``.
   * - The switch point and a handover in the same pixel clock
     - The switch goes first. The handover is taken one clock later and
       waits for the next switch point, so this one shows the frame that was
       already waiting, or repeats the current one.
     - video unit
     - No test yet.
   * - A core reset while a handover crosses
     - The handover is either taken before its handshake is reset, or lost.
       The holds report that follows the reset names the buffer if the video
       unit holds it, and the frame manager opens no frame before that
       report.
     - video unit, frame manager
     - ``make test-video``, test ``core_reset``, Murphi model.
   * - A pixel reset while a handover crosses, or while the release of a
       replaced waiting frame is on its way back
     - The frame is released and counted as skipped, never freed uncounted
       and never released twice. The core side of the video unit keeps the
       buffer of the last handover and a count bit that only a core reset
       clears. The pixel side keeps a count bit of the handovers it has
       taken, which survives a pixel reset and travels in every holds
       report, so the first report after the reset shows a handover lost in
       the crossing, and the core side releases its buffer as skipped one
       clock before it passes the report on. Releases wait in a queue that
       a pixel reset keeps, each leaves it only once the core side has
       answered, and a sequence bit lets the core side drop a copy that had
       already arrived.
     - video unit
     - ``make test-video``, test ``handover_reset`` (the reset timed onto
       both windows, each fix seen to fail when removed), the
       ``pixelreset_handover`` case of ``make test-top-extra``, Murphi
       model run ``pixel``.
   * - A pixel reset during or just after a core reset, with a frame waiting
     - The frame is released and counted as skipped after the core reset,
       ahead of the holds report. The video unit keeps its copy of the
       waiting frame through the core reset, and the copy holds a dropped
       frame until the release queue runs again. The core reset reaches the
       copy through a two-flop synchronizer, so a pixel reset before the
       second pixel clock edge after the core reset, as at a board reset,
       frees the frame uncounted. Release 1.1 cleared the copy with the core
       reset and loaded it again at the fourth pixel clock edge after the
       video unit's core reset was released, and lost the frame in between.
     - video unit
     - ``make test-video``, test ``core_pixel_reset`` (sixteen pixel
       resets, each 1 ns after the core reset's assertion or release or
       after a pixel clock edge, from the assertion to nine pixel clocks
       after the release), the ``pixelreset_corereset`` case of ``make
       test-top-extra``, Murphi model run ``resets`` and the failing release
       1.1 variant.
   * - A ``VIDEO_SOURCE`` write and a switch point
     - See Host, registers and resets.
     - video unit
     - ``pattern`` case of ``make test-top-extra``.

Resolve and frame store
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 44 12 22

   * - Requests
     - Outcome
     - Owner
     - Shown by
   * - A resolve read and accumulation in one lane slot
     - Never meet. The scheduler hands a slot to resolve only after
       ``lane_done`` for its last pass. The lane gives a slot's read port to
       the accumulation pipeline whenever the pipeline reads that slot, so
       a resolve read there would return wrong data.
     - scheduler
     - ``make test-lane`` (read-back right after ``done`` while other slots
       accumulate), Murphi model ``lane_slots.m``.
   * - Four resolve paths ask for a pool buffer
     - One grant per clock, of the lowest free buffer, in round-robin order
       starting with the path after the one granted last. A waiting path
       therefore sees at most three grants to other paths before its own,
       and while a buffer is free on every clock it is granted within four
       clocks of its request. A path drops its request the clock after its
       grant. With no buffer free every path waits.
     - tile writer
     - ``make test-writer`` checks every grant against the order, the
       lowest free buffer and the three-grant bound. Its allocator run
       (``+mode=allocator``) has every path asking again as soon as it has
       dropped its request, first with a buffer always free (grant within
       four clocks, order 0, 1, 2, 3) and then with all eight held, and
       fails unless every buffer was granted. The testbench returns the
       buffers in that run, in place of the writer. ``make test-writer
       POOL_BUFFERS=11`` runs the same for a pool of another size, and
       ``make test-writer-sizes`` for 8, 10 and 11 buffers.
   * - Resolve done ports
     - One tile is accepted per clock, lowest port first, and tiles are
       written out in the order accepted.
     - tile writer
     - ``make test-writer`` checks the written order against the done order.
       Lowest first is not checked.
   * - The two resolve paths of one side write the pool in the same clock
     - The pool bus of a side alternates between its two paths, and a write
       that arrives on the other path's clock waits one clock in its port
       register.
     - tile writer
     - ``make test-writer`` (pool assertion against a path writing on two
       clocks in a row).
   * - A line read and a tile write pending at one controller
     - At a burst boundary the read goes first. A burst that has started is
       never cut, so a read can wait for one row write (64 clocks of chip
       select and the gap).
     - HyperRAM controller
     - ``make test-hyperram``, test ``read before write``.
   * - A tile reported written and a read of its rows
     - A controller takes up to two rows into its row buffer before it
       writes them, so a tile can be reported written before its last rows
       are in the devices. A frame is read first at its switch point, and
       then only lines 0 and 1, which its tiles write first. The buffered
       rows reach the devices before line 2 is fetched (see the
       specification, section Resolve, pool and writer).
     - HyperRAM controller, tile writer
     - No test yet.

Host, registers and resets
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 44 12 22

   * - Requests
     - Outcome
     - Owner
     - Shown by
   * - A host write to a video timing register while the video unit loads
       at vertical blanking
     - Values that reached the pixel domain before the clock of the load take
       over in this frame, and a value arriving in that clock waits for the
       next frame. Each write crosses as soon as it is made, so registers
       written one after another can be split over two frames. The host must
       therefore finish a set of related writes (for example ``H_TOTAL`` with
       ``H_SYNC``) well inside active video.
     - video unit
     - ``make test-video``, test ``config``, and the ``hostregs`` case of
       ``make test-top-extra`` (``H_SYNC``, ``V_SYNC`` and ``DEADLINE``
       written in active video change at the start of its vertical
       blanking and not before).
   * - A ``GRID`` write while a frame is open
     - Not defined. The schedulers and the frame manager take the new grid at
       once, so an open frame could be judged against two grids. The host
       must change ``GRID`` only while no frame is open, before traffic
       starts or while every link is down.
     - host
     - No test yet.
   * - A host register access during a core reset
     - The access is answered but not performed (see Registers). The clock
       in which the core sees the synchronized request decides.
     - registers
     - ``make test-host``, tests ``core_reset`` (accesses from one clock
       before to three after the release) and ``control``. At the top level
       the ``resetcore`` case reads ``WEIGHT0`` over QSPI in the first core
       clock after a core reset and gets its reset value.
   * - A frame CRC report arriving between the host's reads of
       ``CRC_STATUS`` and ``FRAME_CRC``
     - The two reads can belong to different frames. Both registers change
       in one core clock and the sequence count steps with every report, so
       a second ``CRC_STATUS`` read after ``FRAME_CRC`` that differs from the
       first shows it, and the host reads the three again (see Frame CRC).
     - host
     - ``make test-host``, test ``registers`` (fields and read-only), and
       every case of ``make test-top``, which reads the three registers over
       QSPI just after a frame ends and again one frame later. A report
       landing between the reads was not driven.
   * - A counter read in the same clock as its event
     - The read does not include that pulse, which shows in the next read
       (see Counters).
     - registers
     - ``make test-host``, test ``counters`` reads right after a pulse. The
       same clock is not tested.
   * - A counter clear in the same clock as its event
     - The pulse is counted after the clear, so the counter reads 1.
     - registers
     - No test yet.
   * - A write 1 to clear of ``IRQ_STATUS`` in the same clock as a new event
     - The new event wins and the bit stays set.
     - registers
     - No test yet.
   * - A weight commit write in the same clock as the refusal of the
       previous commit
     - Bit 8 of ``WEIGHT_COMMIT`` is set.
     - registers
     - No test yet.
   * - A soft reset request for a domain already in reset
     - Core: cannot happen, because a ``CONTROL`` write during a core reset
       is lost. Memory or pixel: the request presets the reset chain again,
       so the reset ends 16 domain clocks after the new request is dropped,
       and the memory controllers start their power-up wait and calibration
       over. Link: a request that arrives while the link is held after a
       loss, or while its restart is in progress, is ignored, and the
       restart goes on.
     - reset controller, link receiver
     - No test yet.
   * - A ``LINK_MODE`` or ``LINK_DELAY`` write during a link restart or a
       sweep
     - The restart sequence captures both registers, with its decision to
       sweep, once it has stopped the edge clock and before it resets the
       divider, and hands the mode and the decision to the link side with
       the release. A write before the capture applies to this restart, a
       later one to the next, and a sweep in progress goes on with the mode
       it was given. A write never makes a restart load ``LINK_DELAY`` and
       then sweep, or sweep from ``LINK_DELAY``. A change of mode takes
       effect only at the next restart, which the host can start by a link
       reset through ``CONTROL``.
     - link receiver
     - ``make test-sweep``, mode write during a restart; ``make test-link``
       (fixed mode), soft reset with a new delay setting.
   * - A loss of the forwarded clock or a link reset during a sweep or its
       evaluation
     - The sweep is abandoned with the link logic. The restart that follows
       the return sweeps again if no taps were held before, after a soft
       reset, or after a failed sweep, and otherwise trains with the held
       taps of the last passing sweep. No failure is counted for the
       abandoned sweep. The results cross to the core only once all eight
       lanes are evaluated, so ``LINK_TAP`` keeps those of the last
       complete sweep.
     - link receiver
     - ``make test-sweep``, link lost and soft reset in mid-sweep;
       ``make test-sweep-eval``, link resets in the sweep, the evaluation
       and the centring, with no result published.
   * - An eye failure while the core domain is in reset
     - The failure still restarts the link, since the restart sequencer is
       not reset with the core, but the count is lost with the counters.
     - link receiver
     - No test yet.
   * - A ``VIDEO_SOURCE`` write near a switch point
     - The bit crosses to the pixel clock in two or three pixel clocks and is
       sampled at the switch point. A write that arrives in time selects the
       source of the next frame, a later one that of the frame after it.
       Either way the whole frame comes from one source.
     - video unit
     - ``pattern`` case of ``make test-top-extra`` (writes at arbitrary
       points of the frame, every frame checked to be wholly pattern or
       wholly image), and test ``pattern`` of ``make test-video`` (writes 20
       clocks before and 5 after a switch point).
   * - A link reset during the replay of an accepted pass
     - The replay completes. The core finishes every pass whose descriptor
       has crossed, from the pass buffer, and the link side writes no slot
       again until the core has freed every buffer it was given and both
       sides have restarted their pointers. Only the packet being received
       is dropped, without a count.
     - link receiver
     - ``make test-link``, crossing test (link reset while the core
       replays) and link test (link lost, packets drained during the loss).
       At the top level the ``resetcore`` case of ``make test-top-extra``
       resets each link through ``CONTROL`` in the middle of a packet while
       the lane replays the one before, and its ``loss_replay`` case loses a
       link while its lane replays a tile's last pass, which the frame then
       shows. The model predicts the frames pixel for pixel in both.
