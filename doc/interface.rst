.. ===========================================================================
.. interface.rst : ports, registers and behavior seen at the ports
.. ===========================================================================

====================================
Iguazu-VGB Interface Specification
====================================

1 Overview
==========

Iguazu-VGB takes a stream of packed event words from an HD event-sensor
interface and sends voxel-grid tiles to the NPU. Events are cropped and scaled
onto a grid of 640 x 360 cells, spread over a 2 x 2 cell footprint and two of
four time bins, and accumulated as signed 8-bit values in eighths of an event.
When an accumulation window ends, every tile that the window touched is read,
cleared and sent on a 256-bit AXI4-Stream with its position and window number.

This document defines what is seen at the ports and registers of both levels,
``vgb_top`` and ``vgb_part``. It is the reference for the testbench and the
reference model. Numbers given here are binding for verification.

2 Top-Level Ports
=================

2.1 Port List
-------------

The following table lists every port of ``vgb_top``.

================== ===== ======= ============= ===============================
Port               Dir   Width   Clock         Function
================== ===== ======= ============= ===============================
core_clk           in    1                     Core clock, 1.4 GHz
core_rst_n         in    1       async         Core reset, active low
csr_rst_n          in    1       async         Register reset, active low
s_evt_tdata        in    64      core_clk      Two event words a beat
s_evt_tvalid       in    1       core_clk      Beat valid
s_evt_tready       out   1       core_clk      Beat accepted
m_vox_tdata        out   256     core_clk      Eight cells of one tile row
m_vox_tvalid       out   1       core_clk      Beat valid
m_vox_tready       in    1       core_clk      Beat accepted
m_vox_tlast        out   1       core_clk      Last beat of a tile
m_vox_tuser        out   24      core_clk      Tile position and window
csr_clk_out        out   1                     Forwarded csr_clk, 700 MHz
s_csr_awaddr       in    12      csr_clk_out   Write address
s_csr_awvalid      in    1       csr_clk_out
s_csr_awready      out   1       csr_clk_out
s_csr_wdata        in    32      csr_clk_out   Write data
s_csr_wstrb        in    4       csr_clk_out   Byte strobes
s_csr_wvalid       in    1       csr_clk_out
s_csr_wready       out   1       csr_clk_out
s_csr_bresp        out   2       csr_clk_out   OKAY (0) or SLVERR (2)
s_csr_bvalid       out   1       csr_clk_out
s_csr_bready       in    1       csr_clk_out
s_csr_araddr       in    12      csr_clk_out   Read address
s_csr_arvalid      in    1       csr_clk_out
s_csr_arready      out   1       csr_clk_out
s_csr_rdata        out   32      csr_clk_out   Read data
s_csr_rresp        out   2       csr_clk_out   Always OKAY (0)
s_csr_rvalid       out   1       csr_clk_out
s_csr_rready       in    1       csr_clk_out
scan_en            in    1       test clock    Scan shift enable
test_mode          in    1       test clock    Test mode, 0 in func
scan_in            in    36      test clock    Scan chain inputs
scan_out           out   36      test clock    Scan chain outputs
================== ===== ======= ============= ===============================

csr_clk_out is core_clk divided by two through a clock gate, so it is high for
one core_clk high phase (357 ps) in every 1,428 ps, and its rising edge
follows a core_clk rising edge. The AXI4-Lite master samples on its rising
edge.

csr_clk_out stops while core_rst_n and csr_rst_n are both asserted. Once both
are asserted it gives at most one more pulse and then stays low. The divider
leaves reset through its own two-stage synchronizer on core_clk. Counting as
edge 1 the first rising core_clk edge at which core_rst_n or csr_rst_n is
high, the first rising edge of csr_clk_out follows core_clk edge 4, and later
ones follow edges 6, 8 and so on. A reset of one domain alone never stops
csr_clk_out.

Every transfer follows the AMBA AXI4-Stream and AXI4-Lite handshake rules. A
transfer happens on a rising core_clk (or csr_clk) edge at which valid and
ready are both high. In functional mode scan_en and test_mode are 0.

Scan chain assignment: scan_in[3:0] and scan_out[3:0] are the four chains of
the top's own logic, and scan_in[4k+7:4k+4] and scan_out[4k+7:4k+4] are the
four chains of partition k. In the RTL every scan_out bit is driven low. Once the chains are stitched, each
scan_out bit follows the last flop of its chain, so its value in functional
mode is free.

2.2 Event Words
---------------

Each ``s_evt_`` beat holds two 32-bit words. Word 0 is s_evt_tdata[31:0] and is
older than word 1, s_evt_tdata[63:32]. The following table gives the word
formats. Bits [31:28] give the type.

========= ====================================================================
Type      Fields
========= ====================================================================
0x0       Negative event: [27:22] time low, [21:11] x, [10:0] y
0x1       Positive event: same fields as type 0x0
0x8       Time high: [27:0] sensor time bits [33:6]
others    Counted in OTHER_WORDS and ignored (0xF can pad a beat)
========= ====================================================================

Sensor time is a 34-bit count of microseconds. An event's time is
{time high, time low}, where time high comes from the latest time-high word.
Sensor x runs 0 to 1279 and y 0 to 719 on an HD sensor, but any 11-bit value
is accepted and cropped.

After a core reset, sensor time is invalid until the first time-high word.
Events before it are dropped and counted in NO_TIME.

2.3 Crop and Scale
------------------

Each event is mapped to grid position (px, py) in sixteenths of a cell with the
active CROP_X, CROP_Y and SCALE values::

    px = ((x - CROP_X) * SCALE) >> 4        (computed as signed integers)
    py = ((y - CROP_Y) * SCALE) >> 4
    cx = px >> 4,  fx = px & 15
    cy = py >> 4,  fy = py & 15

SCALE is in 1/256 of a cell a sensor pixel, so the default 128 maps the HD
sensor onto the 640 x 360 grid exactly. An event with x < CROP_X, y < CROP_Y,
cx > 639 or cy > 359 is off the grid. It is dropped and counted in OFF_GRID,
but it still takes part in window timing (section 2.4).

2.4 Windows
-----------

The window length W is WINDOW_US microseconds (100 to 10,000). The first window
starts at the time {time high, 6'b0} of the first time-high word after a core
reset. A window that starts at S ends at E = S + W. Times are compared by
34-bit wrap-safe difference: t has passed E when (t - E) mod 2^34 is below
2^33.

An event word (of any event type, on or off the grid) or a time-high word whose
time t has passed E closes the current window. The next window then starts at
E if t - E < W, or at t otherwise, so the timer never steps through a run of
empty windows. W here is the length of the new window, which may differ from
the old one when the start takes a new configuration. A word closes at most one window, and the word belongs to the
new window. A time-high word's time is {time high, 6'b0}.

Windows are numbered from 0 after a core reset. Between core resets every
window that starts is closed once and is sent to the NPU as its tiles in
raster order within each partition, even if it has none. Window number n
carries the 2-bit tag n mod 4 inside the block. A window may start only when
window n - 4 has left the block completely. That is the cycle in which the
packer takes the end mark of window n - 4 (section 2.7) into the output stage
of ``m_vox_``, which happens only after the merger has taken the end of
window n - 4 from every partition and only while the output stage has room,
so a stalled NPU delays it. The output stage holds two beats. Until that cycle
the word that starts window n, with the older word of its beat, waits in the
window unit, the input pipeline fills (it takes up to three more beats), and
s_evt_tready falls. With a short window and a stalled NPU this is the normal
form of back-pressure.

Each event gets a time-bin position from its time relative to the start S of
its window::

    R    = floor((48 << 20) / W)              (computed once per commit)
    trel = max(0, t - S)                      (34-bit wrap-safe difference)
    pos  = (trel * R) >> 20                   (0 to 47)
    tb   = pos >> 4,  ft = pos & 15

The event is split over time bins tb and tb + 1 (bins 0 to 3).

2.5 Footprint and Weights
-------------------------

An event at (cx, cy, fx, fy, tb, ft) adds to the cells (cx, cy), (cx+1, cy),
(cx, cy+1) and (cx+1, cy+1), in time bins tb and tb + 1. Its weight of 8
eighths is split exactly with the rule::

    split(w, f) = (w - h, h)   where h = (w * f + 8) >> 4

applied first over time, then over x, then over y::

    (t0, t1)   = split(8, ft)          t0 to bin tb, t1 to bin tb + 1
    (a0, a1)   = split(tk, fx)         for each tk: a0 to column cx, a1 to cx + 1
    (b0, b1)   = split(ak, fy)         for each ak: b0 to row cy,    b1 to cy + 1

The eight weights are integers from 0 to 8 and always add up to 8. A positive
event adds each weight and a negative event subtracts it. Each bin saturates
at -128 and +127, so sixteen full-weight positive events read 127 and sixteen
negative events read -128. Each addition saturates at once, so the result
depends on the order of the events on one cell, and that order is the order in
which the words arrived.

Cells in column 640 or row 360 are off the grid and never written. For
example an event at sensor (1279, 719) with CROP 0 and SCALE 128 maps to cx
639, cy 359, fx 8, fy 8, and only its weights for cell (639, 359) are added.

2.6 Tiles and Partitions
------------------------

The grid is cut into tiles of 16 x 16 cells: 40 tile columns (tx = cx >> 4)
and 23 tile rows (ty = cy >> 4). Tile row 22 holds grid rows 352 to 359, and
its rows 360 to 367 are always sent as zeros. Partition k (0 to 7) owns grid
columns 80k to 80k + 79, which is tile columns 5k to 5k + 4. When a footprint
crosses a stripe edge (cx mod 80 = 79 and cx < 639), the event goes to both
partitions, and each writes only its own cells.

Each partition holds 16 tile slots. A tile gets a slot when its first event of
the window arrives. A tile keeps its slot until its last word has been
cleared. At most two windows hold slots in one partition at any time. The
cells of a footprint whose tile has no slot, because all 16 are in use or
because two older windows already hold slots, are dropped. Such an event is
counted once in DROPPED for each partition that dropped any of its cells. A
window counts as holding slots while any of its slots is in use. Allocation
is tried again for every event, so a tile whose first events were dropped can
still get a slot later in the same window and is then sent with the later
events only. A footprint cell takes a slot even when its weight is 0, so its
tile is sent (as zeros if nothing else was added).

2.7 Drain and the ``m_vox_`` Stream
-----------------------------------

When a window closes, each partition sends its tiles of that window in raster
order of tile position (ty, then tx), after every tile of the previous window.
The merger forwards every tile of window n from all partitions before any tile
of window n + 1. The order of tiles of one window from different partitions is
free.

A tile is 32 beats. Beat k (0 to 31) carries row r = k >> 1 of the tile and
cells c = 8(k & 1) to 8(k & 1) + 7. Cell i of the beat (column c + i) is in
m_vox_tdata[32i+31:32i], and bin b of a cell is in bits [8b+7:8b] of that
field, as a signed 8-bit value. m_vox_tlast is 1 on beat 31 of each tile.
Every bin reads zero after its tile is sent, since the drain clears each word
as it reads it.

Every window that closes ends with one end mark on ``m_vox_``, a single beat
with m_vox_tlast = 1, m_vox_tuser[15] = 1, the window number in
m_vox_tuser[23:16], and zero in m_vox_tuser[14:0] and m_vox_tdata. The end mark
of window n follows every tile of window n and comes before any tile of window
n + 1. A window with no tiles sends its end mark alone, so the NPU sees one end
mark for every window, in window order, with no number left out. The end mark
is sent once the merger has taken the end of the window from all eight
partitions. While m_vox_tready stays high it leaves at most 16 cycles after
the last beat of the window's last tile.

The following table gives the fields of m_vox_tuser, which are constant over
the beats of a tile.

=========== ==================================================================
Bits        Field
=========== ==================================================================
[5:0]       Tile column, 0 to 39 (0 in an end mark)
[10:6]      Tile row, 0 to 22 (0 in an end mark)
[14:11]     Zero
[15]        End of window: 1 in an end mark, 0 in a tile beat
[23:16]     Window number mod 256
=========== ==================================================================

Window numbers restart at 0 after a core reset. A window that has not sent its
end mark when core_rst_n falls never sends it, like the rest of its tiles
(section 5), and this includes the window that was open. An end mark that was
offered but not taken is lost in the same way, and so is the rest of a tile
whose beats were cut, which then ends without m_vox_tlast. The stream alone
does not show that a core reset happened. The window number need not fall (a
reset during window 0 is followed by a new window 0), and a fall from 255 to
0 looks like a wrap. The NPU's stream input must therefore be reset with
core_rst_n, or be told of the reset by software, and it must drop a partly
received tile and any window without its end mark at that point.

A partition drains 128 bits a cycle and the merger packs two of its beats into
one ``m_vox_`` beat, so a tile's last beat is taken at most 63 cycles after its
first while m_vox_tready stays high.
The stream never changes tdata, tuser or tlast while tvalid is high and tready
low.

2.8 Throughput
--------------

The block accepts one ``s_evt_`` beat a cycle. A beat of two events that fall in
one partition, or in two partitions, is taken in one cycle when the two
events need no macro in common in any partition (section 4.4). Footprints
that share no bank (section 4.3) never need a common macro. Two events that
share a macro cost one more cycle. At LANES = 1 two events of one tile always
share a macro, so a partition then takes one event a cycle from a single
tile. A window close costs at most one cycle. A beat is also held while the
window rule of section 2.4 holds the input, while a partition allocates a new
slot (one cycle for each new tile), and while the drain reads a macro that
one of its events needs, for at most the times given in section 4.5.

On ``m_vox_`` a window of k tiles takes 32k + 1 beats, the last being its end
mark. A window with no tiles takes one beat.

3 Registers
===========

3.1 Register Map
----------------

The registers are on csr_clk, read and written through AXI4-Lite. Addresses are
byte addresses, and bits [1:0] are ignored. The following table lists them.

====== =============== ===== ========== =======================================
Offset Name            Type  Reset      Contents
====== =============== ===== ========== =======================================
0x000  ID              RO    0x56474201 Block identifier and version
0x004  CTRL            RW    0x00000001 [0] SPILL,
                                        [8] COMMIT (write 1, reads 0)
0x008  STATUS          RO    0          [0] COMMIT_PENDING, [1] TIME_VALID,
                                        [2] CORE_READY, [3] IDLE
0x010  CROP_X          RW    0          [10:0] crop origin x
0x014  CROP_Y          RW    0          [10:0] crop origin y
0x018  SCALE           RW    128        [8:0] scale, 1/256 cell a pixel
0x01C  WINDOW_US       RW    1000       [13:0] window length in us
0x020  ACTIVE_WINDOW   RO    1000       [13:0] window length in use
0x040  EVENTS          RO    0          Event words taken (types 0, 1), those
                                        counted in NO_TIME and OFF_GRID
                                        included
0x044  TIME_WORDS      RO    0          Time-high words accepted
0x048  OTHER_WORDS     RO    0          Words of other types
0x04C  NO_TIME         RO    0          Events before the first time high
0x050  OFF_GRID        RO    0          Events off the grid
0x054  DROPPED         RO    0          Events dropped for want of a slot
0x058  WINDOWS         RO    0          Windows closed
0x05C  TILES           RO    0          Tiles sent to the NPU, end marks
                                        not counted
====== =============== ===== ========== =======================================

Counters are 32 bits, wrap at 2^32, count in core_clk and are cleared by a core
reset only. Bits outside the listed fields read 0 and are ignored on write.
Writes with all four strobes to RO registers and to unmapped offsets are
ignored with OKAY, and reads of unmapped offsets return 0 with OKAY.

WINDOW_US is clamped on write, on the whole 32-bit value, taken as unsigned:
a value below 100 is stored as 100 and a value above 10,000 as 10,000. SCALE
is stored as written (0 maps every event to cell 0, 0 with fraction 0).

3.2 Configuration Commit
------------------------

CROP_X, CROP_Y, SCALE and WINDOW_US are staged registers. Writing 1 to
CTRL.COMMIT copies all four into the committed set, starts the computation of
R (section 2.4), and sets STATUS.COMMIT_PENDING. R is ready at most 32 csr_clk
cycles after s_csr_bvalid rises for the COMMIT write, and every window start
whose word is taken on ``s_evt_`` after that takes the set. The core takes the
whole committed set at the next window start after R is ready, and then clears
COMMIT_PENDING. A window start therefore never applies half of a change. A
COMMIT written while one is pending replaces it. Every event of a window is
cropped, scaled and timed with the set that was active when the window
started, and ACTIVE_WINDOW shows its length.

STATUS.CORE_READY is 1 once the core is out of reset and every partition has
finished its init sweep, which is when s_evt_tready can first rise.

CTRL.SPILL (default 1) lets a window take slots from both halves of a
partition's memory. With SPILL 0 a window uses only the eight slots of its own
half (section 4.4), so at LANES = 1 and 2 the drain of the window before it
never delays its events (section 4.5). SPILL reaches the partitions within
four core_clk cycles after s_csr_bvalid rises for the write and applies to
every allocation after that. ACTIVE_WINDOW is read from the core and keeps
its value through a csr reset.

After a core reset the core takes the committed set at the first window start,
whether or not a commit is pending.

3.3 Write Strobes and Responses
-------------------------------

A write with s_csr_wstrb other than 4'b1111 changes nothing and is answered
with SLVERR. Every other write and every read is answered with OKAY.

3.4 Idle Status
---------------

STATUS.IDLE is 1 when the block holds no work. That is the case when all of
the following hold:

* no ``s_evt_`` beat, event or close marker is in the input pipeline or on the
  spine,
* every partition is idle, with no slot in use, no event in flight and no end
  mark owed,
* the merger holds no tile beat and no end mark, and the ``m_vox_`` output
  stage is empty.

Tiles of the open window hold their slots, so IDLE stays 0 from the first
event that gets a slot until that window has closed and its end mark has been
taken by the NPU. An open window that holds no slot does not keep IDLE at 0.
Software that has sent its last event and then a time-high word that closes
the window can therefore poll IDLE to learn that every tile and end mark has
left.

IDLE is 0 from the first rising core_clk edge after an ``s_evt_`` transfer.
Once the block holds no work, IDLE is 1 at most 24 core_clk cycles after the
last transfer on ``s_evt_`` or ``m_vox_``. When nothing has been taken since
the core reset, IDLE is 1 at most 24 core_clk cycles after CORE_READY rises.
Like CORE_READY, IDLE is 0 while the core is in reset and during the init
sweep. It is read from a core_clk register, as TIME_VALID and CORE_READY are.

4 Partition Ports
=================

4.1 Port List
-------------

``vgb_part`` has the parameter LANES (default 2), which sets the number of
banks to 4 x LANES. The accepted values are 1, 2 and 4, and any other value
stops elaboration with an error. The ports are the same at every value, and
the event port always carries two lanes. The following table lists the
ports. Lane 0 is older than lane 1.

================== ===== ========== ==========================================
Port               Dir   Width      Contents
================== ===== ========== ==========================================
core_clk           in    1          Core clock
core_rst_n         in    1          Synchronized, registered reset, active low
ev_valid           in    2          Event present on each lane
ev_close           in    1          Close marker after this transfer's events
ev_tag             in    2          Window tag of the events and the marker
ev_x               in    2 x 7      Local column of the footprint's left column
ev_y               in    2 x 9      Grid row of the footprint's top row
ev_fx, ev_fy       in    2 x 4      Sub-cell position
ev_tb              in    2 x 2      First time bin, 0 to 2
ev_ft              in    2 x 4      Time fraction
ev_pol             in    2          Polarity, 1 positive
ev_cm              in    2 x 2      Column mask: [0] left column, [1] right
ev_ready           out   1          Transfer accepted
dr_valid           out   1          Drain beat valid
dr_ready           in    1          Drain beat accepted
dr_data            out   128        Four cells of one tile row
dr_tile_x          out   3          Tile column in the stripe, 0 to 4
dr_tile_y          out   5          Tile row, 0 to 22
dr_tag             out   2          Window tag
dr_last            out   1          Last beat of the tile
dr_end             out   1          End of window mark, no data
st_drop            out   2          Events dropped in this cycle, 0 to 2
st_idle            out   1          No slot in use, no event in flight and
                                            no drain beat or end mark owed
cfg_spill          in    1          CTRL.SPILL
scan_en            in    1          Scan shift enable
test_mode          in    1          Test mode
scan_in            in    4          Scan chain inputs
scan_out           out   4          Scan chain outputs
================== ===== ========== ==========================================

Lane fields are packed arrays indexed [lane][bit]. A transfer happens at a
rising edge with ev_ready high and either ev_valid non-zero or ev_close high.
Every field is held while a transfer waits. Every output of the partition
comes from a register, and every input goes to a register before any logic
that is shared with another input path, so the top can budget each port path
as one wire between two flops.
ev_ready is low while core_rst_n is low and during the init sweep of 128
cycles that follows it.

ev_x is the local column of the footprint's left column modulo 128. The owner
of column cx gets cx - 80k with ev_cm[0] = 1, and ev_cm[1] = 1 when cx + 1 is
in the same stripe. The neighbor gets ev_x = 127 (the column left of its own
column 0) with ev_cm = 2'b10. The partition masks row cy + 1 itself when cy is
359.

4.2 Drain Port
--------------

A tile is 64 ``dr_`` beats. Beat j carries tile row j >> 2 and cells
4(j & 3) to 4(j & 3) + 3, cell i in dr_data[32i+31:32i]. dr_last is 1 on beat
63. After the last tile of a window, the partition sends one beat with dr_end
= 1 and dr_tag set to the window's tag. It sends an end mark for every close
marker it received, in order, even for a window that held no slot. On an end
beat dr_data, dr_tile_x, dr_tile_y and dr_last are 0. At most four windows
can be owed an end mark, and a fifth close marker waits at ev_ready until one
is sent, which the top's window rule never lets happen.

4.3 Banks
---------

The following table gives the bank of cell (x, y) of a tile (x and y from 0 to
15) for each accepted value of LANES. A 2 x 2 footprint always meets four
different banks.

===== ===== =================== ============ ==========
LANES Banks Bank index          Macros/bank  Words/bank
===== ===== =================== ============ ==========
1     4     {y[0], x[0]}        4            512
2     8     {y[0], x[1:0]}      2            256
4     16    {y[1:0], x[1:0]}    1            128
===== ===== =================== ============ ==========

4.4 Slots and Memory
--------------------

Slot s (0 to 15) lies in half s[3]. A window with tag g takes a free slot of
half g[0] first, the lowest free slot number of that half, and with SPILL 1
the lowest free slot of the other half when its own is full. This rule is the
same at every value of LANES.

A partition allocates one slot a cycle, and a transfer waits until each new
tile of its footprints has a slot or no slot can be taken. New tiles are
served in the order of their first footprint cell: lane 0 before lane 1, and
within a lane the cells (cx, cy), (cx + 1, cy), (cx, cy + 1) and
(cx + 1, cy + 1). Every cell of both lanes that lies in a tile uses the slot
of that tile once it is allocated. When no slot can be taken, the cells of
every tile still without one are dropped. With one free slot left, the tile
of the earliest cell in this order therefore gets it and is the one sent on
``m_vox_``. For example, with one slot left, a footprint whose left column
is the last column of a new tile gets it for that tile and not for the new
tile to its right, and a beat whose two lanes each need a new tile gets it
for lane 0.

Each macro word holds two cells of one row of one bank. The following table
gives the macro, word address and cell of cell (x, y) of the tile in slot s,
with b the bank index of section 4.3. The cell whose cell-in-word bit is 0 is
in bits [31:0].

===================== ========================= ========================= =========================
Item                  LANES = 1                 LANES = 2                 LANES = 4
===================== ========================= ========================= =========================
Macro                 4b + s[3:2]               2b + s[3]                 b
Word address          {s[1:0], y[3:1], x[3:2]}  {s[2:0], y[3:1], x[3]}    {s[3:0], y[3:2], x[3]}
Cell in the word      x[1]                      x[2]                      x[2]
===================== ========================= ========================= =========================

At LANES = 1 and 2 the two halves lie in different macros, and at LANES = 1
each quarter s[3:2] of the slots has macros of its own. At LANES = 4 every
macro holds words of both halves, so SPILL then changes only which slots a
window may take.

4.5 Arbitration
---------------

Arbitration is done for each of the 16 macros in every cycle. The drain has
priority, so a macro that a drain read takes in a cycle is refused to both
lanes in that cycle. Each event lane is granted every macro of its footprint
in one cycle or none of them, and a lane that is refused one macro waits
whole. Lane 1 goes in the same cycle as lane 0 only when the two need no
macro in common, and otherwise in a later cycle, never before lane 0. A
transfer leaves arbitration once both of its lanes have gone.

The drain reads tile row y of the tile in slot s, and each read takes the
macros of the following table (macro numbers as in section 4.4).

========= ================================= ============== ==================
LANES     Macros of one read                Reads a row    Reads a tile
========= ================================= ============== ==================
1         4(2y[0] + i) + s[3:2], i = 0, 1   4              64
2         2(4y[0] + i) + s[3], i = 0 to 3   2              32
4         4y[1:0] + i, i = 0 to 3           2              32
========= ================================= ============== ==================

The drain only reads tiles of closed windows, so it can delay only the events
of a later window. A read stops an event whose footprint has a cell in one of
its macros. At LANES = 4 that is every event with a footprint row whose
number mod 4 is y[1:0], whatever the slots and SPILL. At LANES = 2 it is an
event with a cell of half s[3] in a row of parity y[0], and at LANES = 1 one
with such a cell in quarter s[3:2]. A footprint inside one tile has cells of
both parities, so its event is stopped by every read of its half (or
quarter). At LANES = 1 and 2 a later window reaches the half being drained in
two ways only. With SPILL 1 either window may have spilled into the half of
the other. With SPILL 0 window n + 2 has the half of window n, and it takes
slots while window n drains when window n + 1 holds no slot in the partition
(for example when it has no event in that stripe).

The drain issues at most one read a cycle. At LANES = 2 and 4 its beat FIFO
has four credits, and a credit comes back no sooner than eight cycles after
its read, so at most four reads fall in any eight cycles. A lane then waits
at most 4 cycles and a transfer at most 5. At LANES = 1 the reads of a tile
follow in consecutive cycles while dr_ready stays high, and there is at least
one cycle without a read between two tiles. A lane then waits at most 64
cycles, the reads of one tile. Lane 1, which must follow lane 0 when they
share a macro, can also wait for the next tile, so a transfer waits at most
129 cycles. Once the drain's FIFO is full and dr_ready is low, the drain
reads nothing until a beat leaves.

5 Resets
========

core_rst_n and csr_rst_n are asynchronous, active low, and independent.

A core reset alone clears every core register, slot and counter, and makes
sensor time invalid. s_evt_tready and m_vox_tvalid fall at once, asynchronously,
when core_rst_n falls, and stay low until the init sweep ends 128 cycles or
more after core_rst_n rises, so no stream transfer completes while the core
logic is in reset. A beat that was offered but not taken is lost to the block.
A tile that was partly sent is abandoned: the NPU sees no more beats of it.
csr_clk and csr_clk_out keep running at 700 MHz, and the registers can still
be read and written. The counters read 0, and STATUS.CORE_READY is 0, until
the core is out of reset. The next window start takes the committed set.

A csr reset alone returns every register, and the committed set, to its reset
value and clears a pending commit. s_csr_awready, s_csr_wready, s_csr_arready,
s_csr_bvalid and s_csr_rvalid fall at once when csr_rst_n falls, so no
AXI4-Lite transfer completes while the register logic is in reset, and a write
or read that was in progress is lost. The core keeps its active set and its
counters, and event traffic goes on.

Both resets assert asynchronously and release on a clock edge after two
synchronizer stages. A reset pulse must last at least 300 ps at the block's
pin. It need not span a rising clock edge, since the synchronizers and the
registered resets behind them hold each domain in reset for at least two of
its own cycles, and a short pulse has the same effect as a long one. In
particular m_vox_tvalid stays low from the pulse until the init sweep ends.
The first transfer can be offered in the first cycle
after the reset ends and is then held until ready rises. csr_clk stops only
while both resets are asserted.

6 Requests That Meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=================================== ==========================================
Case                                Outcome
=================================== ==========================================
Two lanes on one macro              Lane 0 goes first, lane 1 in a later cycle
Two lanes on one bank, two macros   Both go in one cycle
Two lanes on one cell               Both added, lane 0 first
Reissue on one word 1 to 3 cycles   Each sees the newest value (forwarding)
Drain against an event lane         The drain wins, and the lane waits whole
                                    (section 4.5)
A clear against a write-back        Cannot meet: a clear is a write-back of 0
Close marker with events in flight  Slots close after those events are written
Event of a third window             Cells with no slot dropped and counted
New tile against a slot being freed Free for an event taken on ``s_evt_``
                                    after the tile's last beat is taken on
                                    ``m_vox_``, and free or not for one
                                    taken before
Window start needs tag in use       Input held until that window has left
AXI4-Lite read and write together   Write first, then the read sees it
Read of a counter while counting    The value of one core_clk cycle between
                                    the AR handshake and the rise of RVALID
COMMIT racing a window start        Whole set at this start or the next
                                    (section 3.2)
CSR reset racing a window start     A start whose word is taken on ``s_evt_``
                                    less than four core_clk cycles after
                                    csr_rst_n falls may take the pending set,
                                    whole, and a later one keeps the active
                                    set
Core reset during traffic           As section 5; registers stay usable
CSR reset during traffic            As section 5; events go on
=================================== ==========================================
