..  ============================================================================
..  flow_p9.rst : setup view of the flow, setup repair and hold delay chains
..  ============================================================================

==================================================================
Runs P8 to P11, E1 to E3: setup view, setup repair and hold chains
==================================================================

1 Placement spread and the RTL steps of H6
==========================================

Setup on the detailed placement was taken at SS in a session of its own,
with ``scan_en`` at 0 and an ideal clock (``report_checks`` on the placement
estimate). Run P8 places the two RTL steps made after the freeze (commits
``58bd8f3`` and ``bce52db``, not on the main line) with the flow of run R2.

==========  ====================  ==========  ==========  ==============================
Run         RTL                   WNS (ps)    TNS (ns)    worst start point
==========  ====================  ==========  ==========  ==============================
P6          ``cf954c5``           -176.7      -108        E read for an arrival
R2          ``cf954c5``           -247.7      -60.5       ``arrival_select`` to E
P9          ``cf954c5``           -336.1      -84.1       ``arrival_select`` to E
P8          H6 steps              -168.5      -262.9      ``pick_source`` of the drain loop
==========  ====================  ==========  ==========  ==============================

The three placements of the frozen RTL differ by 160 ps of WNS, with the
same worst path each time: the arriving source's E selected out of 128 and
incremented into ``read_expected``. P8 takes 80 ps off the best of them and
moves the worst path to the drain loop, but its TNS is three to four times
higher, and one placement of each cannot tell the steps from the spread.
They stay off the main line.

2 The flow's setup view
=======================

The flow leaves ``scan_en`` free, so that hold repair sees the shift paths.
Its setup view then times ``scan_en`` into 22,795 scan enable pins at the
functional clock, 470 ps after the clock. Run R2's placement log shows
the result: the flow's view is dominated by those paths, and the timing
driven placer and every repair work on them.

.. code-block:: text

   3_5_place_dp.log   tns max -3809448.0   wns max -385.4     (flow's view)
   one-corner session tns     -60509.1     wns     -247.7     (scan_en at 0)

Run P9 (commit ``4b58822`` with the changes below, 6 threads) keeps
``scan_en`` free but drops its setup check in the flow's constraints only,
with the reason in the SDC. Sign-off reads the same file without the flow's
variable, so its functional mode holds ``scan_en`` at 0 by case analysis
and its shift mode times it at 10 ns. After placement the flow's view and
the one-corner session then agree (-336.1 ps in both).

3 Setup repair after the tree
=============================

Setup repair after the tree had been switched off by a margin of -2 ns
since run F2, on the figure of 80 ps gained in 170 passes over 31,000
failing endpoints. With the scan enable paths out of the view, P9 found
6,717 failing endpoints and the repair ran as follows.

.. code-block:: text

   Iter |    WNS   |   StTNS    |   EnTNS    | Viol | Worst
      0 | -440.672 |  -551696.6 |  -457643.9 | 6717 | u_bank_xbar/_9893_/ENA
    340 | -159.464 |  -259389.6 |  -367145.6 | 6717 | u_reorder_ctrl/read_expected[15]/D
    600 | -135.471 |  -245545.2 |  -350473.2 | 6717 | u_bank_xbar/_9893_/ENA
    890 | -108.442 |  -185318.4 |  -279647.0 | 6717 | u_reorder_ctrl/read_expected[15]/D

The first 340 iterations took about 6 minutes and the next 550 about 50,
so P9 was stopped at iteration 890. Run P10 repeated P9's iterations
exactly up to a bound of 600 given as ``-max_iterations``, which did not
stop the repair: it went on one endpoint at a time, and its WNS was
-191.7 ps at iteration 791. On the platform's gcd example a bound of 5
did not stop it either. The flow now repairs setup after the tree on the
worst 5 % of the failing endpoints (``SETUP_REPAIR_TNS_PERCENT``).

P9 also repairs slew and load again after the scan chains are restitched
by clock leaf. Run R2 had shown a scan flop driving 50.8 fF at 632 ps of
slew after the restitch (section 4 of the record of run R2). In P9 the
repair found 14 nets with slew misses and put 43 buffers on them.

4 Delay chains at every endpoint
================================

The hold repair after the tree visits each failing endpoint once and adds
one buffer per stage, so paths short by more than a few stages stay short.
``flow/hold_ports.tcl`` chains delay cells at the failing loads of input
port paths. Run E1 ran it over every endpoint, input ports first, on a copy
of run R2's tree database (both corners, clock wires as M5, 4 threads).

.. code-block:: text

   worst slack min -43.60      tns min -12324.09      (before)
   [INFO FLW-0942] hold_ports: all, round 1, 3446 endpoints, 3324 chains
   [INFO FLW-0942] hold_ports: all, round 2, 560 endpoints, 559 chains
   [INFO FLW-0942] hold_ports: all, round 3, 13 endpoints, 13 chains
   [INFO FLW-0943] hold_ports: 3518 of 3518 endpoints fixed, 4797 buffers added,
                   worst hold 4.8 ps and setup 47.9 ps on them, 0 limited by setup
   worst slack min 1.01        tns min 0.00           (after)

No port path needed a chain there, since the flow had already fixed them.
The script now takes every endpoint after the input ports.

The same session without the M5 clock wire setting read -125.0 ps and
-225 ns of hold, because the platform's clock wire estimate is 2.7 times
M5's. That explains the -125 ps read earlier on a tree database in a
session that left the setting out.

5 Runs P10 and P11
==================

P10 took P9's placement and ran the tree stage with the SDC of section 2,
setup repair bounded by ``-max_iterations 600``, slew and load repair
after the restitch, chains at every endpoint, and no antenna repair after
global routing (record of run R2, section 4). Its setup repair did not
stop at the bound (section 3), and it was stopped in that repair.

P11 (commit ``3a5b444``, 6 threads) took the same placement with the flow
of P10, the delay cells in front of the clock gates (section 6), and setup
repair on the worst 5 % of the failing endpoints. The tree stage moved 338
delay cells in front of 224 gates and took 1,178 off, and the repair
after the restitch put 43 buffers on 14 nets. The setup repair then began
as below.

.. code-block:: text

   [INFO RSZ-0094] Found 6699 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 334 out of 6699 (5.00%) violating endpoints...
   Iter |    WNS   |   StTNS    |   EnTNS    | Viol | Worst
      0 | -404.403 |  -551436.7 |  -454102.8 | 6699 | u_reorder_ctrl/read_expected[15]/D
    350 | -156.011 |  -255958.1 |  -329394.0 | 6699 | u_reorder_ctrl/_83974_/ENA
    770 | -116.159 |  -184354.9 |  -237415.0 | 6699 | u_reorder_ctrl/release_free_slot[5]/D
    980 | -96.992  |  -161962.0 |  -186121.4 | 6699 | u_reorder_ctrl/visit_expected[15]/D
   1190 | -86.424  |  -155005.5 |  -151786.8 | 6699 | u_reorder_ctrl/_83922_/ENA

It started 36 ps better than P9, which had no gate move, and was still
repairing 1 h 45 min later, when it was stopped, so P11 has no tree
database. The flow now takes the worst 1 % of the failing endpoints,
which no full tree stage has run yet. Run E3 tried that share on a copy
of R2's tree in one thread, on a machine shared with R2's detailed route
and a CI run: it took 57 of 5,728 failing endpoints and reached -239.8 ps
from -553.2 ps in its first 60 iterations. It was stopped before the
repair ended, so its run time is not known.

6 Delay cells in front of clock gates
=====================================

The leaf trim puts its delay cells in front of each early leaf's driver,
so under a clock gate they come after the gate, and the gate's enable
check loses their delay. ``flow/gate_pads.tcl`` takes the delay cells that
every leaf under a gate shares off the leaves and puts them in front of
the gate. Run E2 ran it on a copy of run R2's tree database (both corners
loaded, ``scan_en`` at 0, clock wires as M5, 2 threads).

============================  ==========  ==========
Figure                        before      after
============================  ==========  ==========
gates failing the enable      265 of 343  240 of 343
worst enable slack            -553.2 ps   -500.5 ps
sum of enable slacks          -28.2 ns    -22.6 ns
setup WNS, SS                 -553.2 ps   -503.0 ps
setup TNS, SS                 -469.4 ns   -463.2 ns
============================  ==========  ==========

It moved 420 delay cells in front of 245 gates and took 1,380 off. The
register arrivals behind the gates were not reported in E2. The flow runs
the script after the trim and before the chains are restitched, a step
that no full tree stage has run yet.
