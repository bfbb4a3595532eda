.. ============================================================================
.. integration.rst
.. Kasane-RPU notes for chip integration
.. ============================================================================

===============================
Kasane-RPU Integration Notes
===============================

Kasane-RPU (kasane_rpu) is a hard block of the helmet-mounted display
generator chip. It is hardened once and placed twice, one copy per eye, and
the two copies share every hand-off view. Its ports and registers are
specified in the Kasane-RPU Interface Specification, and its floorplan,
clocking and power grid in the Kasane-RPU Design Specification.

The figures in these notes come from run R2 of the run table, a run of
make signoff with the sign-off's release bars at commit 2d561ed. Its whole
sign-off run gave SIGNOFF PASS, and the project's own checks passed on the
same layout. Release 1.0 is commit 9c2081a, which changes only the hold
exception on the reset ports (section 7.5) and the hand-off SDC. Its
release run R3 rebuilt the layout of R2 bit for bit from an empty build
folder, gave the same sign-off figures and passed the same checks, and the
hand-off set was written from it. Each table names its run.

1 Block Outline
===============

The main physical figures are listed below. Coordinates are those of the
block's own die box, from its south-west corner, in the R0 orientation.

======================  ==========================================  =====
Figure                  Value                                       Run
======================  ==========================================  =====
Die                     2415.36 x 1519.56 um, 3,670,284 um2         R2
Core                    2395.20 x 1496.88 um, from (10.08, 11.34)   R2
Keep-out                (2105.90, 1208.84) to (2415.36, 1519.56)    R2
Signal pins             136: 103 west, 11 east, 22 south, 0 north   R2
Supply pins             VDD and VSS, 32 TopMetal1 straps each       R2
Layers used             Metal1 to TopMetal1, nothing on TopMetal2   R2
Placed instances        38,013 (the sign-off's count)               R2
======================  ==========================================  =====

2 Placement on the Chip
=======================

2.1 Orientations
----------------

Each copy may be placed in one of the four orientations listed below.
These keep the block's TopMetal1 straps vertical, so that they cross the
chip's horizontal TopMetal2 straps (section 3.1), and they keep every pin
on a layer of its edge's direction. A rotation by 90 or 270 degrees turns
the straps horizontal, beside the chip's straps instead of across them, so
the block would have no feed point and is not allowed.

===========  ===========  ==========================  ============  ============  ==============
Orientation  Keep-out     Keep-out in the placed      Frame stream  Pixel         Clocks, resets
(DEF)        corner       die box (um)                and sensor    output        and scan
                                                      link
===========  ===========  ==========================  ============  ============  ==============
R0 (N)       north-east   (2105.90, 1208.84) to       west edge     east edge     south edge
                          (2415.36, 1519.56)
MY (FN)      north-west   (0, 1208.84) to             east edge     west edge     south edge
                          (309.46, 1519.56)
MX (FS)      south-east   (2105.90, 0) to             west edge     east edge     north edge
                          (2415.36, 310.72)
R180 (S)     south-west   (0, 0) to                   east edge     west edge     north edge
                          (309.46, 310.72)
===========  ===========  ==========================  ============  ============  ==============

A mirror reverses the pin order along the edges that it flips. In MY the
south pins run from east to west in the order of section 4.2, and in MX the
west and east pins run from south to north. Every pin stays at least 20 um
from the keep-out in each orientation.

2.2 Keep-out
------------

The keep-out is a square of side one fifth of the core height (299.38 um
in the core, 309.46 x 310.72 um out to the die edges), reserved for the
chip's aging-monitor ring oscillators. The block places no cell there,
routes no wire there on Metal1 to TopMetal1, has no supply strap there,
and its LEF holds no shape there. The block's TopMetal1 straps stop at the
south edge of the square (in R0), so the ring oscillators take their supply
from the chip's TopMetal2 grid and are reached over the two die edges that
the square touches.

One layer of the block does reach into the square in releases 1.0 to 1.4.
The rows west of it end on its west edge, and the kit's cells draw NWell
0.24 um beyond their outline, so the NWell of those rows crosses the edge
by 0.10 um. The LEF cannot show a well, so the shapes are listed below as
read from the final GDS of each release (identical in all five).

=========  ===========================================  ====================
Layer      Extent in the die box, R0                    Net
=========  ===========================================  ====================
NWell      29 shapes, x = 2105.90 to 2106.00 um,        VDD, through the
(31/0)     y = 1208.84 to 1315.83 um (the square's      cells' well ties on
           west edge, from its south-west corner up     the rows
           106.99 um)
=========  ===========================================  ====================

Nothing else of the block lies in the square on any layer. The chip must
keep its own layout in the square clear of these shapes by the kit's well
rules: NWell of another net at least 1.80 um away (NW.b1), that is east of
x = 2107.80 um over the span above; NWell of VDD at least 0.62 um away
(NW.b) or merged with it; N+ active outside NWell at least 0.31 um away
(NW.d) and P+ substrate ties at least 0.24 um away (NW.f). In the mirrored
orientations of section 2.1 the strip mirrors with the square. Release 2.0
ends its rows 0.24 um short of the square and draws nothing in it.

3 Power Connection
==================

3.1 Chip grid assumed by the IR figure
--------------------------------------

The block's supply pins are its vertical TopMetal1 straps (Kasane-RPU
Design Specification, section 11). VDDARRAY of the SRAMs is joined to VDD
inside the block. The block has no wire on TopMetal2, and the chip connects
it through horizontal TopMetal2 straps with a via array at every crossing
with a block strap of the same net. The sign-off's IR check feeds each net
at these crossings as ideal sources. The feed points are written by
scripts/power_sources.tcl into the [power] table of the sign-off
configuration, from the figures listed below.

==================================  ============================================
Item                                Value
==================================  ============================================
Chip TopMetal2 straps               horizontal, each net at a 200 um pitch,
                                    VDD and VSS alternating every 100 um
First VDD strap                     50 um above the south core edge
                                    (y = 61.34 um in the die box)
First VSS strap                     150 um above the south core edge
                                    (y = 161.34 um)
Block TopMetal1 straps              2.2 um wide, each net at a 75.6 um pitch,
                                    VDD at x = 61.48 + k x 75.6 um and VSS at
                                    x = 23.68 + k x 75.6 um, k = 0 to 31
Feed points                         248 on VDD and 220 on VSS (the straps
                                    below the keep-out are shorter)
Resistance of the chip's straps     not modelled
==================================  ============================================

The chip's grid must be at least as dense over the block and must feed
every crossing listed above. Only this set of feed points has been
analysed. Another offset of the chip's straps, or a mirrored copy on the
same chip grid, moves the feed points along the block's straps, and that
drop has not been computed.

3.2 Drop budget
---------------

The block's limit of 2 % per rail (21.6 mV at 1.08 V) is counted from its
TopMetal1 pins and belongs to the block alone. The chip's TopMetal2 grid and
its pads have a budget of their own. The block assumes at most 1 %
(10.8 mV) per rail from the chip's supply pads to its pins, so the cells see
at most 3 % in all. The budgets and the measured drops are listed below.

==========================  ====================  ==========================  =====
Level                       Budget per rail       Measured at the slow        Run
                                                  corner
==========================  ====================  ==========================  =====
Block, TopMetal1 pins to    2 % (21.6 mV)         VDD 0.808 mV (0.075 %),     R2
the cells                                         VSS 0.688 mV (0.064 %)
Chip, supply pads to the    1 % (10.8 mV),        not measured by the block
block's TopMetal1 pins      assumed by the block
==========================  ====================  ==========================  =====

The worst drop of VDD is in the spine at the mouth of channel 2, near
(1719, 386) um, and that of VSS at a pix_clk leaf buffer at the east end of
channel 2, near (1575, 502) um. If the
chip holds the whole path from its pads to the cells to 2 %, the block's
drop leaves 1.92 % (20.8 mV) per rail for the chip's grid and pads.

3.3 Power
---------

The IR check draws the power of the sign-off's power check, which is
listed below. The activity comes from the testbench run +test=workload,
timed without cell delays, so glitch power is left out. That run shows three
frames of a short video timing (H_TOTAL = 1600, V_ACTIVE = 32,
V_TOTAL = 36), in which active video is 71.1 % of the cycles, against
74.5 % in the 1280 x 1024 frame. The band-macro reads scale with that
share, so the full frame draws somewhat more.

============================  ============  =====
Figure                        Value         Run
============================  ============  =====
Total power                   37.96 mW      R2
Internal power                33.75 mW      R2
Switching power               4.15 mW       R2
Leakage power                 0.061 mW      R2
SRAM macros                   20.61 mW      R2
Clock network                 4.92 mW       R2
Registers                     11.04 mW      R2
Combinational cells           1.38 mW       R2
Workload length and energy    1.490 ms,     R2
                              56.6 uJ
============================  ============  =====

At 1.08 V the total is 35.1 mA per rail.

4 Pins and Port Budgets
=======================

4.1 Sides and layers
--------------------

The block has 136 signal pins on three edges, and none on the north edge or
in the keep-out. Their sides, layers and spans in R0 are listed below, as
read from the final DEF of run R2. Each pin is 0.72 um deep and 0.20 um
wide, at a pitch of 0.84 um on the west and east edges and 0.96 um on the
south edge.

=====  ========  =====  =================================  ==========================
Edge   Layer     Pins   Ports                              Span (um, die box)
=====  ========  =====  =================================  ==========================
West   Metal3    68     fs_tdata[63:0], fs_tvalid,         y = 562.38 to 995.82
                        fs_tlast, fs_tuser, fs_tready
West   Metal3    35     sns_tdata[31:0], sns_tvalid,       y = 512.82 to 541.38
                        sns_tlast, sns_tready
East   Metal3    11     px_data[7:0], px_de, px_hsync,     y = 592.62 to 1034.46
                        px_vsync
South  Metal2    22     pix_clk, sns_clk, pix_rst_n,       x = 1699.68 to 2385.12
                        sns_rst_n, scan_en, test_mode,
                        scan_in[7:0], scan_out[7:0]
=====  ========  =====  =================================  ==========================

The west edge faces the frame-memory reader and the sensor-link host, and
the east edge the display serializer.

4.2 Pin order
-------------

The pin placer set the order within each region. The order of run R2 is
listed below, with the centre of each pin in um in the die box (y on the
west and east edges, x on the south edge). The hand-off file
kasane_rpu_pins.csv (section 7) is written from the same DEF and is the
reference if the layout changes.

West edge, north to south::

   fs_tdata[63]     995.82   fs_tdata[28]     994.98   fs_tdata[59]     994.14   fs_tdata[62]     993.30
   fs_tdata[29]     992.46   fs_tdata[30]     991.62   fs_tdata[60]     990.78   fs_tdata[61]     984.06
   fs_tdata[57]     983.22   fs_tdata[24]     982.38   fs_tdata[56]     981.54   fs_tdata[31]     979.02
   fs_tdata[25]     973.14   fs_tdata[27]     972.30   fs_tdata[58]     971.46   fs_tdata[26]     970.62
   fs_tvalid        605.22   fs_tuser         604.38   fs_tready        603.54   fs_tlast         602.70
   fs_tdata[9]      601.86   fs_tdata[8]      601.02   fs_tdata[7]      600.18   fs_tdata[6]      599.34
   fs_tdata[5]      598.50   fs_tdata[55]     597.66   fs_tdata[54]     596.82   fs_tdata[53]     595.98
   fs_tdata[52]     595.14   fs_tdata[51]     594.30   fs_tdata[50]     593.46   fs_tdata[4]      592.62
   fs_tdata[49]     591.78   fs_tdata[48]     590.94   fs_tdata[47]     590.10   fs_tdata[46]     589.26
   fs_tdata[45]     588.42   fs_tdata[44]     587.58   fs_tdata[43]     586.74   fs_tdata[42]     585.90
   fs_tdata[41]     585.06   fs_tdata[40]     584.22   fs_tdata[3]      583.38   fs_tdata[39]     582.54
   fs_tdata[38]     581.70   fs_tdata[37]     580.86   fs_tdata[36]     580.02   fs_tdata[35]     579.18
   fs_tdata[34]     578.34   fs_tdata[33]     577.50   fs_tdata[32]     576.66   fs_tdata[2]      575.82
   fs_tdata[23]     574.98   fs_tdata[22]     574.14   fs_tdata[21]     573.30   fs_tdata[20]     572.46
   fs_tdata[1]      571.62   fs_tdata[19]     570.78   fs_tdata[18]     569.94   fs_tdata[17]     569.10
   fs_tdata[16]     568.26   fs_tdata[15]     567.42   fs_tdata[14]     566.58   fs_tdata[13]     565.74
   fs_tdata[12]     564.90   fs_tdata[11]     564.06   fs_tdata[10]     563.22   fs_tdata[0]      562.38
   sns_tdata[0]     541.38   sns_tdata[10]    540.54   sns_tdata[11]    539.70   sns_tdata[12]    538.86
   sns_tdata[13]    538.02   sns_tdata[14]    537.18   sns_tdata[15]    536.34   sns_tdata[16]    535.50
   sns_tdata[17]    534.66   sns_tdata[18]    533.82   sns_tdata[19]    532.98   sns_tdata[1]     532.14
   sns_tdata[20]    531.30   sns_tdata[21]    530.46   sns_tdata[22]    529.62   sns_tdata[23]    528.78
   sns_tdata[24]    527.94   sns_tdata[25]    527.10   sns_tdata[26]    526.26   sns_tdata[27]    525.42
   sns_tdata[28]    524.58   sns_tdata[29]    523.74   sns_tdata[2]     522.90   sns_tdata[30]    522.06
   sns_tdata[31]    521.22   sns_tdata[3]     520.38   sns_tdata[4]     519.54   sns_tdata[5]     518.70
   sns_tdata[6]     517.86   sns_tdata[7]     517.02   sns_tdata[8]     516.18   sns_tdata[9]     515.34
   sns_tlast        514.50   sns_tready       513.66   sns_tvalid       512.82

East edge, north to south::

   px_vsync        1034.46   px_hsync        1025.22   px_data[0]       603.54   px_data[1]       602.70
   px_de            601.02   px_data[4]       599.34   px_data[5]       596.82   px_data[6]       595.98
   px_data[3]       595.14   px_data[7]       594.30   px_data[2]       592.62

South edge, west to east::

   sns_clk         1699.68   scan_en         1700.64   pix_rst_n       1701.60   test_mode       1702.56
   sns_rst_n       1703.52   pix_clk         1704.48   scan_in[1]      1705.44   scan_out[0]     1706.40
   scan_out[1]     1707.36   scan_out[2]     1708.32   scan_out[3]     1709.28   scan_out[4]     1710.24
   scan_out[5]     1711.20   scan_out[6]     1712.16   scan_in[0]      1713.12   scan_out[7]     1714.08
   scan_in[2]      2380.32   scan_in[3]      2381.28   scan_in[4]      2382.24   scan_in[5]      2383.20
   scan_in[6]      2384.16   scan_in[7]      2385.12

4.3 Port budgets at end of life
-------------------------------

The port budgets are listed below. They count from the mean clock arrival
at the block's port registers (section 4.4). In the block's constraints
each port is driven by sg13g2_buf_4 and loaded with 20 fF. The chip must
meet the other side of each budget with its own derates.

==============  ====================  =========  ===========  ============
Interface       Ports                 Clock      Input delay  Output delay
==============  ====================  =========  ===========  ============
Frame stream    fs_t*                 pix_clk    3.9 ns       3.9 ns
Sensor link     sns_t*                sns_clk    10 ns        10 ns
Pixel output    px_*                  pix_clk                 3.4 ns
Scan            scan_in, scan_out     shift      10 ns        10 ns
==============  ====================  =========  ===========  ============

The block meets every budget in all four modes at the slow, typical and
fast corners. The figures at the ports are listed below, with the aged
modes at end of life.

=================================  ===========================  =============================  =====
Figure                             Value                        Where                          Run
=================================  ===========================  =============================  =====
Worst input setup slack            +0.943 ns                    fs_tvalid, func_aged, slow     R2
Worst input hold slack             +0.045 ns                    fs_tdata[52], func_aged, fast  R2
Worst output setup slack           +2.276 ns                    fs_tready, func_aged, slow     R2
Worst output hold slack            +0.193 ns                    px_data[2], func_aged, fast    R2
Worst scan input hold slack        +0.047 ns                    scan_in[1], shift_aged, fast   R2
Worst scan output hold slack       +0.244 ns                    scan_out[2], shift_aged, fast  R2
Worst setup slack of any path      +0.803 ns (A_DOUT[63] of     func_aged, slow                R2
                                   u_bank_l0_r0_w1 to its
                                   capture flip-flop)
Port register skew, pix_clk        0.115 ns (at most 0.5)       func_aged, slow                R2
Port register skew, sns_clk        0.038 ns (at most 0.6)       func_aged, slow                R2
=================================  ===========================  =============================  =====

4.4 Clock insertion delay
-------------------------

The chip balances its own tree against the block's insertion delay, which
is listed below for each clock, corner and grade. The mean arrival at the
port registers is the sign-off's figure and the reference of the port
budgets. The latest insertion and the skew over every sink, SRAM clock pins
included, come from the project's own clock check (make check-clock). The
two use different extractions, so their figures are not combined. The
shift modes use the same tree and give the same figures as the functional
modes of their grade.

=======  ========  =====  ===============  ==============  ==============  =====
Clock    Corner    Grade  Mean arrival at  Latest          Skew over all   Run
                          port registers   insertion       sinks
=======  ========  =====  ===============  ==============  ==============  =====
pix_clk  slow      aged   1.442 ns         1.649 ns        0.426 ns        R2
pix_clk  slow      fresh  1.422 ns         1.606 ns        0.415 ns        R2
pix_clk  typical   aged   0.923 ns         1.100 ns        0.299 ns        R2
pix_clk  typical   fresh  0.911 ns         1.073 ns        0.293 ns        R2
pix_clk  fast      aged   0.627 ns         0.780 ns        0.221 ns        R2
pix_clk  fast      fresh  0.619 ns         0.762 ns        0.217 ns        R2
sns_clk  slow      aged   1.120 ns         1.240 ns        0.074 ns        R2
sns_clk  slow      fresh  1.104 ns         1.206 ns        0.071 ns        R2
sns_clk  typical   aged   0.721 ns         0.809 ns        0.044 ns        R2
sns_clk  typical   fresh  0.712 ns         0.789 ns        0.044 ns        R2
sns_clk  fast      aged   0.495 ns         0.572 ns        0.040 ns        R2
sns_clk  fast      fresh  0.489 ns         0.558 ns        0.039 ns        R2
=======  ========  =====  ===============  ==============  ==============  =====

The mean arrival is taken over 538 port registers on pix_clk and 273 on
sns_clk, and the latest insertion and the skew over 5531 and 286 sinks.

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The
aged grade applies the end-of-life derates of the Kasane-RPU Design
Specification, section 7, and the fresh grade 5 % OCV alone. The limits of
the block's tree are 0.6 ns of skew and 3.0 ns of insertion delay. The worst
clock transition is 0.195 ns on pix_clk and 0.182 ns on sns_clk at the slow
corner, against 0.45 ns (run R2). The timing models of section 7 carry the
insertion delay at each clock port.

5 Test
======

5.1 Scan chains
---------------

The design uses full scan with the kit's scan flip-flops with asynchronous
reset, stitched by location after the first global placement. Chain k runs
from scan_in[k] to scan_out[k]. The chains of the final layout are listed
below, from the scan chain order that the stitch stage wrote.

=====  ==========  ===========  ========  ========  =====
Chain  Scan input  Scan output  Domain    Length    Run
=====  ==========  ===========  ========  ========  =====
0      scan_in[0]  scan_out[0]  sns_clk   286       R2
1      scan_in[1]  scan_out[1]  pix_clk   788       R2
2      scan_in[2]  scan_out[2]  pix_clk   789       R2
3      scan_in[3]  scan_out[3]  pix_clk   789       R2
4      scan_in[4]  scan_out[4]  pix_clk   788       R2
5      scan_in[5]  scan_out[5]  pix_clk   789       R2
6      scan_in[6]  scan_out[6]  pix_clk   789       R2
7      scan_in[7]  scan_out[7]  pix_clk   789       R2
=====  ==========  ===========  ========  ========  =====

The chains hold 5807 scan flip-flops, every register of the design. No
chain mixes the clock domains, and no chain ends on a synchronizer's first
stage. The project's scan check (make check-scan) shifted data through all
eight chains of the final netlist at 40 ns, 1045 shift cycles for the
longest chain, and compared the place of every flip-flop with the chain
order, with no mismatch (run R2).

5.2 Test controls
-----------------

The test controls are listed below. Both are static within a mode and are
held by case analysis in the block's constraints, so they have no timing
arcs.

==========  ==========  ================================================
Port        In shift    Effect at 1
==========  ==========  ================================================
scan_en     1           the scan flip-flops shift from scan_in to
                        scan_out, every clock gate is opened through its
                        SCE input, and every SRAM is disabled (A_MEN held
                        low)
test_mode   1           every reset synchronizer passes pix_rst_n or
                        sns_rst_n straight through, so the reset ports
                        reach every reset pin directly
==========  ==========  ================================================

Shift runs at 25 MHz (40 ns) on both clock ports, with 10 ns input and
output delays on scan_in and scan_out. The reset ports must stay high
during shift, because with test_mode at 1 they reach every register's
asynchronous reset at once. In functional use scan_en and test_mode must be
0, because the bypass removes the synchronized release of both resets.

6 Resets and Start-Up
=====================

6.1 Clocks and resets at the ports
----------------------------------

The block uses the rising edge of each clock only. The clocks and resets
that the chip must deliver are listed below.

================  ==============================================================
Port              Requirement
================  ==============================================================
pix_clk           116.16 MHz in functional use, 25 MHz in scan shift
sns_clk           50 MHz in functional use, asynchronous to pix_clk, 25 MHz in
                  scan shift
pix_rst_n         asynchronous, active low, held low for at least 200 ns while
                  both clocks run, held high through scan shift
sns_rst_n         asynchronous, active low, held low for at least 200 ns while
                  both clocks run, held high through scan shift
================  ==============================================================

A reset can be asserted and released at any time relative to either clock,
because each domain synchronizes the release itself. The jitter of each
clock must stay within the setup uncertainty of the Kasane-RPU Design
Specification, section 5 (0.26 ns on pix_clk and 0.6 ns on sns_clk).

6.2 Effect of each reset
------------------------

Each domain has its own reset. The effect of each reset alone is given in
the Kasane-RPU Interface Specification, section 2, and is summarized below.

==========  ===================================================================
Reset       Effect seen by the chip
==========  ===================================================================
pix_rst_n   Every pixel-domain register takes its reset value, and the video
            timing is disabled until a COMMIT with enable set. The
            sensor-link FIFO is emptied and the packet in flight is dropped.
            fs_tready is low from the assertion until the video timing runs.
            The mesh content is not guaranteed afterwards.
sns_rst_n   The sensor-link FIFO is emptied and the packet in flight is
            dropped. The video timing, the configuration, the pose, the band
            buffers and the mesh are kept.
Either      sns_tready is low while either reset is asserted and rises no
            later than 8 sns_clk cycles after the later release.
==========  ===================================================================

6.3 Sensor-link start-up
------------------------

After a reset of either domain the parser discards every beat up to and
including the next beat with sns_tlast, because it cannot tell whether the
host was cut off in the middle of a packet. The first packet after a reset
is therefore lost. The host must send one NOP packet after every reset of
either domain, before the first packet that matters. The shortest NOP is the
single beat 0xA500_0000 with sns_tlast set. After pix_rst_n the host then
reloads the mesh and the configuration and sends a COMMIT with enable set.

6.4 Host duties
---------------

The sensor-link host and the frame-memory reader must also keep the rules
below, which the Kasane-RPU Interface Specification states in full in the
sections named.

- The host loads the mesh in vertical blanking. A load whose last beat is
  accepted before line v_total - 2 applies to the whole next frame, and a
  full load of 891 nodes takes about 18 us on the link (section 6).
- The staged registers are copied together at the first frame start after
  a COMMIT. A COMMIT accepted at least 64 pix_clk cycles before a frame
  start takes effect there, and an illegal timing set is rejected whole
  with the old timing kept (sections 5.2 and 5.3).
- An IMU packet counts for a line when its last beat is accepted by the
  pix_clk edge at which H becomes 1280 in the line before, and a FIX packet
  when its last beat is accepted at least 160 pix_clk cycles before the pose
  take (section 9).
- The frame-memory reader sends the header and rows 0 to 12 in the preload
  window and one row pair in each line's fill window, each row 80 beats with
  fs_tlast on the last, for rows 0 to V_ACTIVE - 1. After an error the rest
  of the frame is transparent and the fill drains until the next frame
  start (section 8).

7 Hand-off Views
================

7.1 Hand-off set
----------------

The views are written from the final layout into build/kasane_rpu/views/ by
``make views``, which also runs the model check and the SDC check of
sections 7.3 and 7.4. ``make handoff`` builds the views, runs the clock and
trunk checks again on the final DEF and copies the views, the scan chain
order and the results of the checks into build/kasane_rpu/handoff/. A
failing check stops the hand-off. The files of the set are listed below.
MODE is one of func_aged, func_fresh, shift_aged and shift_fresh, and
CORNER one of slow, typical and fast.

=====================================  =====  ==========================================
File                                   Files  Content
=====================================  =====  ==========================================
kasane_rpu.gds                         1      layout with the kit's cells and SRAM
                                              macros merged
kasane_rpu.lef                         1      abstract: outline, signal pins, TopMetal1
                                              supply pins, obstructions outside the
                                              keep-out
kasane_rpu.v                           1      routed netlist, without fill cells
kasane_rpu.pg.v                        1      the same netlist with supply connections
kasane_rpu_pins.csv                    1      pin order from the final DEF
kasane_rpu_scan_chains.def             1      scan chain order written by the stitch
                                              stage
kasane_rpu_CORNER.spef                 3      parasitics of the routed layout at the
                                              corner (section 7.2)
kasane_rpu_MODE_CORNER.sdc             12     constraints of the mode at the corner,
                                              in one file (section 7.4)
kasane_rpu_MODE_CORNER.lib             12     timing model with the mode's derates
                                              (section 7.3)
kasane_rpu_MODE_CORNER_timing.rpt      12     timing report of the mode at the corner
kasane_rpu_trunk_check.log             1      trunk check of both clocks
kasane_rpu_clock_check_CORNER.log      3      skew, insertion delay and clock
                                              transition of every mode at the corner
kasane_rpu_model_check.txt             1      model check (section 7.3)
kasane_rpu_sdc_check.txt               1      SDC check (section 7.4)
MANIFEST.tsv                           1      the commit of the scripts that made the
                                              set, and for each file its size, SHA-256,
                                              source, the script that wrote it, the log
                                              of that run and the time the log ended
=====================================  =====  ==========================================

The commit in the manifest carries the suffix -dirty where the checkout had
uncommitted changes. The manifest, and not the file times, ties each file
to its run. Run V2 wrote this set, 51 files and the manifest, with make
handoff at commit 9c2081a, from the final layout of release run R2 and
against the report of its sign-off run.

7.2 Corners and parasitics
--------------------------

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C for the
cells, and the SRAMs' fast view is the one at -55 C. Each RC corner is
extracted from the final DEF in a session of its own with the kit's rules,
the same rules that the layout stages and the sign-off use. Those rules hold
a single nominal model, so the capacitance to ground and the coupling
capacitance of each corner are scaled as the sign-off scales them, by 1.12
at the slow corner, 1.00 at the typical corner and 0.88 at the fast corner.
The resistance is the same in all three files. The totals of run V2 are
listed below, and each equals the sign-off's wire capacitance at the
corner.

========  ======  =================
Corner    Nets    Total capacitance
========  ======  =================
slow      38,701  384.347 pF
typical   38,701  343.167 pF
fast      38,701  301.987 pF
========  ======  =================

7.3 Timing models
-----------------

Each model is written in a session that holds one corner alone, from the
mode's constraints without the driving cells of the ports, because a model
counts the driver into every arc and the chip then counts its own driver a
second time. Every arc carries the derates of its mode, so the models of the
aged modes hold the end-of-life derates in their setup and hold arcs, their
clock tree paths and their clock-to-output arcs. The clock pins take the
grade's 0.45 ns transition limit, less the writer's allowance for the wire
behind the pin.

The model check compares every port arc of each model with flat timing of
the hand-off netlist and the corner's SPEF, under the model's own
constraints. The arcs compared are setup and hold of each input for each
capture clock and data edge, the earliest and latest clock to output for
each launching edge and output edge, and the earliest and latest insertion
delay of each clock. An arc may differ by 2 % or 20 ps, whichever is
larger, and an arc found on one side only fails the check. In run V2 all
12 models passed, with 515 arcs in each functional model and 326 in each
shift model. No arc differed by more than 3.2 ps, and none was found on
one side only.

The model check is made at one operating point, zero transition at the
inputs and 20 fF on each output. The slopes of the tables in transition and
load are not compared. Pulse width and period arcs (min_pulse_width and
minimum_period) and the capacitance limits of the models are not compared.

7.4 Mode constraints
--------------------

Each kasane_rpu_MODE_CORNER.sdc is written in a session that holds its
corner alone, after the mode's own files have been read, and it sources no
other file. It holds the clocks and their uncertainty, the port delays,
the case analysis, the exceptions, the derates of the mode and the
transition limits. The port delays keep the reference pin of the port
budgets (section 4.3) that the session picked at its corner, as the
sign-off picks one at each corner. The chip must therefore read the SDC of
the corner that it times.

The SDC check times each mode SDC alone with the kit's Liberty, the
hand-off netlist and each corner's SPEF, and compares the worst setup and
hold slack with the sign-off's figures for the same layout. Each must agree
within 2 %. In run V2 all 24 figures agreed with those of the sign-off of
run R2. The largest difference was 0.7 ps, in setup of func_fresh and
in hold of shift_aged at the slow corner.

7.5 What the models leave out
-----------------------------

The timing models hold no delay bound, so the chip must apply the items
below itself. The block's constraints state them in each mode
SDC.

- The 8.0 ns delay bounds on the ports are not in the models. In the
  functional modes they cover pix_rst_n and sns_rst_n, up to the reset
  synchronizers, and scan_in, and in the shift modes the inputs of the frame
  stream and the sensor link. Each of these inputs has a setup arc with its
  true value and no hold arc, and the chip must hold it to its own bound.
- In the shift modes both resets are held high by case analysis, so the
  shift models have no arc at pix_rst_n or sns_rst_n.
- The idle outputs carry earliest and latest clock-to-output arcs, although
  the block only bounds them at 8.0 ns. These are scan_out in the
  functional modes, and fs_tready, sns_tready, px_data, px_de, px_hsync and
  px_vsync in the shift modes.
- scan_en and test_mode are held by case analysis in every mode and have no
  arcs. The chip must hold them at 0 in functional use and at 1 in shift
  (section 5.2).

Where a view and the sign-off differ, the sign-off's figures are those of
record.

8 Not Checked
=============

8.1 Items outside the sign-off
------------------------------

The items below were not checked, or were checked only in part, in the
sign-off of run R2.

- Electromigration is not a sign-off item. Section 8.2 gives an analysis
  of the supply nets only. Signal and clock nets were not analysed, and
  neither were peak or RMS currents.
- Static IR drop was computed for one set of feed points (section 3.1),
  from ideal sources. Dynamic drop, the chip's TopMetal2 grid and pads, and
  other strap offsets or orientations were not analysed.
- The power figure leaves out glitch power and comes from a 32-line frame
  (section 3.3).
- The SRAM macros are black boxes in DRC and LVS, and their timing and
  power come from the kit's Liberty models, an abstract view, so figures
  that rest on them are estimates.
- DRC did not check metal density. The sign-off leaves the kit's extra
  rules out of a release run of over 10,000 cells, so runs R2 and R3 ran
  590 rules of the deck. A drc check without the release bars on the same
  layout ran all 862 rules with no marker (runs/rebuild_release.rst). The router's own
  checker skips some LEF58_ENCLOSURE rules of the LEF, and nets with a
  non-default rule were held to the LEF's spacing rather than to the
  rule's (notes of the sign-off's drc and routing checks, run R2).
- The extraction rules of the kit are nominal only. The sign-off and the
  hand-off SPEF files take maximum and minimum RC as the nominal
  capacitance times 1.12 and 0.88, with the nominal resistance.
- Equivalence was proved with scan_en at 0 only, and 101 of 20,048
  compare points of the RTL comparison rest on 20,000 random cycles rather
  than on a proof (run R2).
- The crossing check is structural. Pulse widths and the stability of the
  FIFO words rest on the testbench, and the shift modes were not searched
  (run R2). The Gray coding of the FIFO pointers outside reset and clear is
  proved by k-induction (make check-fifo-gray); at a reset or clear a
  pointer may change in several bits.
- No test patterns were generated, and no capture cycle with test_mode at 1
  is timed. The scan check shifts data through the chains and checks their
  order only.
- The timing models are compared with flat timing at one operating point
  only, and their pulse width, period and capacitance limits are not
  compared (section 7.3). The delay bounds of section 7.5 are not in the
  models.
- The hand-off set of run V2 was written at commit 9c2081a against the
  sign-off report of run R2. The release run R3 signed off that commit on
  the same layout with the same figures, and its hand-off set gave the
  same check tables.

8.2 Supply current density
--------------------------

The peak DC current density of each layer of VDD and VSS is listed below
against the DCCURRENTDENSITY AVERAGE that the kit's technology LEF states
for the layer, read in mA per um of width for a metal and in mA per cut for
a via. The currents are those of the sign-off's static IR solution of run
R2, one resistor a row, at the power of section 3.3. The widths come from
the final DEF of run R2 and, for the SRAM supply pins, from the macros' LEF.
Segments inside standard-cell pins have no width in the DEF, so they are
taken at the layer's minimum width (0.16 um on Metal1), which overstates
their density, and they have a row of their own. A via's current is shared
evenly over its cuts.

==========  ===============  ======  =====  ========  =====  ========  =====
Layer       Shapes           Unit    Kit    VDD peak  Use %  VSS peak  Use %
                                     limit
==========  ===============  ======  =====  ========  =====  ========  =====
Metal1      rails            mA/um   1.0    0.097     9.7    0.123     12.3
Metal1      cell pins,       mA/um   1.0    0.181     18.1   0.167     16.7
            minimum width
Via1        5-cut arrays     mA/cut  0.4    0.0080    2.0    0.0068    1.7
Via2        5-cut arrays     mA/cut  0.4    0.0080    2.0    0.0068    1.7
Via3        5-cut arrays     mA/cut  0.4    0.0080    2.0    0.0068    1.7
Metal4      SRAM pins        mA/um   2.0    0.032     1.6    0.013     0.7
Via4        5-cut arrays     mA/cut  0.4    0.0080    2.0    0.0068    1.7
Metal5      straps           mA/um   2.0    0.044     2.2    0.014     0.7
TopVia1     2-cut arrays     mA/cut  1.4    0.035     2.5    0.025     1.8
TopMetal1   straps           mA/um   15     0.081     0.5    0.079     0.5
==========  ===============  ======  =====  ========  =====  ========  =====

The kit states a limit for every layer that carries supply current, and
none for Cont, which the grid does not use. The LEF format defines the
DCCURRENTDENSITY of a cut layer per um2 of cut area. Read that way, the
limit of a 0.19 um cut of Via1 to Via4 is 0.0144 mA and that of a 0.42 um
cut of TopVia1 0.247 mA. The peaks of run R2 use 55.35 % (VDD) and
46.81 % (VSS) of the first and 14.26 % and 10.25 % of the second. The
peaks of Via1 to Via4 lie in the stacks from the TopMetal1 straps down to
the Metal1 rails near the east end of channel 2, where the worst drop is
too, and those of TopVia1 over the macro rows, where the Metal5 straps
meet TopMetal1. The LEF
states neither the temperature nor the lifetime that its limits assume,
and the currents are averages over the workload of section 3.3, so the
table is an analysis and not a sign-off item for the 20-year life.

The table is printed by scripts/em_density.py (make em-density) from the IR
output of the last whole sign-off run and the final DEF, and it must be
printed again with the figures of a later run. make em-density-fault shows
that the script fails, and prints no figure, on a current file without its
Current column, on one with a current that is not a number, on a missing
current file and on a DEF without its SPECIALNETS section.

9 Release 1.1
=============

Release 1.1 lets each copy of the block drive a panel with active-low
syncs. It is the layout of release 1.0 with a functional ECO of ten cells,
and it is signed off on its own (runs S12 and R5). Sections 1 to 8 describe
release 1.0 and hold for release 1.1 except where this section says
otherwise.

9.1 What changes
----------------

The changes that the chip sees are listed below.

==================  ==========================================================
Item                Release 1.1
==================  ==========================================================
Registers           CTRL bit 2 (hsync_low) and bit 3 (vsync_low), reset 0,
                    staged and copied with the rest of the set (Kasane-RPU
                    Interface Specification, sections 3.3 and 5.1). A host
                    of release 1.0 that writes 0 to these bits sees no
                    change.
Start-up            Both syncs are 0 from the assertion of pix_rst_n until
                    the first copy, which an active-low panel reads as
                    asserted. The host commits the polarity with enable at
                    0 first, which sets the idle levels at once, then
                    commits enable, after every pix_rst_n.
Scan chains         Chains 1 to 4 hold 789, 790, 790 and 789 flip-flops,
                    chains 5 to 7 hold 789 and chain 0 holds 286, 5,811 in
                    all. The chain order file of the release 1.1 set
                    replaces that of release 1.0.
Timing models       A new set for each mode and corner, written from the
                    release 1.1 layout and checked against its flat timing
                    and sign-off slack (run R5). The ports and the kinds of
                    arcs are those of release 1.0.
Sign-off figures    Setup +0.792 ns (release 1.0: +0.803 ns), hold +0.019 ns,
                    38,023 placed cells, 37.97 mW, pix_clk insertion 1.649
                    ns and skew 0.426 ns at the slow corner, aged (runs S12
                    and R5)
==================  ==========================================================

9.2 What does not change
------------------------

The LEF, the pins, their order and shapes, the outline, the keep-out, the
power grid and its supply pins, the routing layers, the port budgets and
the output register of px_hsync and px_vsync are those of release 1.0. The
LEF and the pin order file of the release 1.1 hand-off set have the same
SHA-256 as those of release 1.0 (run R5). Every cell of release 1.0 stands
where it stood: the sign-off's frozen check found no cell moved, resized or
removed, and no clock-tree net was rerouted.

The LEF of release 1.1 is the release 1.0 file. Every shape of the release
1.1 layout, the metal of signal vias included, lies inside its obstructions
and pins, and its size and its pins with their antenna values are those
that the release 1.1 layout gives (make check-abstract). The ECO's wires
stay inside the release 1.0 obstructions; where wires that it moved left
some of the area that release 1.0 covered, 108 um2 on Metal2 and Metal3,
the LEF still obstructs it, as before (runs/eco_sync.rst, section 6). The
chip keeps its routing over the block and reads the same LEF with either
release's GDS.

9.3 Hand-off set
----------------

make eco-handoff writes the release 1.1 set into
build/kasane_rpu_sync/handoff/ with the files of section 7.1, its own
manifest and the chain order that the ECO wrote, after make
check-abstract has passed. Its LEF is the release 1.0 file, which the
manifest names with the check as its source. Its model check and SDC check
passed in run R5. It then compares the two manifests file by file and fails
unless the LEF and the pin order are the same; both were the same in R5.
make handoff builds both sets.

9.4 Not checked in release 1.1
------------------------------

The items of section 8 hold for release 1.1 as well. In addition, the
items below were not checked or were checked only in part.

- The sign-off's mutant draw put one mutant on the changed sync line and
  none on the new registers or XOR gates. The new logic is covered by 13
  hand mutants (make eco-mutants), each caught by a testbench run, which
  run outside CI.
- A copy made while the timing is stopped may change the idle levels in
  any cycle up to 96 cycles after the COMMIT. Except for two watched
  copies the testbench accepts either pair of levels in that window, and
  two copies while stopped within 96 cycles are not modelled. A rejected
  copy while stopped and a COMMIT while an enabling copy waits for its
  first frame start are not tested.
- The power figure of release 1.1 comes from the same workload, in which
  both polarity bits stay 0.

10 Release 1.2
==============

Release 1.2 carries the function of release 1.1 in a new layout with 70
spare-cell groups in the base layers, so that a later change can be made
in the metal layers alone (Kasane-RPU Design Specification, section 16).
It is signed off on its own (runs S13 and R6). Sections 1 to 9 hold for
release 1.2 except where this section says otherwise.

10.1 What changes
-----------------

The changes that the chip sees are listed below.

==================  ==========================================================
Item                Release 1.2
==================  ==========================================================
LEF obstructions    A new abstract written from the new layout. Its
                    obstructions differ from those of release 1.1 on Metal2
                    to Metal5 (about 0.2 mm2 more and 0.2 mm2 less on each
                    of Metal2 and Metal3) and cover 88.8 um2 less on
                    TopMetal1, so the chip's routes over the block must be
                    checked again against it.
Antenna values      The antenna values of 114 signal pins follow the new
                    layout.
Scan chains         Chain 0 holds 294 flip-flops and chains 1 to 7 hold 808
                    or 809, 5,951 in all, with the 140 spare flip-flops in
                    them. The chain order file of the release 1.2 set
                    replaces that of release 1.1.
Clock sinks         Each tree has the spare flip-flops as sinks: 132 on
                    pix_clk and 8 on sns_clk. pix_clk insertion and skew at
                    the slow corner, aged, are 1.826 ns and 0.443 ns, and
                    sns_clk 1.274 ns and 0.207 ns (run S13).
Power               39.20 mW on the workload run (release 1.1: 37.97 mW),
                    0.54 mW of it in the spare cells, and 0.915 mV of
                    static drop (run S13).
Timing models       A new set for each mode and corner, written from the
                    release 1.2 layout. The setup arc of sns_tvalid is up
                    to 0.127 ns more pessimistic than flat timing (section
                    10.4); every other arc agrees within the check's
                    tolerance.
Spare-cell map      kasane_rpu_spare_map.tsv: every spare cell and tie with
                    its master, group, place, clock and tie net, for the
                    owner of a later metal-only change
==================  ==========================================================

10.2 What does not change
-------------------------

The function, the registers and their reset values, the start-up order of
release 1.1, the pins, their order and shapes, the outline, the keep-out,
the macro places, the power grid and its supply pins and the routing
layers are those of release 1.1. The pin order file of the release 1.2 set
has the SHA-256 of the release 1.1 file, and its LEF has the size, pins,
pin order and shapes of the release 1.1 LEF (runs S13 and R6). The
sign-off's frozen check passed against the release 1.1 layout for ports,
pins, pin order and outline.

10.3 Hand-off set
-----------------

make spare-handoff writes the release 1.2 set into
build/kasane_rpu_spare/handoff/ with the files of section 7.1 and the
spare-cell map, its own manifest and the chain order of its stitch. It
then compares the pin order file with that of the release 1.1 set by
checksum, the LEF with the release 1.1 LEF outside its obstructions and
antenna values, and reports the change of the obstructions layer by
layer. make handoff builds the sets of all three releases.

10.4 Not checked in release 1.2
-------------------------------

The items of sections 8 and 9.4 hold for release 1.2 as well. In addition:

- The timing models give the setup of sns_tvalid against an earlier
  sns_clk arrival than that of its worst register, so they ask up to
  0.127 ns more setup time at that port than flat timing (slow corner).
  The model check lists that arc with a bound of 0.15 ns and accepts it
  only as more pessimistic.
- The spare cells are placed and connected for a later change, but no
  metal-only change has been made with them.


11 Release 1.3
==============

Release 1.3 adds conformal-layer blanking, CTRL bit 4 conformal_off
(Kasane-RPU Interface Specification, section 3.4), as a metal-only change
on the release 1.2 layout made from its spare cells (Kasane-RPU Design
Specification, section 17). Sections 1 to 10 hold for release 1.3 except
where this section says otherwise.

11.1 What changes
-----------------

The changes that the chip sees are listed below.

==================  ==========================================================
Item                Release 1.3
==================  ==========================================================
CTRL bit 4          conformal_off, reset 0 by pix_rst_n. The host commits
                    it again after every pix_rst_n, with the rest of CTRL
                    as it is meant to stay: write CTRL, then COMMIT. It is
                    copied also when the rest of the staged set is rejected
                    as illegal, and it has no readback. sns_rst_n leaves it
                    as it is.
LEF obstructions    The release 1.2 LEF with the obstructions of the new
                    layout. 35 shapes of the new branches (222 um2) lie
                    outside the release 1.2 obstructions, so the new
                    abstract obstructs 1,794 um2 more on Metal2, 1,102 um2
                    more on Metal3 and 1,028 um2 more on Metal4 (and under
                    10 um2 less on Metal2 and Metal3). The chip's routes
                    over the block on Metal2 to Metal4 must be checked again
                    against it. The manifest of the hand-off set names the
                    file as changed with this reason, and
                    kasane_rpu_lef_change.txt lists the places.
Masks               Metal2, Metal3, Metal4, Via1, Via2 and Via3. Every base
                    layer, Metal1, Metal5, TopMetal1, Via4 and TopVia1 are
                    those of release 1.2 (kasane_rpu_mask_list.tsv).
Timing models       A new set for each mode and corner, written from the
                    release 1.3 layout and checked against flat timing.
Spare-cell map      kasane_rpu_metal_map.tsv marks the 15 spare cells that
                    the change uses and states the reach of the unused ones
                    for each clock domain, the provision left for the next
                    change: 193.2 um to a group centre, 192.4 um (pix_clk)
                    and 188.5 um (sns_clk) to a spare flip-flop, as in
                    release 1.2.
==================  ==========================================================

11.2 What does not change
-------------------------

The pins, their order, shapes and layers, the size of the abstract, the
outline, the keep-out, the macro places, the power grid and its supply
pins, the scan chains and their order, the clock sinks, the start-up order
and every cell and its place are those of release 1.2. The pin order
file and the chain order file of the release 1.3 set have the checksums
of the release 1.2 files, and its LEF has the size, pins, pin order and
pin shapes of the release 1.2 LEF (make metal-handoff). The constraints
of each mode and corner differ from those of release 1.2 only in the
reference pin of the port budgets. It is the register at the mean clock
arrival of each layout, and the small change of the arrivals picked
another register in each of the 12 files, which the manifest names.

11.3 Hand-off set
-----------------

make metal-handoff writes the release 1.3 set into
build/kasane_rpu_metal/handoff/ with the files of section 7.1, the change
file, the spare-cell map with the used cells marked, the mask list and
the list of the LEF's new obstructions. It uses the release 1.2 LEF
itself only where every shape of the release 1.3 layout lies inside it,
and otherwise the release 1.2 LEF with the obstructions of the new
layout, which the new layout must fit. make handoff builds the sets of all
four releases.

11.4 Not checked in release 1.3
-------------------------------

The items of sections 8, 9.4 and 10.4 hold for release 1.3 as well. In
addition, the reset value of conformal_off cannot be seen at the ports,
because the timing starts again after pix_rst_n only through a CTRL write
and a COMMIT, which write the bit. The sign-off's equivalence and RTL
checks hold the netlist to the reset value of the RTL.


12 Release 1.4
==============

Release 1.4 reads a band macro only when its word is not already held on
the macro's outputs, which cuts the block's power, in a new layout of the
release 1.3 function (Kasane-RPU Design Specification, section 18). No
port, register or port timing changes (Kasane-RPU Interface
Specification, section 3.5). Sections 1 to 11 hold for release 1.4 except
where this section says otherwise.

12.1 What changes
-----------------

The changes that the chip sees are listed below.

==================  ==========================================================
Item                Release 1.4
==================  ==========================================================
Power               21.67 mW on the workload run (release 1.3: 39.20 mW),
                    2.60 mW of it in the eight band macros, and 0.849 mV
                    of static drop (run R8); the chip's supply budget of
                    section 3 falls accordingly.
LEF                 A cover abstract. Metal1 to TopMetal1 and Via1 to
                    TopVia1 are obstructed over the whole block, but for the
                    pin shapes and the north-east keep-out square, which
                    stays free on every layer. The chip routes over the
                    block on TopMetal2 alone. Its routes below TopMetal2,
                    for which the abstracts of releases 1.0 to 1.3 left
                    room, must move. A later metal-only change leaves this
                    LEF as it is.
Scan chains         Chain 0 holds 293 flip-flops and chains 1 to 7 hold 820
                    each, 6,033 in all, the 80 registers of the gating and
                    the 140 spare flip-flops among them, stitched again by
                    location. The chain order file replaces that of
                    release 1.3.
Clock sinks         The 80 registers of the gating join the pix_clk tree.
                    pix_clk insertion and skew at the slow corner, aged,
                    are 1.885 ns and 0.407 ns, and sns_clk 1.396 ns and
                    0.226 ns (own clock check on the layout of run R8).
Timing models       A new set for each mode and corner, each written in a
                    session of its own with one corner loaded from the
                    release 1.4 layout, and checked against flat timing.
Mode SDC            New files for each mode and corner, written from the
                    release 1.4 layout; the budgets are those of section 4.3.
Spare-cell map      kasane_rpu_spare_map.tsv of the new layout: 70 groups
                    placed by the rule of release 1.2, none used.
==================  ==========================================================

12.2 What does not change
-------------------------

The function, cycle for cycle at every port, the registers and their reset
values, the clocks, the start-up order, the pins, their order, shapes and
layers, the outline, the keep-out, the macro places and the power grid
with its supply pins are those of release 1.3. The pin order file of the
release 1.4 set has the SHA-256 of the release 1.3 file, and the LEF has
the size, pins, pin order and pin shapes of the release 1.3 LEF (make
power-handoff). The sign-off's frozen check passed against the release
1.3 layout for ports, pins, pin order and outline.

12.3 Hand-off set
-----------------

make power-handoff writes the release 1.4 set into
build/kasane_rpu_power/handoff/ with the files of section 7.1 and the
spare-cell map. Its LEF is written from the abstract of the new layout by
scripts/lef_cover.py, which keeps the pins with their antenna values in
the pin order of the release 1.3 LEF and replaces the obstructions by the
cover. make check-cover holds it to the layout: every shape of the GDS on
Metal1 to TopMetal1 and their vias lies inside an obstruction or a pin of
its layer, the obstructions, pins and keep-out together leave no free
area on those layers, nothing of the LEF or the layout lies in the
keep-out, and the pins are those of the release 1.3 LEF. make
check-cover-fault plants a hole in the cover and a shape in the keep-out,
among others, and each fails its own item. The manifest names the LEF and
the chain order as changed, with the reason. make handoff builds the sets
of all five releases.

12.4 Not checked in release 1.4
-------------------------------

The items of sections 8, 9.4, 10.4 and 11.4 that concern the function
hold for release 1.4 as well. In addition:

- The edge cells of the rows west of the keep-out draw NWell 0.1 um into
  the keep-out square (the kit's cells draw NWell 0.24 um past their
  outline), as in every earlier release (section 2.2 lists the shapes).
  The cover check allows NWell up to 0.24 um there, and no metal, via or
  other layer.
- The cover's obstructions touch the pin shapes with no gap. A chip-level
  trial with two copies of the block (R0 and MY) routed all 272 pins with
  no violation and no open pin (make chip-trial, run A1 in
  runs/chip_trial.rst), each pin entered straight along its layer at the
  pin's width. A wider wire, a jog or a via inside a pin would meet the
  obstruction. The abstract is kept as it is.

13 Release 2.0
==============

Release 2.0 is a derivative part: the release 1.4 block, with its function,
ports, pin order and timing budgets, in a compact outline of 22.5 % less die
(Kasane-RPU Design Specification, section 19). It is a hard macro of its
own, with its own LEF and slot, and not a drop-in for the slot of releases
1.0 to 1.4, which stay released. Sections 1 to 12 hold for release 2.0
except where this section says otherwise.

13.1 Slot and keep-out
----------------------

The slot and the keep-out are listed below in the block's own die box, R0.

======================  ====================================================
Figure                  Release 2.0
======================  ====================================================
Die                     2124.96 x 1338.12 um, 2,843,451 um2 (base block
                        2415.36 x 1519.56 um, 3,670,284 um2)
Core                    2104.80 x 1315.44 um, from (10.08, 11.34)
Keep-out                (1851.79, 1063.69) to (2124.96, 1338.12), free on
                        every layer, the wells included
Layers used             Metal1 to TopMetal1, nothing on TopMetal2
======================  ====================================================

The four orientations of section 2.1 are allowed, for the same reason. The
keep-out lies in the placed die box as listed below.

===========  ===========  =================================================
Orientation  Corner       Keep-out in the placed die box (um)
===========  ===========  =================================================
R0 (N)       north-east   (1851.79, 1063.69) to (2124.96, 1338.12)
MY (FN)      north-west   (0, 1063.69) to (273.17, 1338.12)
MX (FS)      south-east   (1851.79, 0) to (2124.96, 274.43)
R180 (S)     south-west   (0, 0) to (273.17, 274.43)
===========  ===========  =================================================

The rows of release 2.0 end at least 0.24 um west and south of the square,
so no NWell or other shape of the block lies in it, and the chip's own
layout there keeps only the kit's spacings to the block's edge.

13.2 Pins
---------

The 136 signal pins are those of release 1.4 on the same edges, in the same
order along each edge and on the same layers, at new places. Each pin is
0.72 um deep and 0.20 um wide. Their spans in R0 are listed below.

=====  ========  =====  =================================  ===========================
Edge   Layer     Pins   Ports                              Span (um, die box)
=====  ========  =====  =================================  ===========================
West   Metal3    35     sns_tdata[31:0], sns_tvalid,       y = 242.34 to 385.14
                        sns_tlast, sns_tready
West   Metal3    68     fs_tdata[63:0], fs_tvalid,         y = 471.66 to 1035.30
                        fs_tlast, fs_tuser, fs_tready
East   Metal3    11     px_data[7:0], px_de, px_hsync,     y = 386.82 to 450.66
                        px_vsync
South  Metal2    22     pix_clk, sns_clk, pix_rst_n,       x = 1699.68 to 2094.24
                        sns_rst_n, scan_en, test_mode,
                        scan_in[7:0], scan_out[7:0]
=====  ========  =====  =================================  ===========================

The sign-off's frozen check holds the ports and their edge and order to the
release 1.4 layout, and make check-pin-order does the same on the layouts
(a pair of traded pins fails it).

13.3 Power connection
---------------------

The block's supply pins are its TopMetal1 straps, 2.2 um wide, VSS at x =
23.68 + k x 75.6 um and VDD at x = 61.48 + k x 75.6 um, k = 0 to 27, those
in the keep-out's columns stopping at its south edge. The IR figure assumes
the chip's TopMetal2 straps of section 3.1 on the new die: horizontal, each
net at a 200 um pitch, VDD from y = 61.34 um and VSS from y = 161.34 um,
with a via array at each of the 188 VDD and 165 VSS crossings. Another
offset of the chip's straps moves the feed points along the block's straps,
and that drop has not been computed.

14 Release 2.1
==============

Release 2.1 is release 2.0 with every good tracker fix kept (Kasane-RPU
Design Specification, section 20). Releases 1.0 to 2.0 discard a FIX
packet that ends its alignment while two earlier ones are still being
worked, which three FIX packets within about 63 pix_clk cycles can cause,
and no port shows it. A system on those releases keeps its FIX packets at
least 1 us apart, which a tracker at 240 Hz does by far. Release 2.1 takes
the slot of release 2.0 with the same die, keep-out, pins and power
connection. Section 13 holds for it except where this section says
otherwise.

14.1 What changes
-----------------

The sensor link holds the last beat of a FIX packet with sns_tready low
until the FIX before it has started its correction, for at most 32
sns_clk cycles (Kasane-RPU Interface Specification, section 4.2). The
host's sensor-link master must keep sns_tdata and sns_tlast stable while
sns_tvalid is high and sns_tready low, as AXI4-Stream requires, and the
beats behind a held beat wait with it. The rules for IMU packets and for
a COMMIT count from acceptance, so an IMU packet offered right behind a
held FIX can miss the next line's pose. FIX packets whose last beats are
accepted at least 1 us apart are never held.

The netlist, the layout, the LEF obstructions, the timing models, the
parasitics and the mode SDC are new. The mode SDC of the hand-off set add
the delay bound of the new crossing inside the block (fix_freed into its
sns_clk synchronizer), which the chip's own timing of the block needs
only where it reads the block's netlist.

14.2 What does not change
-------------------------

The die, the keep-out, the pins with their edges, layers, places and
order, the supply straps and the port budgets are those of release 2.0.
The sign-off's frozen check holds the ports, pins, pin order and outline
of the release 2.1 layout to the release 2.0 layout, and the hand-off LEF
is compared pin by pin with that of release 2.0 (make fix-handoff).
