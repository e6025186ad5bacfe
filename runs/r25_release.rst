.. ===========================================================================
.. r25_release.rst : trunk balance trials, mutant check again, release 1.2
.. ===========================================================================

==================================================
R25 Trunk Balance Trials and Release 1.2 Runs
==================================================

This run kept the layouts of R24. It tried a finer balance of the top's
clock trunk to widen the top's setup margin (+1.6 ps in sign-off), ran the
top's mutant check again, recorded the partition's figures of R24, and made
the release runs of release 1.2. Sign-off command version 1.6d throughout.

Finer Trunk Balance (Not Kept)
==============================

The trunk balance of R24 puts delay cells (BUFx4, LVT) in front of each
column's feed until its registers are within 12 ps of the partitions'
registers, so a group ends up to half a step off. On the R24 top the
groups ended at these mean arrivals (SS, flow extraction):

================================ ========= ========= =========
Register group                   R24 (C5)  Trial A   Trial B
================================ ========= ========= =========
Column 0                         496.4     507.0     523.7
Column 1                         501.4     509.2     528.0
Column 2                         507.7     509.6     515.7
Column 3                         513.3     503.7     514.4
Input skid buffer (column 0)     496.3     525.7     527.6
Output skid buffer (column 3)    513.0     525.6     525.8
All top registers, mean          503.9     509.8     522.4
Partition clock pins, spread     2.1       4.4       13.3
================================ ========= ========= =========

Both trials added a last step: the delay cell next to each feed takes the
master that brings its group nearest the aim, and the balance measures
each group over all its registers instead of twenty. The masters and their
delay at a feed's input were read on the R24 top at SS, by swapping the
last delay cell of column 0 in a scratch session:

==================== ========== =========================================
Master               Delay (ps) Change against BUFx4 LVT (ps)
==================== ========== =========================================
BUFx6f, LVT          19.2       -9.8
BUFx2, LVT           25.5       -3.5
BUFx4, LVT           29.0       0
BUFx2, RVT           32.6       +3.6
BUFx4, RVT           37.0       +8.0
==================== ========== =========================================

Trial A also hung the input skid buffer on a late feed of its own, and
aimed both late feeds 16 ps after the partitions' registers (R24: only the
output skid buffer, 12 ps). Trial B kept the late feeds of R24.

======================================== ========== ========== ==========
Figure                                   R24 (C5)   Trial A    Trial B
======================================== ========== ========== ==========
Flow, routed SS setup                    +5.9 ps    +10.1 ps   +2.3 ps
Flow, routed FF hold                     +12.5 ps   +11.9 ps   +10.8 ps
Sign-off slack check, SS setup           +1.6 ps    +3.6 ps    -1.8 ps
Sign-off slack check, FF hold            +12.6 ps   +9.1 ps    +12.0 ps
Hold buffers                             2,515      3,253      2,747
Standard-cell area, flow final           5,275 um2  5,371 um2  n/a
======================================== ========== ========== ==========

The sign-off figures of the trials come from the slack check alone
(``--only slack``); R24's from its whole run.

What the trials showed:

* The last step holds the columns within 6 ps of each other after routing
  (trial A, 503.7 to 509.6 ps) where R24 spread them over 17 ps.
* Trial B, with the same balance, lost 4 ps of setup against R24 and missed
  sign-off by 1.8 ps: its spine routed differently and the partitions' clock
  pins spread over 13.3 ps. The route of the spine's centre net still moves
  the whole result by more than the balance gains.
* A later input skid buffer gains less than it moves. In trial A the worst
  sign-off path is ``s_evt_tdata[49]`` into ``u_evt_in.u_port_skid``, with
  four hold buffers in it (159 ps at SS): the port's minimum input delay is
  counted from the reference register, so a later capture register needs a
  longer shortest path at FF. The top of trial A holds 738 more hold
  buffers than R24's. The sign-off report shows no common-path credit on these paths, though
  both clock paths share the trunk to ``clk_tap_0``.

Neither trial was kept. Trial A's +2 ps of setup came with 3.5 ps less
hold margin and 1.8% more cell area, within the spread that the spine's
route alone gives, and it would have meant another whole sign-off of the
top. The balance change and the trials' settings are not in the
repository.

Mutant Check Again
==================

The top's mutant check was run alone on commit 23deff7
(``signoff run signoff/vgb_top.toml --only mutants``, 1,317 s). It gave
the same 25 of 30 caught, the same survivors 0, 4, 15, 19 and 20, and
control 19 of 20 (survivor 98), as in R23 and R24. The 'tool:' row stays
as it is.

Partition Figures Recorded
==========================

``runs/signoff.csv`` held the partition's R23 figures. The slack,
placement, routing, constrained, exceptions and size checks were run with
``--record`` on the unchanged R24 partition (commit 6134d1a): setup
+26.0 ps, hold +10.0 ps, cell area 5,952.2 um2, wire length 237,785 um.
Power and the bench figures were kept.

Release 1.2 Runs
================

Release 1.2 is cut from commit 6134d1a. Its design files equal those of
R24 (commit ef06a6e); the commits between change documents, run records,
pictures, ``signoff/pending`` and ``runs/signoff.csv``.

The release runs used a clean clone of 6134d1a with a copy of R24's build
and of the partition's R24 whole run (``build/signoff/vgb_part``), which
the top's check of levels reads. ``make final-part views-part final-top``
found every database, DEF, netlist, view and SPEF up to date by its input
sums and wrote only the two GDS files and the pictures again.
KLayout's layout comparison read the new GDS files as equal to R24's in
cells and shapes; their bytes differ.
The GDS files of R24 were put back, and the 14 final files of both levels
(DEF, LEF, Liberty, netlists, SPEF, databases, GDS) were compared with
R24's by checksum and are equal.

Both release runs (``signoff run signoff/LEVEL.toml --release``, reports
in ``build/release/LEVEL``) ran side by side, the partition at six
threads and the top at eight.

Verdicts
--------

The partition's release run (62 minutes)::

    SIGNOFF PASS vgb_part: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The top's release run (75 minutes)::

    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others
          proved equivalent)
    SIGNOFF FAIL vgb_top (not signed off): 29 passed; failed: mutants;
        not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may be open, so the mutant item that the
whole run lists as open on its 'tool:' row fails here, with the same
survivors 0, 4, 15, 19 and 20 (control: 98). Every other check passes,
record and levels among them. The figures equal R24's: setup +1.6 ps at
SS and hold +12.6 ps at FF at the top, 456.0 mW; +26.0 ps and +10.0 ps in
the partition, 54.6 mW, mutants 27 of 30 and 17 of 20.

Release 1.2 is therefore cut from a block that is **not signed off**: the
partition passes its release bars, and the top misses one, the mutant bar
of the 'tool:' row.

Hand-off
--------

``make handoff handoff-check`` on the same build::

    ok: manifest: 23 files at commit 6134d1aaf39b7a8f98247e906efce24719d6ac32, checksums match
    hand-off check: 2 levels, 0 faults

Not Checked
===========

The release runs did not rebuild the layouts from an empty ``build/``, and
no ``make signoff`` was run from a fresh clone on these layouts. The DRC
deck ran on sampled windows, as in every whole run: 42 of 210 in the
partition and 360 of 1,800 at the top. The trials' layouts
were read by the flow and by the sign-off command's slack check only.
