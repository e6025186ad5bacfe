.. ===========================================================================
.. r23_drain_channels.rst : banks j and j + 4 in one channel, make signoff
.. ===========================================================================

=====================================================
R23 Drain Channels, Pin Edges and ``make signoff``
=====================================================

The partition's thinnest margin was its drain's row return,
``u_drain.pair_word`` to ``u_drain.fifo_data``, at +0.8 ps at SS in every
sign-off run since R10. R12 found the cause, the two banks of a drain word
in channels about 70 um apart, and moved banks j and j + 4 into channel j,
which gave +21.8 ps but left nine router faults at register-file pins, so
the old arrangement was restored. This run cures those faults at their
cause and keeps the new arrangement (commit d958efe). Sign-off command
version 1.6d throughout.

Router Faults at the Register-File Pins
=======================================

The nine faults of R12 lay on a write-data or read-address input of
macros 10, 11 and 14 (nets ``net845``, ``_10050_`` and ``_10154_``), each
where a via from M5 came down onto the pin. The register file's M4 pins
end 0.024 um short of its own M4 supply stripes, which start at 0.048 um
from the macro's edge. With banks j and j + 4 in one channel, some drivers
of the south row's pins sit below that row, and the router reached their
pins from M5 over the macro. The M4 enclosure of such a via overhangs the
end of the pin and meets the stripe.

Two cures were tried on the same netlist and floorplan, each through the
partition's flow to its eco stage:

=============================================== ==================
Router setting                                   Router violations
=============================================== ==================
Banks j and j + 4, the flow of R12                9
Vias spread off the tracks, M5 open               5
M5 closed along each pin edge                     0
=============================================== ==================

The kept cure (``flow/part/route.tcl``, section "Register-file pin
edges") places an M5 obstruction 0.144 um wide inside each macro along its
pin edge, over the span of its signal pins, before global routing. Every
pin is then reached on M4 from its channel. ``flow/part/eco.tcl`` removes
the obstructions before it writes the routed database, so they reach
neither the GDS nor the abstract. Global-route congestion (the sum of
overflow that the global router reports) fell from 2,442 to 398.

Figures Before and After
========================

"Before" is R21 (commit b37943e). "After" is the build of commit d958efe
in a working copy, flow figures from the flow's reports, sign-off figures
from ``signoff run --only slack,power,placement,routing,constrained,exceptions``
at each level, and flat figures from ``make flat-timing``.

=================================== ============ ============
Figure                              R21          d958efe
=================================== ============ ============
Partition router violations         0            0
Partition routed SS setup (flow)    +1.3 ps      +22.9 ps
Partition routed FF hold (flow)     +10.2 ps     +9.2 ps
Partition sign-off setup, SS        +0.8 ps      +30.6 ps
Partition sign-off hold, FF         +9.9 ps      +8.7 ps
Top placed setup (slack gate)       -61.3 ps     -53.8 ps
Top routed SS setup / FF hold       +6.0 / 12.3  +13.5 / +11.8
Partition wire length               268,156 um   237,632 um
Partition power at TT               55.1 mW      54.6 mW
Top sign-off setup, SS              +11.3 ps     +16.0 ps
Top sign-off hold, FF               +9.3 ps      +6.8 ps
Flat func, SS setup / FF hold       +1.3 / 7.5   +10.4 / +9.2
Flat shift, SS setup / FF hold      +148.1 / 7.5 +175.5 / +9.2
=================================== ============ ============

Slacks are in ps. The partition's worst setup path is now ``ev_close``
into ``u_input.skid_word[8]``, an input path held to the partition's port
budget; the drain's row return is no longer the worst. Its worst hold path
is a scan path inside bank 14 (``p7_data[57]`` to ``p7_data[55]``, SI pin).
The top's worst setup path is an ``s_evt_tvalid`` input path and its worst
hold path an ``m_vox_tready`` input path, as in earlier runs. The top's
placed slack now fails only on scan_out paths of partitions 6 and 7 to the
scan ports at the south-west corner; the multiplier paths of R21 pass at
placement (+37.7 ps at worst). The top's
supply feed points are unchanged (``make check-top-sources``), since the
partition's outline and supply pins did not move.

Mutants at the Top with a Longer Patience
=========================================

The top's configuration sets ``patience = 4``. One run of the mutant
check alone with ``patience = 16`` (``--only mutants -j 6`` on the layout
of R21) took 1,382 s and gave the same draw and verdicts: 25 of 30 caught,
survivors 0, 4, 15, 19 and 20, control 19 of 20. Its proof logs show the
same per-proof CPU limits as at 4 (20 s for each survivor's equivalence
proof and 82 s for each of its spread analyses). spread4, spread15 and
spread20 again end with the miter output asserted in frames 6, 0 and 0;
the equivalence proof of survivor 15 ends satisfiable; those of 0, 4, 19
and 20 end at the CPU limit with nothing written. A longer patience does
not change the outcome, so the configuration keeps 4 and the row stays
in ``signoff/pending`` with this attempt.

``make signoff`` on Commit 6eb5669
==================================

Commit 6eb5669 adds the figures of both levels to ``runs/signoff.csv``
from partial record runs (``--only slack,power,placement,routing,constrained,exceptions
--record``). The top's power figure stays that of R21's whole run: in a
partial run the partition's run is not a passing whole run, so the top's
power check counts the partitions by their Liberty alone and gave 19.2 mW.

``make signoff`` ran on a fresh clone of 6eb5669 with an empty ``build/``,
at eight threads for the layout stages, beside one CI run at low priority.
``build/signoff_all/summary.txt`` of the run::

    PASS  build_part (166 s)
    PASS  vgb_part (5107 s)
    PASS  build_top (259 s)
    PASS  scan_shift (16 s)
    PASS  reset_check (20 s)
    PASS  flat_timing (131 s)
    PASS  clock_tree (90 s)
    PASS  utilization (3 s)
    PASS  slvt_share (1 s)
    PASS  rules_report (7 s)
    PASS  handoff (40 s)
    FAIL  vgb_top (7671 s), see build/signoff_all/vgb_top.log
    vgb_part: SIGNOFF PASS vgb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    vgb_top: SIGNOFF OPEN vgb_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    signoff: 1 failed in 13203 s

The partition's whole run (SIGNOFF PASS, 29 passed) gives setup +30.6 ps
at SS, hold +8.7 ps at FF, static IR drop 0.274% on VDD and 0.264% on VSS,
power 54.6 mW at TT, mutants 27 of 30 and 17 of 20, and DRC on 42 of 210
windows. The record check passed on 16 figures.

The top's whole run gives SIGNOFF OPEN with 29 checks passed, among them
levels (the partition's run says PASS), record (17 figures), DRC, LVS, the
24 gate-level runs and every timing group: setup +16.0 ps at SS
(``s_evt_tvalid`` into the input skid buffer), hold +6.8 ps at FF
(``m_vox_tready`` into the output skid buffer), static IR drop 1.799% on
VDD and 1.637% on VSS, power 456.2 mW at TT. The open item is the mutant
bar on its 'tool:' row: 25 of 30 caught, survivors 0, 4, 15, 19 and 20 as
in R21, control 19 of 20. With the partition's 0.274% and 0.264%, the
block's static IR drop sums to 2.07% on VDD and 1.90% on VSS against 3%.

The summary counts the top as failed because only SIGNOFF PASS passes
there. The whole run took 13,203 s, about twice R21's, because CI ran
beside it.

Project checks on these layouts: flat timing (func: SS setup +10.4 ps, FF
hold +9.2 ps; shift: SS setup +175.5 ps, FF hold +9.2 ps), the clock tree
over the block (SS core_clk insertion 490.2 to 510.1 ps, skew 19.9 ps;
csr_clk 495.2 to 498.8 ps), utilization (partition 48.1% of the free area
placed, 60.3% of the core with padding), SLVT share (partition 5.8%, top
19.4%, against 25%), the rules report (0, 0, 0 at both levels), scan shift,
the four-state reset check, and the hand-off views (23 files at commit
6eb5669, 0 faults). The top's SLVT share rose from 14.3% (R21), since its
repairs now meet the partition's new views; it is the nearest of these to
its limit.

.. image:: ../doc/images/vgb_part.png
   :width: 500

The picture is the routed partition of this run: channel j between the
two macro columns of pair j holds banks j (north) and j + 4 (south).

CI
==

CI (``.ci/run`` with an empty HOME, on a clean clone of 6eb5669, at low
priority beside the run above): 27 passed, 0 failed, 3,550 s, of which the
function step took all (its mutant checks); it was slowed by the sign-off
run beside it.

Not Checked
===========

The DRC deck ran on sampled windows. The release runs were not repeated
on this layout. The register file has a typical-only timing view, so all
timing through it is an estimate.
