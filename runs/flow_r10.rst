..  ============================================================================
..  flow_r10.rst : run R10, the layout of the receive repairs
..  ============================================================================

=============================================
Run R10: the layout of the receive repairs
=============================================

1 Run
=====

R10 is ``make grt`` and then ``make route`` from a clean clone of commit
``f54bb29`` with an empty ``build/``, ``env -i`` and an empty HOME, at the
Makefile's thread counts. Its RTL holds the stall rule of run U39, the
sweeper's shorter context word and the drain pick of ``76b3837`` with its
ready flags. Its flow bounds clock wires at 60 um at the tree stage, puts
``scan_en`` behind one port buffer and makes the SLVT swap the ECO stage's
default. The later commits of main change only the testbench and records.
Earlier starts of R10 on intermediate commits of the same session were
stopped before the tree stage whenever the RTL changed again, and none of
their results was kept.

2 Flow figures
==============

The flow's own figures are listed below against run R9 (``runs/signoff_r8.rst``
and ``runs/clock_r9.rst``).

=====================================  ======================  ======================
Figure                                 R9                      R10
=====================================  ======================  ======================
cells after synthesis                  159,276                 160,049
utilisation at global placement        not read                54.1 % (CI run U43)
setup after the placement SLVT passes  -85.6 ps                -67.4 ps
SLVT cells after placement             31,544 of 167,026       24,981 of 167,097
clock wires over the bound             1 (151 um)              128 (60 um)
clock arrivals at SS after the trim    524.3 to 688.6 ps       489.5 to 680.4 ps
leaves lifted                          0                       16
hold endpoints mended by chains        59 func, 2,773 shift    207 func, 2,669 shift
utilisation after the tree             57.13 %                 57.01 %
global route overflow                  91                      0
setup at global route, SS              -269.6 ps               -159.8 ps
hold at global route                   -212.6 ps               -73.5 ps
tree and global route stages           79 and 38 min           105 min together
detailed route                         12 violations, 66 min   12 violations, 55 min
=====================================  ======================  ======================

The worst setup paths at global route are the drain pick's
(``ready[21]`` to ``pick_position[1]``, -159.8 ps) and ``plane_hold``'s
visit flag (-110.7 ps); the sweeper's context word no longer appears
among the first twenty.

The clock arrivals of every register clock pin on R10's global routes,
read as in ``runs/clock_r9.rst``, run from 528.3 to 742.5 ps (median
653.8, 99th percentile 703.3), with no pin over 750 ps. On R9's global
routes the same reading ran to 911.4 ps with 384 pins over 750 ps. Since
R9's global-route arrivals came within 40 ps of its sign-off, the late
leaf groups of R9 are not expected in R10, but only its sign-off can show
it.

3 Route and ECO
===============

R10's detailed route ended with 12 violations, all metal spacing on M4
(the router's report), the class that R9's and release 1.0's routes left
at the flit macros' pins.

The ECO stage (``flow/eco_vt.tcl``) read the routed database with the
flow's extraction, which on R9 gave the same setup and hold as sign-off
(run E20)::

    eco vt before: setup WNS -213.7 ps TNS -35.6 ns at slow, hold WNS -55.6 ps TNS -7.9 ns at fast
    eco vt: pass 1, 1302 cells to SLVT, 17 kept for hold, 32288 of 191300 SLVT
    eco vt pass 1: setup WNS -193.4 ps TNS -18.3 ns at slow, hold WNS -55.6 ps TNS -7.9 ns at fast
    eco vt pass 4: setup WNS -193.8 ps TNS -14.0 ns at slow, hold WNS -55.6 ps TNS -7.9 ns at fast

Against R9 on the same reading, setup goes from -314.1 to -193.8 ps and
hold from -209.0 to -55.6 ps. Hold lies inside release 1.0's -118.0 ps,
and setup misses release 1.0's -170.3 ps by 23.5 ps; sign-off has to
confirm both.

4 Sign-off
==========

Run R10s is the rest of ``make signoff`` on R10: the final stage, the GDS,
sign-off at eight jobs (about 2 hours 45 minutes beside other runs) and
the own checks. Its verdict::

    SIGNOFF FAIL rru (not signed off): 21 passed; failed: lvs, slack, electrical, record; open: routing, ir, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Sign-off's timing equals the flow's extraction after the ECO: setup
-193.8 ps at SS (397 of 60,721 endpoints, -14.03 ns) and hold -55.6 ps at
FF (1,335 endpoints). LVS fails only on the pending row of release 1.0's
two shorts, which now holds nothing, as do the rows for pulse width and
the port buffer of ``scan_en``. Record fails where R10's figures differ
from release 1.0's recorded table (cell area, power, slack and others)
and on two bench figures that the table lacks. The clock report reads
port registers up to 55.7 ps from the mean at SS and 48.3 ps at FF
(bound 30 ps), and the own checks pass but for the outline (57.07 %).

=============================  ==============  ==============  ==========
Figure                         R9t and R9d     R10s            Release 1.0
=============================  ==============  ==============  ==========
Setup at SS                    -314.1 ps       -193.8 ps       -170.3 ps
Hold at FF                     -209.0 ps       -55.6 ps        -118.0 ps
Slew pins at SS                189             219             190
Pulse width pins at SS         7               0               --
Router violations, shorts      12, 0           12, 0           14, 2
DRC                            pass            pass            pass
LVS                            --              pass            2 shorts
Port register skew at SS       --              55.7 ps         74.6 ps
Clock slew at TT               --              209.6 ps        95.2 ps
IR drop VSS / VDD              --              3.30 / 3.26 %   2.10 / 2.07 %
Utilisation after the tree     57.13 %         57.07 %         52.13 %
=============================  ==============  ==============  ==========

IR drop and power (150.2 mW at SS) now come from the workload's sustained
window, where release 1.0 averaged the whole run. The worst drop sits at
``u_slotmap1`` in the south band, as before. The slew misses lie in the
reorder control (worst 0.410 ns at a placement buffer's input), and the
ECO's slew passes came after this run (trial E21).

5 Not run
=========

Every part of ``make signoff`` ran. The ECO stage's slew passes came
after R10, and main's RTL has not been routed (run R11).
