.. ===========================================================================
.. r21_make_signoff.rst : make signoff with the short reset pulse test
.. ===========================================================================

=====================================================
R21 ``make signoff`` on Commit b37943e
=====================================================

Commit b37943e changes only the testbench and the documents. The Interface
Specification (section 5) now allows a reset pulse of 300 ps that spans no
rising clock edge, and +test=core_reset and +test=csr_reset apply one at
each reset. ``make signoff`` ran on a fresh clone of b37943e with an empty
``build/``, at eight threads for the layout stages, beside one CI run.
Sign-off command version 1.6d. It rebuilt both levels, ran the sign-off
command whole at both levels and the project's checks beside the top's
run, in 7,140 s.

Summary
=======

``build/signoff_all/summary.txt`` of the run::

    PASS  build_part (89 s)
    PASS  vgb_part (2797 s)
    PASS  build_top (106 s)
    PASS  scan_shift (8 s)
    PASS  reset_check (10 s)
    PASS  flat_timing (69 s)
    PASS  clock_tree (48 s)
    PASS  utilization (2 s)
    PASS  slvt_share (0 s)
    PASS  rules_report (2 s)
    PASS  handoff (22 s)
    FAIL  vgb_top (4148 s), see build/signoff_all/vgb_top.log
    vgb_part: SIGNOFF PASS vgb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    vgb_top: SIGNOFF OPEN vgb_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    signoff: 1 failed in 7140 s

The summary counts the top as failed because only SIGNOFF PASS passes
there. The layouts equal those of R19 (partition) and R20 (top), and their figures
repeat (top: setup +11.3 ps at SS, hold +9.3 ps at FF, static IR drop 1.8151%
and 1.652%, power 459.9 mW; partition: setup +0.8 ps, hold +9.9 ps, static IR
drop 0.32% and 0.34%, mutants 27 of 30 and 17 of 20).

Mutant 22 and the Short Reset
=============================

Survivor 22 of R15, R19 and R20 held the first stage of the east port's
reset synchronizer (``u_clk_rst.u_vox_rst_sync.meta``) at 1. That releases
the m_vox_tvalid gate one cycle early. After a reset of four cycles or more
the output stage behind the gate is already clear, so no run could see it.
After a pulse that spans no rising edge, the gate opens one cycle before
the synchronous clear reaches the output stage, and a beat that was on the
port before the pulse is offered again.

A reset pulse of 300 ps is well within what an asynchronous reset input
can take, so the Interface Specification now allows it, and the testbench
cuts a drain with such a pulse at core_rst_n. It checks that
m_vox_tvalid stays low until the init sweep ends, that the cut window
never ends and that window numbers restart at 0. +test=csr_reset drops a
staged value with a short csr_rst_n pulse. Before the commit, a copy of
the RTL with the stage held at 1 passed every run in the four-state
simulator; with it, +test=core_reset fails::

    ERROR ... (core_reset): m_vox_tvalid high 2 cycles after core_rst_n rose

In this run the sign-off command's draw at the top reads::

    mutants  all      83.333 % (at least 85), 25 of 30 caught
             control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    22,all,caught,test=core_reset,rtl/common/vgb_sync.sv:16: u_clk_rst.u_vox_rst_sync.meta stuck at 1

Survivor 0 was examined the same way. With the bank-busy term of
u_part4 held at 0 in the RTL, a probe of every partition's st_idle and of
STATUS.IDLE over all twelve runs showed one difference: u_part4's st_idle
rises at cycle 151 instead of 155, at the end of the init sweep. STATUS.IDLE
rises at cycle 168 in both, because it waits for CORE_READY and the other
seven partitions, whose sweeps end in the same cycle. No port can show
this survivor. The 'tool:' row in ``signoff/pending`` now gives 25 of 30
and the survivors 0, 4, 15, 19 and 20.

The sign-off command's version is still 1.6d, and its draw and verdicts
on survivors 4, 15 and 20 are unchanged from R20. Its logs for them
(``mutants/proofs/spread4.log``, ``spread15.log`` and ``spread20.log``)
end with the miter output asserted in frames 6, 0 and 0.

Placed Setup at the Top
=======================

The project's slack gate reads the top's placed slack, -61.3 ps on
u_window's and u_crop_scale's multiplier paths, with the clock ideal.
The placement's setup repair runs with ``-skip_remap`` and so may only
size and buffer. Two trial builds on the same files let that repair
rebuild logic, the second with the SLVT cells barred during that one
repair. The table gives their figures from the flow's reports.

=============================== ============ ============ ============
Figure                          -skip_remap  Rebuilt      Rebuilt, no
                                                          SLVT
=============================== ============ ============ ============
Placed setup, SS                -61.3 ps     -16.1 ps     -49.3 ps
Placed total negative slack     -526.0 ps    -40.7 ps     -686.6 ps
Routed setup, SS (flow)         +6.0 ps      +0.2 ps      +13.0 ps
Routed hold, FF (flow)          +12.3 ps     +12.4 ps     +12.5 ps
SLVT share                      14.3 %       24.0 %       10.1 %
Cell area                       5,293.7 um2  5,343.1 um2  5,188.9 um2
=============================== ============ ============ ============

With logic rebuilt, the multiplier paths close at placement, and what is
left are partition scan_out paths to the scan ports at the south-west
corner, which cross the die (-16.1 ps from u_part5, -49.3 ps from u_part2
in the two trials). Their figure moves by tens of picoseconds between
placements, as it did between earlier grids. In every case the routed
worst path is m_vox_tready into the output skid buffer, and its margin
moves with the placement of that net, not with the repair. The first trial
used nearly the whole SLVT limit of 25% and the second left the multiplier
paths at -35.6 ps, so neither was kept, and the gate's row stays in
``signoff/pending`` with both attempts. No sign-off run was made on
either trial.

Timing Views
============

A partition's timing views must be written with one corner loaded, since
the fast view otherwise takes the slow corner's clock-to-output. The flow
already writes each view in its own session (``flow/part/final.tcl`` with
``VGB_CORNER``, and ``flow/part/abstract.tcl`` for the placed views), so
nothing changed. Flat timing over both levels gives FF hold +7.5 ps where
the top's run with the views gives +9.3 ps.

Project Checks
==============

Each passed on the layouts of this run: scan shift of 36 chains, the
four-state reset check in both release orders and each reset alone, on
the RTL and the routed netlists, flat timing (func: SS setup +1.3 ps, FF
hold +7.5 ps; shift: SS setup +148.1 ps, FF hold +7.5 ps), the clock tree
over the block (SS core_clk insertion 492.5 to 530.6 ps, skew 38.1 ps;
csr_clk 507.6 to 512.7 ps), utilization (partition 55.9% at the start,
59.2% with padding, 48.1% placed) and grid reach (6.27 um at worst), SLVT
share (partition 3.8%, top 14.3%), the rules report (0, 0, 0 at both
levels) and the hand-off views (23 files at commit b37943e, 0 faults).

CI (``.ci/run`` with an empty HOME, on a clean clone of b37943e, at low
priority beside this run): 27 passed, 0 failed, 2,928 s. The function
step took all of it (the top's mutant check 2,925 s); the layout chain and
every check on it had ended at 343 s.

Commit e76e54f gives the function step's two runs six threads (partition)
and eight (top) in place of four each. CI on a clean clone of e76e54f,
with an empty HOME, beside nothing but the two short placement trials
above: 27 passed, 0 failed, 2,454 s. The top's mutant check again took
the whole time (2,451 s, of which the first 15 minutes pass before its
netlist of mutants is written), the partition's ended at 2,150 s, and the layout
chain at 434 s. CI therefore stays near 40 minutes, bounded by the
command's mutant check of the top, and not near the 30 asked for.

Not Checked
===========

The DRC deck ran on sampled windows (360 of 1,800 at the top). The release
runs were not repeated. The short reset pulse was simulated without cell
delays, so its 300 ps width rests on the reset trees' buffering, which the
sign-off command times only for recovery.
