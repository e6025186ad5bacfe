.. ===========================================================================
.. r20_top_whole_run.rst : whole top run on the final grid and port fix
.. ===========================================================================

=====================================================
R20 Whole Top Run on Commit a159a55
=====================================================

After R19 two fixes changed the top's layout: every buffer on a port's net
is held from the setup repair (82fd3ec), and the spine's middle M6 tracks
are kept free of stacks for the clock trunk (a159a55). This run is the
sign-off command's whole run of the top on a159a55, with the project's
checks, at eight threads, beside one CI run. Sign-off command version 1.6d.

It is not a ``make signoff``: the partition, which neither fix touches, was
not rebuilt or run again. The clone of a159a55 took the partition's build
and its whole run (SIGNOFF PASS) from R19's clone, rebuilt the top with
``make final-top`` (the DEF equals that of the trial build of the same
files), and ran ``signoff run signoff/vgb_top.toml -j 8`` in 4,011 s.

Verdict
=======

::

    SIGNOFF OPEN vgb_top (not signed off): 29 passed; open: mutants;
        not applicable: frozen, antenna, rebuilt, faults

The only open item is the mutant bar on its 'tool:' row in
``signoff/pending``: 24 of 30 caught against 26, survivors 0, 4, 15, 19,
20 and 22, as in R15 and R19; control mutants 19 of 20. Every other check
passed, among them:

=============== ==========================================================
Check           Result
=============== ==========================================================
slack           setup +11.3 ps at SS, hold +9.3 ps at FF, both on
                m_vox_tready to u_pack.u_out_skid
electrical      13 of 13, port buffers included
ir              1.8151% (12.7 mV, u_part7) and 1.652% (11.6 mV, u_part2)
power           459.9 mW at TT, each partition with its run's 55.11 mW
record          within 2% of runs/signoff.csv (area 5,293.7 against
                5,196.7 um2)
levels          the partition's run says PASS on the same GDS and RTL
drc             0; the deck ran on 360 of the die's 1800 windows
lvs, gatesim    pass; 24 of 24 gate-level runs
=============== ==========================================================

Project Checks
==============

Run on the same layouts, each passed: scan shift of 36 chains, the
four-state reset check, flat timing (func: SS setup +1.3 ps, FF hold +7.5
ps; shift: SS setup +148.1 ps, FF hold +7.5 ps), the clock tree (SS
core_clk insertion 492.5 to 530.6 ps, skew 38.1 ps), utilization and grid
reach (6.27 um at worst), SLVT share (top 14.3%, 4,852 of 33,935), the
rules report (0, 0, 0 at both levels), the hand-off views (23 files at
commit a159a55, 0 faults) and the feed points against the layout.

CI (``.ci/run`` with an empty HOME, on a clean clone of a159a55, niced
beside this run): 27 passed, 0 failed, 2,947 s.

Not Checked
===========

The partition was not run again on a159a55; its R19 run stands, on the
same files. The release runs were not repeated. The DRC deck ran on
sampled windows.
