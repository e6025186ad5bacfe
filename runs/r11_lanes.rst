.. ===========================================================================
.. r11_lanes.rst : partition at LANES 1, 2 and 4
.. ===========================================================================

=======================================
R11 Partition at LANES = 1, 2 and 4
=======================================

.. note::

   The commits that this record names (6942333 and 991565e) belong to a working
   history that was not kept. The files as they stood at the end of that
   history were committed again as 8905f5f to 75fe81a; R14 repeats the
   closing runs from a clean checkout of 75fe81a.

The partition RTL was made a function of LANES. The bank index, the macro
within the bank, the word address and the cell in the word follow the
layouts of the Design Specification, section 5.2, and so do the bank fields
of slot lookup and arbitration and the drain's reads. The read-modify-write
pipelines stay one for each macro (section 11). LANES = 3 stops elaboration
with an error. At LANES = 2 the RTL was proved equal to the frozen RTL of
commit 8359ac0, and the testbench ran at every setting with the reference
model.

The targets below were first run before the Makefile included
``tools/lanes.mk``, on a file list whose reference model, top RTL and
testbench were those of commit 6942333 with this record's changes. The
partition's setting then came from a parameter on the top, which the
gate-level runs of sign-off refused (a netlist has no parameter). It now
comes from the define ``VGB_LANES`` (2 unless given), and ``make lanes-check``
and ``make lanes-check-bad`` were run again with it on the working tree, with
the same results.

Equivalence at LANES = 2
========================

The partition was synthesized at LANES = 2 with the project's script, and
the netlist was proved equal to the frozen RTL, taken from git into the
build folder, and to the present RTL. The macros are compared at their
pins, with scan_en and test_mode held at 0. Both proofs passed::

    make lanes-eq
    PASS eq-frozen_L2: build/lanes/synth_L2/1_synth.v equals the RTL (12 s)
    PASS eq-present_L2: build/lanes/synth_L2/1_synth.v equals the RTL (14 s)

Both proofs pair the registers by behaviour rather than by name, and hold
that every start state of the netlist acts as one of the RTL. The bad case
proves the LANES = 4 netlist against the frozen RTL. It failed as it must,
with 663 registers of the frozen RTL left without a partner, in 108 s::

    make lanes-eq-bad
    PASS lanes-eq-bad: the LANES = 4 netlist is not the frozen RTL

The frozen RTL, synthesized alone with the same script, gave the same
34,175 cells and 8,148 flops as the present RTL at LANES = 2.

Testbench Runs
==============

The testbench sets LANES through the define ``VGB_LANES``. Runs random (two seeds), backpressure, drops, edges, saturation, time,
config, core_reset, csr_reset, directed and the new run hotstripe passed at
LANES = 1 and 4::

    make lanes-check
    lanes-check LANES = 4: 12 passed, 0 failed
    lanes-check LANES = 1: 12 passed, 0 failed

All twelve runs of the four-state suite passed at LANES = 2
(``sim-4state: 12 passed, 0 failed``). The bad case turns the bank index of
partition 3 at LANES = 4 by one row, through a force from a bench file of its
own, and the directed run failed with 48 errors::

    ERROR ... tile (16,15) window 24 beat 10: got 0000...0000 expected 0000...00fc000000fc...
    PASS lanes-check-bad: the wrong bank index was caught

The following table gives the recorded rates. Hot stripe is run hotstripe,
2,000 beats of bank-disjoint pairs into one tile. Workload is run workload,
whose rate is judged only at LANES = 2.

====== ================ ================= ===================
LANES  Hot stripe       Workload          Drain cycles
       (events/cycle)   (events/kcycle)   (a tile)
====== ================ ================= ===================
1      1.004            1,309             63
2      1.998            1,996             63
4      1.998            1,949             63
====== ================ ================= ===================

At LANES = 4 the workload misses its bar of 1,990, because every macro holds
both slot halves and the drain's reads take four macros every second cycle
from the filling window.

Trial Synthesis
===============

Each setting was synthesized at the SS corner with the functional
constraints, as the Makefile does for the partition, into its own folder::

    make THREADS=4 lanes-synth

The following table gives the counts from the synthesis reports. Area
includes the 16 macros (4,403.0 um2).

================================ ============ ============ ============
Figure                           LANES = 1    LANES = 2    LANES = 4
================================ ============ ============ ============
Cells, macros included           33,203       34,175       37,278
Flops                            7,846        8,148        8,786
Clock gates                      32           32           32
Area (um2)                       9,070.9      9,249.4      9,658.3
Standard-cell area (um2)         4,667.9      4,846.4      5,255.3
SLVT share                       2.4%         6.4%         6.2%
Worst path at the estimate       +2 ps        +1 ps        +5 ps
================================ ============ ============ ============

LANES = 1 saves 972 cells (3%) and LANES = 4 adds 3,103 (9%). The change is
in the bank fields of slot lookup and arbitration, which grow with the
banks, while the 16 macro pipelines, the slot table and the drain FIFO stay.
The requirements expect one lane to take about 40% off. That holds only if
the read-modify-write pipelines shrink with the banks, which the design does
not do (Design Specification, section 11), so the 40% is not met.

Not Checked
===========

The layouts and sign-off were not run at LANES = 1 or 4. The protocol models
describe one macro's pipeline and the slot protocol, which did not change,
and ``make model`` still passes with every cover point reached. They were
not extended to the drain's two-read entries at LANES = 1. The
equivalence is proved at LANES = 2 only, and the other settings rest on the
testbench.
