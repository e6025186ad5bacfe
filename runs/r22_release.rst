.. ===========================================================================
.. r22_release.rst : release 1.1 runs
.. ===========================================================================

====================
R22 Release 1.1 Runs
====================

Release 1.1 is cut from commit a4193c8. Its design files equal those of
b37943e, the commit of R21, and the commits between change only records,
the README, ``signoff/pending`` and the CI thread counts. The release runs
used a clean clone of a4193c8 with a copy of R21's build: make found the
partition's and the top's databases, DEFs, netlists and views up to date
by their input sums and wrote only the GDS files again. The GDS files of
R21 were put back, so that the top's check of levels reads the partition's
R21 run on the same GDS; the DEFs, LEF, Liberty and netlists were compared
with R21's by checksum and are equal.

Both release runs (``signoff run signoff/LEVEL.toml --release``, reports
in ``build/release/LEVEL``) ran side by side, the partition at six threads
and the top at eight. Sign-off command version 1.6d.

Verdicts
========

The partition's release run (56 minutes)::

    SIGNOFF PASS vgb_part: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The top's release run (72 minutes)::

    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL vgb_top (not signed off): 29 passed; failed: mutants; not
        applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may be open, so the mutant item that the
whole run lists as open on its 'tool:' row fails here. Every other check
passes, static IR drop and record among them, which release 1.0 failed
(R16). The figures equal R21's: setup +11.3 ps at SS and hold +9.3 ps at
FF at the top, +0.8 ps and +9.9 ps in the partition, power 459.9 mW.

Release 1.1 is therefore cut from a block that is **not signed off**: the
partition passes its release bars, and the top misses one, the mutant bar
of the 'tool:' row.

Hand-off
========

``make handoff handoff-check`` on the same build::

    ok: manifest: 23 files at commit a4193c8b0b93ab7f5de1f60623a14a631e74c82c, checksums match
    hand-off check: 2 levels, 0 faults

The top's GDS in the hand-off folder is the one that both release runs
read. The views differ from those of release 1.0 on the top's M8 straps
and stacks (integration notes, section 5.1).

Not Checked
===========

The release runs did not rebuild the layouts from an empty ``build/``;
R21 did that on b37943e. The DRC deck ran on sampled windows (360 of 1,800
at the top).
