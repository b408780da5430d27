..  ============================================================================
..  runs.rst : table of implementation and verification runs
..  ============================================================================

=================
Rewarewa-RRU runs
=================

1 Runs
======

Every run that decided something is listed below, with a record of its own
where the table names one. Cell counts are Yosys's, after technology mapping
with the flow's settings (``-noabc``, hierarchy kept); the instance count of
a placement adds taps and repair buffers. WNS and TNS are setup at the slow
corner in mode ``func``; hold is at the fast corner. Columns that a stage
does not reach are empty.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 10 10 8 8 6 14

   * - Run
     - What
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - S1
     - first full RTL, BANKS = 8
     - synthesis
     -
     -
     -
     -
     -
     - 130,681 cells
   * - S2
     - RTL of the bench pass, BANKS = 8
     - synthesis
     -
     -
     -
     -
     -
     - 111,643 cells, 13,676 um2
   * - S3
     - as S2 with BANKS = 4
     - synthesis
     -
     -
     -
     -
     -
     - 107,825 cells, 13,376 um2
   * - P1
     - first placement, BANKS = 8
     - detailed placement
     - -1,189
     - -5,278
     - -14.1
     -
     -
     - 52.3 % of 87,006 um2
   * - P2
     - placement of the RTL of the epoch rule, density 0.5
     - detailed placement
     - -1,148
     - -5,573
     -
     - 62,062 (trial route)
     -
     - 50.1 % of 87,006 um2
   * - P3
     - restructured receive path, scan flops and chains, per-channel crossbar
     - detailed placement
     - -580
     - -2,581
     -
     -
     -
     - 113,430 cells
   * - P4
     - CI global placement of the RTL of f4785d8
     - global placement
     - -494
     - -5,134
     -
     -
     -
     - 110,256 cells
   * - F1
     - clock tree and global route on the P3 placement
     - global route (stopped at pass 8)
     -
     -
     - -156 (before repair)
     - 42,686 at pass 5
     -
     - 53.5 % of 87,006 um2
   * - M1
     - protocol models
     - model check
     -
     -
     -
     -
     -
     -
   * - U1
     - mutants on the first passing bench
     - sign-off mutants
     -
     -
     -
     -
     -
     - 21 of 30, 12 of 20
   * - M2
     - pipeline model of the restructured receive path
     - model check
     -
     -
     -
     -
     -
     - 19 of 20 configurations as expected
   * - U2
     - mutants on the sharper bench
     - sign-off mutants
     -
     -
     -
     -
     -
     - 25 of 30, 13 of 20
   * - U3, U4
     - mutants on the sharper bench, RTL before the restructure
     - sign-off mutants
     -
     -
     -
     -
     -
     - 29 of 30, 20 of 20
   * - U5
     - mutants on the restructured RTL (CI, commit f4785d8)
     - sign-off mutants
     -
     -
     -
     -
     -
     - 21 of 30, 17 of 20
   * - U6
     - mutants with the egress hold, plain first flit and latency checks (commit edd2899)
     - sign-off mutants
     -
     -
     -
     -
     -
     - 24 of 30, 17 of 20
   * - C1
     - own checks on the RTL and the P2 database
     - own scripts
     -
     -
     -
     -
     -
     - reset check misses on xbar_eg_plane
   * - M3
     - pipeline model with the documented ready lag
     - model check
     -
     -
     -
     -
     -
     - 20 of 20 configurations as expected
   * - M4
     - pipeline model with the outcome register, sweeper visits and the request drop
     - model check
     -
     -
     -
     -
     -
     - 21 of 22 as expected, miss in pipeline-early-send
   * - U7, U8
     - mutants before and after the checks for the U6 survivors (commits 44ce542, 6bb1344)
     - sign-off mutants
     -
     -
     -
     -
     -
     - 24 to 28 of 30, 18 to 19 of 20
   * - F2
     - 50 % outline, receive pins along the array, chains by clock leaf (RTL of 8abfc8c)
     - global route (stopped at pass 7)
     - -175.7
     - -542
     - -98 (before repair, tree T0)
     - 100,467 at pass 5
     -
     - 109,683 cells
   * - G1
     - F2 with the channel registers fixed in bit order and the header pins in the south band
     - global route
     - -308.8
     - -1,111
     - not repaired
     - 5,818 at pass 5
     -
     - 49.8 % of 93,064 um2 after the tree
   * - P5
     - placement of the reorder RTL of d1a9be2 on the settings of G1
     - detailed placement
     - -396.0
     - -318
     -
     -
     -
     - 111,309 cells
   * - T3
     - clock gates only on enables of 33 flops or more, RTL of P5
     - clock tree
     -
     -
     - -146.5 (before repair)
     -
     -
     - 118,934 cells
   * - U9
     - make test on the reorder RTL of d1a9be2 and the bench of U8 (commit 7ba6d4e)
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     - 27 of 30, 19 of 20
   * - U10
     - bench with the directed V1 case in the window run (commit ca2f48e)
     - sign-off bench, mutants
     -
     -
     -
     -
     -
     - 27 of 30, 19 of 20
   * - R1
     - P5's placement, tree without a rule, hold repair at 0 ps, 10 % on M4 to M7 (commit 5d12e6b)
     - global route, stopped in its incremental step
     -
     -
     - -136.9 after repair (-82 ns)
     - 1,070 after 15 passes
     -
     - 50.69 % of 93,064 um2 after the tree
   * - H1
     - judge for a held and a stepped state, window test by compares (commits 5dcc76b, cf954c5)
     - unit synthesis, bench, mutants
     -
     -
     -
     -
     -
     - 27 of 30, 19 of 20; outcome registers 872 to 766 ps
   * - t1, t2
     - clock gates centred, no port branches, leaves trimmed (commits de729db, 5dd69f6), on P5's placement
     - clock tree
     -
     -
     - -98.9 before repair (t2)
     -
     -
     - spread 53 ps at SS (c0: 194)
   * - U11
     - window run with arrivals judged around their source's pick (commit 96bc577)
     - sign-off bench, mutants
     -
     -
     -
     -
     -
     - 28 of 30, 19 of 20
   * - P6
     - RTL of H1 with tree t2 (commit 5dd69f6)
     - clock tree with hold repair
     - -176.7
     - -108
     - -76.8 after repair (-30 ns)
     -
     -
     - 111,537 cells; 50.63 % after the tree
   * - U12
     - .ci/run on a clean checkout of commit 0cd0d1a (frozen RTL, outline of P6)
     - sign-off bench, coverage, mutants; flow to global placement
     -
     -
     -
     -
     -
     - 99.3 % lines, 99.0 % branches; 28 of 30, 19 of 20; 47.9 % placed
   * - R2
     - make signoff from commit 4b58822 on an empty build (frozen RTL, 50 % outline)
     - detailed route, stopped in its third iteration (global route stopped once by EST-0005)
     - -553.2 after the tree
     - -469
     - -43.6 after repair (-12.3 ns)
     - 433 after 15 passes
     - 17,444 after the second iteration
     - 111,537 cells; 49.99 % after the tree; 14.59 % SLVT
   * - P8
     - the two RTL steps of H6 (commit bce52db) with the flow of R2
     - detailed placement
     - -168.5
     - -263
     -
     -
     -
     -
   * - P9
     - R2's flow with no setup check on scan_en in the flow, setup repair and slew repair after the tree
     - clock tree, stopped in setup repair at iteration 890
     - -336.1 placed; -108.4 in repair (flow's view)
     - -84.1 placed
     -
     -
     -
     -
   * - E1
     - delay chains at every failing hold endpoint, on a copy of R2's tree
     - clock tree
     -
     -
     - +1.0 (3,518 endpoints fixed, 4,797 buffers)
     -
     -
     -
   * - E2
     - delay cells shared under a clock gate moved in front of it, on a copy of R2's tree
     - clock tree
     - -503.0
     - -463
     -
     -
     -
     - 1,380 delay cells fewer
   * - P10
     - P9's placement, setup repair with an iteration bound, chains at every endpoint (commit 22c268c)
     - clock tree, stopped in setup repair at iteration 791
     - -191.7 in repair (flow's view)
     -
     -
     -
     -
     -
   * - P11
     - P10 with the gate delay cells and setup repair on 5 % of the endpoints (commit 3a5b444)
     - clock tree, stopped in setup repair at iteration 1,190
     - -86.4 in repair (flow's view)
     -
     -
     -
     -
     -
   * - E3
     - setup repair on the worst 1 % of failing endpoints, on a copy of R2's tree
     - clock tree, stopped before the end of the repair
     - -239.8 after 60 iterations
     -
     -
     -
     -
     -
   * - R2p
     - R2's global route with pins of legal width, detailed route, GDS, full sign-off (twice, the second to its verdict)
     - sign-off, SIGNOFF FAIL (21 checks pass)
     - -651.8 (sign-off)
     - -879.9
     - -204.8
     - 433
     - 332 (router), 63 LVS shorts
     - 49.99 %, 140,862 cells
   * - E6
     - one more round of the router on R2p's routed database
     - stopped in its second iteration
     -
     -
     -
     -
     - 332 after the first
     -
   * - R3
     - ``make grt`` at 4 threads from ``e3163e5``: pins of minimum area, setup repair on 1 %
     - clock tree, stopped in its setup repair
     - -116.4 after 590 iterations (flow's view)
     - -164.5 (flow's view)
     -
     -
     -
     - 111,537 cells
   * - E4
     - R3's placement, clock gates over 32 registers split (290 from 29)
     - clock tree, stopped in the repair of slew and load (ORD-2018)
     - not reached
     -
     -
     -
     -
     - 604 gates, 281 failing
   * - E5
     - R3's RTL with gates on groups of 64 registers or more
     - clock tree, before setup repair
     - -316.8
     - -1,042.7
     -
     -
     -
     - 119,726 cells
   * - E7
     - leaf trim and hold repair on the global routes of R2's tree (commit 56a88e7)
     - global route and trim of two passes, then EST-0104 in hold repair
     - -628.0 (global routes)
     -
     -
     -
     -
     - clock arrivals 658.9 to 881.4 ps, after the trim 751.5 to 1,066.7 ps, 10,847 delay cells
   * - E9
     - R2p's IR drop again with M8 and M9 resistance scaled
     - sign-off's IR script, copied
     -
     -
     -
     -
     -
     - VSS 7.85 % (as built) to 3.29 % (4.5 times the metal)
   * - E10
     - floorplan with the denser M8 and M9 mesh (commit 7a7c0b0)
     - floorplan, supply connectivity
     -
     -
     -
     -
     -
     - VDD and VSS connected over 23 macros and 12,318 taps
   * - R4
     - empty build; SLVT sweep after placement and the tree (commits 13a393a to 5a34f85)
     - clock tree, stopped in setup repair at iteration 530
     - -143.0 placed; -162.6 after the tree and sweep, -77.4 at repair iteration 530 (flow's view)
     - -67.0 placed
     -
     -
     -
     - 19.4 % SLVT placed
   * - R5
     - flow of 6cdd0f9 (denser M8 and M9 mesh, bounded setup repair) on E10's synthesis and floorplan
     - detailed placement; the tree stage was stopped unfinished
     - -143.0 placed
     - -67.0 placed
     -
     -
     -
     - 19.4 % SLVT placed, the placement of R4
   * - P12
     - ``make place`` of 97603d8 on an empty build folder
     - detailed placement
     - -143.0
     - -67.0
     -
     -
     -
     - 111,537 cells, 19.4 % SLVT
   * - Q1
     - equivalence of the drain scheduler with a top code register against 97603d8
     - proof
     -
     -
     -
     -
     -
     - 8,425 of 8,425 signals proven
   * - P13
     - P12 with the top code register of Q1
     - detailed placement
     - -251.1
     - -64.8
     -
     -
     -
     - 116,339 cells, 22.4 % SLVT

   * - P14
     - the drain pick searched in every class, E plus one in a module of its own
     - detailed placement
     - -203.4
     - -23.1
     -
     -
     -
     - 118,384 cells, 20.4 % SLVT
   * - Q2
     - equivalence of P14's ``drain_sched`` and ``reorder_ctrl`` against e3bc4dc
     - proof
     -
     -
     -
     -
     -
     - 7,986 and 31,476 signals proven
   * - P15
     - pointer and source from the grant, restart by pick decode, release steps ahead of the select
     - detailed placement
     - -216.0
     - -24.6
     -
     -
     -
     - 116,886 cells, 20.2 % SLVT
   * - P16
     - group halves kept apart, restart register, position by source number
     - detailed placement
     - -260.4
     - -10.9
     -
     -
     -
     - 118,971 cells, 20.8 % SLVT
   * - Q3
     - equivalence of P16's ``reorder_ctrl``, assuming a select that matches its source
     - proof
     -
     -
     -
     -
     -
     - 25,026 signals proven
   * - P17
     - P16 with the position from the grant and the room selected in the scheduler
     - detailed placement
     - -130.6
     - -28.2
     -
     -
     -
     - 134,790 instances after placement (synthesis count not kept), 20.1 % SLVT
   * - Q4
     - equivalence of P17's ``drain_sched``, room select taken back to the old input
     - proof
     -
     -
     -
     -
     -
     - 7,977 signals proven
   * - P18
     - per-class groups below the choice from its prefix, drain hold flop
     - detailed placement
     - -128.1
     - -4.1
     -
     -
     -
     - 118,781 cells, 21.6 % SLVT
   * - Q5
     - equivalence of P18's ``drain_sched``, and of its ``reorder_ctrl`` under the select assumption
     - proof
     -
     -
     -
     -
     -
     - 7,977 and 25,026 signals proven
   * - P19
     - P18 with the position selected per class (6 threads)
     - detailed placement
     - -241.9
     - -34.2
     -
     -
     -
     - 125,188 cells
   * - P20
     - P18 with counters stepped under an enable and the release step split at the select
     - detailed placement
     - -114.0
     - -0.9
     -
     -
     -
     - 121,357 cells, 20.8 % SLVT
   * - Q6
     - equivalence of P20's ``reorder_ctrl`` under the select assumption
     - proof
     -
     -
     -
     -
     -
     - 25,026 signals proven
   * - P21
     - P20 with each group's member number formed before the group choice
     - detailed placement
     - -251.9
     - -31.6
     -
     -
     -
     - 123,482 cells, 21.4 % SLVT
   * - Q7
     - equivalence of P21's ``drain_sched``
     - proof
     -
     -
     -
     -
     -
     - 7,977 signals proven
   * - P22
     - P20 again, on its source number rewritten after P21
     - detailed placement
     - -114.0
     - -0.9
     -
     -
     -
     - 121,357 cells, 20.8 % SLVT; same figures as P20
   * - Q8
     - equivalence of P22's ``drain_sched``
     - proof
     -
     -
     -
     -
     -
     - 7,977 signals proven
   * - Q9
     - equivalence of P22's ``reorder_ctrl`` under the select assumption
     - proof
     -
     -
     -
     -
     -
     - 25,026 signals proven
   * - P23
     - place stage of P22 with setup repair of the worst endpoint after the SLVT sweep
     - detailed placement
     - -42.5
     - -0.3
     -
     -
     -
     - 121,357 cells, 21.07 % SLVT
   * - P24
     - P23's repair with every register held, on P22's database (scratch script)
     - detailed placement
     - -49.6
     - -0.4
     -
     -
     -
     - 3 endpoints below -47 ps; not taken
   * - C1
     - tree and global route of P23 (flow of 0c042cc)
     - global route, stopped in its hold repair
     - -151.1 after the tree; -931.5 at global route
     -
     - 3 port endpoints after the tree (flow)
     - 2,875 after 15 passes
     -
     - 142,275 instances after the tree, 7,181 hold buffers
   * - U13
     - make test on the sources of P22 with the round-robin trials in every class
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     - 99.3 % lines, 98.8 % branches; 28 of 30, 18 of 20
   * - U14
     - make test with twin round-robin trials in classes 7 to 1
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     - 99.3 % lines, 98.8 % branches; 28 of 30, 18 of 20; mutant 20 still survives
   * - U15
     - make test with lone-pick and stream trials for every pointer bit of classes 1 to 7
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     - 99.3 % lines, 98.8 % branches; 29 of 30, 18 of 20
   * - A1
     - hand-off views at SS, TT and FF and the abstract check on C1's tree database, placement estimate (scripts of 323cf42); pin order from a new floorplan
     - tree database, no stage run
     -
     -
     -
     -
     -
     - input arcs within 0.00 ps; clock to output off by up to 32.8 ps (latest) and 58.2 ps (earliest) at SS, check fails
   * - M5
     - pipeline model with the sweeper's request dropped after a release step (review row V3)
     - model check
     -
     -
     -
     -
     -
     - 23 of 23 as expected, pipeline-early-send passes
   * - U16
     - bench, coverage and mutants with the release step watch of the sweeper's requests
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     - 99.3 % lines, 98.8 % branches; 29 of 30, 18 of 20 (lock failed there, on limits older than commit fb89e29)
   * - U17
     - bench with the reroute bounds and plane telemetry of plane_fail and the V3 case in window (commits c06290f to 30ceb14)
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     - 11 of 12 runs on the RTL before the V3 fix, window fails on V3; with the fix (a scratch copy of the RTL of run M5): 99.3 % lines, 98.8 % branches; 29 of 30, 18 of 20
   * - P25
     - bank array 30 um higher, south band 125 um (RTL of 0c042cc)
     - placement
     - -9.6
     -
     -
     -
     -
     - 133,686 instances
   * - P25B
     - P25 with partial placement blockages over the channels
     - detailed placement, stopped (DPL-0036)
     -
     -
     -
     -
     -
     -
   * - G25
     - global route of P25's placement before the tree (separate session)
     - global route
     - -55.2
     - -0.5
     -
     - 0
     -
     -
   * - C2
     - tree of P25 and global route (flow of 0135ffb)
     - global route, stopped in its hold repair
     - -160.9 (grt), -39.6 (tree)
     -
     - -95.4 at grt
     - 0
     -
     - 51.32 % utilisation
   * - E11
     - small clock gates driving their registers directly, on C1's tree (separate session)
     - trial
     -
     -
     -
     -
     -
     - gated sinks at 140 to 250 ps of slew, not taken
   * - E12
     - leaf copies of small clock gates, on C1's tree (separate session)
     - trial
     - -144.0 (worst enable)
     -
     -
     -
     -
     - not taken
   * - Q10
     - reorder control with the one-hot outcome select against 03803f6
     - equivalence
     -
     -
     -
     -
     -
     - 31,800 cells proven
   * - P27
     - one-hot outcome select, V3 watch, scan_en at 0 in the flow, shift hold pass, port lead (RTL of 16e2b3b)
     - global route, stopped in its hold repair
     - -157.1 (grt), -90.1 (tree), -54.1 (placement)
     - -3.0 (tree)
     - 27 endpoints short after the tree
     - 21
     -
     - 51.84 % utilisation
   * - P28
     - P27's flow with the channel write words loaded in every cycle (9690c70)
     - tree
     - -68.3 (tree), -29.2 (placement)
     - -2.5 (tree)
     - 10 endpoints short after the tree
     -
     -
     - 51.71 % utilisation
   * - G28
     - global route of P28's tree (separate session)
     - global route
     - -181.0
     - -23.0
     -
     - 70
     -
     -
   * - U18
     - make test on a clean clone of 16e2b3b
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     - 99.3 % lines, 98.8 % branches; 29 of 30, 18 of 20
   * - E13
     - ECO stage (commits b39ac72 and 9c8c1ee) on the platform's gcd, routed at 40 % utilisation, clock 950 ps
     - ECO on the routed database, not the block's
     - -128.4 before, -127.5 after (gcd)
     - -2.0 before, -2.1 after (gcd)
     - -8.3 before, 0.0 after (gcd)
     -
     - 0 after
     - 42 hold buffers; the same database in four runs at 4 and 2 cores
   * - U19
     - .ci/run on a clean clone of 18a1663 (empty HOME)
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - passed in 21 min 3 s
   * - G29
     - global route of P28's tree, then design repair and setup repair on the global routes (separate session, stopped in the setup repair)
     - global route and its design repair
     - -227.8 (one endpoint), -104.3 next; -181.0 before the repair
     - -19.2
     -
     - 70
     -
     - 481 buffers in 260 nets; scan_en unbuffered (474 ns at 23,394 pins)
   * - P29
     - P28's placement with the scan enable's buffer tree and the design repair on the global routes (fe9d5c6)
     - global route
     - -134.9 (grt), -68.4 (tree)
     - -23.6 (grt)
     - -136.3 at FF (grt), 4,298 endpoints
     - 45
     -
     - 52.02 % utilisation; 487 buffers in 265 nets at grt
   * - U20
     - .ci/run on a clean clone of fe9d5c6 (empty HOME)
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - passed in 18 min 56 s
   * - P29 route
     - make route of P29's global route (12 threads), then the ECO's extraction session (OpenRCX, flow's figures)
     - detailed route; ECO repair running
     - -179.0 (extracted)
     - -36.7 (extracted)
     - -155.8 at FF (extracted)
     -
     - 54 router violations (20 shorts), 0 antenna
     - 345 slew (6 clock pins), 0 capacitance, 0 pulse width; route 57 min
   * - P30
     - P29's placement, every SRAM Liberty clock pin off the macro tree (28 pins), ORFS steps at 4 threads in a separate folder
     - global route
     - -147.8 (grt), -70.8 (tree)
     - -15.0 (grt)
     - -198.5 at FF (grt)
     - 72
     -
     - context RAM write data -92.6 (P29: -134.9)
   * - U21
     - .ci/run on a clean clone of cd9d51f (empty HOME)
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - passed in 17 min 34 s
   * - E14
     - ECO on P29's route with hold repair (make signoff, ECO of commit a36033b at 12 threads): 240 slew buffers, 5,521 hold endpoints to 0 with about 10,450 buffers, 18,494 nets to route again
     - ECO router, iteration 0
     -
     -
     - 0 at FF before the route (ECO's view)
     -
     - 99,833 at 90 % of iteration 0
     - killed out of memory (34.9 GB), the router routes every net again
   * - E15
     - as E14 without hold repair (ECO_HOLD_ROUNDS=0, ECO_THREADS=8 on make's command line): 254 cells, 410 nets to route again
     - ECO router, iteration 1
     -
     -
     -
     -
     - 67,179 after iteration 0
     - killed out of memory (33.4 GB) in iteration 1
   * - P31
     - hold repair on the global routes of P30 (trial branch, commit ca6b0ce, do-5_1_grt at 4 threads)
     - global route, start of hold repair
     -
     -
     - -197.3 at FF, 9,269 endpoints, TNS -642.3 ns
     - 72
     -
     - stopped after 61 min to free memory for E15; not taken into the flow
   * - A2
     - early and late libraries per corner, clock to output timed on the flat block at the model's loads; abstract check per library, tables read as OpenSTA reads them; P29's routed database with the flow's extraction before the ECO (commit bd1901a)
     - routed database, no stage run
     -
     -
     -
     -
     -
     - check passes at SS, TT and FF, worst 0.39 / 0.21 / 0.16 ps; hand-off and check 15 min at 4 threads
   * - R5
     - final, GDS and sign-off of P29's route as the router left it, no ECO (ORFS final and GDS steps, flow variant eco, 8 threads; signoff run -j 8 --record; clock report at SS, TT and FF; own checks)
     - sign-off
     - -179.0 (sign-off)
     - -36.56
     - -155.8 at FF (5,418 endpoints)
     - 45 (P29)
     - 54 router, 20 shorts, 15 LVS shorts
     - SIGNOFF FAIL (slack and electrical on two stale pending rows, the rest open); IR 2.10 / 2.07 %, port skew 72.6 ps, clock slew 97.6 ps; own checks pass; 99 min of sign-off
   * - A3
     - make handoff-views and abstract-check (scripts of bd1901a) on R5's final database, make check-pins and port-budget on it
     - final database, no stage run
     -
     -
     -
     -
     -
     - check passes at SS, TT and FF, worst 0.39 / 0.21 / 0.16 ps; pins match doc/pins; every port group within budget; views 14 min at 4 threads
   * - U23
     - .ci/run on a clean clone of 9ca0319 (empty HOME)
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - passed in 22 min 45 s
   * - U22
     - directed bench trials of the visit count after E came back (run window) and of a release at once at a present head (run single_flit, review row V3), commit f4bf12c on a side branch, sign-off's bench check
     - bench
     -
     -
     -
     -
     -
     - both fail on the current RTL: window releases source 31 by the visit of edge 28426, which saw E back at the value stored before E moved; single_flit does not deliver e + 1 behind a present head
   * - U24
     - the trials of U22 on the main line with pending rows for both runs, make test's checks
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     - bench open on the two rows, but coverage and mutants stop: both need every run to pass on the unmutated RTL; the trials were not landed
   * - U25
     - .ci/run on a clean clone of 70b63c5 (empty HOME)
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - passed in 24 min 36 s
   * - P32
     - R6's placement, every leaf buffer under a clock gate behind its own copy of the gate, clocked from the nearest leaf input of the register tree (side branch, tree stage at 8 threads)
     - tree stage, leaf trim
     -
     -
     -
     -
     -
     - 1,451 copies; arrivals 449.9 to 1,039.9 ps before the trim and 20,736 delay cells (R6: 531.2 to 737.9 ps, 3,956); stopped
   * - P33
     - R6's placement, clock gates split before the tree into copies of at most 32 registers within 50 um (side branch, tree stage at 8 threads)
     - tree stage, design repair after the scan restitch
     -
     -
     -
     -
     -
     - 1,212 gates; arrivals 510.6 to 658.3 ps before the trim, 555.0 to 690.8 ps after (R6: 645.5 to 770.3 ps); resizer stopped with signal 11, as in E4
   * - P34
     - leaf trim of the tree stage again on R6's global routes (side branch); in the global route stage it stopped with EST-0005, then judged in one session on R6's 5_1_grt.odb at SS
     - global route, trim only
     - -145.5 at SS (-139.0 before)
     -
     - -92.7 at SS, 1,081 endpoints (-69.1, 1,751 before)
     - 46 (R6)
     -
     - spread 193.2 to 165.8 ps, 8,195 delay cells (3,956 before); not taken into the flow
   * - R6
     - make signoff SIGNOFF_ARGS=--record on a clean clone of da52648, empty build/ and HOME (stages at 8 threads, router at 12, sign-off -j 8); ECO passed on; 5 h 13 min
     - sign-off
     - -170.3 (sign-off)
     - -42.44
     - -118.0 at FF (5,278 endpoints)
     - 46
     - 14 router (2 shorts), 2 LVS shorts, no DRC rule
     - SIGNOFF FAIL (drc on a stale pending row, slack on 0.5 ps of output hold at scan_out[14]; the rest open); IR 2.10 / 2.07 %, port skew 74.6 ps, clock slew 95.2 ps; own checks pass; utilisation 52.13 %
   * - A4
     - make handoff in R6's clean checkout after its GDS (4 threads, 16 min beside sign-off); make port-budget and the clock report at TT on the same database
     - final database, no stage run
     -
     -
     -
     -
     -
     - abstract check passes, worst 0.40 / 0.23 / 0.14 ps at SS, TT and FF; 2,151 pins; every port group within budget (least slack 35.4 ps, mac_tx_data[481])
   * - R6r
     - signoff run --release -j 6 on R6's final database in its checkout (started beside R6's sign-off)
     - sign-off, release bars
     -
     -
     -
     -
     -
     - SIGNOFF FAIL under the release bars (routing, ir, drc, lvs, slack, clocks, electrical; 21 passed); 1 h 43 min
   * - U26
     - directed bench cases of the visit count after E came back (run window, sources 31 and 32) and of a release at once beside the drain of a present head (run single_flit, every source), commit 9eb1d99 on the RTL of da52648; the narrowed reference model of commit 058b206 on the same RTL; a mutant check on da52648
     - bench, mutants
     -
     -
     -
     -
     -
     - both cases fail on the RTL before the fix: window skips source 31 from 1 to 2 with E unmoved 449 cycles, single_flit steps over e + 1 in all 128 sources; the same mutant draw as U27 catches mutants 91 and 97 in single_flit
   * - U27
     - RTL fix (commit 2f6c9d4): a per-source flag of E set since the visit, and no release flag for a release at once whose judged head is present; bench of commit 058b206, signoff --only bench,coverage,mutants -j 4; make model
     - bench, coverage, mutants, protocol models
     -
     -
     -
     -
     -
     - bench 12 of 12; lines 99.29 % (1,118 of 1,126), branches 98.82 % (586 of 593); mutants 96.7 % all, 85 % control (17 of 20), survivors 22, 91, 94 and 109 (91 new, in logic the fix left unreachable); make model passes 24 configurations
   * - E16
     - ECO route limited to the changed nets on the platform's gcd (case B of E13, flow/eco.tcl of e950ad6, 4 threads): held nets kept as special wires, global router no longer destroys their wires
     - ECO, written database
     -
     -
     -
     -
     - router 0; check_drc 11, as the routed input
     - 66 nets routed (108 with hold repair), 463 held nets with unchanged shapes (eco_wires.py PASS); old route changed 165 of them; route 48 s, 2.86 GB
   * - E17
     - E16's ECO on the route of run R6 without hold repair (ECO_HOLD_ROUNDS=0, 4 threads)
     - ECO router, iteration 0
     -
     -
     -
     -
     - 14 before (route stage)
     - 215 slew buffers, 2 clock drivers, 360 nets to route, 165,198 held; pin access 11.5 min; stopped twice early in iteration 0 (20.7 and 20.2 GB, under 5 GB left beside another run)
   * - E18
     - E17 again with only R7's global route beside it (8.5 GB)
     - ECO router, iteration 0
     -
     -
     -
     -
     - 0 at the first tenth of iteration 0
     - same 360 nets and 165,198 held; pin access 14 min; 30.5 GB at the first tenth of iteration 0 (2.5 min), stopped at 36.2 GB with 4.9 GB left; the limited route needs more memory than the full route stage (27.6 GB), so repair moves to the global routes (R7)
   * - U28
     - .ci/run on a clean clone of 508e6f3 (empty HOME): RTL fix U27 merged on the records of P32 and P33
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - passed in 23 min 54 s
   * - U29
     - .ci/run on a clean clone of c03d5ef (empty HOME): R6's records and pending list with the RTL fix U27 and the ECO of E16
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - passed in 23 min 32 s
   * - R7a
     - global route stage on R6's tree (branch r7, d32eb9b): slew repair at 20/10 % margins, resizer hold repair at 15 ps on the global routes
     - global route, hold repair
     -
     -
     - -186.7
     - 46
     -
     - 10 iterations in about 2 min (each re-estimates every global route), stopped
   * - R7b
     - as R7a with the chains of hold_ports.tcl on the global routes (d67a336)
     - global route, hold chains
     -
     -
     - -186.7
     - 46
     -
     - stopped in round 1 on STA-2204 (get_property NULL)
   * - R7
     - as R7a with own hold chains to 10 ps (ed6c49c)
     - global route, incremental route
     - -122.5
     - -23.10
     - -77.7
     - 46
     -
     - 43,319 chain buffers on 8,112 loads, 202,883 cells; -end_incremental stopped with signal 11
   * - P35
     - make grt (4 threads) of main d042b5c (U27 fix, reset copies S4) with R7's flow (e9a85cf)
     - global route, incremental route
     - -145.7
     - -9.65
     - -12.8
     - 91
     -
     - placement WNS -42.8 ps (R6 -79.8); hold -81.5 ps before 8,817 chain buffers; -end_incremental stopped with signal 11
   * - R7c
     - R7 with the incremental mode entered before the chains (branch r7, 6c822fe), 6 threads
     - global route, hold chains
     -
     -
     -
     - 46
     -
     - stopped at the chains' first estimate: EST-0005 (no global route in the incremental mode), 59 min
   * - P35b
     - P35's tree with the flow of R7c (bfd0a7e), 8 threads
     - global route, hold chains
     -
     -
     -
     - 91
     -
     - stopped the same way (EST-0005), 61 min
   * - U31
     - .ci/run on a clean clone of d042b5c (empty HOME): reset copies S4 merged
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - CI EXIT 0 in 21 min 5 s
   * - U32
     - .ci/run on a clean clone of 0303719 (empty HOME): U30's proofs and the records of R7 and P35 merged
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - CI EXIT 0 in 23 min 3 s
   * - S4
     - copies of the reset pipeline's last stage, one per unit and one per 16 sources, bank and plane in the reorder control, allocator and plane monitor (37, commit 43f00f6), against run R6's setup of -170.3 ps from reset_out; make synth at one thread; signoff --only lock,design,bench, coverage and mutants at -j 2
     - synthesis, bench, coverage, mutants
     -
     -
     -
     -
     -
     - 122,499 cells, 42,446.8 um2; 37 copies in the netlist, largest reset net 258 loads (697 before), 65 per group of 16 sources; bench 15 of 15; lines 99.29 %, branches 98.82 %; mutants 96.7 % all, 90 % control (18 of 20, another draw than U27's), survivors 22, 91, 94
   * - U30
     - proofs of the four surviving mutants (formal/prove.sh of 5edf5c5, SymbiYosys, one solver each): the reorder control with its drain pick and sweeper for 91 and 22, the slot allocator against a mutated copy under the 384 held slots of the ingress credits for 94 and 109; signoff --only lock,design,bench and --only mutants at -j 2 on 5edf5c5
     - bench, mutants, proofs
     -
     -
     -
     -
     -
     - 91 and 22 proved unreachable (PDR, 352 s and 2,713 s), 94 and 109 proved equivalent under the bound (k-induction, 97 s and 105 s); each proof fails on a copy that changes the ports; bench 15 of 15; mutants 96.7 % / 85 %, sign-off still lists 22, 91, 94 and 109
   * - R8a
     - make signoff from a clean clone of 47b4138 (release count, held flits per plane, early port reset, scan_en timed in shift)
     - global placement, stopped
     -
     -
     -
     -
     -
     - FLW-0922 in the scan stitch after 9 min 32 s: the early reset flop merged with reset_stage in synthesis
   * - R8b
     - make signoff from a clean clone of c06e8f9 (R8a with the reset fix and the review's mends)
     - detailed placement, stopped in the SLVT passes
     - -253.8 before SLVT, -117.8 after six passes
     -
     -
     -
     -
     - 156,934 cells after synthesis; the new logic on the worst paths (sweeper source to the kept-out flag, outcome register into the counts)
   * - U33
     - signoff --only lock,design,bench,coverage,mutants -j 6 on 97f4b50 (the release repair with its directed cases and the bench brought to the new count)
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     - bench 15 of 15; lines 99.35 %, branches 98.90 %; mutants 96.7 % all, 90 % control, survivors 25, 92, 95; the four directed cases fail on 5a168b6
   * - R8
     - make signoff from a clean clone of 9fa1f73 (R8b with the counts off the outcome register and the full flag from registers), resumed from its stamps after a stop, bench of 97f4b50
     - sign-off, running at this commit (slack, electrical and drc ended)
     - -20.6 after placement repair, -748.1 at global route before its repair, -615.6 in sign-off (4,632 endpoints)
     - -338.85 in sign-off
     - -250.0 at FF in sign-off (8,649 endpoints, TNS -737.92 ns); shift -250.0 (8 from scan_en, 531 scan inputs)
     - 689
     - 912 router violations; sign-off drc 3 of 11 items
     - 159,276 cells, 47,019 um2 after synthesis; 206,068 cells after the tree; utilisation 58.23 % after the tree; 470 slew pins at SS (worst 1.011 ns)
   * - U34
     - .ci/run on a clean clone of 97f4b50 (empty HOME): the release repair, its directed cases, scan_en timed in shift, the power window; beside run R8's clock tree
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - CI EXIT 0 in 27 min 47 s
   * - U35
     - .ci/run on a clean clone of dd9e291 (empty HOME): U34's design with the records of R8 and the review rows; beside run R8's global route
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - CI EXIT 0 in 27 min 17 s
   * - P36
     - global placement trials from run R8's placed pins (not timing driven): a fence for plane_hold, caps on the channels, a higher density, caps on the channels, strips and north band
     - global placement
     -
     -
     -
     -
     -
     - fence stopped (GPL-0302, negative utilisation); caps of 30 % on the channels and 40 % on the strips and north band keep 4,327 of 4,662 um2 of plane_hold in the south band at a target of 0.57, channels 17 % cells (R8 39 %)
   * - U36
     - formal/prove.sh on main's RTL: first as written (13f934a), then with the reset copies tied to rst_n and plane_hold's verdict free (2847fd7)
     - proofs
     -
     -
     -
     -
     -
     - as written, changed_next and first_found failed at steps 3 and 2 (reset copies left free); fixed: mutants 92 and 25 unreachable (PDR, 330 s and 2,524 s), 95 equivalent (k-induction, 86 s); first_found_low fails as intended
   * - U37
     - .ci/run on a clean clone of d3f4128 (empty HOME): the steering caps in the CI flow's global placement, the proof environments
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - CI EXIT 0 in 26 min 32 s
   * - U38
     - .ci/run on a clean clone of e9a21c9 (empty HOME): the bench cases of review rows X4 to X10 and the interface's held-flit boundary (row X12)
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - CI EXIT 0 in 32 min 2 s; bench 15 of 15, lines 99.35 %, branches 98.90 %, mutants 96.7 % / 90 %, survivors 25, 92, 95; longest bench run 196,398 cycles, RTL simulation 19.6 s
   * - R9
     - make signoff from a clean clone of 7568c90, fast-forwarded to 16237c6 after the placement hook stopped on MACRO_PLACE_HALO (main's RTL with the steering caps of P36, hold chains in shift after the shift repair, leaf lifts within 40 um)
     - final report, running at this commit (detailed route killed once for memory beside R8's sign-off, started again from its stamps)
     - -96.0 before SLVT, -85.6 after six passes, -10.5 after placement repair; -75.8 after the tree's SLVT passes; -269.6 at global route after its repair (drain pick, context write word)
     - -0.02 after placement repair
     - shift: 2,773 endpoints short after the shift repair (6,086 buffers), all mended by 3,575 chain buffers; func: 59 endpoints after 7,788 buffers, all mended by chains (flow's view, placement parasitics)
     - 91 (R8 689)
     - 12 router violations after 12 iterations (R8 912)
     - 4,538 of 4,757 um2 of plane_hold in the south band after global placement (R8 721 of 4,860); 31,544 of 167,026 placed cells SLVT; clock arrivals 524.3 to 688.6 ps at SS after trim, no leaf lifted (R8 607.7 to 880.1); utilisation 57.13 % after the tree, outside the own check's band of 45 to 55 % (R8 58.23 %)
   * - R9t
     - sign-off's timing and electrical groups alone on R9's final database (``signoff run --only timing,electrical -j 6``)
     - sign-off, timing and electrical
     - -314.1 at SS (drain pick; 268 ps of it clock skew); -50.6 at TT
     - -98.12
     - -209.0 at FF (2,825 endpoints); shift -209.0 (52 from scan_en)
     -
     -
     - 189 slew pins at SS, 7 pulse width pins, scan_en without a port buffer; clock leaves up to 290 ps later than the tree stage's estimate, on clock nets routed at two to three times their length (``clock_r9.rst``)
   * - R9d
     - sign-off's drc and routing groups alone on R9's final database (``-j 4``)
     - sign-off, drc and routing
     -
     -
     -
     -
     - pass (every item; the pending row of R8 had nothing left to hold)
     - routing: 12 M4 spacing violations at flit macro pins, no short
   * - P37
     - leaf trim on R9's global routes with the global-route estimate, then a second full global route (session, 4 threads)
     - global route
     - -264.7 before, -227.0 after the trim, -315.5 after the second route
     -
     - -149.2 before, -150.7 after the second route
     -
     -
     - 4,184 delay cells added, 49 taken off; arrivals 549.5 to 819.5 ps before, 570.9 to 831.0 ps after the second route; not in the flow
   * - P38
     - full global route of R9's tree database with clock routes on M3 to M7 against M4 to M7 (sessions, 4 threads each)
     - global route, before design repair
     - -443.2 (M4 to M7: -381.2)
     -
     - -200.7 (M4 to M7: -285.1)
     -
     -
     - clock nets over 50 ps on the global routes: 30 (M4 to M7: 18), over 100 ps: 9 (6); not in the flow
   * - P39
     - repair_timing -hold on R9's global routes, both corners, up to 500 repairs a pass (session, 4 threads)
     - global route
     -
     -
     - -149.2 before, -132.4 after 20 iterations
     -
     -
     - 2,512 endpoints short; 10 buffers in about five minutes, each iteration estimating every global route again; stopped
   * - E19
     - SLVT swap on R9's final database with sign-off's SPEF, three sweeps (session, 4 threads)
     - ECO trial
     - -314.1 before, -270.2 after
     - -98.12 before, -41.14 after
     - not read
     -
     -
     - 3,876 cells to SLVT
   * - E20
     - ``flow/eco_vt.tcl`` on R9's routed database with the flow's extraction (4 threads)
     - ECO stage
     - -314.1 before, -276.5 after two sweeps
     - -98.1 before, -44.4 after
     - -209.0 before and after
     -
     -
     - 3,611 cells to SLVT, 22 kept for hold; the flow's extraction read the same setup and hold as sign-off
   * - U39
     - bench cases of the slow MAC and of two planes filled after a failure, the stalled-plane cases after the new order, on commit ``5308a5f``; ``rtl-cosim`` and ``rtl-equiv`` against ``76b3837``
     - bench
     -
     -
     -
     -
     -
     - bench 15 of 15 (12 of 15 on ``76b3837``); co-simulation of the class membership flops 400,000 cycles with no difference; gap_sweeper proven (``release_u39.rst``)
   * - U40
     - .ci/run on a clean clone of c347d9f (empty HOME): the stall rule, the drain pick with a head position encoder per class
     - CI: make test, make ci-flow
     -
     -
     -
     -
     -
     - CI EXIT 1 in 25 min 35 s: bench 15 of 15, coverage and mutants passed; check-floorplan missed utilisation at global placement, 55.2 % (cells 24,644 um2 against 23,513 in U38), band 45 to 55 %
   * - U41
     - .ci/run on a clean clone of 375ac4f: the head position encoder back behind the top class, class membership flops kept
     - CI: make test, make ci-flow
     -
     -
     -
     -
     -
     - CI EXIT 1: bench 15 of 15, coverage and mutants passed; check-floorplan missed utilisation at global placement, 55.0 % (cells 24,488 um2 against 24,470 allowed; drain_sched 3,561 and plane_hold 5,210 um2 against R9's 3,257 and 4,757)
   * - U42
     - .ci/run on a clean clone of f54bb29: the stall rule, the sweeper's context word, the drain pick of 76b3837 with its ready flags
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - CI EXIT 0 in 25 min 56 s; bench 15 of 15, lines 99.20 %, branches 98.75 %, mutants 93.3 % / 90 %, survivors 25, 27 (plane_hold's ready-holder term), 92; utilisation at global placement 54.1 % (cells 23,580 um2)
   * - U43
     - .ci/run on a clean clone of 431744f: U42's RTL with the ready-holder rounds in the bench
     - CI: make test, make ci-flow, check-pins, make ci-early
     -
     -
     -
     -
     -
     - CI EXIT 0 in 28 min 31 s; bench 15 of 15, lines 99.20 %, branches 98.75 %, mutants 96.7 % / 90 %, survivors 25, 92, 95 (27 caught by run incast); utilisation at global placement 54.1 %

2 Records
=========

* ``synthesis.rst``: runs S1 to S3 and the choice of BANKS.
* ``placement_p1.rst``: runs P1 and P2, the paths that bind and the congestion.
* ``placement_p3.rst``: runs P3 and P4, the paths that bind after the drain loop moved into the scheduler.
* ``models_m1.rst``: run M1 and the epoch rule it changed, run M2 of the restructured receive pipeline, run M3 with the documented ready lag, and run M4 with the outcome register and the sweeper's visits.
* ``mutants_u1.rst``: runs U1 to U11 and the tests they called for.
* ``own_checks.rst``: run C1, the project's own checks and their fail-once runs.
* ``full_f1.rst``: run F1, the clock tree and global route of the first full pass.
* ``full_f2.rst``: run F2, the second full pass on the 50 % outline, stopped in global routing, and the trees T0 to T2.
* ``route_g1.rst``: runs G1 and P5, the channel registers in bit order, global route and placement timing, and tree T3.
* ``route_r1.rst``: run R1, the tree, hold repair and global route of the first pass towards detailed routing.
* ``tree_p6.rst``: the judge change H1, trees t1 and t2, placement P6 and the hold on input-port paths.
* ``route_r2.rst``: run R2, the full pass on the frozen RTL and its outline, its detailed route with reshaped pins (R2p), the route ECO trial E6 and the first full sign-off run.
* ``flow_p9.rst``: runs P8 to P11 and E1 to E3, the flow's setup view, setup repair after the tree and hold chains at every endpoint.
* ``tree_e4.rst``: runs R3, E4 and E5, the clock gate split and the gate size threshold.
* ``route_r4.rst``: run R4 and its SLVT sweep, the routed clock and IR drop of R2p, and trials E7, E9 and E10.
* ``pick_p12.rst``: runs P12, Q1 and P13, the endpoints below 5 % of the period after placement and a top code register in the drain pick.
* ``pick_p14.rst``: runs P14 to P24, Q2 to Q9 and U13 to U15, the drain pick searched per class, the release steps ahead of the arrival select, the room and hold flags, the setup repair after the SLVT sweep, and the round-robin trials of the bench.
* ``tree_c1.rst``: run C1, the tree and global route of the reworked drain pick.
* ``handoff_h1.rst``: run A1, the pin order files and their check, the hand-off views and the abstract check on the tree database of C1.
* ``models_m5.rst``: run M5, the sweeper's request dropped after a release step (review row V3), its trace at a window of 16, and test run U16.
* ``tests_u17.rst``: run U17, the plane failure figures and the RTL copies that fail them, mutant 22 and the directed case of review row V3.
* ``floorplan_p25.rst``: runs P25 to P28, G25, G28, C2, E11, E12, Q10 and U18, the south band, the track budget, the gate enables, the flow's scan mode and the channel write words.
* ``route_p29.rst``: runs G29, P29 and P30, the slews of the global routes against the placement estimate, the scan enable's tree, the design repair on the global routes, the SRAM write clocks and the first detailed route of the current RTL.
* ``eco_e13.rst``: run E13, the ECO stage on the platform's gcd, its before and after figures and the tool stops that shaped it.
* ``handoff_a2.rst``: run A2, the early and late libraries of each corner and the abstract check on P29's route.
* ``signoff_r5.rst``: runs E14, E15, R5 and P31, the ECO on P29's route, the sign-off of that route, hold on the global routes and where the late clock arrives.
* ``tree_p33.rst``: runs P32 to P34, clock gate copies at the leaf inputs and split by register group before the tree, and the leaf trim on the global routes.
* ``signoff_r6.rst``: runs R6, A4 and R6r, ``make signoff`` from a clean checkout, its hand-off and the release run.
* ``tests_u26.rst``: runs U26 and U27, the sweeper's visit count after E came back and the release at once beside the drain of a present head (review rows V3 and V4), their directed cases, the RTL fix and the mutant it left unreachable.
* ``eco_e16.rst``: runs E16 to E18, why the ECO's router routed the whole block, the held nets that limit it to the changed nets, and the two trials on the block.
* ``reset_s4.rst``: run S4, the reset pipeline's last stage copied per unit and per group of loads, its synthesis, reset loads per copy and checks.
* ``tests_u30.rst``: run U30, the proofs that the four surviving mutants cannot change the ports, the copies on which the proofs and the bench fail, and the bound on held slots that the allocator proofs assume.
* ``grt_r7.rst``: runs R7a to R7c, P35 and P35b, hold chains and slew margins on the global routes, and the incremental route that stopped after them.
* ``tests_u36.rst``: run U36, the mutant proofs on the repaired RTL and the reset copies in their environments.
* ``signoff_r8.rst``: runs R8 and R9 on main's RTL, the flow figures of both, and the checks of R8's sign-off that had ended.
* ``placement_p36.rst``: run P36, the global placement trials that keep plane_hold in the south band.
* ``release_u33.rst``: runs U33, R8a, R8b and R8, the directed cases of the release count, the held flits per plane and the reset handshakes, their repair and its review, and the flow runs of the repaired RTL.
* ``clock_r9.rst``: runs R9t and R9d, sign-off's timing, electrical, drc and routing groups on R9, the clock arrivals against the estimates, and trials P37 to P39, E19 and E20.
* ``release_u39.rst``: run U39, the stall rule of plane_hold and its bench cases, the sweeper's context word, and the drain pick trials that CI runs U40 and U41 took out again for area.
