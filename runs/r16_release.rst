.. ===========================================================================
.. r16_release.rst : release 1.0 runs
.. ===========================================================================

====================
R16 Release 1.0 Runs
====================

Release 1.0 is cut from commit e7a15a4, the commit of R15. The release
runs used the clean checkout, build and layouts of R15: ``signoff run
--release`` at each level, with its report in ``build/release/LEVEL``, and
``make handoff`` with its check. Sign-off command version 1.6d.

To end within the working day, each level's release run was started as
soon as that level's layouts were built, not after the whole of ``make
signoff``: the partition's release run beside the partition's whole run,
and the top's release run beside the top's whole run, each at four threads.
Both read the same build as the whole runs, which nothing rebuilt in
between.

Verdicts
========

The partition's release run (``signoff run signoff/vgb_part.toml
--release``, 11:26 to 13:29 on the run's day)::

    SIGNOFF PASS vgb_part: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

The top's release run (12:30 to 15:19)::

    FAIL  ir           0 of 2 items passed
    FAIL  mutants      1 of 2 items passed
    FAIL  record       16 of 17 items passed
    SIGNOFF FAIL vgb_top (not signed off): 27 passed; failed: mutants, ir,
        record; not applicable: frozen, antenna, rebuilt, faults

Under the release bars nothing may be open, so the mutant item that the
whole run listed as open on its 'tool:' row fails here. The static IR drop
and the record fail as in R15, with the same figures.

Release 1.0 is therefore cut from a block that is **not signed off**: the
partition passes its release bars, and the top misses three, of which the
mutant bar is the command's ('tool:' row) and the static IR drop and record
are the block's (R15, R17).

Hand-off
========

``make handoff handoff-check`` on the same build::

    ok: manifest: 23 files at commit e7a15a472077b33eec15d5b79b005cdcd74bb6bd, checksums match
    hand-off check: 2 levels, 0 faults

The manifest lists, for each level, the merged GDS, the LEF, Liberty at SS,
TT and FF, the final netlists with and without physical-only cells, the
scan-inserted netlist, the SPEF of each extraction corner and the SDC of
both modes, each with the stage that wrote it and its checksum.

Rules report
============

``make rules-report``, part of the hand-off::

    Level     Count                         Value  Rule
    vgb_part  trunk wire off M4/M5              0  Clock wire above the leaf buffers runs on M4 and M5 only
    vgb_part  unpadded instances                0  Every cell with five or more signal pins has a free site or a filler on each side
    vgb_part  signal wire on kept tracks        0  No signal wire on M6 and M7 tracks of index 3 mod 4, counted from the die origin
    vgb_top   trunk wire off M6/M7              0  Clock wire above the leaf buffers runs on M6 and M7 only
    vgb_top   unpadded instances                0  Every cell with five or more signal pins has a free site or a filler on each side
    vgb_top   signal wire on kept tracks        0  No signal wire on M6 and M7 tracks of index 3 mod 4, counted from the die origin
    result: pass

Differences from the README
===========================

The README's table carries the figures of R15, the run that these release
runs read. The README's Status section names release 1.0, its commit and
the items that stay open. The repository keeps no tags, so release 1.0 is
named by its commit, e7a15a4, in the README and here.
