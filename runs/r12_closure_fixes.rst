.. ===========================================================================
.. r12_closure_fixes.rst : drain placement, top grid and timing readings
.. ===========================================================================

======================================================
R12 Drain Placement, Top Grid and the Top's Slack Gap
======================================================

Three items of the first full pass (R10) were taken at their cause: the
partition's thinnest setup path, the static IR drop at the top's south edge,
and the gap between two sign-off readings of the top's timing. Each was
judged on a layout of its own before the levels were rebuilt.

Partition Setup Margin
======================

The partition's worst setup path at sign-off ran from ``u_drain.pair_word``
to ``u_drain.fifo_data`` (+0.8 ps, R10). Its wire carried 25 fF and 29 fF
through two load buffers. The drain builds word j of a row from banks j and
j + 4 (Design Specification, section 5.2), but the floorplan put banks 2j
and 2j + 1 into channel j, so the two sources of a word sat in channels
about 70 um apart. The multiplexer of word 0 stood at (24.8, 128.5) um, its
source ``pair_word[312]`` at (85.2, 128.5) um and its FIFO flop at
(31.8, 37.5) um::

    u_drain.pair_word[312]$_DFF_P_/QN  load_slew9436  load_slew9458
    _43108_ (OAI22)  rebuffer1429  _44347_ (AO32)  u_drain.fifo_data[568]
    slack 0.0008

Channel j was made to hold banks j and j + 4 (``flow/part/floorplan.tcl``).
Logic depth was not the problem (three cells), so the netlist was kept. The
new RTL of R11 gives the same netlist gate for gate, so the following table
compares the same netlist on both floorplans. Flow figures are from
``reports/slack_*.txt`` and ``route_drc_count.txt``, sign-off figures from
``signoff run --only slack,electrical,clocks`` on the routed layout.

=============================== ================ ================
Figure                          Banks 2j, 2j + 1 Banks j, j + 4
=============================== ================ ================
Global route, SS setup          -195.0 ps        +3.4 ps
After routed repair, SS setup   +1.3 ps          +14.1 ps
Sign-off setup, func, SS        +0.8 ps          +21.8 ps
Sign-off hold, FF               +9.9 ps          +9.6 ps
Router violations after repair  0                9
=============================== ================ ================

The timing gain was real, but the router left nine M4 faults at
register-file pins in the south row's channels, beside the macros' own M4
supply shapes::

    Metal Spacing/M4: VDD and _10154_ at 45.581 81.828 um
    Metal Spacing/M4: _10154_ and inst:g_macro[10].u_bank.u_sram.u_macro at 45.555 81.804 um
    Lef58SpacingEndOfLine/M4: inst:g_macro[14].u_bank.u_sram.u_macro and net845 at 115.728 83.724 um

The nets are a write-data and a read-address input of macros 10, 11 and 14.
The flow's three rerouting rounds ended at 9, and six rounds of up to 3,700
nets within 20 um of the faults did not converge (9, 5, 5, 2, 4), so the
sign-off routing check failed. The same faults came at four and at eight
threads. The arrangement of R10 was restored, and the drain's margin stays
as it was. A cure would need the pins' surroundings changed (the macros'
channel width or their halo), which was not tried.

Top Static IR Drop
==================

All 3,872 points over 2% in R10 lay in the rows between the die's south
edge and the halos of partitions 1, 3, 5 and 7. Those rows' M5 pieces are
1.1 um long, and no M8 strap crossed them, so the rows were fed along their
M1 and M2 rails from the channels, while the clock root and the corner's
port buffers drew their current at the far west end. A check of the grid's
reach (``scripts/grid_reach.tcl``, ``make grid-reach-top``) measures, for
every free row point and both nets, the distance along its rail and the M5
piece that feeds it to the nearest stack to M8. The north strip was just as
far from the straps, and the spine's outer rows were 11 um from a stack once
the straps moved.

The fix adds a narrow VSS and VDD strap (0.48 um) over each of the south and
north strips, a VSS strap along the spine's south edge and a VDD strap along
its north edge, and moves the full straps 2 um north, since the grid
generator drops a narrow strap within about 2 um of a full one. The
following table gives the worst reach of each region.

======== ====== =========== ===========
Region   Net    R10 grid    New grid
======== ====== =========== ===========
South    VDD    152.5 um    1.9 um
South    VSS    146.8 um    1.9 um
North    VDD    153.6 um    2.1 um
North    VSS    147.9 um    1.7 um
West     VDD    6.2 um      6.2 um
East     VSS    150.7 um    6.0 um
Channel  VDD    8.0 um      6.7 um
Spine    VSS    149.7 um    6.3 um
======== ====== =========== ===========

The rule is 7.0 um. The bad case (``make grid-reach-bad``) takes the south
stacks out of the new grid and fails with 154 um on VDD.

The top was laid out again from its floorplan with the new grid, on the
netlist and partition views of R10 and at six threads, in a scratch
checkout, and the sign-off command's ir check ran on it::

    drop/VDD  1.1746 % (at most 2), 8.22 mV at clkbuf_leaf_23_clk_local_3_out (586.764, 142.02)
    drop/VSS  1.3294 % (at most 2), 9.31 mV at clk_split_west (148.878, 148.23)

R10 read 21.7% on VDD and 3.7% on VSS. The worst points now lie on the
spine's clock buffers. That layout was a trial and is not the built one, so
the figures of the rebuilt top are those of its own sign-off run.

The Top's Two Slack Readings
============================

R09 read +31.0 ps setup and +10.4 ps hold on the top's timing groups, and
the whole run of R10 read +18.7 ps and +5.5 ps. The two runs did not read
the same layout. The inputs in their ``report.json`` differ in
``vgb_top.def`` (sha256 54e3855e... for R09, 267902e1... for R10), because
the top was routed again after R09 when the trunk's nets were renamed
(commit dba76d4), and the tree, repair and routing came out differently.
The port budgets also moved with it. They count from the register whose
clock arrival is the block's mean, and that register changed::

    R09  -reference_pin g_column[2].u_merge.g_up.u_skid.out_data[21]$_DFFE_PP_/CLK
    R10  -reference_pin u_window.window_start[19]$_SDFFE_PP0P_/CLK

The worst hold path of R10 is an ``m_vox_tready`` input budget path into
the output skid (+5.5 ps at FF), which counts from that reference. No figure
of R09 stands for the routed layout of R10.

Not Checked
===========

The IR trial ran at six threads on the old partition views, so its layout
is not the one that the flow now builds at eight. The partition's static
drop with 2 mW a register file (the specification's condition of the new
limits) is not yet in this record.
