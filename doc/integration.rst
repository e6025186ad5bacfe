.. ===========================================================================
.. integration.rst : what chip integration needs from the block
.. ===========================================================================

===================
Integration Notes
===================

1 Block
=======

Iguazu-VGB is one hard block, ``vgb_top``, in the ASAP7 PDK. It holds eight
copies of the hardened partition ``vgb_part`` and sits between the
event-sensor interface on its west side and the NPU on its east side. Its
ports and their behaviour are defined in the Interface Specification, and its
floorplan and clocking in the Iguazu-VGB Design Specification, sections 7 and
8.

The figures in this document belong to the layouts of the whole sign-off runs
(R10) unless another run is named. The partition's floorplan (Design
Specification, section 7.3) and the top's power grid (section 5.1) have
changed since those layouts were built.

1.1 Outline
-----------

The following table gives the outline of both levels. The die sizes are those
of R10, and the places are taken from the top's floorplan report (``make
floorplan-top``) and its DEF.

=========================== ==================================================
Item                        Value
=========================== ==================================================
vgb_top die                 599.184 x 296.460 um (177,634 um2)
vgb_part die                142.560 x 133.920 um (19,091.6 um2)
Partition origins, x        2.160, 152.928, 303.696 and 454.464 um
South row, y = 2.160 um     Partitions 1, 3, 5 and 7, mirrored (MX)
North row, y = 160.380 um   Partitions 0, 2, 4 and 6, unmirrored (R0)
Spine                       y from 136.080 to 160.380 um
Channel between partitions  8.208 um
Edge margin                 2.160 um
=========================== ==================================================

Partition k stands in column k / 2 (rounded down), counted from the west. The
partitions face the spine with their pin edges.

1.2 Pins
--------

All 533 signal pins lie on the south, east and west edges, and the north edge
has none. Every pin stands on a track that is never kept for chip nets
(section 4.1). The following table gives the groups in order along each edge,
from the top's abstract built by ``make handoff`` from the R10 layout.
Positions are pin centres, x along the south edge and y along the east and
west edges.

============= ================================ ===== ===== ========= =================
Edge          Ports                            Pins  Layer Pitch     Position (um)
============= ================================ ===== ===== ========= =================
South         core_clk                         1     M7              x = 1.104
South         core_rst_n, csr_clk_out,         3     M7    0.256 um  x = 1.360 to 1.872
              csr_rst_n
South         ``s_csr_``                       106   M7    0.256 um  x = 2.128 to 29.008
South         scan_en, test_mode               2     M7    0.256 um  x = 29.264, 29.520
South         scan_in[35:0]                    36    M7    0.256 um  x = 29.776 to 38.736
South         scan_out[35:0]                   36    M7    0.256 um  x = 38.992 to 47.952
East          ``m_vox_``, first of each pair   142   M4    0.144 um  y = 138.108 to 158.412
East          ``m_vox_``, second of each pair  141   M6    0.128 um  y = 139.280 to 157.200
West          ``s_evt_``                       66    M4    0.096 um  y = 140.028 to 159.036
                                                           or more
North         none                             0
============= ================================ ===== ===== ========= =================

The south pins take every fourth M7 track from the southwest corner. The
``m_vox_`` ports, sorted by name, alternate between M4 (every third track)
and M6 (every second track, never a kept one). The ``s_evt_`` pins are placed
by the router within the spine's height on M4, at least two tracks apart. Pin
shapes are 0.032 x 0.070 um on M7 and M6 and 0.024 x 0.084 um on M4.

2 Hand-off Views
================

``make handoff`` collects the views of both levels from their final builds
into ``build/handoff/vgb_part`` and ``build/handoff/vgb_top``, and writes
the views that the levels' own flows do not. It never starts a stage of
either flow, so both levels must be built first (``make final-part
views-part`` and ``make final-top``). A view is collected again whenever the
build it comes from has changed. The run records state which views have been
built and checked.

2.1 Views
---------

The following table lists the files of each level, where ``LEVEL`` stands
for ``vgb_part`` or ``vgb_top``, with the make target that writes each file
or the database it is written from.

==================== ============ ============ ==========================================
File                 vgb_part     vgb_top      Contents
==================== ============ ============ ==========================================
LEVEL.gds            final-part   final-top    Layout, the top with the partitions merged
LEVEL.lef            views-part   handoff      Abstract with pins and obstructions
LEVEL_SS.lib         views-part   handoff      Timing view at SS (also _TT and _FF)
LEVEL.v              final-part   final-top    Final netlist without fill and tap cells
LEVEL.physical.v     final-part   final-top    Final netlist with fill, taps and supplies
LEVEL.scan.v         place-part   place-top    Netlist with the scan chains stitched
LEVEL.spef           final-part   final-top    Parasitics of the routed level
LEVEL.func.sdc       constraints  constraints  Functional mode constraints
LEVEL.shift.sdc      constraints  constraints  Scan shift mode constraints
==================== ============ ============ ==========================================

A view is rebuilt by running its target and then ``make handoff``. The
GDS, the partition's abstract and timing views, the final netlists and the
SPEF files are copied as their stages wrote them. The physical netlists are
written from the final databases, and the scan netlists from the placed
databases, which are the first to hold the stitched chains and also hold
the port buffers and placement repair. The constraints are the project's
own files, and the partition's are the ones that its views, as the top
reads them, were written with.

Each timing view is written in a session of its own with one corner loaded,
from the functional constraints without their driving cells, because the
timing model would count the clock port's driving cell into every arc. The
top's views read the top's SPEF and each partition through its view at the
same corner.

The partition's abstract closes M1 to M5 over the whole partition and has
its pins on M5. The top's abstract closes M1 to M5, M8 and M9 over the whole
die. On M6 and M7 it closes strips between the kept tracks (section 4), so
that each kept track stays open with the layer's least spacing to the wire
of the next track. The top's VDD and VSS pins hold its M8 and M9 straps.

The kit's extraction rules describe a single process, so each level has one
SPEF, which the flow reads at every corner. The same file serves SS, TT and
FF.

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The register-file macros have a typical view only, so every figure that
rests on them is an estimate.

2.2 Checks and Manifest
-----------------------

``make handoff`` also runs ``make rules-report``, which writes
``build/handoff/rules_report.txt``. It gives the three counts of the
manufacturability report (Design Specification, section 10) for each level,
each with its rule on one line, and fails unless every count reads zero.

The manifest ``build/handoff/manifest.txt`` lists every file with its
SHA-256 checksum, the stage that wrote it and the script. Its commit line
names the checkout, marked ``-dirty`` when the tree holds changes. It is
rewritten on every run.

``make handoff-check`` reads the folder as it stands and fails unless all of
the following hold.

* Every view of both levels is present and not empty.
* The signal pins of each LEF match the ports of its final netlist by name
  and count, the physical netlist's ports match all LEF pins, and the scan
  netlist's ports match the final netlist's.
* The final netlists hold no fill or tap cells and the physical netlists
  hold both. Every scan flop of the scan netlists has its SI pin connected.
* The top's LEF leaves gaps in its M6 and M7 obstructions.
* Each Liberty file reads in OpenSTA and holds the level's cell, with the
  netlist's ports and the LEF's supply pins as its pins.
* Each GDS has the level as its top cell, and the top's GDS holds a
  partition with its layout at every place where the netlist has one.
* Every file of the manifest matches its checksum.

``make handoff-check-bad`` and ``make rules-report-bad`` show that each
check rejects a bad input (a LEF without one pin, a cut Liberty file, a
report with unpadded instances and a report without its last count).

2.3 Not Included
----------------

The DEF files and layout databases are not part of the hand-off. The kit
ships the register-file macros without a layout, so they are empty cells in
both GDS files. No timing view covers the scan shift mode. The constraints
take their port references from the sign-off environment's clock arrival
procedures (``at_mean_arrival``), which the chip must provide. The run-time
copies of the constraints that the layout uses for repair are not handed
off.

3 Clocks and Resets
===================

3.1 core_clk
------------

core_clk enters on M7 at the southwest corner of the south edge (section
1.2) and must be driven from the clock generator beside it. The constraints
assume a BUFx8 cell as its driver. Inside the block a trunk on M6 and M7
rises from the pin to the spine and splits into one tap for each partition
column (Design Specification, section 8).

The following table gives the insertion delay from the core_clk pin to every
register and register file clock pin of the block, measured flat over both
levels, and the skew among those pins. Insertion is taken midway between
early and late arrival. The limits are 650 ps for core_clk, 765 ps for
csr_clk and 120 ps of skew across the block (Design Specification, sections
6.1 and 8).

====== ================== ========= ================== =========
Corner core_clk           Skew      csr_clk            Skew
====== ================== ========= ================== =========
SS     494.5 to 532.5 ps  37.9 ps   527.7 to 535.5 ps  7.7 ps
TT     384.3 to 416.9 ps  32.7 ps   400.7 to 405.8 ps  5.1 ps
FF     321.1 to 353.8 ps  32.7 ps   328.6 to 334.0 ps  5.4 ps
====== ================== ========= ================== =========

The figures come from the clock tree report of R13 (``make
clock-tree-report``) over 72,159 clock pins. The lowest pin at every corner
is a register file clock pin (section 8).

The timing views give the block's insertion delay as clock tree path arcs of
core_clk, so the chip can balance the sensor interface and the NPU against
the block's port registers.

3.2 csr_clk and csr_clk_out
---------------------------

csr_clk is made inside the block by a clock gate that passes every second
core_clk pulse. It runs at 700 MHz (1,428 ps) and is high for one core_clk
high phase in each period. It is forwarded as csr_clk_out on the south edge,
and the AXI4-Lite master must be clocked from csr_clk_out, because the
``s_csr_`` budgets count from that pin. The delay from core_clk to the
csr_clk_out pin is not recorded. csr_clk and csr_clk_out keep running through
a reset of either domain alone (section 3.4). Because csr_clk is derived from
core_clk, core_clk must run for the registers to be reached.

3.3 Port Budgets
----------------

Each budget is the delay outside the block, given as both input and output
delay, counted from its reference. The following table gives the budgets by
interface and mode, with the share of the period that they leave outside the
block and the load that the block's constraints assume on its outputs.

========== ===== =========================== ======== ========= ====== ======
Ports      Mode  Reference                   Period   Outside   Share  Load
========== ===== =========================== ======== ========= ====== ======
``s_evt_`` func  core_clk, mean arrival      714 ps   290 ps    41%    4 fF
``m_vox_`` func  core_clk, mean arrival      714 ps   360 ps    50%    10 fF
``s_csr_`` func  csr_clk_out at its pin      1,428 ps 700 ps    49%    4 fF
``scan_``  func  core_clk, mean arrival      714 ps   10 ps     1.4%   4 fF
``s_evt_`` shift core_clk, mean arrival      5,000 ps 290 ps    5.8%   4 fF
``m_vox_`` shift core_clk, mean arrival      5,000 ps 360 ps    7.2%   10 fF
``s_csr_`` shift csr_clk, mean arrival       5,000 ps 700 ps    14%    4 fF
``scan_``  shift core_clk, mean arrival      5,000 ps 2,000 ps  40%    4 fF
========== ===== =========================== ======== ========= ====== ======

Minimum input and output delays are zero. Inputs are assumed to be driven by
a BUFx2 cell, and csr_clk_out drives 4 fF, the master's clock pin. The scan
ports carry nothing in functional mode, so their budget there only keeps
their hold checked. In shift mode no register access happens, and the
``s_csr_`` ports count from the mean arrival of csr_clk at its registers
instead of the pin.

The mean arrival is taken over the rising-edge registers of a clock at each
corner, register files left out, midway between early and late arrival. In
the block's sign-off and in its timing views it covers the top's own
registers, since the partitions are timed through their views. Flat timing
takes it over every register of the block (R08). The following table gives
the mean arrival of the sign-off run of R10, which the record does not list
(figures of the top's sign-off report, ``make signoff-top``).

====== ============ ============
Corner core_clk     csr_clk
====== ============ ============
SS     530.4 ps     537.6 ps
TT     414.2 ps     426.6 ps
FF     346.6 ps     362.7 ps
====== ============ ============

The ports hold the block's least margins. In R10 the worst setup path of the
top was an ``s_evt_tvalid`` input path (+18.7 ps at SS) and its worst hold
path an ``m_vox_tready`` input path (+5.5 ps at FF). In R24 the worst setup
path is again an ``s_evt_tvalid`` input path, at +1.6 ps, and the worst hold
+12.6 ps at FF.

The reset inputs have no budget against a clock. The path from each reset pin
to its synchronizers is bounded to one core_clk period (714 ps) in both
modes, and removal is not checked, because the synchronizers retime the
release.

3.4 Reset Sequence
------------------

core_rst_n and csr_rst_n are asynchronous, active low and independent. Each
asserts at once and is released through its own two-stage synchronizer, so
no synchronizer is needed outside. A reset pulse must last at least 300 ps
at the block's pin, and core_clk must run while a reset is released. The
following table gives the sequence from power-up (Interface Specification,
sections 2.1 and 5).

==== ======================================= ======================================
Step Chip                                    Block
==== ======================================= ======================================
1    Hold both resets low, start core_clk    Every ready and valid output is low,
                                             csr_clk_out gives at most one more
                                             pulse and then stays low
2    Release csr_rst_n and core_rst_n, in    csr_clk_out rises first after core_clk
     either order                            edge 4, counting as edge 1 the first
                                             rising edge at which either reset is
                                             high, and then after edges 6, 8 and
                                             so on
3    Program the registers over ``s_csr_``   The AXI4-Lite ports answer once
     and write COMMIT                        csr_rst_n has passed its synchronizer
4    Wait for s_evt_tready or                Each partition clears its memory for
     STATUS.CORE_READY                       128 cycles or more after core_rst_n
                                             rises
5    Send events                             The first window starts with the
                                             committed set
==== ======================================= ======================================

In the four-state reset check on the routed netlists, s_evt_tready rose 135
cycles after the core reset was released, and csr_clk_out gave 64 known
pulses in 128 core_clk cycles (R08). Only the release order csr_rst_n first,
then core_rst_n, was run.

A core reset alone clears every core register, slot and counter and makes
sensor time invalid. s_evt_tready and m_vox_tvalid fall at once. A beat that
was offered but not taken is lost, and a tile that was partly sent is
abandoned. csr_clk_out keeps running and the registers can still be read and
written. The counters read 0, and STATUS.CORE_READY is 0, until the core is
out of reset. The next window start takes the committed set.

A csr reset alone returns every register, and the committed set, to its reset
value and clears a pending commit. The ready and valid outputs of ``s_csr_``
fall at once, and a write or read in progress is lost. The core keeps its
active set and its counters, and event traffic goes on.

csr_clk and csr_clk_out stop only while both resets are asserted.

4 Routing Over the Block
========================

4.1 Kept Tracks
---------------

The block routes signals on M1 to M7 and uses M8 and M9 for power. One M6
and one M7 track in four is kept free over the whole die for chip nets that
cross the block. A kept track is one whose index on its layer's track grid,
counted from the die origin, is 3 mod 4. The following table gives the grids
of the R10 top, from its DEF and its floorplan log (``make floorplan-top``).

====== ========== ======================= ======================= ===============
Layer  Direction  Tracks (um)             Kept tracks (um)        Kept
====== ========== ======================= ======================= ===============
M6     horizontal y = 0.016 + 0.064 i     y = 0.208 + 0.256 n     1,158 of 4,632
M7     vertical   x = 0.016 + 0.064 i     x = 0.208 + 0.256 n     2,340 of 9,362
====== ========== ======================= ======================= ===============

The chip may route over the block on kept tracks only. The abstract closes
M1 to M5, M8 and M9 over the whole die and leaves each kept track open
(section 2.1). Chip nets on kept tracks run beside the block's own M6 and M7
wires, including the clock trunk, so their coupling must be included in the
chip's extraction. Crosstalk was not analysed for the block (R08).

4.2 Manufacturability Rules as Built
------------------------------------

The chip's rules tighten the stock kit, and both levels are built to them
(Design Specification, section 10). The following table gives each rule with
the faults that the manufacturability report counts in the routed layouts.

=================================================== ========= ==============
Rule                                                Level     Faults
=================================================== ========= ==============
Clock wire above the leaf buffers on M4 and M5 only vgb_part  0 (R24)
Clock wire above the leaf buffers on M6 and M7 only vgb_top   0 (R24)
A free site (0.054 um) or a filler on each side of  both      0 (R24)
every cell with five or more signal pins
No signal wire on the kept tracks of M6 and M7      both      0 (R24)
=================================================== ========= ==============

The clock counts cover every net from core_clk down to the inputs of the
leaf buffers, through the clock gates: at the top the trunk, the taps, the
csr_clk gate's feed and the csr_clk tree, and in the partition the nets into
and behind the register files' clock gates. ``make handoff`` repeats the
three counts for the layouts that the views are written from (section 2.2). The top's trunk keeps the least width and twice
the least spacing on M6 and M7 (Design Specification, section 8).

5 Power
=======

5.1 Grid
--------

The following table gives the supply straps of both levels as the layout
settings place them (``make pdn-part`` and ``make pdn-top``). Pitches are
those of one net, and VDD and VSS straps alternate.

======== ====== ==================================== ======== =========
Level    Layer  Use                                  Width    Pitch
======== ====== ==================================== ======== =========
vgb_part M1, M2 Rails on the rows                    0.018 um 0.54 um
vgb_part M5     Straps over cells and register       0.120 um 5.4 um
                files, the partition's supply pins
vgb_top  M1, M2 Rails on the rows                    0.018 um 0.54 um
vgb_top  M5     Straps over the rows outside the     0.120 um 2.16 um
                partitions
vgb_top  M8     Full straps, horizontal              1.600 um 5.4 um
vgb_top  M8     Narrow straps over the south and     0.480 um single
                north margin strips
vgb_top  M9     Full straps, vertical                1.600 um 10.8 um
======== ====== ==================================== ======== =========

The partition's M5 straps reach the register files' own M4 stripes with V4
vias. The top joins its own M5 straps and each partition's M5 straps to its
M8 straps with single-cut via stacks through M6 and M7, placed off the kept
tracks: up to ten at each crossing with a partition's supply pin and two at
each crossing with the top's own M5 straps. M6 and M7 carry no straps.

In the R10 layout the M9 straps of VSS are centred at x = 2.432 + 10.8 n um
(56 straps) and those of VDD at x = 7.832 + 10.8 n um (55 straps), and each
runs the full height of the die (top abstract, ``make handoff``). The M8
straps of that layout are 27 for VDD and 28 for VSS. The grid has changed
since (section 5.4). The M9 straps keep their places. The full M8 straps
now stand at 5.4 um a net, 54 of each net, centred at y = 3.78 + 5.4 n um
(VSS) and 6.48 + 5.4 n um (VDD), and four narrow M8 straps lie over the
south and north margin strips (R18), so the views differ on M8 from those
of release 1.0.

5.2 Supply Connection
---------------------

The chip's grid joins the block on the top's M9 straps. Every M8 and M9 strap
is a shape of the VDD or VSS pin in the abstract (section 2.1), and the
layout's own supply pins are the ends of the M9 straps on the south and
north die edges. The block cannot be fed from those ends alone: with the
whole block's current running along M9 from the two edges, the top's drop
was 9.6% on VDD and 10.3% on VSS (R15). The chip must therefore feed every
full-height M9 strap of each net along its length, at least once every
21.6 um, for example where its own straps on the layer above cross them.
The top's sign-off configuration names these feed points (generated by
``make top-sources`` from the routed top), and the block's IR figures hold
only under this condition, at the typical corner (0.70 V). The chip places
no other wire on M8 or M9 over the block.

5.3 Current
-----------

The following table gives the power that the sign-off command measured on
the workload run at the TT corner, and the peak of the register files.

========================================= ============ ==========================
Item                                      Power        Source
========================================= ============ ==========================
vgb_part, one copy                        55.1 mW      R13, with 2 mW a
                                                       register file added
vgb_top, own cells                        19.4 mW      R19
Block, top and eight partitions           460.3 mW     R19, the top's run
Register files ungated, both ports every  960 mW       Design Specification,
cycle, 128 macros                                      section 9.3
========================================= ============ ==========================

At 0.70 V the block's figure is about 660 mA. The top's run counts each
partition with its own run's figure. The partition's figure counts each register file
at what its view gives on the workload plus 2 mW, the specification's
condition for the IR check (section 8). Without the 2 mW it read 23.1 mW
(R10).

5.4 Static IR Drop
------------------

The limit of 3% a rail is shared between the levels because their drops add
(Design Specification, section 9.2). The top takes its share from its M9 pins
to each partition's M5 straps, and the partition takes its share from its
straps to the cells and register files. Whatever the chip drops before the
block's M9 pins must be budgeted by the chip on top of the block's 3%. The
following table gives the split with the recorded figures.

========= ======= ================================== ==========
Level     Share   Recorded drop, VDD and VSS         Result
========= ======= ================================== ==========
vgb_part  1.0%    0.27% and 0.27% (1.91 mV)          Pass (R24)
vgb_top   2.0%    1.80% (12.6 mV) and 1.64% (11.5    Pass (R24)
                  mV), fed along the M9 straps
Block     3.0%    2.07% on VDD and 1.90% on VSS, the Pass
                  sums of the unrounded figures
========= ======= ================================== ==========

The partition's drop was taken with ideal supplies on its 60 M5 pin shapes of
each net, with 2 mW added to each register file as the locked limits ask.
The top's drop is taken with each partition drawing its own run's power.
Until R15 the partitions drew no power in the top's runs, because the
partition's run had not ended when the top's started, and the top read
1.19% and 1.37% (R13) for its own cells alone. The top's worst points are
the partitions' own supply nodes. Each partition draws its current at the
middle and at both ends of each M5 supply pin, and with the earlier grid
(M8 straps at 10.8 um a net, four stacks a crossing) the top read 3.92% and
3.96% (R17), most of it on the thin pins and the stacks. The M8 straps now
stand at 5.4 um a net with ten stacks at each crossing with a partition's
pin (R18), and the top reads 1.82% and 1.65% (R19). The margin to the 2%
share is 1.3 mV; a register file drawing more than the view and the
specification's 2 mW would use it up first in the bottom row on VDD.

R10 read 21.7% (152 mV) on VDD and 3.7% on VSS at the top, in the rows of
the south margin, where the trunk's first buffer and the corner's port and
hold buffers drew current far from any stack. Narrow M8 straps of 0.48 um
now feed the rows that the full straps miss, a VSS and a VDD strap over each
of the south and north margin strips, a VSS strap along the spine's south
edge and a VDD strap along its north edge (R12).

6 Scan
======

6.1 Chains
----------

Every register except the synchronizer flops is a scan flop, and
the register files are in no chain. The chains are stitched by location after
placement, and those of one level are balanced to within one flop. The
following table gives the 36 chains of the block. The parity is 1 where
scan_out carries the inverse of the bit shifted in.

================ ============ =========== ======= ========
Chains           Ports        Level       Flops   Parity
================ ============ =========== ======= ========
0, 2             [0], [2]     vgb_top     1,739   1
1, 3             [1], [3]     vgb_top     1,740   0
4k + 4 to 4k + 7 [4k+7:4k+4]  Partition k 2,037   1
================ ============ =========== ======= ========

The lengths, 72,142 scan flops in all, and the parities come from the scan
shift report of R13 (``make scan-shift-top``). A full load takes 2,037 test
clock cycles, 10.2 us at 200 MHz.

6.2 Shift Mode
--------------

The following table gives the state of the block in each mode.

================================= ===================== =====================
Item                              Functional            Shift
================================= ===================== =====================
Clock on the core_clk pin         1.4 GHz               200 MHz test clock
scan_en, test_mode                0                     1
csr_clk                           Every second pulse    Every pulse
Register file clock gates         By read and write     Open
                                  enables
================================= ===================== =====================

The chip must hold scan_en and test_mode at 0 in functional mode. The scan
port budgets of both modes are those of section 3.3. No timing view covers
shift mode (section 2.3), so the chip times shift from the netlists, the SPEF
files and the shift constraints of the hand-off. The sign-off command's slack
check passed in shift mode at every corner at both levels (R13), and the
worst shift hold flat over both levels is +6.7 ps at FF (R13).

7 Rules for the Chip
====================

The block's timing and behaviour hold only if the chip keeps to the rules
below.

* core_clk is driven from the clock generator beside the southwest corner,
  and the AXI4-Lite master is clocked from csr_clk_out (section 3).
* Every port stays within its budget and load of section 3.3. The chip's
  sign-off environment must provide the clock arrival procedures that the
  constraints use (section 2.3).
* A reset pulse lasts at least 300 ps, with core_clk running (section 3.4).
* No transfer is accepted while the logic behind a port is in reset. The
  source holds a beat that was offered but not taken until ready rises after
  the reset.
* A tile that was partly sent when core_rst_n asserts is abandoned, and the
  stream carries no mark of it. The NPU must drop a tile that it did not
  receive whole when the block's core is reset.
* The stream sources keep their data stable while valid is high and ready is
  low, as AXI4-Stream and AXI4-Lite require.
* A register write uses all four byte strobes. Any other write changes
  nothing and is answered with SLVERR.
* Chip nets cross the block on kept tracks of M6 and M7 only (section 4.1).
* The chip's grid holds every M9 strap of the block at the supply at both
  ends, and places no other wire on M8 or M9 over the block (section 5.2).
* scan_en and test_mode are held at 0 in functional mode (section 6.2).

8 Estimates from the Register File View
=======================================

The register files (``fakeregfile_128x64``) have a typical view only, which
gives 218 ps from read clock to output and 50 ps of setup and hold. Timing
uses that view at every corner with a derate of 10% instead of the 5% of the
cells (Design Specification, section 5.3). The kit ships them without a
layout, so they are empty cells in both GDS files. Every figure below rests
on that view and is an estimate.

* The timing of every path into and out of a register file, inside the
  partitions, at every corner.
* The lower end of the insertion delay and the block's skew (section 3.1).
  The lowest pin is a register file clock pin at every corner (clock tree
  report of R13).
* The partition's power and the block's sum (section 5.3), and with them
  every static IR drop figure (section 5.4).
* The register files' peak power (section 5.3).

9 Rebuilding the Views and Figures
==================================

The views are rebuilt in this order: ``make final-part views-part``, ``make
final-top``, then ``make handoff`` and ``make handoff-check``. Section 2.1
gives the target that writes each view. The following table gives the target
that produces each group of figures in this document.

============================= ==============================================
Figures                       Make target
============================= ==============================================
Outline, track grids          ``make floorplan-part floorplan-top``
Pin map, supply straps        ``make handoff`` (top abstract)
Insertion delay and skew      ``make clock-tree-report``
Flat slack in both modes      ``make flat-timing``
Chains, lengths and parities  ``make scan-shift-part scan-shift-top``
Reset behaviour               ``make reset-check-rtl reset-check-netlist``
Manufacturability counts      ``make rules-report``
Power, IR drop, mean arrival  ``make signoff-part``, ``make signoff-top``
============================= ==============================================
