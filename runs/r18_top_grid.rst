.. ===========================================================================
.. r18_top_grid.rst : the top's grid against static IR drop
.. ===========================================================================

==========================================
R18 Top Grid against Static IR Drop
==========================================

R17 left the top's static IR drop at 3.9% against 2%, with the chip's feed
points along the M9 straps. This record holds the partial runs of the
sign-off command that found the cause, the grid that followed from it, and
the timing trials that the new grid needed. Sign-off command version 1.6d,
eight layout threads. The layouts were built from commit acd5ba8 with the
changes named in each trial; the last one is commit 165f804.

Trial Configuration
===================

The top's IR check counts each partition with the power of the partition's
own whole run, and only of a whole run that passed. A first trial on a
partition run of the power check alone read 0.38% at the top, because the
partitions then drew no current (``power/instances.tsv`` gave each
``u_part`` 0 W). The trials below therefore ran
``signoff run build/trial_top.toml --only ir``, where the uncommitted file
``build/trial_top.toml`` includes ``signoff/vgb_top.toml`` and adds
``[power] macro_mw.vgb_part = 55.106``, the partition's figure of R15.
Trial A, on the unchanged layout, read the figures of R17 to the last
digit, so the trial configuration loads the partitions as the whole run
does.

Cause
=====

The current file of trial A (``ir/VDD.current.csv``) gives the current on
every segment of a partition's M5 supply pins, 0.12 um wide:

* Each partition draws its current at three points of each pin: its middle
  (y = 69.04 um in the bottom row, 227.34 um in the top row), about 2.0 mA
  a pin in the bottom row and 1.6 mA in the top row, and its two ends, 0.7
  to 0.8 mA each.
* In the bottom row the middle of each VDD pin lay 4.8 um below and 5.8 um
  above the nearest stacks, and the pins' south ends 6.8 um from one. At
  the resistances that the command's IR script sets (M5 0.463 ohm a square,
  V5 11.8, V6 and V7 8.2 ohm a cut) the pin costs 3.9 ohm a micron and a
  stack of three single cuts 28 ohm, so the four stacks of a crossing
  stand at 7 ohm. A model of these two terms alone gave 25 mV where the
  command read 27.4 mV; the M8 and M9 straps add little.

The drop therefore lay on the partitions' pins and on the stacks, and
moving a strap over the middle of each row could not serve both nets,
which draw at the same points.

Trials
======

==== ================================================ ========================= =====================
Run  Change                                           ir (VDD / VSS)            Timing, sign-off
==== ================================================ ========================= =====================
A    none (R15 layout rebuilt)                        3.92% / 3.96%             not run
B    M8 straps at 5.4 um a net, offset 2.16 um, ten   7.56% / 1.62%             not run
     stacks at every crossing
C    as B at offset 3.51 um, full straps ending 1 um  not finished               setup -33.0 ps
     short of the north margin straps, margin straps
     kept where 1 um clear
C2   as C with two stacks a crossing on the top's     1.82% / 1.65%             setup +19.1 ps, hold
     own M5 straps                                                              -0.2 ps
D    as C2 with a hold margin of 20 ps in the tree    not run                   hold -3.6 ps
     and global-route repairs
D2   as C2 with the routed repair run below 12 ps of  as C2 (same grid)         setup +8.8 ps, hold
     hold                                                                       +4.7 ps
==== ================================================ ========================= =====================

B: the partitions read 9.8 mV on VDD and 11.4 mV on VSS, but the dense
straps had squeezed out the margin straps, and the trunk's first buffer in
the south margin (``clk_rise``) read 52.9 mV on VDD. C restored the margin
straps by choosing the offset so that the first full strap stands 1.5 um
clear of the south pair and by ending the full straps 1.3 um short of the
north pair; only the two narrow straps at the spine's edges, now under
full straps, are left out.

C: ten stacks at every crossing of the top's own M5 straps, which stand at
2.16 um in the spine and channels, took M6 and M7 tracks from the top's
signals, and the command's slack check missed setup by 33 ps on 195 input
port paths. C2 keeps ten stacks only on the partitions' pins and gives the
top's own straps two a crossing, as many as the four of the earlier grid at
twice the pitch.

C2 and D: the command's hold check read -0.2 ps on ``m_vox_tready`` to
``u_pack.tile_sent`` at FF, where the flow read +6.8 ps. Its port budget
counts from the clock arrival of a reference register at each corner, 332.6
ps at FF, where the flow's session, with both corners loaded, counts from
318.2 ps. A larger hold margin in the earlier repairs (D) made it worse,
since detailed routing moved the same paths again. D2 runs the repair on the
routed top whenever hold at either corner is under 12 ps in the flow, and
the command's slack check passed with +8.8 ps setup and +4.7 ps hold.

The predicted worst drop of the chosen grid was 10.2 mV; C2 read 12.7 mV on
VDD in the bottom row and 11.6 mV on VSS in the top row.

Result
======

Commit 165f804 holds D2: ``top_m8_pitch`` 5.4 um, ``top_strap_offset``
3.51 um, ``top_stacks`` 10 on partition pins and ``top_own_stacks`` 2,
``top_routed_hold_margin`` 12 ps. On its layout:

* 56,197 VDD and 55,932 VSS stacks; grid reach 6.27 um at worst (spine,
  VSS) against 7.0 um, read in R19's build (trial C, with ten stacks on the
  top's own straps too, read 5.25 um); feed points unchanged (the M9 straps
  did not move).
* Router violations 0; in the flow SS setup +2.4 ps, FF hold +11.8 ps;
  placed setup -15.2 ps on partition scan_out paths (project gate, pending
  row updated).
* Cell area 5,276.8 um2 (+2.2% against R15), SLVT share 16.2%.
* ``--only size,placement,routing,slack --record`` passed and wrote the
  new area, wire length and slacks to ``runs/signoff.csv``, since the area
  had moved past the record's 2%.

The IR rows left ``signoff/pending``. R19 is the whole run on this commit.

Not Checked
===========

The trials ran only the named groups; C2's IR figures stand for D2, whose
grid is the same and whose cells differ by the routed repair's buffers. The
three-point model of a partition's current is read from the command's
current file, not from its documentation.
