..  ============================================================================
..  skew_p41.rst : useful skew at the tree, clock twins in the ECO, bump pads
..  ============================================================================

=====================================================================
Runs R12, P41, E22 and E23: useful skew and the feed of the IR drop
=====================================================================

1 Cause
=======

Run R11's worst setup path at its global route ran from
``u_drain_sched/ready[116]`` to ``pick_position[2]`` (-230.4 ps). Its
launch clock arrived at 671.8 ps and its capture clock at 560.5 ps, with
37.6 ps of reconvergence credit, so 73.7 ps of the miss was clock. Over
the 400 worst endpoints the launch clock stood on average 91.6 ps after
the capture clock, net of that credit. The leaves of the drain's northern
registers (``clknet_leaf_665`` to ``690``, x 119 to 153 um, y 99 to
125 um) arrived 50 to 60 ps after those of its southern ones, and several
of them carried two of the trim's delay cells, which the trim had put
there on the placement estimate. The same region was the late one in run
R10.

The tree's trim brings every leaf to one arrival and does not look at the
slack of the registers behind it. A register of the drain pick launches
into the pick and captures the pick's result, so the two ends of its paths
want different arrivals.

2 Changes
=========

``flow/clock_skew.tcl`` moves each leaf net on a failing path, after the
tree stage's SLVT passes and before its setup and hold repair. For every
leaf it reads the worst setup slack at its registers' inputs (capture) and
at their outputs (launch), and moves the leaf by whole delay cells (15 ps
each) toward the middle of the two: later by adding delay cells where the
capture side fails, earlier by taking off trim cells where the launch side
fails. At most two cells a leaf move in each of two passes. The leaves of
port registers keep their arrival, since the port budgets count from the
tree's mean.

A second pass on the global routes was written and taken out again before
any run reached it. Delay cells made in the database ahead of the
incremental route had stopped its end in run R7 (signal 11 in
``addDirtyNet``), and an estimate from the global routes inside the
incremental mode stops the stage (``EST-0005``, run R7c).

The ECO stage (``flow/eco_vt.tcl``) swaps the delay cells and the buffer
of each leaf on a failing path to a faster twin where its registers launch
the failing path, or a slower one where they capture it, while the hold
slack at FF that the swap takes stays above the guard of 10 ps. The twins
keep every wire.

Sign-off's IR drop fed each bump at one point on the nearest M9 strap of
its rail. The feed now takes each bump as a pad 16 um wide over every M9
strap of its rail beneath it, fed at points 2 um apart along the pad
(``scripts/power_sources.py``), and the integration notes make that pad a
requirement on the die.

3 Trials and runs
=================

E23 ran the skew pass alone on run R11's tree database with the placement
estimate (a session of its own, two threads)::

    worst slack max -61.15
    [INFO FLW-0970] clock skew: pass 1, 40 leaves moved, 16 delay cells added, 49 taken off, WNS -61.2 to -19.6 ps
    [INFO FLW-0970] clock skew: pass 2, 26 leaves moved, 3 delay cells added, 39 taken off, WNS -19.6 to -16.6 ps

E22 ran the ECO stage's clock pass on run R10's routed database after its
SLVT swap, with the flow's extraction::

    [INFO FLW-0993] eco vt: clock pass 1, 15 leaves earlier, 0 later, 158 kept for hold, 16 cells swapped
    [INFO FLW-0990] eco vt clock pass 1: setup WNS -193.8 ps TNS -12.8 ns at slow, hold WNS -55.6 ps TNS -7.7 ns at fast
    [INFO FLW-0993] eco vt: clock pass 2, 12 leaves earlier, 0 later, 159 kept for hold, 12 cells swapped
    [INFO FLW-0990] eco vt clock pass 2: setup WNS -193.8 ps TNS -12.9 ns at slow, hold WNS -55.6 ps TNS -7.7 ns at fast

Most leaves on failing paths were kept for hold, by scan paths that the
tree's hold repair left just above 0 ps, and the worst path's leaf among
them. The flow runs one pass.

R12 is ``make grt`` of main's RTL at ``ab32f93`` with main's flow, from a
clean clone and the Makefile's thread counts. P41 is the same placement
(R12's synthesis, floorplan and placement, copied with their stamps) with
the skew pass at the tree. Its global route hook was made to skip the
second pass described above, which it would otherwise have run.

The two runs are compared below on the flow's own reports (tree stage on
the placement estimate, global route stage on the global routes).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - R12
     - P41
   * - clock arrivals at SS after the trim
     - 591.6 to 796.2 ps
     - the same
   * - tree, setup before the resizer's setup repair, WNS / end TNS
     - -55.1 ps / -621.2 ns
     - -55.1 ps / -497.1 ns
   * - tree, setup after that repair, WNS / end TNS
     - -47.7 ps / -574.4 ns
     - -39.3 ps / -236.0 ns
   * - tree, hold buffers of the repair (func, then shift)
     - 9,840 and 3,160
     - 10,016 and 3,304
   * - utilisation after the tree
     - 58.21 %
     - 58.23 %
   * - global route overflow
     - 63 (M4 19, M5 14, M6 26, M7 4)
     - 47 (M4 13, M5 12, M6 19, M7 3)
   * - global route, clock slack of the stock report
     - -357.8 ps
     - -218.9 ps
   * - global route, setup WNS / TNS after the hook's repair
     - -220.5 ps / -29.4 ns
     - -396.5 ps / -22.3 ns
   * - global route, drain pick (``pick_position[1]``)
     - -178.2 ps
     - -144.7 ps
   * - global route, hold WNS
     - -137.6 ps
     - -120.9 ps
   * - tree and global route stages
     - 73 and 59 min
     - 88 and 58 min

P41's skew pass moved 109 leaves in its first pass (12 delay cells added,
192 taken off) and 35 in its second (24 added, 26 taken off); the WNS that
the resizer started from stayed at -55.1 ps, at an endpoint whose leaf
also launches, while the total over the failing endpoints fell by a fifth.
On the global routes the drain pick gained 33.5 ps, hold 16.7 ps and TNS
7.1 ns. P41's worst path is new: ``u_reroute/shadow_is_active`` to
``u_spray/drop_event``, whose last net, driven by a wire buffer of the
hook's repair, reads 75.2 fF and 972.9 ps of slew at the flop after the
incremental route. In both runs the overflow lies at the pin edges of the
flit macros that face channel 2: column C's east edge (x 150 to 160 um, y
190 to 250 um), and in P41 also column D's west edge (x 190 to 210 um).

4 Route and ECO of P41
======================

P41r is the detailed route of P41's global routes at 12 threads (81
minutes), followed by the ECO stage (``flow/eco_vt.tcl``, 8 threads,
flow's extraction), both called through the flow scripts directly, since
P41's stamps no longer matched its checkout. The router ended after 12
iterations with 63 violations, 22 of them shorts, 17 of those on M6::

    Viol/Layer          M3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      1      0      3      0
    EOL                  0      0      0      2      0      1
    Metal Spacing        0     13      0      2      0      1
    Short                1      2      1      1      0     17
    eolKeepOut           0      3      0      9      0      6

The ECO stage's lines::

    eco vt before: setup WNS -407.9 ps TNS -41.2 ns at slow, hold WNS -134.1 ps TNS -59.6 ns at fast
    eco vt pass 4: setup WNS -342.2 ps TNS -10.3 ns at slow, hold WNS -134.1 ps TNS -59.6 ns at fast
    eco vt: clock pass 1, 13 leaves earlier, 2 later, 173 kept for hold, 16 cells swapped
    eco vt clock pass 1: setup WNS -342.2 ps TNS -8.9 ns at slow, hold WNS -134.1 ps TNS -59.4 ns at fast
    eco vt: slew pass 1, 364 report lines over the limit, 92 drivers, 56 to SLVT, 0 kept for hold
    eco vt: slew pass 2, 288 report lines over the limit, 72 drivers, 0 to SLVT, 0 kept for hold

The worst setup endpoints after the ECO, read on its database and SPEF
(slow corner), are ``u_spray/drop_event`` (-342.2 ps, the net of section
3), then ``u_reorder_ctrl/visit_expected[14]`` (-147.6 ps) and the drain
pick (``pick_position[1]`` -140.8 ps, ``pick_source[0]`` -133.6 ps). The
worst hold endpoints at FF are the transmit path's ``u_spray/result_body``
(-134.1 and -123.6 ps) and ``u_egress_stamp/egress_data`` (-118.3 ps and
above).

Against release 1.0's figures (setup -170.3 ps, hold -118.0 ps, 14 router
violations with 2 shorts) P41r misses all three, and it misses R10's
(-193.8 ps, -55.6 ps, 12 violations without a short) as well. The
overflow at the macro pins facing channel 2 became the router's shorts,
and the clock pass moved few leaves for the same reason as in E22.

5 Not run
=========

No sign-off has run on R12, P41 or P41r, and R12 and P41 were not routed
by the flow's own route stage. The IR drop with the pad feed has not been
measured: the next sign-off of a routed database gives its first figure.
