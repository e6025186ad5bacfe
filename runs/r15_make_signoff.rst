.. ===========================================================================
.. r15_make_signoff.rst : one make signoff from a clean checkout
.. ===========================================================================

==============================================
R15 One ``make signoff`` from a Clean Checkout
==============================================

``make signoff`` ran on a fresh clone of commit e7a15a4 with an empty
``build/``, at eight threads for the layout stages. It rebuilt the partition
to GDS and its views, ran the sign-off command whole on it, rebuilt the top
on those views, and ran the sign-off command whole on the top with the
project's checks beside it. Sign-off command version 1.6d. It is the third
attempt; R14 records the two before it, which did not reach both verdicts.

Summary
=======

``build/signoff_all/summary.txt`` of the run::

    PASS  build_part (126 s)
    PASS  vgb_part (3683 s)
    PASS  build_top (152 s)
    PASS  scan_shift (13 s)
    PASS  reset_check (14 s)
    PASS  flat_timing (131 s)
    PASS  clock_tree (87 s)
    PASS  utilization (2 s)
    PASS  slvt_share (1 s)
    PASS  rules_report (4 s)
    PASS  handoff (39 s)
    FAIL  vgb_top (5313 s), see build/signoff_all/vgb_top.log
    vgb_part: SIGNOFF PASS vgb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    vgb_top: SIGNOFF FAIL vgb_top (not signed off): 27 passed; failed: ir, record; open: mutants; not applicable: frozen, antenna, rebuilt, faults
    signoff: 1 failed in 9274 s

Partition
=========

The whole run of ``vgb_part`` ended::

    SIGNOFF PASS vgb_part: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults

Its figures line::

    figures: bench_events_per_kcycle=1996 bench_drain_cycles_per_tile=63
        synth_cells=34159 die_area_um2=19092 core_area_um2=17916
        cell_area_um2=5977.5 wire_length_um=2.6816e+05 power_mw=55.106
        period_ns=0.714 setup_slack_ns=0.000767 hold_slack_ns=0.009879
        timed_endpoints=35490 exceptions=4 excepted_endpoints=0

Excerpts of its items::

    setup/func/SS  0.000767 ns, u_drain.pair_word[312] to u_drain.fifo_data[568]
    hold/func/FF   0.009879 ns
    drop/VDD       0.31871 % (at most 1), 2.23 mV at clkbuf_leaf_163_core_clk
    drop/VSS       0.33529 % (at most 1), 2.35 mV at clkbuf_leaf_106_core_clk
    mutants all    90 % (at least 85), 27 of 30 caught
    mutants ctrl   85 % (at least 70), 17 of 20 caught
    lines          100 % (at least 90), 565 of 565 covered
    branches       100 % (at least 90), 189 of 189 covered
    gatesim        24 of 24 items passed
    power          55.11 mW on the run test=workload, mode func, corner TT
    drc            0 violations; the deck ran on 42 of the die's 210 windows

Top
===

The whole run of ``vgb_top`` ended::

    SIGNOFF FAIL vgb_top (not signed off): 27 passed; failed: ir, record;
        open: mutants; not applicable: frozen, antenna, rebuilt, faults

Its figures line (excerpt)::

    figures: synth_cells=25937 die_area_um2=1.7763e+05 cell_area_um2=5164.7
        wire_length_um=3.2189e+05 power_mw=459.73 period_ns=0.714
        setup_slack_ns=0.014588 hold_slack_ns=0.005808 timed_endpoints=29818

Excerpts of its items::

    setup/func/SS  0.014588 ns; hold/func/FF 0.005808 ns
    levels         passed: the partition's run above said PASS on the same GDS and RTL
    fail drop/VDD: 9.5557 % (at most 2), 66.9 mV at u_part1 (71.262, 49.012)
    fail drop/VSS: 10.253 % (at most 2), 71.8 mV at u_part2 (220.758, 247.447)
        note: static, with ideal supplies: VDD over its 110 pin shapes on M9;
        VSS over its 112 pin shapes on M9
        note: each vgb_part counts with the 55.11 mW of its own run
    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
        equivalent) [open: tool: ...]; survivors 0, 4, 15, 19, 20, 22
    fail power_mw: 459.73, recorded as 18.88 (within 0.378)
    drc            the deck ran on 360 of the die's 1800 windows

Two failures are new against R13, and both come from the same change: this
time the partition's whole run had ended, with PASS, before the top's run
started, so the check of levels passed and each of the eight partitions
counted at the top with the 55.11 mW of its own run. In R13 the partition's
run was still going and the partitions drew no power in the top's runs.

* Record: the top's power reads 459.73 mW, the top's own 18.9 mW and eight
  partitions, against the 18.88 mW recorded from R13.
* Static IR drop: the top's grid now carries the whole block's current,
  about 660 mA. The sign-off command fed each net at its block pins, which
  are the ends of the M9 straps on the south and north die edges, so all of
  it ran along the M9 straps from the die edges to the partitions. The
  worst points are the partitions' own nodes, half a die from either edge,
  and the top's own cells there read down to 0.643 V on VDD and up to
  60 mV on VSS (the run's voltage files).

R17 records what was changed about the first and tried about the second.


Project Checks
==============

The project's checks ran on the layouts of this run, beside the top's
sign-off run, and each passed:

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
SLVT share                   3.8% (1,542 of 40,437) and 12.8% (4,243 of
                             33,094), limit 25%
Rules report                 0, 0, 0 at both levels
Grid reach of the top        6.73 um at worst (channel, VDD), limit 7.0 um
Hand-off views               23 files at commit e7a15a4, checksums match,
                             check 0 faults at both levels
============================ ================================================

The figures equal those of R13: the flow is deterministic, and the layouts
were built from the same files.

Not Checked
===========

The bad-input cases of the project's checks are not part of ``make
signoff``; they run in CI. The DRC deck ran on a sample of windows, as the
sign-off command chooses. All timing rests on the register file's
typical-only view.
