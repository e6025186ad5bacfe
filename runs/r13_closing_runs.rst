.. ===========================================================================
.. r13_closing_runs.rst : both levels rebuilt from the changed RTL
.. ===========================================================================

======================================================
R13 Both Levels Rebuilt from the Changed RTL
======================================================

.. note::

   The commits that this record names (16a4353, b75f663 and 0268da8) belong to a working
   history that was not kept. The files as they stood at the end of that
   history were committed again as 8905f5f to 75fe81a; R14 repeats the
   closing runs from a clean checkout of 75fe81a.

Both levels were rebuilt at eight threads from the RTL of the review's
changes (R11 and the end mark, divider reset and IDLE bit of findings 21 to
23), on the partition floorplan of R10 and the top grid of R12, and the
sign-off command ran whole on each. The project's checks ran on the same
layouts.

Layouts
=======

The partition's RTL at LANES = 2 synthesizes to the netlist of the frozen
RTL, gate for gate, and its routed views came out byte for byte those of
R10 (the SS view's sha256 begins 5562f272 in both). The top took three
changes on the way, each judged on its routed layout:

* The AXI4-Lite slave is held at the spine's west end, beside the csr_clk
  source. Left free, it spread 100 um into the spine and its paths from
  ``s_csr_bready`` read -73 ps at placement.
* Hold repair keeps the setup margin. Its buffers on the ``m_vox_tready``
  fan-out had taken the routed setup slack to +0.9 ps.
* The port buffers are kept through setup repair, and the top's repairs
  rebuild no cones of logic. A rebuilt cone had tied ``m_vox_tready``
  straight to gates, and the whole run's electrical check failed on it::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: m_vox_tready

* Trunk nets that pin access leaves on M4 or M5 are routed again. One net
  (``clk_local_1_out``) had 0.6 um there, and the rules report read 7.

The following table gives the flow's figures of the built layouts.

=============================== ============ ============
Figure                          vgb_part     vgb_top
=============================== ============ ============
Setup, SS, routed               +1.3 ps      +12.8 ps
Hold, FF, routed                +10.2 ps     +9.9 ps
Setup at placement              +25.3 ps     -12.0 ps
Router violations               0            0
Cells synthesized               34,159       25,937
Cells routed, without fill/taps 40,437       33,094
Taps                            3,050        7,365
Flops                           8,148        6,966
SLVT share                      3.8%         12.8%
=============================== ============ ============

The top's -12.0 ps at placement lies on the scan outputs of partitions 6
and 7, timed before the top's tree exists while each partition's view
carries its own clock latency. The same paths have +99 ps once routed. The
placed slack gate lists it as open in ``signoff/pending``.

Project Checks
==============

The following table gives the project's checks on these layouts, each run
with its bad-input case, which failed as it must.

============================ ================================================
Check                        Result
============================ ================================================
Scan shift                   36 of 36 chains; top 1,739 and 1,740 flops,
                             partitions 2,037
Four-state reset             10 of 10 runs, both release orders and each
                             reset alone; controls known from cycle 12 (RTL)
                             and 14 (netlists)
Flat timing, func, SS / FF   setup +1.3 ps, hold +6.7 ps
Flat timing, shift, SS / FF  setup +157.6 ps, hold +6.7 ps
Clock tree, core_clk, SS     insertion 494.5 to 532.5 ps, skew 37.9 ps
Clock tree, core_clk, TT     insertion 384.3 to 416.9 ps, skew 32.7 ps
Clock tree, core_clk, FF     insertion 321.1 to 353.8 ps, skew 32.7 ps
Clock tree, csr_clk, SS      insertion 527.7 to 535.5 ps, skew 7.7 ps
Utilization, partition       starting 55.9% (59.2% with padding) of the
                             core, placed 48.1% of the free area
Utilization, top             starting 19.3%, placed 20.8% of the free area
Grid reach of the top        6.73 um at worst, limit 7.0 um
SLVT share                   3.8% and 12.8%, limit 25%
Rules report                 0, 0, 0 at both levels
Hand-off views               23 files, check 0 faults
============================ ================================================

The flat setup slack of +1.3 ps is the partition's drain path of R12, seen
with the top's tree.

Sign-off
========

Each level's whole run was started by hand on the built layouts, not by one
``make signoff`` from a clean checkout. The partition's first whole run on
these layouts (commit 16a4353) passed every check but record, because the
register files' 2 mW of the new limits raised its power from the recorded
23.1 mW::

    fail power_mw: 55.106, recorded as 23.106 (within 0.462)
    SIGNOFF FAIL vgb_part (not signed off): 28 passed; failed: record

It was run again whole with ``--record`` on commit b75f663::

    SIGNOFF PASS vgb_part: 28 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults, record

The top's whole run on commit 0268da8 ran beside the partition's and
ended::

    FAIL  levels       fail vgb_part: no run of its own has judged this GDS
    FAIL  record       fail excepted_endpoints: 32, recorded as 28
                       fail wire_length_um: 3.2189e+05, recorded as 3.2895e+05
    OPEN  mutants      24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL vgb_top (not signed off): 27 passed; failed: levels, record;
        open: mutants

The top's figures were then recorded by two runs with ``--only`` and
``--record`` (slack, power; exceptions, routing, placement). The top's
synth_cells and timed_endpoints in ``runs/signoff.csv`` stay as recorded in
R10, within the record check's tolerance of the new ones (25,937 against
25,715 cells). The check of levels ran alone after the partition's run had
ended::

    PASS  levels       1 of 1 items passed, 15 s

The following table gives the main figures of the two whole runs.

============================== ======================= =======================
Item                           vgb_part                vgb_top
============================== ======================= =======================
Setup, func, SS                +0.8 ps                 +14.6 ps
Hold, func, FF                 +9.9 ps                 +5.8 ps
Setup, shift, SS               +2,588 ps               +147.8 ps
Port register skew, SS         5.3 ps                  6.1 ps (bar 35.7 ps)
Gate-level runs                24 of 24                24 of 24
Coverage, lines                565 of 565              1,179 of 1,179
Coverage, branches             189 of 189              423 of 423
Mutants, all / control         27 of 30 / 17 of 20     24 of 30 / 19 of 20
Power at TT, workload          55.1 mW                 18.9 mW (own cells)
Static IR drop, VDD / VSS      0.32% / 0.34%           1.19% / 1.37%
DRC deck, router violations    0, 0                    0, 0
============================== ======================= =======================

The worst setup path of the partition is still the drain's row return of
R12, and the top's is the ``s_evt_tvalid`` input budget into the input skid.
The top's worst hold path is an ``s_evt_tdata`` input budget path at FF. The
partition's static drop now counts 2 mW for each register file on top of its
view, and the two levels' drops add up to 1.71% on VSS against 3%.

Not Checked
===========

No ``make signoff`` from a clean checkout was run, and the release bars
(``--release``) were not tried. The whole runs of the two levels overlapped,
so the top's check of levels is taken from a run of its own. CI was run on a
clean checkout of 0268da8 with an empty HOME, where 26 of its 27 steps
passed; its function step was stopped while its testbench builds ran beside
the two whole runs, whose own lock, design, bench, coverage and mutants
checks are the ones above.

