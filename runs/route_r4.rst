..  ============================================================================
..  route_r4.rst : run R4, the routed clock and IR drop of R2p, trials E7 to E10
..  ============================================================================

=====================================================================
Run R4: SLVT sweep, leaf trim on global routes, IR drop (E7 to E10)
=====================================================================

1 Routed tree of R2p
====================

Sign-off of run R2p spread the registers' clock arrivals over 259 ps at
SS, where the placement estimate after the tree gave 65 ps. The arrival
at every register clock pin was taken in two one-corner sessions at SS on
sign-off's copy of the final database: one with sign-off's extracted SS
parasitics and one with the placement estimate (clock wires as M5). The
scripts were run from a scratch folder and are not part of the project.

============  ================  ================  ================
Percentile    Estimate (ps)     Extracted (ps)    Difference (ps)
============  ================  ================  ================
1 %           634.8             642.8             8.0
50 %          653.4             687.5             34.1
99 %          672.8             814.4             141.6
all           618.8 to 687.6    626.8 to 874.7
============  ================  ================  ================

The late registers lie in a few units, which hang on the same trunk
nets of the tree. Mean lateness against the estimate, by unit:

===================  ==========  ==============  ============
Unit                 Registers   Mean late (ps)  Worst (ps)
===================  ==========  ==============  ============
``u_bank_xbar``      2,078       103.7           220.3
``u_tx_port``        1,777       84.0            109.4
``u_rx_port``        3,143       78.4            108.2
``u_gap_sweeper``    116         65.5            126.5
``u_reorder_ctrl``   7,619       20.1            192.6
``u_egress_stamp``   1,548       -2.0            32.3
===================  ==========  ==============  ============

Stage by stage, the clock paths of these registers lose their time on a
few trunk nets of the gated branches (the tree under ``clknet_0_clk``),
not at the leaves. The largest step is the buffer that ``repair_clock_nets``
put on a long trunk net, ``wire46724``: 34.1 ps estimated, 119.4 ps
extracted. Routed length and global-route guides of some of these nets
are given below (lengths in um, from the final database and from the
guides of the global-route database).

======================  =======  ===========  ========  ===============
Net                     Sinks    Half         Routed    Guides
                                 perimeter
======================  =======  ===========  ========  ===============
``clknet_3_3_0_clk``    3        75.9         214.7     246.2
``net46723``            4        90.4         146.0     181.8
``net46728``            4        142.1        213.5     261.6
``delaynet_93_clk``     5        128.4        188.7     248.5
``clknet_0_clk_regs``   2        71.0         121.0     144.8
======================  =======  ===========  ========  ===============

The detours are already in the global routes, which the detailed router
followed, so the tree can be judged and trimmed on global-route
parasitics. ``clknet_3_3_0_clk`` went from 23.6 fF estimated to 56.2 fF
extracted. The leaf nets themselves (M2 and M3, about 20 um) differ by
less than 2 ps.

Over the whole tree, 554 of the non-leaf clock nets of R2's global
routes have a half perimeter of 20 um or more. Summed over their guide
boxes on M4 to M7, 154 of them run more than 1.5 times their half
perimeter and 53 more than twice. The worst lie in channel 1 (x of 55 to
95 um) and channel 2 (x near 180 um), among the channel registers and
under the flit buses, where M4 takes most of their length.

2 SLVT sweep of the failing paths
=================================

The flow's setup repair after the tree made two to six moves a minute
(runs P9 to R3), one endpoint at a time. ``flow/vt_swap.tcl`` gives every
logic cell on the worst path to each endpoint within a margin its SLVT
twin, one sweep a pass, and estimates the parasitics again before the next
pass. Its first version (``13a393a``) measured without that estimate:
the new masters had dropped the parasitics of their nets, and the sweep
reported -28.9 ps after four passes where the placement report that
followed gave -149.6 ps. The table gives the sweep of run R4 after
detailed placement (``5a34f85``, margin 30 ps), on the same placement as
run R3 (the content stamps kept synthesis, floorplan and global placement).

=========  ===========  ==========  ==========  ============  =============
Pass       Endpoints    Cells to    WNS (ps)    TNS (ns)      SLVT cells
           within 30ps  SLVT
=========  ===========  ==========  ==========  ============  =============
before     2,983 fail                -212.2      -264.5        13.6 %
1          4,758        6,442       -160.1
2          2,178        460         -145.1
3          2,129        185         -144.5
4          2,100        75          -143.0
5          2,083        42          -143.0
6          2,083        69          -143.0      -67.0         19.4 %
=========  ===========  ==========  ==========  ============  =============

The six passes took 4 minutes 48 seconds. The worst path is then SLVT
from end to end: the drain pick from ``u_drain_sched/ready[0]`` to
``pick_source[2]`` through 22 cells, among them OR4x1 and OR5x1 cells that
drive 10 to 12 fF at 76 to 78 ps each, which only sizing or the RTL can
shorten. The swap keeps every footprint, so the placement stands. Flops
and clock gates stay LVT, as the plan has them, and clock tree cells and
hold buffers keep their cells.

3 IR drop of R2p and trial E9
=============================

Sign-off's static analysis of R2p dropped 49.4 mV (7.85 %) on VSS and
24.4 mV (3.88 %) on VDD at SS, both worst at the three slot map RAMs in
the south band (about 3.5 mW each from Liberty, 0.9 mW from the
specification), with 104.3 mW for the block. The VSS drop grows
smoothly from 12 to 15 mV in the middle of the core to 30 to 49 mV in
the south band, whose RAMs lie 33 um below the lowest VSS feed row
(y = 53.2 um), while the lowest VDD row is at y = 28.2 um.

Trial E9 ran sign-off's own VSS script of that run again, from a
scratch folder, with the sheet and cut resistances of some layers
scaled, which stands in for wider or more straps on the same geometry.

==================================  ================  ================
Layers scaled                       VSS drop          VDD drop
==================================  ================  ================
none (sign-off, R2p)                49.4 mV, 7.85 %   24.4 mV, 3.88 %
M8, M9, V7, V8 at 1/3               26.0 mV, 4.12 %
as above, and M5, M6, V5 at 1/2     22.4 mV, 3.55 %
M8, M9, V7, V8 at 1/100             9.8 mV, 1.56 %
M4 to M9 and their cuts at 1/100    6.1 mV, 0.97 %
M8, M9, V7, V8 at 1/4.5             20.7 mV, 3.29 %   12.7 mV, 2.01 %
==================================  ================  ================

Most of the drop is in the M8 and M9 mesh and its cuts. Both layers stop
at straps of 2 um (MAXWIDTH), so more metal means more straps: 1.92 um
straps every 6 um for each rail give 4.5 times the metal of the 1.6 um
straps every 21.6 um, and the last row of the table estimates that grid
at 3.29 % on VSS and 2.01 % on VDD. That is still over the 2 % of the
specification on VSS. The rest comes from the distance between the south
band and the VSS feed points: VDD, fed 8 um from the RAMs, comes to the
bound. The flow now builds the denser mesh (``flow/pdn.tcl``); no run
has gone through it yet, and the placement of the feed points against the
die's bump grid stays as ``scripts/power_sources.py`` gives it.

4 Trial E7: leaf trim on the global routes
==========================================

E7 ran the global-route step on a copy of R2's tree database at 4
threads, with a post-route hook that trimmed the leaves again on the
global-route parasitics (``flow/clock_trim.tcl`` and
``flow/global_route_post.tcl`` of ``56a88e7``), then the SLVT sweep and
hold repair. Its first attempt made the delay cells before
``global_route -start_incremental``; the router then stopped with a
segmentation fault in ``grt::GlobalRouter::addDirtyNet`` when detailed
placement moved them. The same order crashed on the platform's gcd
example, and cells made after the start were routed, and later removed,
without a fault, which ``56a88e7`` then did. The second attempt ran the
trim, then stopped in the hold repair that followed the SLVT sweep with
``[ERROR EST-0104] inconsistent parasitics state``.

.. code-block:: text

   [INFO FLW-0950] clock tree (global_routing): 1961 leaf nets, 22818 clock pins, arrivals 658.9 to 881.4 ps, target 789.3 ps at the slow corner
   [INFO FLW-0951] clock tree (global_routing): trim pass 1, 10209 delay cells added, 155 taken off, 0 leaves lifted, 0 skipped, step 15.0 ps, arrivals 726.1 to 880.3 ps
   [INFO FLW-0951] clock tree (global_routing): trim pass 2, 51 delay cells added, 2528 taken off, 0 leaves lifted, 0 skipped, step 19.9 ps, arrivals 751.5 to 1066.7 ps
   [INFO FLW-0952] clock tree (global_routing): 10847 delay cells in front of leaf drivers

The clock arrivals on the global routes (658.9 to 881.4 ps) match
sign-off's extraction of the routed R2p (626.8 to 874.7 ps), which
confirms that the tree can be judged after global routing. The trim
itself did not help: to bring the early leaves up to a target set by the
late tail it added 10,209 delay cells, and after the placer had spread
them its second pass left a spread of 315 ps. The leaf trim therefore
stays at the tree stage. The late
tail needs the trunk nets fixed where they detour, which no run has
tried yet.

E7's SLVT sweep on the global routes, on R2's database without setup
repair, swapped 13,356 cells over two passes at -628.0 ps of WNS, and the
resizer's hold repair then stopped at once with EST-0104. The sweep
changes masters outside the resizer; at the tree stage of R4 the setup
repair after it ran, on placement parasitics. The global-route step
therefore keeps only the hold repair (``global_route_post.tcl`` after
``c756c88``), which no run has yet gone through on this design: on the
platform's gcd example the same hold repair on global-route parasitics,
followed by an incremental route, ran without a fault.

5 Run R4
========

R4 is ``make grt`` at 8 threads on an empty build folder. Synthesis,
floorplan and global placement ran at ``13a393a`` and are the same as
R3's (the same WNS of -212.2 ps and TNS of -264.5 ns before the sweep);
placement and the tree stage ran again at ``5a34f85`` after the sweep's
estimate was fixed. Its floorplan has the earlier M8 and M9 mesh.

The tree came out as R3's: 3,463 delay cells after three trim passes and
the clock arrivals at 632.3 to 715.0 ps on the placement estimate. The
SLVT sweep after the tree then ran three passes at a margin of 0 ps.

.. code-block:: text

   [INFO FLW-0960] vt swap: pass 1, 2854 endpoints within 0.0 ps, 1863 cells to SLVT, 26778 of 130948 SLVT, WNS -162.4 ps
   [INFO FLW-0960] vt swap: pass 2, 2258 endpoints within 0.0 ps, 153 cells to SLVT, 26931 of 130948 SLVT, WNS -162.5 ps
   [INFO FLW-0960] vt swap: pass 3, 2159 endpoints within 0.0 ps, 70 cells to SLVT, 27001 of 130948 SLVT, WNS -162.6 ps
   [INFO RSZ-0094] Found 2143 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 21 out of 2143 (1.00%) violating endpoints...

R3 had entered the same repair with 6,863 failing endpoints and a WNS of
-258.4 ps. The repair of the worst 1 % went on at about four iterations a
minute, as in the earlier runs.

=========  ==========  ============  ============
Iteration  WNS (ps)    TNS (ns)      Time
=========  ==========  ============  ============
0          -162.6      -145.4        0
170        -105.3      -63.7         about 40 min
510        -74.3       -41.2         about 2 h 20 min
530        -77.4       -41.1         stopped
=========  ==========  ============  ============

R4 was stopped there, with its tree stage unfinished, and the repair is
now bounded by passes instead (``6cdd0f9``): eight passes over the worst
1 % should come to about 170 iterations. Hold repair, the hold chains
and global routing did not run in R4.

6 Run R5
========

R5 is ``make grt`` at 8 threads in the worktree of trial E10, at
``6cdd0f9``. Its synthesis and floorplan are E10's, with the denser M8
and M9 mesh, and the content stamps kept them. Global and detailed
placement with the SLVT sweep came out exactly as R4's (WNS -317.8 ps
after global placement, -143.0 ps and -67.0 ns after the sweep, 24,185 of
124,475 cells SLVT). Its tree stage, with the setup repair bounded to
eight passes, was stopped unfinished; the placed database is kept for the
next tree stage.
