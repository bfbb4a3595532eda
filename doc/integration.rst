.. ============================================================================
.. integration.rst
.. Kasane-RPU notes for chip integration
.. ============================================================================

===============================
Kasane-RPU Integration Notes
===============================

Kasane-RPU (kasane_rpu) is a hard block for the helmet-mounted display
generator chip. It is hardened once and placed twice, one copy per eye. The
two copies are identical, and every hand-off view serves both. Its ports and
registers are specified in the Kasane-RPU Interface Specification, and its
floorplan, clocking and power grid in the Kasane-RPU Design Specification.

1 Placement
===========

Each copy is placed in R0, or mirrored about its vertical axis (MY). A
mirrored copy has its frame-stream and sensor-link pins on the east side and
its keep-out in the north-west corner, and the chip's ring oscillators of
that copy move with the keep-out. The outline is fixed at RTL freeze. Until
then the planned figures of the Kasane-RPU Design Specification, section 9.1,
apply.

2 Hand-off Views
================

The views handed to the chip team are listed below. All are built by the
project's Makefile (``make views``) from the routed layout, and section 8
lists their files.

==========  ==================================================================
View        Content
==========  ==================================================================
GDS         the layout with the kit's cells and SRAM macros merged
LEF         outline, signal pins, TopMetal1 supply pins and obstructions on
            Metal1 to TopMetal1, with the keep-out left free
Liberty     timing model of each mode at the slow, typical and fast
            corners, fresh and at end of life
Netlist     routed Verilog netlist, with the SRAMs as instances of the kit
            macros
SPEF        parasitics extracted from the routed layout, at each corner
SDC         clocks, port budgets and case analysis of each mode
==========  ==================================================================

The Liberty views are written from constraints without the driving cells of
the ports, so that the chip's own drivers are counted once. They carry the
block's clock insertion delay at each port.

3 Pins
======

The block has 136 signal pins on three edges, and none on the north edge or
in the keep-out. Their sides and groups are listed below. The regions are
given in the Kasane-RPU Design Specification, section 9.5.

======  =========  ===============  ==============================================
Edge    Layer      Groups           Pins
======  =========  ===============  ==============================================
West    Metal3     north to south   frame stream (fs_tdata[63:0], fs_tvalid,
                                    fs_tlast, fs_tuser, fs_tready), then sensor
                                    link (sns_tdata[31:0], sns_tvalid,
                                    sns_tlast, sns_tready)
East    Metal3     one group        px_data[7:0], px_de, px_hsync, px_vsync
South   Metal2     one group        pix_clk, sns_clk, pix_rst_n, sns_rst_n,
                                    scan_en, test_mode, scan_in[7:0],
                                    scan_out[7:0]
======  =========  ===============  ==============================================

Within each region the pin placer sets the order of the pins, and the
block's LEF records it. The LEF of the hand-off is therefore the reference
for the pin order and positions. The west edge is meant to face the
frame-memory reader and the sensor-link host, and the east edge the display
serializer.

4 Keep-out
==========

The north-east corner of the block, a square of side one fifth of the block
height, is kept out for the chip's aging-monitor ring oscillators. The block
places no cell there, routes no wire there on Metal1 to TopMetal1 and has no
supply strap there, and its LEF has no obstruction there. The chip places
its ring oscillators inside the square and reaches them over the block's
north and east edges, which the square touches. They take their supply from
the chip's TopMetal2 grid, because the block's straps stop at the square's
south edge.

5 Power Connection
==================

The block's supply pins are its vertical TopMetal1 straps of VDD and VSS,
laid out in the Kasane-RPU Design Specification, section 11. VDDARRAY of the
SRAMs is joined to VDD inside the block. The block has no wire on TopMetal2,
so the whole of that layer over the block belongs to the chip.

The chip connects the block through horizontal TopMetal2 straps, with a via
array at every crossing with a block strap of the same net. The block's IR
check is fed at those crossings for straps of each net at a 200 um pitch,
VDD and VSS alternating every 100 um. The chip's grid must be at least that
dense over the block. The vertical offset of the chip's straps is free,
because moving the feed points along a block strap changes the block's drop
by far less than its margin.

The block's limit of 2 % per rail (21.6 mV) is counted from its TopMetal1
pins and belongs to the block alone. The chip's TopMetal2 grid and its pads
have a budget of their own, which is not part of the block's 2 %. The block
assumes at most 1 % (10.8 mV) per rail from the chip's supply pads to the
block's pins, so the cells see at most 3 % in all. The block's power
estimate is given in the Kasane-RPU Design Specification, section 12.6.

6 Clocks and Resets
===================

The block uses the rising edge of each clock only. The clocks and resets
that the chip must deliver at the ports are listed below.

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
scan_en           0 in functional use, static within a mode
test_mode         0 in functional use, static within a mode
================  ==============================================================

The reset lengths are those of the Kasane-RPU Interface Specification,
section 2. A reset can be asserted and released at any time relative to
either clock, because each domain synchronizes the release itself. The
jitter of each clock must stay within the setup uncertainty of the Kasane-RPU
Design Specification, section 5.

The port budgets are listed below. They count from the mean clock arrival at
the block's registers. Each port is driven by sg13g2_buf_4 and loaded with
20 fF in the block's constraints.

==============  ====================  =========  ===========  ============
Interface       Ports                 Clock      Input delay  Output delay
==============  ====================  =========  ===========  ============
Frame stream    fs_t*                 pix_clk    3.9 ns       3.9 ns
Sensor link     sns_t*                sns_clk    10 ns        10 ns
Pixel output    px_*                  pix_clk                 3.4 ns
Scan            scan_in, scan_out     shift      10 ns        10 ns
==============  ====================  =========  ===========  ============

Each scan chain runs from scan_in[k] to scan_out[k]. The chains and their
clocks are listed in the Kasane-RPU Design Specification, section 8.

7 Host Duties
=============

The sensor-link host and the frame-memory reader must keep the rules below.
The Kasane-RPU Interface Specification states them in full, in the sections
named.

- After either reset the host sends one NOP packet before the first packet
  that matters, because the parser discards beats up to the next sns_tlast
  (section 2).
- After pix_rst_n the host reloads the mesh and the configuration and
  enables the video timing with a COMMIT, because the configuration takes
  its reset values with the video timing disabled, and a mesh node written
  at the assertion may be lost (section 2).
- The host loads the mesh in vertical blanking. A load whose last beat is
  accepted before line v_total - 2 applies to the whole next frame, and a
  full load of 891 nodes takes about 18 us on the link (section 6).
- The staged registers are copied at the first frame start after a COMMIT,
  all together. A COMMIT accepted at least 64 pix_clk cycles before a frame
  start takes effect at that frame start, and writes between the COMMIT and
  that frame start join the copy. An illegal timing set is rejected whole
  and the old timing kept. While the video timing is disabled the copy
  takes place at once, and the first frame start follows within 96 pix_clk
  cycles (sections 5.2 and 5.3).
- An IMU packet counts for a line when its last beat is accepted by the
  pix_clk edge at which H becomes 1280 in the line before, and a FIX packet
  when its last beat is accepted at least 160 pix_clk cycles before the pose
  take (section 9).
- The frame-memory reader sends the header and rows 0 to 12 in the preload
  window and one row pair in each line's fill window, each row 80 beats with
  fs_tlast on the last. After an error the rest of the frame is transparent
  and the fill drains until the next frame start (section 8).

8 Hand-off View Files
=====================

The views of section 2 are written by ``make views`` from the final layout
into ``build/kasane_rpu/views/``, and are checked there before the target
ends. Each file is listed below. MODE is one of func_aged, func_fresh,
shift_aged and shift_fresh, and CORNER one of slow, typical and fast.

=============================  ================================================
File                           Content
=============================  ================================================
kasane_rpu.gds                 the streamed layout, a copy of the final GDS
kasane_rpu.lef                 abstract with the outline, the 136 signal pins
                               with their antenna areas, the VDD and VSS
                               straps on TopMetal1 as supply pins, and
                               obstructions on Metal1 to TopMetal1 outside the
                               keep-out
kasane_rpu.v                   routed netlist, without fill cells
kasane_rpu.pg.v                the same netlist with the VDD and VSS
                               connections of every cell, for LVS at the chip
kasane_rpu_pins.csv            pin order read from the final DEF: edge, place
                               along it, name, direction, layer, centre and
                               size of each pin
kasane_rpu_CORNER.spef         parasitics of the routed layout
kasane_rpu_MODE.sdc            constraints of the mode as the timer read them,
                               with the grade files resolved
kasane_rpu_MODE_CORNER.lib     timing model of the mode at the corner
kasane_rpu_MODE_CORNER         worst setup and hold slack, total negative
_timing.rpt                    slack, the five worst paths of each group and
                               the slew, load and fanout violators, timed
                               with the mode's own constraints
=============================  ================================================

The corners are those of the kit's libraries listed below. The SRAM macros
have no fast view at -40 C, so the fast corner takes their view at -55 C.

========  ======================  ======================
Corner    Standard cells          SRAM macros
========  ======================  ======================
slow      slow_1p08V_125C         slow_1p08V_125C
typical   typ_1p20V_25C           typ_1p20V_25C
fast      fast_1p32V_m40C         fast_1p32V_m55C
========  ======================  ======================

West and east pins are listed from north to south, and south pins from west
to east. The keep-out of section 4 is the rectangle from (2105.904,
1208.844) to (2415.360, 1519.560) um in the block's own coordinates. The
abstract has no shape there on any layer, because the keep-out's routing
blockages are removed before it is written.

The parasitics are extracted with OpenRCX from the kit's rules, with the
cut resistances of the kit's technology LEF, as sign-off extracts them. The
rules hold a single model, so the three SPEF files contain the same
extraction under each corner's name.

Each mode SDC is written after the mode's own files have been read at the
slow corner, with propagated clocks. The port budgets refer to the mean
clock arrival of the routed block, which the file records as a
``-reference_pin`` on a register clock pin. The driving cells and loads of
the ports are those of the block's own sign-off.

The timing reports are written by the layout tool's timer on the hand-off
SPEF, one session a report. Their slacks can differ from the sign-off's by
a few tens of picoseconds (func_aged at the slow corner: +0.822 ns here,
+0.859 ns in sign-off run S7), and the sign-off's figures are those of
record.

Each timing model is written in a session of its own with only its
corner's libraries and SPEF loaded, from the constraints in
``constraints/views/``. These read the mode's files without the driving
cells of the ports, so that the chip's own driver is counted once. The
model's area is the outline's (3,670,284 um2). The delay arcs of a model
(clock to output and the clock tree paths) are written without derates, so
the chip applies its own on-chip variation and aging derates to them as to
any cell. The setup and hold checks at the inputs already contain the
block's derates of the mode, so the aged and fresh models of a corner
differ in their checks only. Early delays stand in the timing groups that
carry an ``sdf_cond``. Path exceptions with ``-to`` or ``-through`` are not
carried into a model. Those of this block end at internal synchronizers or
at idle outputs, so no port arc should change, but the models have not been
compared with flat timing arc by arc. scan_en and test_mode are held by
case analysis in every mode and have no arcs. The shift modes hold
pix_rst_n and sns_rst_n high as well, so the shift models have no arcs at
the resets.

``make views-fault`` adds one obstruction inside the keep-out to a copy of
the abstract and shows that the check fails on it.
