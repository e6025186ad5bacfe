.. ===========================================================================
.. r19_make_signoff.rst : make signoff on the new top grid
.. ===========================================================================

=========================================================
R19 ``make signoff`` on the New Top Grid (commit 165f804)
=========================================================

``make signoff`` ran on a fresh clone of commit 165f804 (the grid of R18)
with an empty ``build/``, at eight threads for the layout stages, beside
one CI run. Sign-off command version 1.6d. It rebuilt the partition and
the top, ran the sign-off command whole at both levels and the project's
checks beside the top's run, in 7,055 s.

Summary
=======

``build/signoff_all/summary.txt`` of the run::

    PASS  build_part (83 s)
    PASS  vgb_part (2834 s)
    PASS  build_top (107 s)
    PASS  scan_shift (9 s)
    PASS  reset_check (13 s)
    PASS  flat_timing (87 s)
    PASS  clock_tree (55 s)
    PASS  utilization (2 s)
    PASS  slvt_share (0 s)
    PASS  rules_report (2 s)
    PASS  handoff (24 s)
    FAIL  vgb_top (4031 s), see build/signoff_all/vgb_top.log
    vgb_part: SIGNOFF PASS vgb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    vgb_top: SIGNOFF FAIL vgb_top (not signed off): 28 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    signoff: 1 failed in 7055 s

Partition
=========

The partition's layout and figures equal R15's: SIGNOFF PASS, setup +0.8
ps at SS, hold +9.9 ps at FF, static IR drop 0.32% and 0.34%, power
55.11 mW, mutants 27 of 30 and 17 of 20.

Top
===

The static IR drop passes for the first time with the partitions drawing
their own power::

    ir   drop/VDD  1.8151 % (at most 2), 12.7 mV at u_part7 (523.566, 49.012)
    ir   drop/VSS  1.652 % (at most 2), 11.6 mV at u_part2 (220.758, 247.447)
         note: static, with ideal supplies: VDD at the 770 points of
         power.sources; VSS at the 784 points of power.sources
    power total    460.3 mW on the run test=workload, mode func, corner TT
         note: each vgb_part counts with the 55.11 mW of its own run
    slack          setup/func/SS +8.8 ps, hold/func/FF +4.7 ps
    record         power_mw 460.29, recorded as 459.73 (within 9.19)
    levels         build/signoff/vgb_part/report.json says PASS
    drc            0; the deck ran on 360 of the die's 1800 windows
    gatesim        24 of 24 items passed
    mutants all    80 % (at least 85), 24 of 30 caught [open: tool: ...];
                   survivors 0, 4, 15, 19, 20, 22
    mutants ctrl   95 % (at least 70), 19 of 20 caught

One check failed::

    electrical  fail port_buffers: 1 ports meet logic with no buffer or pad
                between: m_vox_tready

Timing-driven placement had buffered ``m_vox_tready`` with a BUFx6f, so
the flow's ``buffer_ports`` added no BUFx2 there, and the list of buffers
that the top's setup repair must keep named only BUFx2 cells; the repair
removed the BUFx6f. Trial C of R18 had passed the electrical check on a
placement where this did not happen. Commit 82fd3ec keeps every buffer on
a port's net.

Its rebuilt layout passed the electrical check but failed the project's
manufacturability rules report: two trunk nets dropped to M4 and M5 for
1.45 um around stacks of the spine's own M5 straps standing on the trunk's
M6 tracks. Commit a159a55 keeps the spine's middle M6 tracks (1.1 um to
each side) free of stacks; R20 holds the run on it.

Project Checks
==============

Each passed on the layouts of this run: scan shift of 36 chains, the
four-state reset check in both release orders and each reset alone,
flat timing (func: SS setup +1.3 ps, FF hold +10.2 ps; shift: SS setup
+254.1 ps, FF hold +10.2 ps), the clock tree over the block (SS core_clk
insertion 499.5 to 534.6 ps, skew 35.0 ps), utilization and grid reach
(6.27 um at worst, spine VSS), SLVT share (top 16.2%, 5,364 of 33,102),
the rules report (0, 0, 0 at both levels) and the hand-off views (23
files at commit 165f804, 0 faults).

Not Checked
===========

The DRC deck ran on sampled windows (360 of 1,800 at the top). The release
runs were not repeated.
