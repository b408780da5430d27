..  ============================================================================
..  tree_p6.rst : judge timing, trimmed clock tree and input hold
..  ============================================================================

=====================================================
Runs P6, t1, t2 and H1: judge, clock tree, input hold
=====================================================

1 Judge and outcome register
============================

In run P5 the worst paths ran from the picked source number of
``drain_sched`` through a compare with the judged source, which steered the
presence map, the distance and E ahead of the window logic, into the
outcome registers (-396 ps). Commit ``5dcc76b`` builds the judge twice, for
a held and for a stepped state, and the compare only selects between them at
the outcome register. Commit ``cf954c5`` takes the window test off the
distance subtract: the test is made of two equality compares and a borrow
compare, with the upper bits of the arrival sequence less one registered on
the read edge. Ports and cycle counts are unchanged.

The unit synthesis of ``reorder_ctrl`` with ``drain_sched`` (SS libraries,
ideal clock) gave these arrivals, in ps, before and after.

======================  ======  ======  ======
Register                before  5dcc76b cf954c5
======================  ======  ======  ======
final_new_expected      872     799     766
final_next_expected     847     820     758
final_new_present       838     774     746
final_lost_count        807     751     693
final_new_releasing     871     746     715
cells of the unit       59,828  60,099  60,212
======================  ======  ======  ======

All twelve bench runs passed on both steps, and sign-off's mutant check on
``cf954c5`` caught 27 of 30 and 19 of 20. Random co-simulation of the new
against the old RTL, every port in every cycle, ran 8 runs of 20,000
cycles without a mismatch, and failed at cycle 118 on a copy with a broken
borrow. A SAT proof in Yosys shows the compare form of the window test equal
to the subtract form for every sequence, E and step. A proof of the whole
module did not finish (one attempt timed out after 25 minutes), so the
module's equivalence is not proved.

2 Placement P6
==============

P6 ran ``make cts`` at 4 threads on commit ``5dd69f6`` (the RTL above with
the tree of section 3). Synthesis gave 111,537 cells (P5: 111,309). Setup
was taken on the detailed placement at SS in a session of its own, with
``scan_en`` at 0 and an ideal clock.

==========  ===========  ==========  ======================================
Run         WNS          TNS         worst endpoints
==========  ===========  ==========  ======================================
P5          -396.0 ps    -318 ns     outcome registers of the judge
P6          -176.7 ps    -108 ns     E read for an arrival, drain loop,
                                     slot allocation
==========  ===========  ==========  ======================================

The worst path now selects the arriving source's E out of 128 (551 ps) and
then increments it through a ripple chain (1,062 ps). Next come the drain
loop into ``pick_position`` and ``code`` (-134 and -131 ps) and the free
slot search of ``slot_alloc`` fed by a slot freed in the same cycle
(-115 ps).

3 Clock tree
============

The tree of runs G1 to R1 hung 320 clock gates and the four port branch
buffers on a "macro" tree, which the tree builder balanced against the
register tree with 159 delay buffers (CTS-0036). Gated groups landed from
-79 to +66 ps off the mean, and the port branches spread widely (east
-66 to +44 ps at SS). Within one gate the spread was small (median 5 ps).

Tree t1 (commit ``de729db``) moves each clock gate to the centroid of its
registers before the tree, drops the port branches, so that port registers
hang on the register tree like every free register, and after the tree
pads each early leaf with BUFx2 cells in front of its driver, in three
passes, towards the arrival that 75 % of the registers reach. Tree t2
(commit ``5dd69f6``) first lifts a leaf that is late by more than one step
by one stage, and trims to 90 %. Trees c0, t1 and t2 were built on P5's
placement, the last row on P6's; figures are from ``make clock-report``
(placement estimate) and hold before repair from a session at FF.

=====  ===============  ===============  =====================  ======================
Tree   SS mean/spread   FF mean/spread   worst port offset, SS  hold at FF before
                                         W / E / S / N          repair, WNS / TNS
=====  ===============  ===============  =====================  ======================
c0     726 / 194 ps     467 / 168 ps     48 / 67 / 43 / 11 ps   -179 ps / -269 ns
t1     623 / 73 ps      396 / 71 ps      45 / 45 / 24 / 10 ps   -104 ps / -104 ns
t2     629 / 53 ps      400 / 61 ps      27 / 18 / 18 / 10 ps   -99 ps / -101 ns
P6     646 / 72 ps      416 / 77 ps      37 / 14 / 12 / 9 ps    -
=====  ===============  ===============  =====================  ======================

On P6 the west port registers miss the 30 ps bound at both corners (36.9 ps
at SS, 48.8 ps at FF); the other edges pass. The SRAM clock pins lie
within 40 ps of each other. The 2,750 delay cells of the trim are not
shared between groups, so the 5 % derates of sign-off act on them as skew.

4 Hold repair
=============

The flow's hold repair at a margin of 0 on P6's tree inserted 7,347
buffers (R1, tree c0: 10,832) and stopped with RSZ-0066 at WNS -76.8 ps on
a shift path (``u_rx_port/ready``, SI) and TNS -30.0 ns (R1: -82.4 ns).
After the tree and the repair P6 fills 50.63 % of the core.

``repair_timing -hold`` visits each failing endpoint once, and each visit
adds one BUFx2 on each driver net of the path, about 12 ps at FF, so paths
that miss by more than a few buffers stay failing. On the paths from input
ports it is also bounded by setup: one buffer is 1.7 to 1.9 times slower at
SS than at FF. ``flow/hold_ports.tcl`` (commits ``58cc4b8``, ``951f8b0``)
builds a chain of BUFx2 cells per driving net of each failing input-port
path, sized by the shortfall and capped so that 10 ps of setup slack stays.
On a copy of R1's tree database it gave the figures below; it has not yet
run inside the flow.

=========================  ==========================  ==========================
At FF (hold), SS (setup)   before                      after
=========================  ==========================  ==========================
all endpoints, hold        -155.8 ps, -99.7 ns, 2,855  -94.7 ps, -44.2 ns, 1,990
from input ports           1,024, WNS -155.8 ps        159, WNS -59.6 ps
=========================  ==========================  ==========================

It added 7,143 buffers in four rounds (17 minutes) and ended with
``865 of 1024 endpoints fixed ... 341 limited by setup``, printing FAIL. Ten
touched endpoints fall below zero setup slack, by up to 7.4 ps. With the
switch that inserts the cells turned off it printed ``FAIL, 1024 port
endpoints miss hold``. The remaining input paths need a tree or constraint
change, since their launch reference and their capture register share
almost no clock path.

5 Steps not taken
=================

Two further RTL steps were made on the frozen RTL and are not taken. In
``reorder_ctrl`` each source computed its release-gap flags from its own
flops, to be selected beside its E, so that the read step no longer waited
for the selected map. In ``slot_alloc`` the free slot was prepared for no
bank, the first or the last bank blocked, so that the late drain bank only
selected among them. Unit synthesis of ``reorder_ctrl``, ``drain_sched`` and
``slot_alloc`` together (SS, ideal clock) gave these arrivals.

==============================  ========  ========
Path                            before    after
==============================  ========  ========
read_expected                   751 ps    687 ps
read_present                    635 ps    565 ps
read_position to alloc_slot     738 ps    654 ps
drain loop                      808 ps    not changed
==============================  ========  ========

All twelve bench runs passed and random co-simulation at the ports found
no mismatch, but the mutant check caught 17 of 20 in control logic, with
two new survivors on the new gap flags (sources whose releases the bench
never exercises). The steps were not placed, so their effect on P6's
-176.7 ps is not known. They wait for a placement run and for bench cases
that catch those mutants.

6 Global route of P6
====================

``make grt`` (4 threads, commit ``1ec37b9``, repair on global-route
parasitics left out) routed P6's tree database. The 15 passes took 58
minutes and ended with 724 tracks of overflow (R1: 1,070), 532 of them on
M6:

.. code-block:: text

   M4             2069546        766989           37.06%             2 /  0 / 95
   M5             2351822        813180           34.58%             1 /  3 / 72
   M6             2026980        607270           29.96%             4 /  0 / 532
   Total         10941303       3851121           35.20%             8 /  5 / 724

The incremental route that follows in the flow's script then stopped the
step with GRT-0116, because the flow gives ``-allow_congestion`` only to
the first route, and no global-route database was written. R1 would have
stopped in the same way after its design repair. ``flow/global_route_pre.tcl``
now adds the option to each incremental route. On the gcd example of the
platform, with every layer crowded to 0.97 after the tree, the incremental
route stopped with GRT-0116 without that change and ended with it.
