.. ===========================================================================
.. plan.rst : design specification, floorplan and clocking
.. ===========================================================================

===================================
Iguazu-VGB Design Specification
===================================

1 Design
========

1.1 Function
------------

Iguazu-VGB turns a high-definition event-camera stream into voxel grids for
the NPU. Event words arrive two at a time on a 64-bit AXI4-Stream. Each event
is cropped and scaled onto a grid of 640 x 360 cells with a 4-bit sub-cell
position, spread over a 2 x 2 cell footprint and two of four time bins, and
added into signed 8-bit bins in eighths of an event. When an accumulation
window ends, every tile that the window touched is read, cleared and sent to
the NPU on a 256-bit AXI4-Stream. Ports, formats, registers and the outcome of
colliding requests are defined in the Interface Specification, and this
document does not repeat them.

Three ideas are taken from "High-definition event frame generation using SoC
FPGA devices". The drain reads each word and clears it behind the read
(section IV-A). Neighbouring cells are interleaved over several memory blocks
that are accessed in parallel (section IV-B2). The polarity sum of a cell is
limited to the range of -16 to 15 events (section III-D), which here is -128
to +127 eighths.

1.2 Levels and Sizes
--------------------

The block has two levels. The top, ``vgb_top``, holds the stream decoder, the
window timer, crop and scale, the router, the spine registers, the drain
merger and the AXI4-Lite registers. The partition, ``vgb_part``, is hardened
once and placed eight times. Partition k owns grid columns 80k to 80k + 79, a
stripe of five tile columns, and keeps 16 tile slots of 16 x 16 cells in
sixteen ``fakeregfile_128x64`` 1R1W macros.

The following table gives the planned size of each level. Cell counts are the
estimates that set the locked ceilings, and the measured counts come from the
first synthesis.

=========== ====== ================== ======== ===================
Level       Copies Cells (estimate)   Macros   Ceiling (cells)
=========== ====== ================== ======== ===================
vgb_top     1      28,000             none     56,000
vgb_part    8      38,000             16       76,000
Block              332,000            128
=========== ====== ================== ======== ===================

The block is made in the ASAP7 PDK for core_clk at 1.4 GHz (714 ps) at the SS
corner (0.63 V, 100 C).

2 Top-Level Data Flow
=====================

2.1 Units
---------

Events flow west to east along a spine between the two rows of partitions.
The following table lists the top's units in data-flow order.

=========== ==================================================================
Unit        Work
=========== ==================================================================
evt_in      Skid buffer on ``s_evt_``, decode of two words a beat, time-high
            tracking, word-type counters
window      Window timer on sensor time, window number and 2-bit tag, close
            decision for every event and time-high word, time-bin position,
            hold of s_evt_tready while the next window's tag is in use
crop_scale  Two lanes. Crop origin, scale, 4-bit fraction, off-grid rejection
            with the configuration of the event's own window
router      Destination stripe (cx / 80), neighbour stripe when the footprint
            crosses a stripe edge, footprint column and row masks
spine_fwd   One registered valid and ready stage with a skid buffer for each
            partition column, carrying both lanes and the close marker
merge       One stage for each partition column that passes whole tiles from
            upstream or from its two partitions, then the 2 x 128 to 256-bit
            packer with TUSER and TLAST and each window's end mark at the
            east end, and the idle flag of each column toward the west
csr         AXI4-Lite slave, staged and committed configuration, counters,
            STATUS
clk_rst     Clock-gate divider for csr_clk with its own reset synchronizer,
            reset synchronizers, ready and valid gating at the ports
=========== ==================================================================

The window unit sits ahead of crop_scale. A window start is therefore decided
before the event is scaled, and every event is cropped, scaled and timed with
the configuration that was active when its own window started. An event that
later turns out to be off the grid has already taken part in window timing,
so it can close a window (the Interface Specification, sections 2.3 and 2.4).

The close marker of a window travels in-band on the spine behind the last
event of that window. A partition therefore never sees an event of window
n + 1 ahead of the close of window n.

STATUS.IDLE is gathered along the merger's status path toward the west end.
Each merge stage registers the AND of the flag from the east, its two
partitions' st_idle, and its own empty flags (its skids, its output register,
end marks already taken, and the spine stage of its column). The spine flag
is held one cycle longer, because a partition's st_idle falls one cycle after
it takes an event. At the west end the flag is joined with the empty flags of
the input pipeline, and IDLE is set only after eight idle cycles in a row.
The stages report with different delays (up to four registers), so an item
that moves from one stage to the next can be unseen for a few cycles, and
the eight-cycle filter covers that gap.

2.2 Rates
---------

The top accepts one ``s_evt_`` beat a cycle. The cases in which a beat is
held are listed in the Interface Specification, section 2.8. Note that a new
tile costs one cycle at slot allocation, so a workload that reaches the
rate of section 13.1 touches few new tiles for each thousand events.

3 Partition Pipeline
====================

3.1 Stages
----------

The following table lists the partition's pipeline at LANES = 2. Write-back
lands three cycles after the read issue, within the specification's limit of
five.

====== =======================================================================
Stage  Work
====== =======================================================================
P0     Lane input registers beside the pins
P1     Footprint expansion into four cells, tile and bank of each cell,
       eight weights in eighths by the split rule
P2     Slot lookup of each cell's tile against 16 slots by tile and tag,
       allocation of a free slot, drop decision and drop count
P3     Lane-to-bank crossbar and arbitration for each macro port. The drain
       wins over both lanes, and lane 0 wins over lane 1
P4     Read address registered at the macro
P5     Macro read (218 ps typical), registered
P6     Forward select, then the saturating add of two time bins (zero for a
       clear)
P7     Write-back to the macro
====== =======================================================================

A footprint never meets one bank twice, so an event needs at most one access
per bank. Order is kept for every cell because saturating additions do not
commute.

3.2 Forwarding
--------------

The macro samples its read address at the edge that ends P4 and writes at the
edge that ends P7, three edges later. When a read and a write meet on one
address at the same edge, the macro returns the old data. An access issued
one or two cycles after an earlier access to the same word samples the macro
before that write lands, and one issued three cycles after samples it at the
same edge. In all three cases it reads the old value.

The following table follows access A, which reads a word at P4 in cycle c
and writes it at the edge that ends cycle c + 3, and a later access B to the
same word issued d cycles after A.

======== ===================== ================ =============================
d        B's read samples at   B reads          A's value when B is at P6
======== ===================== ================ =============================
1        end of c + 1          old              in P7, the write in flight
2        end of c + 2          old              written one edge ago
3        end of c + 3          old, same edge   written two edges ago
4 and up end of c + 4 or later new              not needed
======== ===================== ================ =============================

Each macro therefore keeps its P7 register and a history of its last two
completed writes, with their addresses. When more than one of the three
matches, the newest wins because it already contains the older ones. The
forward compare is done at P5 and registered, so that P6 holds only a 4:1
select and the adder after the registered read.

3.3 Port Ownership and the Drain
--------------------------------

A grant at P3 owns the macro's read port at P4 and its write port at P7,
whatever the requester. Every access is a read-modify-write, so a write port
can never be claimed twice in one cycle. The drain's clear is an access whose
new value is zero and uses the same path. This is the read-then-clear drain
of "High-definition event frame generation using SoC FPGA devices", section
IV-A, applied to every word of a closed tile.

A beat stays at P3 until every macro that it needs has granted it, and this
is the only stall of the event lanes after P2. A drain read can follow events
of its tile that are still between P4 and P7, and forwarding gives it their
values.

A tile is drained in raster order at 128 bits a beat, and a tile takes 64
beats at every value of LANES. At LANES = 2 and 4 the four cells of a beat
lie in four banks of one row, and each word also holds the cell of the
neighbouring beat, so the drain reads and clears four words every second
beat. At LANES = 1 the four cells of a beat lie in two words of the two banks
of one row parity, so the drain reads and clears two words every beat. The
drain's reads for each setting are given in section 5.2.

4 Slots and Windows
===================

4.1 Slot States
---------------

Each partition holds 16 slots. A slot holds a tile position, a 2-bit window
tag and one of four states, which the following table lists.

========= ====================================================================
State     Entered when
========= ====================================================================
free      After core reset, and when the last clear of its tile has written
filling   The first event of a window reaches a tile that has no slot
closed    The close marker of its window has passed every event ahead of it
draining  The drain picks it, older window first, tiles in raster order
========= ====================================================================

Allocation takes the lowest free slot of the half that the tag's parity
selects, and then, with CTRL.SPILL set, the lowest free slot of the other
half (the Interface Specification, section 4.4). One slot is allocated a
cycle, and the new tiles of a transfer are served in the cell order given
there.

At LANES = 1 and 2 the two halves lie in different macros, so unless a window
spills, window n + 1 fills macros that the drain of window n never reads. The
drain and the events meet on a macro in three cases: at LANES = 4 on every
macro, with SPILL 1 where a window has spilled into the other half, and with
SPILL 0 where window n + 2 takes slots in the half of window n because
window n + 1 holds none. The drain wins, and the Interface Specification,
section 4.5, gives the longest waits.

4.2 Window Rules
----------------

Windows are numbered from 0 after a core reset, and window n carries the tag
n mod 4 inside the block. The rules below keep every live tag unique.

* At most two windows hold slots in one partition. Events of a third window
  find no slot, are dropped and are counted in DROPPED.
* The top starts window n only when window n - 4 has left the block. Until
  then s_evt_tready stays low. With short windows and a stalled NPU this is
  the normal back-pressure.
* Each partition sends one end mark for every close marker, in order, even
  for a window that held no slot.
* The merger sends every tile of window n from every partition before any
  tile of window n + 1. Once it has taken the end mark of window n from
  every partition it sends one end mark beat on ``m_vox_`` (TUSER bit 15
  set), and it puts the window number mod 256 in TUSER. The packer's taking
  of that end mark is what retires the window for the tag hold.

5 Memory Organization
=====================

5.1 Banks
---------

Neighbouring cells are spread over banks that are accessed in parallel, as in
"High-definition event frame generation using SoC FPGA devices", section
IV-B2. The partition has 4 x LANES banks, and the 16 macros are shared out
evenly among them. The following table gives the bank of cell (x, y) of a
tile for every accepted value of LANES. A 2 x 2 footprint always meets four
different banks.

===== ===== ================== ============ ============
LANES Banks Bank index         Macros/bank  Words/bank
===== ===== ================== ============ ============
1     4     {y[0], x[0]}       4            512
2     8     {y[0], x[1:0]}     2            256
4     16    {y[1:0], x[1:0]}   1            128
===== ===== ================== ============ ============

Arbitration is done for each macro port. Each lane is granted all of its
macros in one cycle or waits, and lane 1 goes with lane 0 or after it. Two
events of one beat therefore go in one cycle when they need no macro in
common, and footprints that share no bank never do. Inside a bank the macro
is chosen by slot bits only, so two events of one tile share a macro exactly
where they share a bank. At LANES = 1 every footprint uses all four banks,
and a hot stripe whose events fall in one tile takes one event a cycle.

LANES = 3 is refused at elaboration, for the reason given in section 11.

5.2 Word Layout
---------------

A cell is 32 bits (four bins of 8 bits), and a 64-bit word holds two cells of
one row of one bank. Byte b of a cell holds bin b, and every write is a
whole word, so the write mask is tied high. Every layout fills the 16 macros
exactly (16 slots x 256 cells x 32 bits = 16 macros x 128 x 64 bits). The
following table gives the layout for slot s and cell (x, y) of its tile, with
b the bank index of section 5.1.

===================== ========================= ========================= =========================
Item                  LANES = 1                 LANES = 2                 LANES = 4
===================== ========================= ========================= =========================
Macro                 4b + s[3:2]               2b + s[3]                 b
Word address          {s[1:0], y[3:1], x[3:2]}  {s[2:0], y[3:1], x[3]}    {s[3:0], y[3:2], x[3]}
Cell in the word      x[1]                      x[2]                      x[2]
Slot halves           Different macros          Different macros          Same macros
===================== ========================= ========================= =========================

The cell whose cell-in-word bit is 0 is in bits [31:0]. At LANES = 2 half 0
is macros 0, 2, 4 ... 14, and at LANES = 1 it is the macros whose index is 0
or 1 mod 4.

The drain reads row y of a tile in raster order. The following table gives
the macros and words of one drain read, for a tile in slot s.

===================== ========================= ========================= =========================
Item                  LANES = 1                 LANES = 2                 LANES = 4
===================== ========================= ========================= =========================
Cells of one read     x = 4q to 4q + 3          x = 8q to 8q + 7          x = 8q to 8q + 7
Reads a row (q)       4, q = x[3:2]             2, q = x[3]               2, q = x[3]
Banks                 2y[0] + i, i = 0, 1       4y[0] + i, i = 0 to 3     4y[1:0] + i, i = 0 to 3
Macros                4 x bank + s[3:2]         2 x bank + s[3]           bank
Word address          {s[1:0], y[3:1], q}       {s[2:0], y[3:1], q}       {s[3:0], y[3:2], q}
Reads a tile          64, one a beat            32, one every second beat 32, one every second beat
===================== ========================= ========================= =========================

At LANES = 1 two reads fill one entry of the drain's beat FIFO, the first
with the cells of the entry's first beat and the second one cycle later with
those of its second beat. The FIFO, its four credits and the output register
are the same at every setting, and a credit is taken only at the first read
of an entry. A credit returns eight cycles after its read at the earliest.
At LANES = 1 the reads of a tile therefore run in every cycle while the drain
port takes a beat a cycle, and the four reads of a row hold the same two
macros for four cycles. At LANES = 2 and 4 they run at most four in a row.

5.3 Wrapper and Macro Model
---------------------------

Each macro sits behind the wrapper ``vgb_sram_1r1w``, which gates rclk and
wclk by the read and write enables and opens both gates in test mode. The
macro has a typical view only (read clock to output 218 ps, setup and hold
50 ps). Timing that rests on it is an estimate, and its delays get a derate
of 10% instead of the 5% of the cells.

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The following table defines the clocks. Their names are used in every
constraint file and in the locked limits.

============ ========================================== ========= ========
Clock        Source                                     Period    Cap
============ ========================================== ========= ========
core_clk     Port core_clk at the southwest corner      714 ps    650 ps
csr_clk      Clock gate at the spine's west end, which  1,428 ps  765 ps
             passes every second core_clk pulse
csr_clk_out  csr_clk forwarded to its port              1,428 ps
test clock   core_clk port in shift mode                5 ns
============ ========================================== ========= ========

The cap is the insertion delay from the core_clk pin. csr_clk is generated
from core_clk, so paths between the two are timed as synchronous paths.
Uncertainty is 25 ps for setup and 10 ps for hold, with 5% OCV. Setup is
closed at SS and hold at SS and FF.

6.2 Resets
----------

core_rst_n and csr_rst_n are asynchronous and active low, and each has its
own two-stage synchronizer that asserts at once and releases on its clock.
What a reset of one domain alone does is defined in the Interface
Specification, section 5. The implementation follows three rules.

* The ready and valid outputs of each port are forced low by the
  unsynchronized reset of their domain, so no handshake completes at the
  first edge after the reset asserts.
* The divider is reset only while both resets are asserted, so a reset of
  either domain alone leaves csr_clk running at 1,428 ps. Its reset is
  asserted only while core_rst_n and csr_rst_n are both low (their OR as an
  active-low reset), taken through a two-stage synchronizer on
  core_clk, and the divider flop itself resets synchronously. Its release is
  therefore timed, and csr_clk starts on the fourth core_clk edge after the
  first reset is released (Interface Specification, section 2.1).
* Only the synchronizer flops have an asynchronous reset. Every other
  register resets synchronously.

The partition receives core_rst_n already synchronized and registered by the
top. After core reset each partition writes zero into every macro word
(128 cycles) before it raises ev_ready.

6.3 Modes
---------

The following table gives the two modes.

====== ==================== ======== ========== ===================
Mode   Clock on core_clk    scan_en  test_mode  Divider gate
====== ==================== ======== ========== ===================
func   1.4 GHz              0        0          Every second pulse
shift  200 MHz test clock   1        1          Every pulse
====== ==================== ======== ========== ===================

7 Floorplan
===========

7.1 Partition Area
------------------

The partition's standard-cell area is estimated from the cell count and the
padding rule of section 10. A signal pin is any pin that is not a supply pin,
so every scan flop (D, SI, SE, CLK, QN) is padded. The following table gives
the estimate, which the first placement replaces.

========================================== ========= ============ ===========
Item                                       Count     Each (um2)   Area (um2)
========================================== ========= ============ ===========
Scan flops (SDFHx1, estimate)              4,500     0.365        1,643
Other cells, mean area (estimate)          33,500    0.130        4,355
Padding, two sites of 0.054 x 0.27 um      12,900    0.029        376
Subtotal                                   38,000                 6,374
Planned, with taps, ties and hold buffers                         6,500
========================================== ========= ============ ===========

The padded count is every flop and about a quarter of the other cells.

7.2 Partition Outline
---------------------

The following table derives the partition's outline at a starting
utilization of 60%, macros included.

=========================================== ==================================
Item                                        Value
=========================================== ==================================
Macros, 16 x 8.36 x 33.6 um                 4,494 um2
Standard cells with padding                 6,500 um2
Core at 60%, (6,500 + 4,494) / 0.60         18,324 um2, side 135.4 um
Outline                                     136 x 136 um (18,496 um2, 59.4%)
=========================================== ==================================

The outline is snapped to the site (0.054 um) and row (0.27 um) grid.

7.3 Partition Macros
--------------------

The macro's signal pins all lie on its west edge on M4. Two macros form a
pair, the west one placed MY and the east one R0, so that both face a shared
vertical channel. The sixteen macros form two rows of four pairs along the
edge opposite the pins. The following table gives the sizes.

=========================================== ==================================
Item                                        Value
=========================================== ==================================
Pair width, 8.36 + 16.00 + 8.36             32.72 um
Four pairs                                  130.88 um
Gap between pairs (three) and at each side  1.28 um and 0.64 um
Height of two macro rows                    67.2 um
Depth left for lanes, slots and crossbar    about 68 um
Channel area, four channels of 16 x 67.2    4,300 um2
=========================================== ==================================

At LANES = 2 each pair is one bank (its two halves), and each channel holds
the read-modify-write logic of the two banks above each other. Channel j
holds bank j (north) and bank j + 4 (south), the two banks from which the
drain builds word j of a row (section 5.2). With banks 2j and 2j + 1 in
channel j, as first placed, the two sources of a word lay in channels about
70 um apart and the drain's row return was the partition's worst setup path
(+0.8 ps at sign-off). The channels open toward the centre, where the lanes,
the slot table, the crossbar and the drain sit between the macro rows and
the pins. The macros block M1 to M4, so routes into a channel run vertically
on M3 and M5, and on M5 over the macros.

The register file's M4 pins end 0.024 um short of its own M4 supply stripes.
A via dropped from M5 onto such a pin overhangs the end of a stripe, which
the router then leaves as a spacing fault. M5 is therefore closed in a strip
of 0.144 um along each macro's pin edge during routing, so that every pin is
reached on M4 from its channel (R23).

7.4 Partition Pins
------------------

All 230 signal and clock pins of the partition lie on its spine-facing edge,
counted from the Interface Specification, section 4.1. They are placed on M5
at 0.384 um (every eighth track), in the order of the data flow, so that the
lanes enter from the west and the drain leaves toward the east. The following
table gives the groups from west to east.

=================================================== ====== ==================
Group                                               Pins   Span
=================================================== ====== ==================
``ev_`` inputs, ev_ready, cfg_spill                 73     28.0 um
core_rst_n, scan_en, test_mode, scan_in, scan_out   11     4.2 um
core_clk                                            1      at the centre
``dr_`` (including dr_ready)                        142    54.5 um
``st_``                                             3      1.2 um
Total                                               230    88.3 um
=================================================== ====== ==================

7.5 Top Outline
---------------

The top is two mirrored rows of four partitions about an east-west spine. The
north row is placed R0 with its pins on its south edge, and the south row is
placed MX. Column c (0 to 3 from the west) holds partition 2c in the north
row and partition 2c + 1 in the south row, so the merge stage of a column
serves two partitions. The following table derives the spine height.

=========================================== ==================================
Item                                        Value
=========================================== ==================================
Top cells, 28,000 x 0.171 um2 (as 7.1)      4,790 um2
Spine length                                568 um
Height for area at 60%                      14.1 um
East pins, 142 on M4 at 0.144 um            20.4 um
East pins, 141 on M6 at 0.128 um            18.0 um
Spine height                                24 um
=========================================== ==================================

The east-edge pins set the height. Pins on M6 use even tracks only, which
are never kept tracks (section 10). The following table derives the die.

=========================================== ==================================
Item                                        Value
=========================================== ==================================
Width, 2 + 4 x 136 + 3 x 8 + 2              572 um
Height, 2 + 136 + 24 + 136 + 2              300 um
Channel between partitions                  8 um (at most 10 um)
Edge margin                                 2 um
Aspect ratio                                1.91
Partition origins, x                        2, 146, 290, 434 um
Partition origins, y                        2 (south, MX), 162 (north, R0)
Spine                                       y from 138 to 162 um
=========================================== ==================================

Top signals route up to M7. Over a partition only M6 and M7 are free for the
top, because the partition uses M1 to M5.

7.6 Top Pins
------------

The following table counts the top's pins by edge from the Interface
Specification, section 2.1.

========= ================================================= ====== ===========
Edge      Ports                                             Pins   Layers
========= ================================================= ====== ===========
West      ``s_evt_``, at the spine                          66     M4
East      ``m_vox_``, at the spine                          283    M4, M6
South     core_clk, core_rst_n, csr_rst_n, csr_clk_out      4      M7
South     ``s_csr_``                                        106    M7
South     scan_en, test_mode, scan_in, scan_out             74     M7
North     none                                              0
Total                                                       533
========= ================================================= ====== ===========

The south pins start at the west corner with core_clk and span about 47 um
at 0.256 um (every fourth M7 track, never a kept track). Their routes reach
the west end of the spine on M7 over partition 0.

7.7 Partition Port Budgets
--------------------------

Both levels register their ports, and every spine register lies within about
30 um of the partition pin that it drives or receives. The partition's port
budget is 40% of the period (286 ps) outside the partition, counted from the
mean clock arrival at its port registers. The following table checks that the
top can meet it and shows what remains inside. Delays are from the kit's SS
Liberty and the platform's wire RC, and they are estimates.

================================================ =========== ============
Item                                             Into (ps)   Out of (ps)
================================================ =========== ============
Top, launch flop clock to Q (SS, 6 fF)           118
Top, 30 um of M4 or M5 (20 ohm/um, 0.19 fF/um)   2           2
Top, skew between the levels                     120         120
Top, capture setup (SS)                                      40
Top total, against the budget of 286             240         162
Partition, launch flop clock to Q                            118
Partition, capture setup                         40
Partition total, against 714 - 25 - 286 = 403    40          118
================================================ =========== ============

The top keeps 46 ps of its budget on inputs to the partition and 124 ps on
outputs, which the handshake logic of the spine stages may use. The
partition keeps more than 280 ps on both. Minimum
delays are set to zero, and hold is closed by flat timing across the
hierarchy.

8 Clock Tree
============

The trunk on M6 and M7 rises from the core_clk pin at the southwest corner to
the spine, runs east on the spine to its centre, and there splits into a
balanced tree with one tap for each partition column. Each tap feeds the
clock pins of its two partitions, 12 um away, and the spine's local trees.
Inside a partition the trunk runs on M4 and M5 from the pin to the centre and
then as a balanced tree to the leaf buffers. Every partition clock pin sees
the same trunk length, which is also the shortest path to the far
partitions.

The following table gives the insertion budget to the far partitions.
Stage delays are estimates from the SS Liberty (BUFx12f driving 100 um of
wire) and the platform's wire RC. The measured figures follow at the end of
this section.

=============================================== ========= ======== ==========
Segment                                         Length    Layers   Budget
=============================================== ========= ======== ==========
core_clk pin to a partition clock pin           684 um    M6, M7   340 ps
Partition pin to the centre and its tree        200 um    M4, M5   125 ps
Partition leaf levels, about 4,500 sinks        3 levels  M1 - M3  135 ps
Total                                                              600 ps
Cap for core_clk                                                   650 ps
=============================================== ========= ======== ==========

The top trunk is 148 um from the pin to the spine, 298 um along the spine to
its centre at x = 299 um, 151 um and 75 um in the balanced split, and 12 um
from the tap to the partition pin. A stage of BUFx12f at SS driving 100 um of
M7 is estimated at 46 ps (buffer 33 ps, wire 13 ps), and the same on M4 at
61 ps. The rise from the pin crosses partition 1, where no buffer can be
placed, so it is one stage of 148 um driven from a buffer in the edge margin
beside the pin. One M6 and M7 track in four is kept for chip nets, so the
trunk has the three remaining tracks in four. Its nets keep twice the least
spacing on M6 and M7 but only the least width, because these layers allow no
width between 0.032 and 0.16 um and the router draws a wider rule at the
least width without its spacing.

The following table gives the trunk's cells. The clock tree script places
them before the tree builder runs, and the builder leaves them as they are.

=================== ======== ====================== ==============================
Cell                Type     Place (x, y in um)     Drives
=================== ======== ====================== ==============================
clk_rise            BUFx16f  1, 0.5                 148 um of M7 to the spine
clk_spine_west      BUFx16f  12, 148                137 um of M6 east
clk_spine_mid       BUFx16f  150, 148               148 um of M6 to the centre
clk_centre          BUFx16f  299, 148               151 um of M6 each way
clk_split_west/east BUFx16f  149 and 450, 148       75 um of M6 each way
clk_tap_0 to 3      BUFx16f  73, 224, 374, 525; 148 Two partition pins, one feed
clk_local_0 to 3    BUFx12f  beside each tap        The column's local tree
clk_gate_feed       BUFx12f  beside tap 0           62 um of M6 to the csr gate
clk_delay_0 to 16   BUFx4    beside the taps        Four or five before each feed
=================== ======== ====================== ==============================

Each top register hangs on the feed of the nearest column, and the tree
builder builds a tree below each feed and below the csr_clk gate. A column's
tree is 105 to 133 ps deep at SS, against 234 ps inside the partition (the
midpoint of the view's shortest and longest tree path). Delay cells are put
in front of each feed, one at a time, until the mean arrival at the column's
registers is within 12 ps of the partitions' registers.

csr_clk is made by the divider's clock gate at the spine's west end. About
half of its registers lie along the south edge, 140 um below the gate, so
its tree below the gate is about 230 ps deep at SS. The gate's feed
therefore leaves the trunk at the west split, beside tap 0, one stage before
the taps, and needs no delay cells. Its cap of 765 ps is the core_clk cap
plus the gate and one stage.

Skew is at most 60 ps within a partition and 120 ps across the block. The
partition's port budget of section 7.7 already contains the 120 ps between
levels. The following table gives the insertion delay from the core_clk pin
to every register and register file clock pin of the block, measured flat
over both levels (``make clock-tree-report``, run R09).

========= ========= ==================== ==========
Corner    Clock     Insertion            Skew
========= ========= ==================== ==========
SS        core_clk  488 to 526 ps        39 ps
SS        csr_clk   519 to 526 ps        8 ps
FF        core_clk  315 to 349 ps        34 ps
FF        csr_clk   347 to 354 ps        7 ps
========= ========= ==================== ==========

9 Power Grid
============

9.1 Layers
----------

The top's grid is on M8 and M9. It joins each partition's M5 straps by via
stacks through M6 and M7, placed off the kept tracks. The partition uses M1
rails on the rows and straps up to M5. Its M5 straps run over the macros,
across the macros' M4 supply stripes (pitch 0.768 um), and reach them with
V4 vias. Strap pitch and width are set by the first static IR analysis.

The top's full straps are 1.6 um wide, at a pitch of 10.8 um for each net
on M9 and of 5.4 um on M8, which carries no signals. Each partition draws
its current at the middle and at both ends of each of its M5 supply pins
(R18), and the M8 offset puts stacks of both nets within 2 um of every such
point in both rows. The full M8 straps leave out the rows that lie outside
the partitions' halos along the south and north die edges, whose M5 pieces
meet no M8 strap. Those rows are fed by narrow M8 straps (0.48 um) of their
own, a VSS and a VDD strap over each strip, which the full straps keep 1 um
clear of. Every M5 piece under an M8 strap of its net gets via stacks, ten
at each crossing with a partition's pin and two with the top's own straps,
so the corner's large drivers (the clock root and the port buffers) stand
beside a stack and M6 and M7 keep their tracks for the top's signals.
The following table gives the rule that the grid is checked against.

=============================================== ==========
Rule                                            Limit
=============================================== ==========
Distance from any free row point to a stack,    7.0 um
along its rail and the M5 piece that feeds it
=============================================== ==========

The distance is counted for both supply nets over every row that can hold a
cell: the four margins, the channels and the spine. The worst case lies in
the spine, at 6.27 um (R19).

9.2 Static IR Drop
------------------

The limit of 3% a rail is shared between the levels because their drops add.
The top takes its share from its M8 and M9 pins to each partition's M5
straps, and the partition takes its share from its straps to the cells and
macros. The following table gives the split.

=========== ======== ================
Level       Share    At 0.63 V (SS)
=========== ======== ================
vgb_top     2.0%     12.6 mV
vgb_part    1.0%     6.3 mV
Block       3.0%     18.9 mV
=========== ======== ================

9.3 Macro Power
---------------

The first power estimate was 2 mW a macro. The kit's view of the macro gives
1.345 pJ for every edge on each of rclk and wclk, so one access costs
2.69 pJ. The following table compares the two at 1.4 GHz.

=========================================== =========== =============
Case                                        Each macro  One partition
=========================================== =========== =============
First estimate                              2.0 mW      32 mW
View, half activity                         3.8 mW      60 mW
View, hot stripe                            4.7 mW      75 mW
View, ungated (both ports every cycle)      7.5 mW      120 mW
=========================================== =========== =============

The hot stripe takes two events a cycle, which is 8 reads and 8 writes, and
its drain adds 2 reads and 2 writes a cycle on average.

Sign-off takes power from the view at the workload's activity, so the grids
are sized for the view's figure and not for the estimate. Standard-cell power
is pending measurement on the workload run.

10 Manufacturability Rules
==========================

The chip's rules tighten the stock kit and are added by the project's
scripts. The following table lists them.

=============================================== ===============================
Rule                                            Where
=============================================== ===============================
Clock nets above the leaf buffers on M4 and M5  Partition
Clock nets above the leaf buffers on M6 and M7  Top
One site of padding on each side of every cell  Both levels
with five or more signal pins
One M6 and M7 track in four kept for chip nets  Top, over the whole die
=============================================== ===============================

A clock net is above the leaf buffers when it drives a buffer, an inverter,
a clock gate, a partition or a port. The clock network is followed from
core_clk through buffers, inverters and clock gates, so the trunk, the taps,
the feed of each clock gate and the tree behind it (csr_clk at the top, the
register files' gated clocks in the partition) are all held to the clock
layers. A net whose loads are all clock pins of flops, latches or memory
macros is below the leaf buffers. The kept tracks are the tracks whose
index, counted from the die origin on each layer's track grid, is 3 mod 4. A
report from the project's scripts counts the three faults below on each
level, and each count must read zero.

* Trunk wire off its layers.
* Unpadded instances.
* Signal wire on kept tracks.

11 Sizing Parameter LANES
=========================

LANES sets the event lanes of a partition, and each lane brings four banks.
The partition's event port carries two lanes at every setting, and the
macros and the 4,096 cells of a partition do not change with it. The
first synthesis decides the value. LANES is chosen between 2 and 4, and 1 is
used only if a level exceeds what sign-off fits on this machine (about
110,000 synthesized cells).

The following parts of the partition follow LANES. The bank layout and the
drain's reads are those of section 5.

* Footprint expansion decodes the bank of each cell into 4 x LANES banks.
* Slot lookup forms, for each lane and bank, the enable, the macro within the
  bank, the word address, the cell and two weights.
* Arbitration carries these fields for every bank of both lanes and decodes
  them onto the 16 macro ports.
* The drain's read sequence and row return follow the word layout.

The read-modify-write pipelines, with their forwarding, stay one for each
macro at every setting. Each macro has its own read and write port, and the
drain and a lane can use two macros of one bank in the same cycle, so one
pipeline for each bank would stall the events behind the drain at LANES = 1.

The following table gives the options. The hot-stripe rate is that of
events into one tile of one stripe, two a beat with footprints that share no
bank where the banks allow it (testbench run hotstripe). The workload rate
is that of run workload, whose events cover eight tiles of one stripe while
tiles drain. Cell counts include the 16 macros and come from the trial
synthesis of R11, whose area includes the macros' 4,403 um2.

====== ====== ================ ================ ======== ======= ============
LANES  Banks  Hot stripe       Workload         Cells    Flops   Area (um2)
              (events/cycle)   (events/kcycle)
====== ====== ================ ================ ======== ======= ============
1      4      1.00             1,309            33,203   7,846   9,070.9
2      8      2.00             1,996            34,175   8,148   9,249.4
4      16     2.00             1,949            37,278   8,786   9,658.3
====== ====== ================ ================ ======== ======= ============

LANES is 2. One lane halves the hot-stripe rate but saves only 3% of the
cells, because the macros and their pipelines, which hold most of the cells,
do not change. Four lanes cost 9% more cells and fall short of the workload
rate of section 13.1, because every macro then holds both slot halves and the
drain takes macros from the filling window.

The requirements accept LANES from 1 to 4, but ``vgb_part`` accepts only 1,
2 and 4 and stops elaboration with an error at 3. Twelve banks cannot be
indexed by whole bits of the cell position, so a 2 x 2 footprint would not
always meet four different banks, and the 16 macros do not divide evenly
among 12 banks.

12 Design for Test
==================

Every register except the synchronizer flops is a scan flop. The divider
flop resets synchronously and is on a chain too, because test_mode opens its
clock gate and its value then plays no part in the clocks. The
chains are stitched by location after the first global placement. The
following table gives the chains.

============= ======== ========================= ===========================
Level         Chains   Ports                     Length
============= ======== ========================= ===========================
vgb_top       4        scan_in[3:0]              1,739 to 1,740 (R13)
Partition k   4        scan_in[4k+7:4k+4]        2,037 (R04)
Block         36       scan_in, scan_out
============= ======== ========================= ===========================

In shift mode the test clock enters on core_clk, the divider's gate passes
every pulse, and the wrapper's clock gates are open. The macros are not in
any chain. The chains of a level are balanced to within one flop.

13 Verification
===============

13.1 Testbench Runs
-------------------

The self-checking top-level testbench is written from the Interface
Specification and compares every ``m_vox_`` beat, TUSER field and counter with
the reference model. The partition is tested where it stands in the top. The
following table lists the runs, each selected with ``+test=NAME``.

============ =================================================================
Run          Cases
============ =================================================================
workload     Sustained bank-disjoint event pairs into one stripe across at
             least one window close whose tiles drain during the stream.
             Prints ``FIGURE events_per_kcycle`` (events accepted per 1,000
             cycles from the first to the last, at least 1,990) and
             ``FIGURE drain_cycles_per_tile`` (at most 64), and gives the
             activity for power
random       Random words of every type, configuration and NPU ready
backpressure Long m_vox_tready stalls with 100 us windows, tag wrap, hold of
             s_evt_tready, window order in TUSER, 270 empty windows under
             three long stalls with window numbers past 255
drops        More than 16 tiles in a window, a third window, DROPPED, the last
             free slots against several new tiles of one footprint or of
             both lanes, IDLE low while the NPU is stalled
edges        Grid row 359 and sensor row 719, grid column 639 and sensor
             column 1279, stripe edges, off-grid events that close a window
saturation   Sixteen and more full-weight events of each polarity on one cell
time         Events before the first time-high word, jumps over several
             windows, wrap of the 34-bit time
config       Commit with window starts between staged writes, commit while one
             is pending, SPILL changes
core_reset   Core reset alone in mid-traffic and in mid-drain, AXI4-Lite
             polling through it, transfers offered at the first edge after
             assertion and in the first cycle after release, end marks and
             window numbers across the reset, and a 300 ps pulse between two
             edges in mid-drain
csr_reset    csr reset alone in mid-traffic and mid-transfer, with a commit
             pending, and a 300 ps pulse between two edges with a staged
             value
directed     One hot word at reissue distances 1, 2 and 3, two lanes on one
             bank and on one cell, a drain against a spilled window on one
             macro, the drain of window n against window n + 2 under SPILL 0,
             weight splits at fractions 0, 4, 8 and 15, IDLE low while the
             open window holds slots
hotstripe    Bank-disjoint pairs into one tile of one stripe. Prints
             ``FIGURE hotstripe_rate``, recorded for each LANES and not
             judged (``make lanes-check``)
============ =================================================================

Every run checks each end mark (the next window in order, after every tile
of its window) and that STATUS.IDLE reads 1 within 24 cycles of the last
transfer.

The project's own scripts add a scan shift simulation through every chain
and a four-state simulation after reset in which no control output and
neither csr_clk nor csr_clk_out is unknown. The reset simulation runs in both
release orders and with each reset released alone.

13.2 Protocol Models
--------------------

The slot protocol and the bank read-modify-write pipeline are model-checked
in Murphi with ``make model``, outside CI. Each counterexample becomes a
directed test. The following table gives the models.

========= ================================== =================================
Model     Scope                              Left out
========= ================================== =================================
slot.m    One partition with three slots     Cell values, banks, more than
          (two in one half), two tiles, five one partition
          windows of up to two events, the
          tag hold and the merger's order
bank.m    One macro with two words, two      Slot states, other macros, the
          lanes and the drain, from P3 to    8-bit range (values run from -2
          P7, with forwarding from P7 and    to 1, so saturation is reached
          two completed writes and clears    in a few steps)
========= ================================== =================================

13.3 Sign-off
-------------

Each level has its own sign-off configuration, which includes the locked
limits of that level. The top's run uses the partition's LEF, GDS and Liberty
and needs the partition's own run to pass on the same GDS and RTL. The
project's scripts measure what the sign-off command does not: flat timing
across the hierarchy, insertion delay and skew, utilization, the SLVT share
(at most 25% of instances), the manufacturability counts, the scan chains
and the four-state reset check. No target in this document is claimed as met
until its run is recorded.

13.4 RTL Freeze
---------------

The RTL is frozen at commit 8359ac0, the last change to ``rtl/``, which
registered the long wire paths that the routed partition and the placed top
showed. Both levels were routed from that RTL and proved equivalent to it,
and the testbench reaches all 1,143 lines and all 411 branches of it, with
no exclusion (sign-off coverage run of the top on commit f92c3c5). From
there on, a change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and its commit names it.

