.. ===========================================================================
.. index.rst : table of the deciding runs
.. ===========================================================================

==========
Run Table
==========

Each row is a run that decided something, with its record in this folder.
Slacks are the worst at SS for setup and at FF for hold, from the router's
reports unless the sign-off command is named. Rows marked "flat" come from
the project's flat timing over both levels. Area is standard-cell area
without fill, taken after the clock tree for routed runs.

===== ======== ============ ============ ========= ======== ========== ======= ===========
Run   Level    Stage        WNS (ps)     TNS (ps)  Hold     Overflow   DRC     Area (um2)
===== ======== ============ ============ ========= ======== ========== ======= ===========
R01   vgb_part synthesis    n/a          n/a       n/a      n/a        n/a     33,147 cells
R01   vgb_top  synthesis    n/a          n/a       n/a      n/a        n/a     19,494 cells
R02   vgb_part placement    +23.1        0.0       +14.7    n/a        n/a     5,377
R02   vgb_top  placement    -4.0         -4.0      +25.3    n/a        n/a     3,562
R04   vgb_part routed       -125.4       n/a       +9.5     2,369 adj  10      n/a
R04   vgb_part routed       +1.3         0.0       +10.2    2,369 adj  0       5,900
R04   vgb_part sign-off     +0.8         0.0       +9.9     n/a        0       n/a
R05   vgb_top  routed       +20.6        0.0       +9.5     0          0       4,959
R05   vgb_top  sign-off     +13.3        0.0       +6.6     n/a        0       n/a
R06   vgb_part whole run    +0.8         0.0       +9.9     n/a        0       n/a
R07   vgb_top  placement    +0.2         0.0       +23.6    n/a        n/a     n/a
R07   vgb_top  routed       +3.0         0.0       +8.8     0          0       n/a
R08   flat     func         +1.3         0.0       +4.5     n/a        n/a     n/a
R08   flat     shift        +213.9       0.0       -27.9    n/a        n/a     n/a
R08   vgb_top  routed       +12.8        0.0       +6.2     0          0       n/a
R08   flat     shift        +176.8       0.0       +1.9     n/a        n/a     n/a
R09   vgb_top  sign-off     +31.0        0.0       +10.4    n/a        0       n/a
R09   flat     both modes   +1.3         0.0       +5.3     n/a        n/a     n/a
R10   vgb_part whole run    +0.8         0.0       +9.9     n/a        0       5,977
R10   vgb_top  whole run    +18.7        0.0       +5.5     n/a        0       5,160
R11   vgb_part synthesis    n/a          n/a       n/a      n/a        n/a     34,175 cells
R12   vgb_part routed, j+4  +14.1        0.0       +9.7     n/a        9       n/a
R12   vgb_part sign-off j+4 +21.8        0.0       +9.6     n/a        n/a     n/a
R12   vgb_top  ir trial     n/a          n/a       n/a      n/a        n/a     n/a
R13   vgb_part routed       +1.3         0.0       +10.2    n/a        0       5,977
R13   vgb_part whole run    +0.8         0.0       +9.9     n/a        0       5,977
R13   vgb_top  routed       +12.8        0.0       +9.9     n/a        0       5,143
R13   vgb_top  whole run    +14.6        0.0       +5.8     n/a        0       5,165
R13   flat     both modes   +1.3         0.0       +6.7     n/a        n/a     n/a
R18   vgb_top  sign-off C   -33.0        n/a       n/a      n/a        n/a     n/a
R18   vgb_top  sign-off D2  +8.8         0.0       +4.7     n/a        n/a     5,277
R19   vgb_part whole run    +0.8         0.0       +9.9     n/a        0       5,977
R19   vgb_top  whole run    +8.8         0.0       +4.7     n/a        0       5,277
R19   flat     both modes   +1.3         0.0       +10.2    n/a        n/a     n/a
R20   vgb_top  whole run    +11.3        0.0       +9.3     n/a        0       5,294
R20   flat     both modes   +1.3         0.0       +7.5     n/a        n/a     n/a
R21   vgb_part whole run    +0.8         0.0       +9.9     n/a        0       5,977
R21   vgb_top  whole run    +11.3        0.0       +9.3     n/a        0       5,294
R21   flat     both modes   +1.3         0.0       +7.5     n/a        n/a     n/a
R21   vgb_top  place trial  -16.1        -40.7     +26.0    n/a        n/a     n/a
R21   vgb_top  place no SL  -49.3        -686.6    +30.6    n/a        n/a     n/a
R22   vgb_part release      +0.8         0.0       +9.9     n/a        0       5,977
R22   vgb_top  release      +11.3        0.0       +9.3     n/a        0       5,294
R23   vgb_part routed       +22.9        0.0       +9.2     n/a        0       5,951
R23   vgb_part whole run    +30.6        0.0       +8.7     n/a        0       5,951
R23   vgb_top  placement    -53.8        -125.3    +22.9    n/a        n/a     n/a
R23   vgb_top  routed       +13.5        0.0       +11.8    n/a        0       n/a
R23   vgb_top  whole run    +16.0        0.0       +6.8     n/a        0       5,277
R23   flat     both modes   +10.4        0.0       +9.2     n/a        n/a     n/a
R24   vgb_part routed       +16.3        0.0       +10.3    n/a        0       5,952
R24   vgb_part whole run    +26.0        0.0       +10.0    n/a        0       5,952
R24   vgb_top  placement    -5.2         -5.2      +22.6    n/a        n/a     n/a
R24   vgb_top  routed       +5.9         0.0       +12.5    n/a        0       n/a
R24   vgb_top  whole run    +1.6         0.0       +12.6    n/a        0       5,275
R24   flat     both modes   +7.4         0.0       +10.3    n/a        n/a     n/a
R25   vgb_top  sign-off A   +3.6         0.0       +9.1     n/a        n/a     n/a
R25   vgb_top  sign-off B   -1.8         -2.8      +12.0    n/a        n/a     n/a
R25   vgb_part release      +26.0        0.0       +10.0    n/a        0       5,952
R25   vgb_top  release      +1.6         0.0       +12.6    n/a        0       5,275
===== ======== ============ ============ ========= ======== ========== ======= ===========

"adj" marks overflow against the capacity that the routing stage reduces at
the macro edges, with no edge over its real track count.

Records
=======

Each record is the file of this folder whose name begins with its run
number.

- R01 First full-size synthesis of both levels
- R02 First placement of both levels
- R03 Testbench, coverage and mutants
- R04 Partition clock tree, routing and views
- R05 Top clock trunk, routing and GDS
- R06 First whole sign-off run of the partition
- R07 Top port budgets in both modes
- R08 Flat timing, clock tree, scan shift and reset checks
- R09 Designed clock trunk of the top
- R10 Whole sign-off runs of both levels
- R11 Partition at LANES = 1, 2 and 4
- R12 Drain placement, top grid and the top's slack gap
- R13 Both levels rebuilt from the changed RTL
- R14 ``make signoff`` attempts cut short
- R15 One ``make signoff`` from a clean checkout
- R16 Release 1.0 runs
- R17 Supply feed of the top after R15
- R18 Top grid against static IR drop
- R19 ``make signoff`` on the new top grid
- R20 Whole top run on commit a159a55
- R21 ``make signoff`` with the short reset pulse test
- R22 Release 1.1 runs
- R23 Drain channels, register-file pin edges and ``make signoff``
- R24 Clock net list, port gating at the ports and sign-off
- R25 Trunk balance trials and release 1.2 runs
