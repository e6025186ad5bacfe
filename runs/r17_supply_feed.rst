.. ===========================================================================
.. r17_supply_feed.rst : the top's supply feed and the record after R15
.. ===========================================================================

=======================================
R17 Supply Feed of the Top after R15
=======================================

R15 failed the top's record and static IR drop once the eight partitions
counted with their own runs' power at the top. This record holds the
change to the record, the change to the supply feed and one partial run of
the sign-off command on R15's layouts. Sign-off command version 1.6d. No
layout changed, and no whole run has been made since.

Record
======

``runs/signoff.csv`` now holds the top's figures of R15: power 459.725 mW
(the top's own 18.9 mW and eight partitions at 55.1 mW), 25,937
synthesized cells and 29,818 timed endpoints. The run that reads them is
still to come.

Supply Feed
===========

In R15 the command fed each supply net at the top's block pins, which
pdngen draws at the two ends of each M9 strap on the south and north die
edges. The whole block's 660 mA then ran along M9 from the die edges, and
the drop was 9.6% on VDD and 10.3% on VSS against 2%. A block of this size
and current is fed by the chip's grid over its area, not from two edges,
and the integration notes already said that the chip joins the block on
the M9 straps. The top's configuration now names that feed: one point on
each full-height M9 strap of each net every 21.6 um along it (770 points of
VDD, 784 of VSS), generated from the routed top by ``make top-sources`` and
checked against the layout in CI (``make check-top-sources``, with a moved
strap as its bad input). The integration notes state the feed as a
condition on the chip (section 5.2).

Partial Run
===========

``signoff run signoff/vgb_top.toml --only ir --out build/ir_trial -j 4``
on R15's layouts and R15's partition run, 1,161 s::

    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.9213 % (at most 2), 27.4 mV at u_part7 (523.566, 49.012)
        fail drop/VSS: 3.9624 % (at most 2), 27.7 mV at u_part2 (220.758, 247.447)
        note: static, with ideal supplies: VDD at the 770 points of
        power.sources; VSS at the 784 points of power.sources

The drop fell from 9.6% to 3.9% and still fails. Every one of the eight
partitions now reads about the same: 27.4 to 27.5 mV on VDD in the bottom
row and 17.0 to 17.1 mV in the top row, and on VSS 15.6 mV in the bottom
row and 27.7 mV in the top row. The top's
own cells read no lower than 0.698 V on VDD.

Cause
=====

The run's current file shows where the rest falls. In partition 7 the
largest currents, 1.07 to 1.09 mA, run along the partitions' M5 supply pins
over the 4.75 um from y = 69.12 um, the stacks of the nearest M8 strap, to
y = 73.87 um, one node in the middle of each pin. The currents fit a model in which each partition's
current is drawn at that node of each of its M5 pins, about 2.2 mA a pin;
this is read from the current file, not from the command's documentation.
No stack stands at that node: the stacks of the top sit only where M8
straps cross the pins, and none crosses at the pins' middle. The drop
therefore sits on the thin M5 pins between the nearest stack and their
middle, not on the top's M8 and M9.

The fix that follows from this is in the grid: a narrow M8 strap of each
net across the middle of each row of partitions, which gives every
partition pin stacks at the node where its current is drawn, as the margin
straps of R12 did for the margin rows. It has not been drawn or run. The
static IR drop of the top stays open in ``signoff/pending`` with the 3.9%
of this run and this cause.

Not Checked
===========

Only the ir group ran. The feed points change no layout, so R15's other
checks stand for the layouts; the record change has not been read by a
whole run.
