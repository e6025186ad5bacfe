.. ===========================================================================
.. r24_clock_nets.rst : clock net list, port gating, new layouts, sign-off
.. ===========================================================================

==========================================================
R24 Clock Net List, Port Gating at the Ports and Sign-off
==========================================================

The rules report counts clock wire above the leaf buffers that leaves the
clock layers (Design Specification, section 10), and the routing layer
setting and the top's trunk rework take their nets from the same list. That
list missed part of the clock network at both levels. This run widens the
list (commit 1bf76ab), holds each stream port's reset gating at its own
port (b47e1d0), and closes the new top layout with two flow changes
(ab0adaf, 0b76e39). Both levels were laid out again and signed off.
Sign-off command version 1.6d throughout.

Clock Nets Above the Leaf Buffers
=================================

The old list kept a net only if it reached no clock pin of a flop, clock
gate or macro, and its walk stopped at clock gates. A net that drives both
buffers and a sink, every net into a clock gate, and every net behind a
gate were therefore left out. The new list takes every net of the clock
network that drives a buffer, an inverter, a clock gate, a partition or a
port, and walks through clock gates (``flow/common/clock_nets.tcl``).

The rules report was run with both lists on the layouts of the R23 design,
rebuilt from commit 0a3024f:

========= ========== ========== ============================================
Level     Old list   New list   Off the clock layers with the new list
========= ========== ========== ============================================
vgb_top   59 nets    72 nets    4 shapes on 3 csr_clk tree nets, 4.55 um
vgb_part  58 nets    99 nets    22 shapes on 15 nets, 26.45 um
========= ========== ========== ============================================

The nets added at the top are the four tap nets, the gate's feed, the
csr_clk tree from the gate to its leaf buffers and the net to csr_clk_out.
In the partition they are the nine leaf nets that drive both buffers and
the register files' clock gates, and the 32 nets from those gates to their
trees. With the old list the report read zero on both layouts.

The bad case ``tests/cases/dfm_clock_net_lowered.tcl`` moves one clock net
onto a lower layer and runs the report. It was run once with each list on
the layouts of this run:

=================================================== ========== ==========
Case                                                Old list   New list
=================================================== ========== ==========
Top, ``clk_tap_0_out`` on M5 (``make dfm-top-bad``)  0, exit 0  1, exit 1
Partition, ``clknet_leaf_2_core_clk`` (into a gate)  0, exit 0  2, exit 1
on M3 (``make dfm-part-bad``)
=================================================== ========== ==========

The old list passes both cases, and the new one fails them, as it must.

Port Gating at the Ports
========================

The synchronizer flop and registered copy of core_rst_n were held at
x = 333 um, where they once gated both stream ports. They gate only
s_evt_tready, at x = 0, and the east pair of m_vox_tvalid was free. Each
pair now stands in a 5 x 2.16 um box at its port's height, the west one
just east of the csr cells. A first trial with boxes 20 um wide over the
spine's full height moved the csr reset synchronizer and cost the csr
outputs 48 ps at placement, so it was not kept.

=================================== ================ =================
Figure (routed top, SS / FF)        R23              R24
=================================== ================ =================
West pair (q, core_rst_q_n), x      323.0, 323.0     55.9, 55.7
East pair (q, vox_rst_q_n), x       363.2, 536.4     593.8, 593.8
s_evt_tready setup / hold           not recorded     +53.0 / +50.9 ps
m_vox_tvalid setup / hold           not recorded     +33.0 / +43.8 ps
core_rst_q_n to column_rst_n[3]     not recorded     +60.6 ps
=================================== ================ =================

Closing the New Top
===================

The new partition layout gave the top new views and its synthesis a
slightly different netlist, and the first top layout with both changes
missed SS setup on its port input paths. The variants below were built
from the same partition and read by the flow and by the sign-off
command's slack check (``--only slack``). Letters name the working copies.

==== =============================================== ========= ==========
Run  Top flow                                        Flow SS   Sign-off
==== =============================================== ========= ==========
A    R23 rebuilt at 0a3024f                          +13.5     +16.0 (R23)
B    new list, old gating                            +1.5      +2.7
C1   new list and gating                             -10.2     -5.4
C2   C1, routed repair aimed at +10 ps               -8.7      not run
C3   C1, clock nets routed first by the router       -10.2     not run
C4   C1, constraints read again on the routed tree   -4.1      -4.5
C5   C4, output skid buffer on a late feed           +5.9      +1.6
F    C5, input skid buffer on a late feed as well    +0.9      not run
==== =============================================== ========= ==========

Three causes were read from the paths and the routes of C1:

* The spine's centre net ``clk_centre_out`` changed M6 tracks about forty
  times through M7 (89 vias, against 27 in A), which made the west half of
  the trunk 10 ps late. Partitions 0 to 3 saw core_clk at 292.8 to 294.1 ps
  and partitions 4 to 7 at 282.6 to 283.8 ps. Routing the clock nets first (C3) left the
  route as it was, so it was not kept.
* The route and final stages read the constraints before the detailed
  routes were extracted, so the register that the port budgets count from
  was chosen on other parasitics than sign-off uses. The route stage read
  +0.5 ps where sign-off read -5.4 ps, and the routed repair was not aimed
  at the miss. C4 reads them again on the routed tree, and the flow's
  figure then came within 0.4 ps of sign-off's. On C5 the two chose
  different registers and read +5.9 and +1.6 ps.
* Column 3's registers ended 8 to 12 ps ahead of the other columns after
  the trunk balance's delay cells (steps of about 24 ps). m_vox_tready into
  the output skid buffer, whose outputs had 52 ps to spare, then missed by
  4.5 ps. C5 hangs the output skid buffer's registers on a feed of their
  own that the balance aims 12 ps later. Doing the same for the input skid
  buffer (F) read worse, so it was not kept.

C5 is the layout of commits 0b76e39 and ef06a6e. Its worst setup path in
the sign-off command is s_evt_tvalid into ``u_evt_in.u_port_skid``,
counted from ``g_column[1].u_merge.g_up.u_skid.skid_data[65]``. In C5 the
spine's centre net runs with four M7 segments, and the partitions see
core_clk within 2.1 ps of each other (278.2 to 280.3 ps at SS). The
register groups of the columns, however, end at mean arrivals of 496.2,
499.2, 508.2 and 514.3 ps at SS (the output skid buffer's group at
513.0 ps), since the balance moves them in steps of about 24 ps. Column 0,
which holds the input skid buffer, is now the earliest, and its input
paths are the tightest.

Figures Before and After
========================

"Before" is R23 (commit 6eb5669), "after" this run. Flow figures come from
the flow's reports and flat figures from ``make flat-timing``.

=================================== ============== ==============
Figure                              R23            R24
=================================== ============== ==============
Partition routed SS setup (flow)    +22.9 ps       +16.3 ps
Partition routed FF hold (flow)     +9.2 ps        +10.3 ps
Partition sign-off setup, SS        +30.6 ps       +26.0 ps
Partition sign-off hold, FF         +8.7 ps        +10.0 ps
Partition power at TT               54.6 mW        54.6 mW
Partition wire length               237,632 um     237,790 um
Top placed setup (slack gate)       -53.8 ps       -5.2 ps
Top routed SS setup / FF hold       +13.5 / +11.8  +5.9 / +12.5
Top sign-off setup, SS              +16.0 ps       +1.6 ps
Top sign-off hold, FF               +6.8 ps        +12.6 ps
Flat func, SS setup / FF hold       +10.4 / +9.2   +7.4 / +10.3
Flat shift, SS setup / FF hold      +175.5 / +9.2  +168.0 / +10.3
core_clk insertion, SS              490.2 to 510.1 492.1 to 516.3
SLVT share, partition / top         5.8% / 19.4%   4.2% / 12.7%
Clock nets held, partition / top    58 / 63        99 / 86
=================================== ============== ==============

The top's placed slack now fails only on ``u_part6/scan_out[3]`` to
``scan_out[31]`` (-5.2 ps, TNS -5.2 ps), which the later repairs close.

Sign-off Runs
=============

The partition's whole run ran in the working copy on its layout, whose
inputs equal those of commit ef06a6e (``make final-part views-part`` has
nothing to do there). It gave SIGNOFF PASS with 29 checks passed: setup
+26.0 ps at SS, hold +10.0 ps at FF, 54.6 mW, mutants passed, record
passed against the R23 figures. Its figures line::

    figures: bench_events_per_kcycle=1996 bench_drain_cycles_per_tile=63
    synth_cells=34159 die_area_um2=19092 core_area_um2=17916
    cell_area_um2=5952.2 wire_length_um=2.3779e+05 power_mw=54.595
    period_ns=0.714 setup_slack_ns=0.026031 hold_slack_ns=0.010033
    timed_endpoints=35490 exceptions=4 excepted_endpoints=0

The top's figures were recorded from a partial run (``--only
slack,placement,routing,constrained,exceptions,size --record``), since
its setup slack had moved by more than the record check's 2% of the
period, and committed as ef06a6e. The top's whole run then followed the
partition's, in the same working copy at ef06a6e. It gave SIGNOFF OPEN
with 29 checks passed and the mutant bar open on its 'tool:' row, as in
R23: 25 of 30 caught with the same survivors (0, 4, 15, 19, 20), control
19 of 20. Setup +1.6 ps at SS, hold +12.6 ps at FF, static IR drop
1.798% on VDD and 1.637% on VSS, 456.0 mW, record 17 of 17, levels
passed, DRC on 360 of 1,800 windows. Its last lines::

    figures: bench_events_per_kcycle=1996 bench_drain_cycles_per_tile=63
    synth_cells=25940 die_area_um2=1.7763e+05 core_area_um2=1.7705e+05
    cell_area_um2=5275.4 wire_length_um=3.2359e+05 power_mw=455.97
    period_ns=0.714 setup_slack_ns=0.001602 hold_slack_ns=0.012634
    timed_endpoints=29818 exceptions=8 excepted_endpoints=32
    max_delays_ns=0.714
    SIGNOFF OPEN vgb_top (not signed off): 29 passed; open: mutants;
    not applicable: frozen, antenna, rebuilt, faults

The block's static IR drop sums to 2.07% on VDD and 1.90% on VSS (0.273%
and 0.268% in the partition). The project's checks ran on the same
layouts (summary of the run, times in seconds)::

    PASS  scan_shift (13 s)
    PASS  reset_check (12 s)
    PASS  flat_timing (102 s)
    PASS  clock_tree (80 s)
    PASS  utilization (3 s)
    PASS  slvt_share (1 s)
    PASS  rules_report (2 s)
    PASS  handoff (30 s)

The rules report (``make rules-report``) reads zero on all three counts at
both levels, at commit 0b76e39. The hand-off check passed on 23 files.

CI (``.ci/run``) ran on a fresh clone of ef06a6e with an empty ``HOME``,
at low priority beside the top's whole run: 27 passed, 0 failed in
2,462 s. An earlier local attempt was discarded, because a second copy of
it had been started into the same build folder and their mutant checks
overwrote each other's files.

Not Checked
===========

* The whole runs were not made by ``make signoff`` from a fresh clone, but
  as its steps in the working copy, so that the partition's run could
  start while the top was still being closed.
* The top's margin to the sign-off setup limit is +1.6 ps, against +16.0
  ps in R23. The trunk balance moves register groups in steps of about
  24 ps, which leaves the columns up to 18 ps apart and decides the port
  paths' margins; a finer last step was not tried.
* The top's mutant bar stays open (25 of 30), as in R23.
* The partition's rows in ``runs/signoff.csv`` were not recorded again,
  since its whole run passed the record check against them.
* Release runs were not made on these layouts.
