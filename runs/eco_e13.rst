..  ============================================================================
..  eco_e13.rst : run E13, the ECO stage on the platform's gcd
..  ============================================================================

=============================================
Run E13: the ECO stage on the platform's gcd
=============================================

1 Run
=====

The ECO stage (``make eco``, ``flow/eco.tcl``) repairs the routed database
on extracted parasitics and routes the changed nets again. The block's own
routed database does not exist yet, so run E13 took the platform's ``gcd``
example through detailed routing in a build folder of its own and ran the
ECO script on it, with the ECO section of ``flow/config.mk`` unchanged. The
block's own database has not been through the ECO.

The example was built with the block's corners (``CORNER = WC``,
``CORNERS = slow fast``) and a core utilisation of 40 % instead of its own
65 %. At 65 % the routed example filled 91 % of its core after its repairs,
and with every unchanged cell locked the legaliser could not place 27 of 39
hold buffers (DPL-0036). At SS the routed example is far from its own clock
of 310 ps, which is set for the fast corner, so the ECO read a copy of its
SDC with the conditions below. Neither the example nor its SDC is part of
the repository.

The two test cases differ only in the constraints that the copy adds.

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - Case
     - Constraints added to the example's routed SDC
   * - A
     - clock period 950 ps (setup misses by 128 ps at SS), hold uncertainty 45 ps (hold misses by 8 ps at FF)
   * - B
     - as A, with a slew limit of 60 ps and a minimum pulse width of 474 ps on the clock

Every run used OpenROAD 26Q2 and the flow scripts in ``$FLOW_HOME``, with
``flow/eco.tcl`` of commit ``b39ac72`` or ``9c8c1ee``. The two differ only
by a SPEF read that a later estimate replaced, and gave the same databases
(section 4). The script pins its own thread count at 4 (``ECO_THREADS``).

2 Method
========

The ECO runs in two OpenROAD sessions through the flow's ``run`` target,
as ``make eco`` does. The first extracts the routed database with the
platform's rules, writes the SPEF and reports the figures before the
repair. The second reads that SPEF for each corner, repairs slew and load,
steps up clock drivers of failing clock pins, repairs setup on the worst
1 % of failing endpoints and hold in bounded rounds, legalises the new and
changed cells with every other cell locked, removes the wires of the nets
whose pins changed or moved, routes those nets globally and in detail, and
reports the same figures after a new extraction.

The test ran these commands, with ``$WORK`` the build folder and
``$ECO_CONFIG`` a configuration that includes the example's own and the
ECO section of ``flow/config.mk``::

    make -C $FLOW_HOME DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk \
      WORK_HOME=$WORK NUM_CORES=4 CORNER=WC CORNERS="slow fast" \
      'SLOW_LIB_FILES=$(WC_NLDM_LIB_FILES)' 'FAST_LIB_FILES=$(BC_NLDM_LIB_FILES)' \
      CORE_UTILIZATION=40 route

    for step in extract repair; do
      make -C $FLOW_HOME DESIGN_CONFIG=$ECO_CONFIG WORK_HOME=$WORK NUM_CORES=4 \
        FLOW_VARIANT=eco1 CORNER=WC CORNERS="slow fast" \
        'SLOW_LIB_FILES=$(WC_NLDM_LIB_FILES)' 'FAST_LIB_FILES=$(BC_NLDM_LIB_FILES)' \
        ECO_ODB=$WORK/results/asap7/gcd/base/5_route.odb ECO_SDC=gcd_tight.sdc \
        ECO_DRC=$WORK/reports/asap7/gcd/base/5_route_drc.rpt \
        ECO_STEP=$step run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$step
    done

3 Results
=========

The tool's lines for case A are::

    [INFO FLW-0972] eco before: setup WNS -128.4 ps TNS -2.0 ns at slow, hold WNS -8.3 ps TNS -0.1 ns at fast
    [INFO FLW-0973] eco before: 0 slew (0 clock pins), 0 capacitance, 0 fanout, 0 pulse width violations, 0 router violations
    [INFO FLW-0975] eco: hold round 1, 23 to 0 failing endpoints, WNS 7.8 ps at fast
    [INFO FLW-0976] eco: 42 cells new or changed, 0 removed, 0 clock drivers resized, 83 nets to route again
    [INFO FLW-0972] eco after: setup WNS -127.5 ps TNS -2.1 ns at slow, hold WNS 0.0 ps TNS 0.0 ns at fast
    [INFO FLW-0973] eco after: 0 slew (0 clock pins), 0 capacitance, 0 fanout, 0 pulse width violations, 0 router violations

The figures of both cases before and after the ECO are listed below, all
from the ECO's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - Figure
     - A before
     - A after
     - B before
     - B after
   * - Setup WNS at SS (ps)
     - -128.4
     - -127.5
     - -128.4
     - -179.7
   * - Setup TNS at SS (ns)
     - -2.0
     - -2.1
     - -2.0
     - -3.4
   * - Hold WNS at FF (ps)
     - -8.3
     - 0.0
     - -8.3
     - 0.0
   * - Hold TNS at FF (ns)
     - -0.1
     - 0.0
     - -0.1
     - 0.0
   * - Pins over the slew limit (clock pins)
     - 0 (0)
     - 0 (0)
     - 46 (0)
     - 3 (0)
   * - Capacitance and fanout misses
     - 0
     - 0
     - 0
     - 0
   * - Pulse width misses
     - 0
     - 0
     - 38
     - 38
   * - Router violations
     - 0
     - 0
     - 0
     - 0

In case A the hold repair cleared all 23 endpoints in one round, and the
database holds 42 new hold buffers (RSZ-0032 reported 8). They are 8.4 %
of the example's 499 cells, so the bound of 2 % (``ECO_HOLD_BUFFER_PCT``)
did not act here, and whether the resizer keeps a floor under it was not
read. The repair works over both corners, and in this example hold was
worse at SS than at FF. A separate session on the same SPEF read hold at
SS as -33.8 ps before the ECO and -1.5 ps after it (one endpoint), figures
that the ECO's own lines, which give hold at FF only, do not show. The setup repair
visited one of 36 failing endpoints (1 %) and changed nothing. No other
cell moved. The router began at 39 violations on the 83 changed nets and
ended clean after its second iteration, and the antenna check found none.
Both sessions took about 40 s together.

In case B the design repair inserted 45 buffers in 14 nets, and the clock
step resized the 4 drivers of the failing clock pins in each of its three
passes, 12 in all, and the 38 pulse width misses stayed. Setup lost 51 ps.
Whether the new buffers or the resized clock drivers cost it was not
analysed.

The stock final stage loaded case A's database from its flow variant
(``do-6_1_fill`` to ``do-6_report`` with ``FLOW_VARIANT=eco1``) and wrote
the final database, DEF, netlist and SPEF.

4 Repeatability
===============

Case A ran four times and case B twice. The FLW lines of each case were
identical and the written database had the same checksum every time, as
listed below. The SPEF differs only in its date line.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 14 40

   * - Variant
     - Case
     - Commit
     - Cores given to make
     - MD5 of 5_route.odb
   * - eco1
     - A
     - b39ac72
     - 4
     - bb023557be4689e941e5dcde5ce72496
   * - eco2
     - A
     - b39ac72
     - 4
     - bb023557be4689e941e5dcde5ce72496
   * - eco3
     - A
     - b39ac72
     - 2
     - bb023557be4689e941e5dcde5ce72496
   * - eco4
     - A
     - 9c8c1ee
     - 4
     - bb023557be4689e941e5dcde5ce72496
   * - ecoB60, first
     - B
     - b39ac72
     - 4
     - cb1575f0cdb09596dacc290d9f7b9bfe
   * - ecoB60, second
     - B
     - 9c8c1ee
     - 4
     - cb1575f0cdb09596dacc290d9f7b9bfe

5 Tool behaviour met
====================

The following stops were met on the way and shaped the script:

* A detailed route after ``extract_parasitics`` in the same session broke
  54 nets that nothing had touched (DRT-0206). The figures before the
  repair therefore come from a session of their own.
* The resizer stopped with signal 11 in the global router's
  ``addDirtyNet`` when no global route had run in the session. A global
  route on the routed database routes none of its nets and sets the router
  up.
* Started on the saved guides alone, ``global_route -start_incremental``
  gave GRT-0304 on a buffer that the guides did not cover and then
  GRT-0228, and the resizer stopped with RSZ-0074.
* A removed buffer in the setup repair stopped the global router with
  GRT-0013, so buffer removal is left out. The repair's pin swaps took its
  own WNS from -140.6 to -179.1 ps at 65 % utilisation, so they are left
  out too.
* With a slew limit of 40 ps in case B, ``repair_design`` had not left its
  first iteration after 1,500 s and was stopped. The limit of 60 ps ended
  in seconds.
* ``sta::max_fanout_violation_count`` crashed (signal 11) when no pin had
  a fanout limit, so every count is taken from the check reports.
* Check reports name pins without the database's escapes, so pins are
  looked up through the timer.

The report parser stopped with FLW-0970 on a report with an unknown line,
and the extraction session stopped with FLW-0971 when the route stage's
router report was missing.

6 Not checked
=============

* The block's own routed database has not been through the ECO, and
  ``make eco`` has not run for the block, since the block has no routed
  database. Its run time at 135,000 cells is unknown.
* ``repair_design`` has no bound of its own, and it did not end on an
  unreachable slew limit (section 5).
* The retry after DRT-1231 has not run, since no route stopped with it.
  The parse of its message follows the router's text for a pin without
  access point and has not met a real one.
* Hold needed one round, so the repeated rounds against RSZ-0064 have not
  run more than once.
* The setup repair on 1 % of the failing endpoints did not improve the
  example, and no case showed the clock step fixing a slew or pulse width
  miss.
* The ECO's figures give hold at FF only, and the one endpoint left at
  -1.5 ps at SS in case A was not repaired.
* The ECO runs no power analysis, so the M8 and M9 resistance of the final
  stage's hook is not needed in it, and the final stage's hooks of the
  block were not run on the ECO's database.
