.. ===========================================================================
.. r14_make_signoff.rst : the first two make signoff attempts
.. ===========================================================================

=======================================
R14 ``make signoff`` Attempts Cut Short
=======================================

``make signoff`` was started twice from a clean clone with an empty
``build/``, at eight threads for the layout stages. Neither attempt reached
its verdicts at both levels. Sign-off command version 1.6d. The run that
did is R15.

First Attempt, Commit 75fe81a
=============================

Commit 75fe81a held ``runs/signoff.csv`` as recorded in R10, before R13
recorded the partition's power with 2 mW a register file, so the
partition's record check failed and the attempt was stopped::

    fail power_mw: 55.106, recorded as 23.106 (within 0.462)
    SIGNOFF FAIL vgb_part (not signed off): 27 passed; failed: record;
        not applicable: lock, frozen, antenna, rebuilt, levels, faults

Commit e7a15a4 adds the records of R11 to R13 and the recorded figures, and
changes no design, constraint, flow or bench file.

Second Attempt, Commit e7a15a4
==============================

The second attempt ran on a clone of commit e7a15a4. It built the
partition (193 s), ran the partition's whole sign-off run to SIGNOFF PASS
(29 passed; not applicable: frozen, antenna, rebuilt, levels, faults;
5,636 s), built the top (257 s), and passed every project check beside the
top's whole run: scan shift, four-state reset, flat timing, clock tree,
utilization with the grid's reach (6.73 um at worst), SLVT share, the rules
report (0, 0, 0 at both levels) and the hand-off views (23 files at commit
e7a15a4, 0 faults). Each figure equalled R13's.

The machine was shut down while the top's whole run and both levels'
release runs were still going. Their reports were lost with the build
folder, so this attempt gives no verdict for the top and no release
verdicts. R15 repeats the whole command on the same commit.

CI on Commit e7a15a4
====================

The CI command (``make ci``) ran on another clean clone of commit e7a15a4
with an empty home folder, at low priority beside the second attempt:
27 steps passed and none failed, in 5,034 s. Its LANES step gave a
hot-stripe rate of 1.004 events a cycle at LANES = 1 and 1.998 at
LANES = 4.

The rate at LANES = 1 is recorded and not gated (Design Specification,
LANES table).
