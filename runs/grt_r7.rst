..  ============================================================================
..  grt_r7.rst : hold chains on the global routes, runs R7 and P35
..  ============================================================================

==============================================================
Runs R7 and P35: hold and slew repair on the global routes
==============================================================

1 Cause
=======

Run R6 left the tree stage with 10 endpoints short of hold at the fast
corner on placement estimates, yet sign-off read -118.0 ps on 5,279
endpoints at FF (-87.0 ps at SS) after the detailed route. The global
route stage of R6 already read -103.6 ps on its own routes, so the spread
of the routed clock nets shows before the detailed route, and no stage
of the flow repaired hold after the tree. The endpoints that fail at FF in
R6 group as below (sign-off's FF report of R6).

.. list-table::
   :header-rows: 1
   :widths: 60 14 14

   * - Endpoints
     - Count
     - Worst (ps)
   * - transmit port buffer, D
     - 1,323
     - -65.7
   * - flit macro write data, banks 0 to 7
     - 2,461
     - -110.9
   * - egress stamp header, D and SI
     - 426
     - -66.7
   * - channel return words, D and SI
     - 325
     - -118.0
   * - all others
     - 744
     - -89.6

The same report holds 12,531 endpoints between 15 and 20 ps of hold
slack and 2,106 between 0 and 10 ps, which sets the cost of a margin.

Slew was repaired on the global routes in R6 (220 violations, 415
buffers), yet sign-off read 190 pins over the limit at SS, worst 1.048 ns.
In R6's drain pick, a BUFx10 driving 41 loads lost 123.3 ps on its wire at
371.9 ps of slew, and the OA211 after it took 122.5 ps (path to
``u_drain_sched/pick_position[3]`` at SS).

2 Change
========

On branch ``r7`` (from the release commit ``cfb16e3``), the global route
stage's hook repairs slew and load to 20 % and 10 % below the limits, and
``flow/grt_hold.tcl`` then adds delay chains at the loads that stand under
10 ps of hold slack at the fast corner on the global-route parasitics,
sized as in ``flow/hold_ports.tcl`` (5 ps, the tree stage's target, plus
``GRT_HOLD_MARGIN`` of 5 ps), in up to six rounds, each chain bounded by
the setup slack of its loads at the slow corner.

3 Trials
========

Every trial ran the global route stage of ``make signoff`` on a copy of
R6's build, so the stages up to the tree were R6's own (content stamps
unchanged), at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Trial
     - Hold repair
     - Outcome
   * - R7a
     - resizer (``repair_timing -hold``), margin 15 ps
     - 10 iterations (17 buffers) in about 2 minutes against 10,528
       failing endpoints, each estimating every global route again
       (20 s); stopped
   * - R7b
     - ``hold_ports.tcl`` with its estimates taken from the global routes
     - stopped in the first round: ``[ERROR STA-2204] get_property NULL is
       not an object``
   * - trial on R6's database
     - own chains, margin 15 ps, guides read from R6 (no route parasitics,
       ``GRT-0008``)
     - 24,440 loads in the first round, 38,388 buffers in six rounds;
       margin lowered to 5 ps
   * - R7
     - own chains, margin 5 ps
     - chains added, then ``global_route -end_incremental`` stopped with
       signal 11 in ``grt::GlobalRouter::addDirtyNet``

The lines of R7's hook::

    [INFO RSZ-0034] Found 366 slew violations.
    [INFO RSZ-0038] Inserted 686 buffers in 354 nets.
    worst slack min -186.7
    tns min -359908.4
    [INFO FLW-0953] grt hold: round 1, 8112 loads under 10.0 ps on 6358 nets, 6258 chains, 513 endpoints without a load pin left out
    [INFO FLW-0953] grt hold: round 2, 5673 loads under 10.0 ps on 4537 nets, 4405 chains, 513 endpoints without a load pin left out
    [INFO FLW-0953] grt hold: round 3, 3022 loads under 10.0 ps on 2808 nets, 2641 chains, 513 endpoints without a load pin left out
    [INFO FLW-0953] grt hold: round 4, 647 loads under 10.0 ps on 647 nets, 470 chains, 513 endpoints without a load pin left out
    [INFO FLW-0953] grt hold: round 5, 185 loads under 10.0 ps on 185 nets, 7 chains, 513 endpoints without a load pin left out
    [INFO FLW-0953] grt hold: round 6, 178 loads under 10.0 ps on 178 nets, 0 chains, 513 endpoints without a load pin left out
    [INFO FLW-0954] grt hold: 43319 buffers added, 1074 loads limited by setup, 109 loads under 0 ps with the margin, 348 endpoints without a load pin
    worst slack min -77.7
    tns min -5396.3
    worst slack max -122.5
    tns max -23099.6

The endpoints without a load pin are output ports, which the chains leave
alone. Each round left more than half of its loads short again, since the
chains' delay on these routes came out below the 12.1 ps a cell that the
sizing assumes, so the chains grew to 43,319 buffers on 8,112 loads. The
block went from 159,564 to 202,883 cells, and legalisation moved cells by
3.0 um on average and up to 59.4 um (HPWL +12 %).

4 Run P35
=========

P35 ran ``make grt`` (4 threads) from an empty build on branch ``p35``:
main at ``d042b5c`` (RTL fix of run U27 and the reset copies of run S4)
with R7's flow. The reset copies took the reset paths off the top of the
placement report, and the first hold figure on the global routes was far
smaller than R7's.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - R6 / R7
     - P35
   * - placement, WNS after the SLVT passes (ps)
     - -79.8
     - -42.8
   * - placement, SLVT cells
     - 29,109
     - 22,026
   * - tree, hold chains at the ports and endpoints
     - 6,038
     - 4,922
   * - utilisation after the tree (outline script)
     - 52.02 %
     - 51.86 %
   * - global route overflow
     - 46
     - 91
   * - global route, clock slack of the stock report (ps)
     - -130.2
     - -187.8
   * - hold before the chains, worst / TNS
     - -186.7 ps / -359.9 ns
     - -81.5 ps / -24.2 ns
   * - chain buffers
     - 43,319
     - 8,817
   * - hold after the chains, worst / TNS
     - -77.7 ps / -5.40 ns
     - -12.8 ps / -0.09 ns
   * - setup after the chains, worst / TNS
     - -122.5 ps / -23.10 ns
     - -145.7 ps / -9.65 ns

P35's worst setup at global route lies in the drain pick
(``u_drain_sched/ready`` to ``pick_position``, -229.8 ps on the estimate
before the tree). Its incremental route stopped with the same signal 11 as
R7, so neither run wrote a global-route database.

5 Fix and its trials
====================

The chains are made in the database, and the incremental route stopped on
their pins' access points, where the resizer's slew buffers, made the same
way before ``-start_incremental``, routed without fault in R6. Commit
``6c822fe`` of branch ``r7`` entered the incremental mode before the chains
were made, and was tried on R7's tree (run R7c, 6 threads) and on P35's
(run P35b, 8 threads). Both stopped at the chains' first estimate, after
59 and 61 minutes of the stage::

    [INFO RSZ-0038] Inserted 724 buffers in 385 nets.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

This is the stop of run P34 inside the incremental mode. The chains
therefore cannot be made inside that mode with estimates from the global
routes, and made ahead of it they stop its end. The next step is a second
full global route after the chains (about 22 minutes on this block) in
place of the incremental one, which no run has tried yet. The flow on main
keeps R6's global route stage, and the chains stay on branch ``r7``.

6 Not run
=========

* No detailed route, extraction or sign-off has run on any of these
  databases, so the step from the global routes to sign-off's hold is
  not measured for the chains.
* Hold in the shift mode was not repaired on the global routes.
* Output ports with hold under the margin (348 in R7) were left without
  chains.
