..  ============================================================================
..  eco_e16.rst : runs E16 to E18, the ECO route limited to changed nets
..  ============================================================================

==============================================================
Runs E16 to E18: the ECO route limited to the changed nets
==============================================================

1 Cause
=======

The ECO stage (``flow/eco.tcl``) repairs the routed database and then runs
the detailed router on the nets whose wires it removed. In runs E14 and E15
that router routed the whole block again and was killed out of memory
(section 2 of the sign-off record of run R5). Run E16 repeated the ECO on
the platform's ``gcd`` and counted the nets that still had wires after each
step of the repair session. The router itself leaves a routed net alone:
a plain ``detailed_route`` on the unchanged routed ``gcd`` kept the shapes
of 493 of its 494 nets. The wires were gone before it started, as the
counts below show (ECO of case B of run E13 without hold repair, 494
signal nets, 484 of them with wires).

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step of the repair session
     - Nets with wires
   * - database read, fillers removed, global route
     - 484
   * - ``repair_design`` and ``global_route -start_incremental``
     - 468
   * - clock drivers, legalisation
     - 468
   * - wires of the changed nets removed, ``pin_access``
     - 463
   * - ``global_route -end_incremental``
     - 0

``global_route -end_incremental`` of OpenROAD 26Q2 destroys the wires of
every net, also of those that it did not route. The router therefore
routed all 529 nets again. With ``flow/eco.tcl`` of commit ``da52648`` on
the same inputs, 165 nets that the ECO had not changed came out of the
route with other shapes than before, and the other 308 came out with the
same shapes.

2 Method
========

The route of the ECO now runs as follows (commits ``f4185fb`` and
``e950ad6``):

1. The wires of the changed nets are removed and ``pin_access`` runs, as
   before.
2. Every other signal net that has wires (a held net) has its wire
   detached from it around ``global_route -end_incremental``, so that the
   global router cannot destroy it.
3. During the detailed route each held net is a special net. Its special
   wires (type ``ROUTED``) copy the shapes of its detached wire, and its
   guides are kept aside, since the router stops on guides of a special
   net (DRT-0218). The router neither routes nor moves special wires but
   keeps its spacing to them, so only the nets without wires are routed.
4. The router runs with ``-no_pin_access`` on the access points of step 1.
   With its own pin access it stopped with signal 11 in
   ``Writer::updateDbAccessPoints`` as it wrote the access points of the
   special nets.
5. After the route the special wires are destroyed, the net is a plain
   net again, the copy that the router wrote as its wire is destroyed, and
   the detached original wire and the guides are attached again.

In a trial that kept the router's copies instead of the originals, the
copies of all 463 held nets of case B0 (section 3) had exactly the shapes
of the routed input, so the router did not move a held wire.

The database is now written before the ECO's closing extraction. The
extraction rewrites the wires that it reads, and on the routed ``gcd``
without any ECO the router's ``check_drc`` then reported 6,030 violations
instead of 11, on the same shapes.

The check ``scripts/eco_wires.py`` reads the database before and after the
ECO and the list of routed nets that the ECO writes
(``5_4_eco_nets.txt``). For every signal net it takes the union of its
rectangles on each layer and its vias, so that the same shapes in another
encoding compare equal, and it fails when a net outside the list has other
shapes or is new. It failed on the ECO of commit ``da52648`` (165 nets not
listed) and on a missing database, and passed on E16.

3 Run E16 on the platform's gcd
===============================

E16 used the platform's ``gcd`` routed with the settings of run E13
(``CORNER = WC``, corners slow and fast, core utilisation 40 %,
``NUM_CORES=4``) in a scratch folder, and case B of E13, whose SDC
adds a clock of 950 ps, a hold uncertainty of 45 ps, a slew limit of 60 ps
and a minimum pulse width of 474 ps. ``ECO_THREADS`` was 4. Case B0 left
hold repair out (``ECO_HOLD_ROUNDS=0``) and case BH kept its three rounds.
The sessions ran as in E13, with ``flow/eco.tcl`` of commit ``e950ad6``::

    for step in extract repair; do
      /usr/bin/time -v make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$ECO_CONFIG \
        WORK_HOME=$WORK NUM_CORES=4 FLOW_VARIANT=e16 CORNER=WC CORNERS="slow fast" \
        'SLOW_LIB_FILES=$(WC_NLDM_LIB_FILES)' 'FAST_LIB_FILES=$(BC_NLDM_LIB_FILES)' \
        CORE_UTILIZATION=40 ECO_ODB=$WORK/results/asap7/gcd/base/5_route.odb \
        ECO_SDC=gcd_b.sdc ECO_DRC=$WORK/reports/asap7/gcd/base/5_route_drc.rpt \
        ECO_STEP=$step run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$step
    done
    openroad -python -no_init -exit scripts/eco_wires.py \
      $WORK/results/asap7/gcd/base/5_route.odb $WORK/results/asap7/gcd/e16/5_route.odb \
      $WORK/reports/asap7/gcd/e16/5_4_eco_nets.txt

The tool's lines for case B0 are::

    [INFO FLW-0976] eco: 50 cells new or changed, 0 removed, 12 clock drivers resized, 66 nets to route, 463 held
    [INFO FLW-0973] eco after: 3 slew (0 clock pins), 0 capacitance, 0 fanout, 38 pulse width violations, 0 router violations
    eco_wires: 494 nets before, 539 after: 473 same, 21 changed, 45 new, 0 removed
    eco_wires: 66 nets listed as routed, 0 changed or new nets not listed, 0 listed nets not in the result
    eco_wires: PASS

The figures of the three routes are listed below. The old route is
commit ``da52648`` on the inputs of case B0. Times are wall clock at 4
threads, with the full flow of another run on the machine, and memory is
the peak resident size of the repair session (``/usr/bin/time -v``).

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16

   * - Figure
     - old route, B0
     - E16, B0
     - E16, BH
   * - Nets routed by the ECO
     - 529 (all)
     - 66
     - 108
   * - Held nets
     - none
     - 463
     - 442
   * - Unlisted nets with other shapes after the ECO
     - 165
     - 0
     - 0
   * - Router violations after iteration 0
     - 44
     - 27
     - 33
   * - Router violations at the end
     - 0 (iteration 3)
     - 0 (iteration 5)
     - 0 (iteration 5)
   * - ``check_drc`` on the result
     - not run (written after the extraction)
     - 11, as the input
     - 11, as the input
   * - Detailed route
     - 34 s
     - 57 s
     - 56 s
   * - Repair session
     - 52 s, 1.27 GB
     - 69 s, 2.82 GB
     - 67 s, 2.80 GB

The router's ``check_drc`` found the same 11 violations, line for line, in
the routed input and in both results of E16. They lie on nets that the
ECO did not touch (``_196_``, ``net147``, ``clknet_2_1__leaf_clk``,
``ctrl.state.out[2]`` and ``net201``). Case B0 gave the same database
twice (MD5 ``df49279b07a6458282364947473e7dc1``). No held net is special,
and no signal net has special wires, in the written database.

On ``gcd`` the limited route is not faster than the whole one. With held
nets that it cannot move, the router needed five iterations where the
whole route needed three, and the fifth, on the tiles that kept
violations, took 19 s and about 2.2 GB at 4 threads.

Two other routes on the same ECO show why the held nets are made special
rather than only kept. With the wires kept through the global router but
the held nets left as plain nets, the router ended at 0 violations and
changed the shapes of 2 nets outside the list (``_209_`` and ``net183``). A plain ``detailed_route`` on the
unchanged routed ``gcd`` changed the shapes of ``clknet_0_clk``. Removing
the guides of the held nets instead made the router remove their wires.

4 Run E17 on the block
======================

E17 ran ``flow/eco.tcl`` of commit ``e950ad6`` on the block's routed
database of run R6 (``5_route.odb`` and ``5_route.sdc``,
written at 01:46), copied into this build folder, with the block's
configuration and the commands of ``make eco`` with ``ECO_REPAIR = 1``.
Hold repair was left out (``ECO_HOLD_ROUNDS=0``) and both sessions ran
at 4 threads (``ECO_THREADS=4``, ``NUM_CORES=4``). Another full run shared
the machine, so a watcher stopped the trial as soon as the available memory
fell below 5 GB. The extraction session took 4 min 25 s and gave::

    [INFO FLW-0972] eco before: setup WNS -170.3 ps TNS -42.5 ns at slow, hold WNS -118.0 ps TNS -183.3 ns at fast
    [INFO FLW-0973] eco before: 193 slew (6 clock pins), 0 capacitance, 0 fanout, 0 pulse width violations, 14 router violations

In the repair session ``repair_design`` found 136 slew violations, inserted
215 buffers in 136 nets and resized 4 cells, and the clock step resized one
driver in each of its first two passes::

    [INFO FLW-0976] eco: 220 cells new or changed, 0 removed, 2 clock drivers resized, 360 nets to route, 165198 held

The steps of the repair session took the times and memory listed below
(resident size of the session, read every 10 s by the watcher).

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Step
     - Ends at
     - Memory
   * - read, global route, repair, legalisation
     - 02:10
     - 8.8 GB
   * - ``pin_access`` (11 min 31 s)
     - 02:21
     - 10.1 GB
   * - router's read of the design, 15,145 guides
     - 02:22
     - 17.6 GB
   * - track assignment (20 s)
     - 02:22
     - 19.2 GB, peak 19.7 GB
   * - iteration 0, stopped before its first tenth
     - 02:24
     - 20.7 GB

At 02:24:04 the available memory was 3.99 GB, with the other run beside
the trial, and the watcher stopped it. A second repair session on the same
SPEF, started at 02:27 with 28 GB available, gave the same line FLW-0976,
took 11 min 30 s in ``pin_access`` again, reached 17.6 GB at the router's
read and 19.3 GB after track assignment, and was stopped at 02:47:14 at
20.2 GB, with 4.9 GB left, again before the first tenth of iteration 0.
The route of the 360 nets therefore has no figures, and no block database has been written by the limited
route. Before the router routed a net the session already held 17.6 GB:
10.1 GB of database, timing and pin access, and 7.5 GB of the router's own
copy of the block's shapes. The route stage peaked at 26.7 GB at 12 threads
(run P29). Limiting the route to the changed nets therefore does not lower
the floor of the ECO's memory much, and the repair session needs about
21 GB or more beside whatever else runs on the machine.

5 Run E18, the same repair with more memory
===========================================

E18 repeated E17's repair session (same SPEF, same commands, 4 threads,
``ECO_HOLD_ROUNDS=0``) with only a global route stage of run R7 beside it,
which held about 8.5 GB. It gave the same line FLW-0976 (220 cells new or
changed, 360 nets to route, 165,198 held) and went further than E17 before
the watcher stopped it.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - Step
     - Ends at
     - Memory of the session
   * - read, global route, repair, legalisation
     - 05:14
     - 10.2 GB
   * - ``pin_access`` (14 min 1 s at 4 threads)
     - 05:28
     - 10.2 GB
   * - router's read of the design, track assignment (24 s)
     - 05:31
     - 19.4 GB, peak 19.9 GB
   * - iteration 0, first tenth with 0 violations (2 min 30 s)
     - 05:33
     - 30.5 GB
   * - stopped by the watcher (4.9 GB left)
     - 05:33:48
     - 36.2 GB

The router's own line at the first tenth::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:30, memory = 30505.86 (MB).

The route stage of run R6 routed the whole block at 12 threads in 27.6 GB.
The limited route, with 165,198 nets held as special wires, grew past that
in the first tenth of its first iteration, at about 5 GB a minute. Holding
the unchanged nets as special wires therefore costs the router more memory
than routing them, and the ECO route of the block cannot finish on this
machine's 47 GB in this form. The repairs that the ECO was meant to make
after the route (slew, load and hold) are made on the global routes instead
from run R7 on (``flow/global_route_post.tcl``), with margins for the step
to the detailed routes.

6 Not checked
=============

* The limited route has not finished on the block, so its time, its
  violations and its memory past the start of iteration 0 are unknown,
  and ``scripts/eco_wires.py`` has not run on a block database.
* Hold repair on the block (about 10,450 buffers in run E14) has not been
  tried with the limited route.

* The retry after DRT-1231 has not run, since no route stopped with it.
  It now releases a held net named in the stop, which is routed with the
  rest.
* Held nets that were special before the ECO keep their own special wires,
  but no database with such a net has been through the ECO.
* ``check_drc`` finds violations that the router's own report did not
  give (11 on the routed ``gcd`` against the router's 0). Only their
  sameness before and after the ECO was compared.
