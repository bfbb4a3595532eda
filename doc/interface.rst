.. ============================================================================
.. interface.rst
.. Kasane-RPU port and register behaviour
.. ============================================================================

==========================================
Kasane-RPU Interface Specification
==========================================

Kasane-RPU is the conformal symbology renderer of a helmet-mounted display
generator. It receives two pre-rendered 4-bit symbology layers on a 64-bit
frame stream, pose data and configuration on a 32-bit sensor link, and drives
one 8-bit pixel per pix_clk cycle to the display serializer. This document
states what is seen at every port and register, with enough precision for a
bit-exact reference model. The plan of record, the pipeline and the
floorplan are in the Kasane-RPU Design Specification.

1 Ports
=======

The block has the ports listed below. Every input is sampled and every output
is driven on the rising edge of the clock in the third column.

============  ===  =====  ==========  =============================================
Port          Dir  Width  Clock       Function
============  ===  =====  ==========  =============================================
pix_clk       in   1                  pixel clock, 116.16 MHz
sns_clk       in   1                  sensor-link clock, 50 MHz, asynchronous
pix_rst_n     in   1      async       pixel-domain reset, active low
sns_rst_n     in   1      async       sensor-domain reset, active low
fs_tdata      in   64     pix_clk     frame stream data
fs_tvalid     in   1      pix_clk     frame stream valid
fs_tlast      in   1      pix_clk     last beat of a header or row
fs_tuser      in   1      pix_clk     first beat of a frame header
fs_tready     out  1      pix_clk     frame stream ready
sns_tdata     in   32     sns_clk     sensor-link data
sns_tvalid    in   1      sns_clk     sensor-link valid
sns_tlast     in   1      sns_clk     last beat of a packet
sns_tready    out  1      sns_clk     sensor-link ready
px_data       out  8      pix_clk     pixel value, 0 outside active video
px_de         out  1      pix_clk     data enable
px_hsync      out  1      pix_clk     horizontal sync, polarity set by CTRL
px_vsync      out  1      pix_clk     vertical sync, polarity set by CTRL
scan_en       in   1      static      scan shift enable, 0 in functional mode
test_mode     in   1      static      test mode, 0 in functional mode
scan_in       in   8      shift       scan chain inputs
scan_out      out  8      shift       scan chain outputs
============  ===  =====  ==========  =============================================

A transfer on the frame stream or the sensor link takes place on a rising
edge of its clock at which both valid and ready are high. Both interfaces
follow AXI4-Stream rules. Data and control inputs must be stable while valid
is high and ready is low.

2 Resets
========

Each clock domain has its own reset. A reset is asserted asynchronously and
released through a reset synchronizer in its own domain. The sensor domain
sees pix_rst_n through a second reset synchronizer. The pixel domain sees
sns_rst_n only as a synchronous clear through a two-flop synchronizer, so a
sensor-link reset never clears a pixel-domain register or a mesh write in
the middle of a clock cycle.

The effect of each reset alone is listed below.

==========  ===============================================================
Reset       Effect
==========  ===============================================================
pix_rst_n   Every pixel-domain register takes its reset value: the
            configuration registers, the video timing (disabled), the pose
            state and history, the time base, the band-fill state and every
            slot valid bit. The sensor-link FIFO is emptied, the packet in
            flight is dropped and the parser returns to its start state.
            The mesh is not cleared, but an access in progress when the
            reset is asserted can write any node, so the mesh content is
            not guaranteed after this reset and the host reloads it. A
            reset asserted while the video timing is disabled and no MESH
            packet is in flight leaves the mesh as it is.
sns_rst_n   The sensor-link FIFO is emptied, the packet in flight is
            dropped and the parser returns to its start state. The video
            timing, the configuration, the pose state, the band buffers and
            the mesh are unchanged. A mesh packet cut by the reset keeps the
            nodes written before it. No other write of the cut packet takes
            place. A packet whose last beat is accepted at least 8 sns_clk
            cycles before the assertion acts. One accepted later may or may
            not act.
==========  ===============================================================

Each reset must be held low for at least 200 ns (10 sns_clk cycles) while
both clocks run. sns_tready is low while either reset is asserted and rises
no later than 8 sns_clk cycles after the later of the two releases.
fs_tready is low while pix_rst_n is asserted and stays low until the video
timing is enabled.

After either reset the parser discards every beat up to and including the
next beat with sns_tlast, because it cannot tell whether the host was in the
middle of a packet. The first packet after a reset is therefore lost, and
the host sends one NOP packet (section 4.1) after a reset of either domain,
ahead of the first packet that matters. The shortest NOP is the single beat
0xA500_0000 with sns_tlast set, which ends the discard by itself.

3 Video Timing and Pixel Output
===============================

3.1 Port timeline
-----------------

The output timing is described by a pixel counter H and a line counter V
seen at the ports. H counts 0 to h_total - 1 along a line and V counts 0 to
v_total - 1 along a frame. The horizontal active width is fixed at 1280.

==========  ===========================================================
Output      Value in the cycle with counters (H, V)
==========  ===========================================================
px_de       1 when H < 1280 and V < v_active
px_hsync    (hsync_start <= H < hsync_end) XOR hsync_low
px_vsync    (vsync_start <= V < vsync_end) XOR vsync_low
px_data     the composite pixel (section 7) for pixel H of line V when
            px_de is 1, otherwise 0
==========  ===========================================================

Frame start is the cycle with H = 0 and V = v_active, the first cycle of
vertical blanking. While the video timing is disabled px_de and px_data are
0, px_hsync is hsync_low, px_vsync is vsync_low, fs_tready is 0 and the
counters stand at frame start. In release 1.0 hsync_low and vsync_low do
not exist and read as 0, so both syncs are active high (section 3.3).

The pixel pipeline works ahead of the port timeline. The coordinate
accumulators handle pixel H of line V ten cycles before that pixel reaches
px_data, so the accumulators of a line start at H = h_total - 10 of the line
before it.

3.2 Line events
---------------

The events of each line are fixed relative to the port timeline, as listed
below. Line y - 1 means the last line of the frame (V = v_total - 1) for
y = 0.

=================================  ============================================
Event                              Port cycle
=================================  ============================================
horizontal blanking of line V      H = 1280 to h_total - 1 of line V
pose taken for line y              H = 1296 of line y - 1
line setup result ready            before H = h_total - 10 of line y - 1
line fill window for row V + 13    H = 1288 to h_total - 21 of line V, for
                                   V = 0 to v_active - 14
preload window                     from frame start to H = h_total - 21 of
                                   line v_total - 1
accumulators start for line y      H = h_total - 10 of line y - 1
=================================  ============================================

Every event follows v_active and v_total of the active registers, and none
is fixed at line 1023. A frame with v_active below 1024 has the same events
relative to its own frame start, and its rows at and after v_active are
neither taken from the frame stream nor shown (sections 7.3 and 8.1).

3.3 Sync polarity (release 1.1)
-------------------------------

Release 1.1 adds the CTRL bits hsync_low and vsync_low (section 5.1). With
a bit at 1 its sync is active low: the port is 0 inside the sync interval
and 1 elsewhere, and 1 while the video timing is disabled. The polarity
bits are active registers like the rest, so a new polarity and a new sync
interval take effect in the same port cycle. The levels of px_hsync and
px_vsync at reset, until the first copy, while the timing is disabled and
at a copy are listed below.

==========================  ===================================================
Condition                   px_hsync and px_vsync
==========================  ===================================================
pix_rst_n low               0 from the assertion, asynchronously
after the release of        0 in every cycle until the first copy, because
pix_rst_n                   the active registers hold enable = 0,
                            hsync_low = 0 and vsync_low = 0
timing disabled             hsync_low and vsync_low of the active registers
copy while disabled         the new hsync_low and vsync_low from one port
                            cycle, within 96 pix_clk cycles of the acceptance
                            of the COMMIT beat; a copy that sets enable shows
                            them first in its first frame-start cycle
copy at a frame start       the new values from the frame-start cycle on, with
                            the interval and polarity of the new set
copy that clears enable     the new hsync_low and vsync_low from the
                            frame-start cycle of that copy on
rejected copy               unchanged, the old polarity stays
sns_rst_n low               unchanged, the timing goes on
==========================  ===================================================

Both syncs are 0 during a pixel-domain reset and until the first copy. An
active-low panel reads that as both syncs asserted. To avoid it, the host
commits the polarity with enable at 0 first, which sets the idle levels at
once, and then commits enable at 1. The same order applies after every
pix_rst_n, since the reset returns both bits to 0.

A copy at a frame start can make or remove an edge on each sync, because
the level of the last cycle before it follows the old set and that of the
frame-start cycle follows the new one. The last cycle before a frame start
is H = h_total - 1 of line v_active - 1, of the old set. Its hsync is
inside the old interval only when hsync_end = H_TOTAL, and its vsync never
is, since vsync_start >= V_ACTIVE. The frame-start cycle is H = 0 of line
V_ACTIVE of the new set. Its hsync is never inside the new interval, since
hsync_start >= 1280, and its vsync is inside it only when vsync_start =
V_ACTIVE. Each sync therefore has an edge at the frame start exactly when
the two levels below differ.

========  ==============================================  ====================================
Sync      Last cycle before the frame start (old set)     Frame-start cycle (new set)
========  ==============================================  ====================================
hsync     (hsync_end = H_TOTAL) XOR hsync_low             hsync_low
vsync     vsync_low                                       (vsync_start = V_ACTIVE) XOR vsync_low
========  ==============================================  ====================================

Two examples, both with legal timing, follow.

- With vsync_start = V_ACTIVE in both sets, a copy that keeps the polarity
  gives the usual vsync edge at the frame start. A copy that changes
  vsync_low removes it: the level of the frame-start cycle equals that of
  the cycle before it, so the panel sees the new vsync already asserted.
- With hsync_end = H_TOTAL in the old set, hsync of the last old line ends
  in the frame-start cycle. A copy that changes hsync_low removes that
  edge, and the level of the old pulse runs on as the new idle level. With
  hsync_end below H_TOTAL, a change of hsync_low makes an edge at the
  frame start from the old idle level to the new one.

3.4 Conformal-layer blanking (release 1.3)
------------------------------------------

Release 1.3 adds the CTRL bit conformal_off (section 5.1). With the active
bit at 1, layer 0 (conformal) is removed from the picture and layer 1
(screen-fixed) goes on: every layer-0 tap reads 0, so px_data =
(max(0, val1) * 17) >> 8 (section 7.4). Layer 0 is visible on a line when
seeded was 1 and the active conformal_off was 0 at that line's pose take.
The syncs, px_de, the band fill of both layers and the pose fusion do not
change, so clearing the bit shows layer 0 again from the first line of the
next copied frame, with no refill.

The bit is staged by a CTRL write, with the other CTRL bits, and copied by
every COMMIT at its copy time: the first frame start after the COMMIT, or
at once while the video timing is disabled (section 5.3). It is copied also
when the legality rules reject the rest of the set (section 5.2), so a
safety command is never lost to a bad timing set; the timing then stays as
it was. A frame is either blanked in full or shown in full, as listed
below.

==========================  ===================================================
Condition                   Layer 0 in px_data
==========================  ===================================================
pix_rst_n low, and after    shown where seeded (section 7.1): the reset
its release                 clears conformal_off, and the host commits it
                            again
copy at a frame start       the new value from the first cycle with px_de = 1
                            of line 0 of the frame that this frame start
                            begins; every cycle before it follows the old
                            value
copy while disabled         copied within 96 pix_clk cycles of the acceptance
                            of the COMMIT beat; px_de and px_data are 0 while
                            disabled, and the new value applies from line 0
                            of the first frame after the timing is enabled
rejected copy (illegal      conformal_off copied as above; the timing and
staged timing)              the other active registers unchanged
sns_rst_n low               unchanged
==========================  ===================================================

The bit has no readback. A host that sets it after a fault writes CTRL with
bit 4 at 1 and the other bits as they are meant to stay, then COMMIT, and
writes it again after every pix_rst_n.

3.5 Band-read gating (release 1.4)
----------------------------------

Release 1.4 reads a band macro only when the word it needs is not already
held on the macro's outputs (Kasane-RPU Design Specification, section 18).
No port, register, reset value, latency or port timing changes: every port
behaves in every cycle as in release 1.3, as this document states it, and
the release 1.3 testbench and reference model hold for release 1.4. The
only difference that a user can see is the block's power.

4 Sensor Link
=============

4.1 Packets
-----------

The sensor link carries packets of 32-bit beats. The first beat of a packet
is its header and the last beat has sns_tlast set. The header has the fields
listed below.

=======  =====================================================
Bits     Field
=======  =====================================================
31:24    sync, 0xA5
23:16    type
15:0     length, the number of beats that follow the header
=======  =====================================================

The packet types are listed below. Bits of a payload beat that the table
does not name are ignored.

====  ========  ==========  =====================================================
Type  Name      Length      Payload beats
====  ========  ==========  =====================================================
0x00  NOP       any         ignored
0x01  IMU       3           gyro increments of yaw, pitch and roll, one beat
                            each, in bits 23:0 (two's complement binary angle)
0x02  FIX       4           tracker pose yaw, pitch and roll in bits 23:0, then
                            the capture latency in time-base ticks in bits 15:0
0x03  CONFIG    1           register address in bits 31:24, data in bits 23:0
0x04  MESH      2 to 892    start node column i in bits 7:0 and row j in bits
                            15:8, then one node per beat (section 6)
====  ========  ==========  =====================================================

4.2 Framing and errors
----------------------

A packet is good when its header has the sync value, a listed type and a
length legal for that type, and sns_tlast is set on exactly the last beat
that the length gives. An IMU, FIX or CONFIG packet acts only when it is
good, at its last beat. A packet with a bad header is discarded up to and
including the next beat with sns_tlast. A packet that ends early (sns_tlast
before the length is reached) is dropped. A packet whose last beat by length
lacks sns_tlast is dropped, and the beats after it are discarded up to and
including the next beat with sns_tlast. MESH nodes are written as they
arrive, so a MESH packet that ends early or runs long keeps the nodes
written up to the error or up to its length. The node on an early
sns_tlast beat is written too.

The parser accepts one beat per pix_clk cycle and never holds the FIFO for
long, so sns_tready is high whenever the FIFO has room, except during a
reset and its release (section 2) and on a held FIX beat. The pose fusion
works on one FIX and keeps one more waiting (section 7.1). A header is
the first beat after a beat with sns_tlast, outside the discard after a
reset. The fifth beat of a packet whose header is 0xA502_0004, with or
without sns_tlast, is therefore held with sns_tready low until the FIX
before it has started its correction or has been dropped, for at most 32
sns_clk cycles. The beats behind it wait with it, so an IMU or CONFIG
packet behind a held beat is accepted later, and the rules of sections
5.3 and 9 count from its acceptance. No FIX is lost for want of room in
the fusion, and FIX packets whose last beats are accepted at least 1 us
apart are never held.

4.3 Time stamps
---------------

The time base is a 24-bit count of ticks of 1024 pix_clk cycles. A 10-bit
prescaler counts pix_clk cycles from 0 after the release of pix_rst_n and
the time base, also 0 after that release, advances when the prescaler
returns to 0. Each IMU and FIX packet is stamped with the time base at a
cycle 0 to 32 pix_clk cycles after the sns_clk edge that accepts its last
beat. A host or testbench that needs a definite stamp sends the last beat
at least 40 pix_clk cycles away from a tick boundary.

5 Configuration Registers
=========================

5.1 Register map
----------------

A CONFIG packet writes one staged register. The staged registers are copied
into the active registers, all together, at the first frame start after a
write to COMMIT. While the video timing is disabled the copy takes place at
once. A write to an unlisted address is ignored, and data bits above a
register's field are ignored. The registers are listed below with their
reset values.

=======  ============  =======  =========  ===================================
Address  Register      Bits     Reset      Function
=======  ============  =======  =========  ===================================
0x00     CTRL          0        0          enable, the video timing runs
                       1        0          mesh_en, mesh offsets are applied
                       2        0          hsync_low, px_hsync active low
                                           (release 1.1)
                       3        0          vsync_low, px_vsync active low
                                           (release 1.1)
                       4        0          conformal_off, layer 0 removed
                                           from the picture (release 1.3)
0x01     H_TOTAL       11:0     1600       pixels per line
0x02     V_ACTIVE      10:0     1024       active lines
0x03     V_TOTAL       11:0     1100       lines per frame
0x04     HSYNC         11:0     1328       hsync_start
                       23:12    1440       hsync_end
0x05     VSYNC         11:0     1027       vsync_start
                       23:12    1030       vsync_end
0x06     PX_SCALE      15:0     11520      pixels per binary angle, Q0.24,
                                           unsigned
0x07     LEAD          15:0     0          extrapolation in 1/256 IMU periods,
                                           unsigned
0x08     FUSION        3:0      3          correction shift K
0x0F     COMMIT                            copy staged to active
=======  ============  =======  =========  ===================================

5.2 Legal timing
----------------

A copy takes place only when the staged timing is legal, as listed below.
Otherwise the copy is rejected whole, the active registers keep their
values and the staged registers keep theirs. The COMMIT is used up. In
release 1.3 conformal_off is the one exception: it is copied at the copy
time of every COMMIT, also when the rest of the set is rejected (section
3.4).

- 1600 <= H_TOTAL <= 4095, so horizontal blanking is at least 320 cycles.
- 16 <= V_ACTIVE <= 1024.
- V_ACTIVE + 4 <= V_TOTAL <= 2047, which leaves room for the 13-row preload.
- 1280 <= hsync_start < hsync_end <= H_TOTAL.
- V_ACTIVE <= vsync_start < vsync_end <= V_TOTAL.

5.3 Commit and frame start
--------------------------

A COMMIT whose last beat is accepted at least 64 pix_clk cycles before a
frame start takes effect at that frame start. One accepted after a frame
start takes effect at the next one. In between, either outcome can occur.
A write accepted after the COMMIT and at least 64 pix_clk cycles before the
frame start that copies is part of that copy. One accepted after that frame
start is not. In between either can occur, and the writes that join are
the earliest ones. When the video timing is enabled by a copy made while it
was disabled, the first frame start appears at the ports within 96 pix_clk
cycles of the acceptance of the COMMIT beat. A copy that clears enable stops
the video timing at that frame start.

6 Distortion Mesh
=================

The mesh holds 33 x 27 nodes N(i, j) for column i = 0 to 32 and row j = 0 to
26, at a pitch of 40 pixels. A node has a signed x offset in bits 15:0 and a
signed y offset in bits 31:16, each in pixels with 8 fraction bits.

A MESH packet writes its nodes at consecutive positions, column first: after
(32, j) comes (0, j + 1). A packet whose start column is above 32 or start
row above 26 writes nothing. Nodes past (32, 26) are dropped. The mesh is not
cleared by a reset.

Mesh writes take effect at once. A write that meets a mesh read waits one
cycle. A write accepted during active video can change any pixel from that
line on, so the host loads the mesh in vertical blanking. Writes whose last
beat is accepted before line v_total - 2 of the vertical blanking apply to
the whole next frame.

For display pixel (x, y), with i = x div 40, fx = x mod 40, j = y div 40 and
fy = y mod 40, the x offset is computed as below, and the y offset alike
from the y fields. All products are exact, and >>> is an arithmetic shift
right.

::

   L(k) = Nx(k, j) * (40 - fy) + Nx(k, j + 1) * fy        for k = i, i + 1
   A    = L(i) * (40 - fx) + L(i + 1) * fx
   ox   = (A * 10486) >>> 16                             (Q16.16 pixels)

When mesh_en is 0, ox and oy are 0.

7 Pixel Computation
===================

7.1 Pose fusion
---------------

Angles are 24-bit two's complement binary angles, full scale one turn, and
every angle sum wraps modulo 2^24. The axes are yaw, pitch and roll, and
every rule below applies to each axis alone. The pose state is cleared by
pix_rst_n.

============  ================================================================
State         Meaning
============  ================================================================
I             gyro integral, the sum of all IMU increments
C             correction offset
seeded        a FIX has been applied
d_last        the last IMU increment
t_last        stamp of the last IMU packet
history       DEPTH + 1 entries of (stamp, I), newest first, each with a
              valid bit
count         IMU packets since reset, modulo 4
============  ================================================================

An IMU packet with increment d and stamp t sets I = I + d, d_last = d and
t_last = t. On every fourth IMU packet (count returning to 0) the new
(t, I) is pushed into the history as its newest valid entry, and the oldest
entry is lost.

A FIX packet with pose F, latency L and stamp T is aligned to its capture
time T - L. The points, from newest to oldest, are the live point
(t_last, I), present once an IMU packet has arrived, followed by the valid
history entries. The age of a point with stamp t is (T - t) modulo 2^24.
Point a is the first point in that order whose age is at least L. If there
is none, the FIX is dropped. If a is the live point, Ic = I. Otherwise b is
the point just before a, and

::

   span = age(a) - age(b)
   off  = age(a) - L
   Ic   = I(a) + trunc((signed24(I(b) - I(a)) * off) / span)

where trunc divides with the quotient rounded toward zero. The error is
e = signed24(F - Ic - C). The first FIX after reset sets C = F - Ic and
seeded = 1. Every later one sets C = C + (e >>> K).

A FIX reads the active K at the update of each axis, in the order yaw,
pitch and roll, between 24 and 136 pix_clk cycles after its last beat is
accepted. A FIX whose last beat is accepted at least 160 pix_clk cycles
before a frame start that copies a new FUSION value uses the old K on
every axis, and one accepted after that frame start uses the new K on
every axis. In between, each axis can use either value, and the axes can
differ.

The pose taken for a line (section 3.2) is

::

   P = I + C + ((signed24(d_last) * LEAD) >>> 8)

7.2 Line setup
--------------

The render pose R is carried by the frame header (section 8). The value
received before the pose is taken for line 0 applies to every line of that
frame, and R is 0 after reset. A header is received with its second
beat. For line y the line setup takes D = signed24(P - R) on each axis
and computes, with all products exact and all results as 32-bit two's
complement values wrapping modulo 2^32:

::

   s   = (D_roll * 1608) >>> 16
   c   = 65536 - ((s * s) >>> 17)
   shx = (D_yaw   * PX_SCALE) >>> 8
   shy = (D_pitch * PX_SCALE) >>> 8
   u0  = 640 * 65536 - 640 * c - (y - 512) * s + shx
   v0  = 512 * 65536 - 640 * s + (y - 512) * c + shy
   du  = c
   dv  = s

Layer 0 is visible on the line when seeded was 1 at the pose take. Layer 1
(screen-fixed) always uses u0 = 0, du = 65536, v0 = y * 65536 and dv = 0.

7.3 Sampling
------------

For pixel x of line y and each layer, the source coordinate is
u = u0 + x * du and v = v0 + x * dv (Q16.16, modulo 2^32), computed by
accumulation. The mesh offset is added, U = u + ox and V = v + oy, modulo
2^32. Then x0 = U >>> 16, fu = U[15:12], y0 = V >>> 16 and fv = V[15:12].

The four taps are (x0, y0), (x0 + 1, y0), (x0, y0 + 1) and
(x0 + 1, y0 + 1). A tap (c, r) of a layer is valid only when all of these
hold:

- 0 <= c <= 1279;
- 0 <= r <= V_ACTIVE - 1;
- y - 11 <= r <= y + 12;
- the layer's slot r mod 24 is valid and holds row r.

The pixel p(c, r) is nibble c mod 16 (bits 4k + 3 to 4k of the beat for
nibble k) of word c div 16 of row r as it arrived on the frame stream. A tap
that is not valid reads 0. The layer value, from 0 to 3840, is

::

   val = (p(x0, y0)     * (16 - fu) + p(x0 + 1, y0)     * fu) * (16 - fv)
       + (p(x0, y0 + 1) * (16 - fu) + p(x0 + 1, y0 + 1) * fu) * fv

Layer 0 has val = 0 on a line where it is not visible.

7.4 Composite
-------------

px_data = (max(val0, val1) * 17) >> 8, so a full-scale 15 gives 255.

8 Frame Stream
==============

8.1 Frame format
----------------

Each frame is delivered as a two-beat header followed by rows. The header's
first beat has fs_tuser set and its second beat has fs_tlast set. Every row
is 80 beats (1280 pixels of 4 bits, nibble 0 in bits 3:0), with fs_tlast on
beat 80 and fs_tuser clear. Rows come in pairs, layer 0 then layer 1 of the
same source row, in row order from 0 to V_ACTIVE - 1.

=====  ===============  ==================================================
Beat   Bits             Content
=====  ===============  ==================================================
1      23:0             render yaw
1      55:32            render pitch
2      23:0             render roll
=====  ===============  ==================================================

Bits that the table does not name are ignored.

Source row r is stored in slot r mod 24 of its layer. The header and rows 0
to 12 arrive in the preload window of the vertical blanking, and row r for
r = 13 to V_ACTIVE - 1 arrives in the line fill window of line r - 13
(section 3.2).

8.2 Ready and errors
--------------------

The band fill follows the states listed below. fs_tready is low in every
cycle that the table does not make it high.

============  ===========================  =====================================
State         fs_tready high               Beats
============  ===========================  =====================================
wait header   in the preload window        without fs_tuser, discarded; with
                                           fs_tuser, header beat 1
header        in the preload window        header beat 2
preload       in the preload window        rows 0 to 12
wait window   never                        none
line fill     in the row's window          row pair r
done          never                        none
drain         in the fill windows          discarded
============  ===========================  =====================================

At every frame start the fill enters wait header and every slot of both
layers becomes invalid. An error sends the fill to drain, which lasts until
the next frame start. In drain fs_tready follows the windows of the frame
(the preload window and the line fill windows) as in normal operation, so a
reader paced by fs_tready stays in step with the video timing and its next
header arrives in the next preload window. These cases are errors:

- a header whose first beat has fs_tlast, or whose second beat lacks
  fs_tlast or has fs_tuser;
- a row beat with fs_tuser;
- fs_tlast before beat 80 of a row (short row), or beat 80 without fs_tlast
  (long row);
- a window that closes before every row it is due to carry has ended with
  fs_tlast, including a window in which no beat arrived.

The first beat of a row clears its slot's valid bit and sets the slot's row
tag. Beat 80 with fs_tlast sets the valid bit. A row cut by an error, and
every row not delivered after it, stays invalid and shows as transparent
until the next frame.

8.3 Order against reads
-----------------------

The band buffers are single-port. Fill windows never overlap the reads of
the pixel pipeline, which start at H = h_total - 7 and end before H = 1280,
so no ordering between a fill write and a read arises.

9 Ordering and Latency
======================

The rules below fix the outcome wherever two requests can meet.

==================================  ============================================
Case                                Outcome
==================================  ============================================
IMU packet against the pose take    An IMU packet whose last beat is accepted
                                    no later than the pix_clk edge at which
                                    H becomes 1280 in line y - 1 is part of
                                    the pose for line y. One accepted after
                                    the pose take is not. In between either
                                    outcome can occur.
FIX packet against the pose take    A FIX whose last beat is accepted at least
                                    160 pix_clk cycles before the pose take
                                    is part of that pose. One accepted after
                                    the pose take is not.
COMMIT against frame start          section 5.3
mesh write against mesh read        the write waits one cycle, section 6
fill write against band read        cannot meet, section 8.3
packet against a reset              section 2
header against active video         a header is taken only in the preload
                                    window, and the beats before it are
                                    discarded
==================================  ============================================

10 Test Mode
============

In functional mode scan_en and test_mode are 0. With scan_en at 1 the scan
flip-flops shift from scan_in to scan_out, one chain per bit, and every SRAM
is disabled. With test_mode at 1 the reset synchronizers pass pix_rst_n and
sns_rst_n straight through. Both resets must be held high for the whole
shift, because a low reset clears the chains that it reaches.
