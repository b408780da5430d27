..  ============================================================================
..  signoff_r5.rst : ECO trials E14 and E15, sign-off run R5, trial P31
..  ============================================================================

=====================================================================
Runs E14, E15, R5 and P31: the ECO on P29's route and its sign-off
=====================================================================

1 Runs
======

Every run below starts from the detailed route of run P29 (flow of commit
``fe9d5c6``, record of runs G29, P29 and P30), except P31, which starts
from the tree database of run P30. The ECO stage is that of commit
``a36033b``, identical in ``flow/eco.tcl`` to ``fe9d5c6``.

==========  ========================================================  =====================
Run         What                                                      Result
==========  ========================================================  =====================
E14         ``make signoff``: the ECO with hold repair, 12 threads    killed out of memory
                                                                      in the first router
                                                                      iteration
E15         the same ECO without hold repair (``ECO_HOLD_ROUNDS=0``,   killed out of memory
            ``ECO_THREADS=8`` on make's command line)                 in the second router
                                                                      iteration
R5          final database, GDS and sign-off of P29's route as the    SIGNOFF FAIL (section 4)
            router left it, without an ECO
P31         hold repair on the global routes of P30 (branch trial,    stopped at the start
            commit ``ca6b0ce``), 4 threads                            of the hold repair
==========  ========================================================  =====================

2 The ECO on the routed block
=============================

Both ECO runs extracted the route of P29 in a session of their own and
gave the figures of its record again::

    [INFO FLW-0972] eco before: setup WNS -179.0 ps TNS -36.7 ns at slow, hold WNS -155.8 ps TNS -197.7 ns at fast
    [INFO FLW-0973] eco before: 345 slew (6 clock pins), 0 capacitance, 0 fanout, 0 pulse width violations, 54 router violations

In E14 the design repair inserted 240 buffers on 151 nets and resized 12
cells, two clock drivers took the next drive strength, and hold repair at
FF went from 5,521 failing endpoints to 220 in its first round and to none
in its second, in 30 minutes. With the repair's other cells this made
10,706 new or changed cells, about 10,450 of them hold buffers, and
18,494 nets to route again. E15 left hold out: 254 cells and 410 nets.

The table below gives the router's first iterations. The router of
``detailed_route`` routes every net of the block again, not only those
whose wires the ECO removed: after its first iteration in E15 the block
holds 2,305,953 um of wire, the whole design, with 67,179 violations,
where P29's own route had ended at 54.

==========  =========  ============  =====================  ==================
Run         Threads    Nets to       Iteration 0            Memory at the stop
                       route again
==========  =========  ============  =====================  ==================
E13 (gcd)   4          83            39                     not recorded
E14         12         18,494        99,833 at 90 %         34.9 GB
E15         8          410           67,179 (19 min)        33.4 GB, in
                                                            iteration 1 at
                                                            51,691 (30 %)
==========  =========  ============  =====================  ==================

The kernel stopped both runs on the 47 GB machine (``Out of memory:
Killed process ... (openroad.bin)``), with other sessions of about 6 to
10 GB beside them. The route stage itself peaks at 26.7 GB at 12 threads
(P29). An ECO whose router starts from the routed block therefore needs
more memory than the first route and as much time, and the hold repair of
the routed block, at 10,450 buffers, is far beyond what an ECO is meant to
fix. The ECO stays in the flow, unchanged, and its route is open: either a
router run limited to the changed nets or a hold miss at routing small
enough to be repaired before the route.

3 Final database of run R5
==========================

R5 copied the route stage's ``5_route.odb`` of P29 into the ECO's flow
variant as the ECO's result, ran the flow's final and GDS steps on it
(``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report`` and
``do-gds``, flow variant ``eco``, 8 threads, 14 minutes together), then
sign-off, the clock report and the project's own checks, each as
``make signoff`` calls them::

    signoff run signoff/rru.toml -j 8 --record --out build/signoff/full
    make clock-report NUM_CORES=4 CLOCK_ODB=.../eco/6_final.odb CLOCK_SPEF=.../eco/6_final.spef CLOCK_CORNERS="slow fast typical"
    make own-checks

The database therefore holds the router's 54 violations and no repair
after the route. The final stage's own reading (``6_corners.rpt``) gives
setup -179.0 ps and TNS -36.7 ns at SS, as the ECO's extraction did.
The project's own checks all pass::

    reset_x_check: PASS 0 of 400 cycles after reset release with an unknown control output
    head_latency: PASS issue to RX at most 3 cycles (bank 0; banks 4 to 7 3), bound 6; pick to RX at most 5; 256 flits
    slvt_share: PASS 23.52 % SLVT (37969 of 161413 cells), bound 35 %
    outline: PASS utilisation 52.15 % (band 45 to 55 %), aspect 1.5004 (target 1.5 within 1 %)
    m7_reservation: PASS 1344 of 3984 tracks (33.73 %), widest gap 8.032 um of 8.256, 0 signal shapes in stripes, 0 missed
    scan_shift: PASS 16 of 16 chains shift 1505 random bits out after exactly their length (1440 to 1441 flops, 23052 in all)
    own-checks: PASS all 6 checks

The clock report fails its port register bound on every edge at every
corner. Its figures, one corner a session on the final SPEF, are below.

=================================  ==========  ==========  ==========
Figure                             SS          TT          FF
=================================  ==========  ==========  ==========
mean insertion, 23,052 registers   706.6 ps    550.4 ps    464.0 ps
register spread                    233.0 ps    213.2 ps    204.2 ps
SRAM clock pins, spread            161.4 ps    152.9 ps    149.1 ps
west port registers, worst         41.9 ps    48.1 ps     54.6 ps
east port registers, worst         72.6 ps    59.5 ps     53.8 ps
south port registers, worst        71.6 ps    58.4 ps     50.9 ps
north port registers, worst        50.0 ps    44.9 ps     42.3 ps
=================================  ==========  ==========  ==========

The flit macros of banks 4 and 5 stand 107 to 137 ps after the mean at
SS, the others within 41 ps of it.

The hand-off views and the abstract check ran on this database from the
scripts of commit ``bd1901a`` (run A3, 14 minutes for the views at 4
threads), with the same result as run A2::

    abstract_check: PASS slow, 12408 arcs within 2.0 ps, worst 0.39 ps (early mac_rx_data[226] clock to output, earliest fall), 0 estimates
    abstract_check: PASS typical, 12408 arcs within 2.0 ps, worst 0.21 ps (early xbar_eg_data[87] clock to output, earliest fall), 0 estimates
    abstract_check: PASS fast, 12408 arcs within 2.0 ps, worst 0.16 ps (early xbar_eg_data[90] clock to output, earliest fall), 0 estimates
    pin_order: PASS 2151 pins of 6_final.odb match doc/pins

``make port-budget`` on the same database keeps every group within its
budget at SS, with 8.2 ps of slack left on ``die_link_down[3]`` and
21.2 ps on ``mac_tx_data[481]`` (integration notes, section 4).

4 Sign-off of run R5
====================

Sign-off ran on the final database and GDS of section 3 with the
configuration of commit ``ab54605`` and the pending list of run R2p, in
1 hour 39 minutes at ``-j 8``. Its verdict line::

    SIGNOFF FAIL rru (not signed off): 21 passed; failed: slack, electrical; open: routing, ir, drc, lvs, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack and electrical fail only because R2p's rows for pulse width and
capacitance no longer had anything to hold::

    fail pending/pulse_width/*: nothing fails under the pending row rru:slack:pulse_width/*: remove the row
    fail pending/capacitance/*: nothing fails under the pending row rru:electrical:capacitance/*: remove the row

Every other miss fell under a pending row. The pending list now holds
R5's misses with their figures, and drops those two rows and the M7
reservation row, which the project's check passes. The figures of the
run are listed below against R2p, both from sign-off
(``runs/signoff.csv``, written by ``--record``).

====================================  =======================  =======================
Figure                                R2p (frozen RTL)         R5 (current RTL)
====================================  =======================  =======================
setup, SS, ``func``                   -651.8 ps, 7,745 ends    -179.0 ps, 889 ends,
                                                               TNS -36.56 ns
setup, TT and FF                      not recorded             +54.6 ps, +157.6 ps
hold, SS / TT / FF                    -208.6 / - / -204.8 ps   -115.7 / -138.4 /
                                                               -155.8 ps
hold endpoints at FF                  5,534                    5,418 (TNS -197.7 ns)
slew pins over 0.32 ns, SS            1,932                    342 (worst 0.836 ns)
capacitance pins                      5                        0
pulse width                           8                        0
clock slew at TT (bound 60 ps)        489.6 ps, 710 pins       97.6 ps, 86 pins
port register skew (bound 47.05 ps)   62.1 ps SS               72.6 ps SS, 59.5 TT,
                                                               54.6 FF
register spread                       259 ps                   233.0 ps
static IR drop VSS / VDD (2 %)        7.85 % / 3.88 %          2.10 % / 2.07 %
power at SS                           104.3 mW                 109.9 mW
router violations                     332                      54
sign-off rule groups / shorts         23 / 118                 15 / 20
LVS shorts                            63                       15
DRC rules in 203 windows              M6.S.1 (2),              M5.S.2 (2),
                                      V5.S.1-2-3 (1)           V6.S.1-2-3 (1)
synthesis cells                       111,537                  122,571
utilisation                           49.99 %                  52.15 %
====================================  =======================  =======================

The denser M8 and M9 mesh (1.92 um straps every 6 um) brings both rails to
within 0.1 percentage point of the bound, at the slot map RAMs of the
south band as before (13.2 mV on VSS at ``u_slotmap0``, 13.1 mV on VDD at
``u_slotmap1``). The clock slew misses are the leaf pins of the reorder
control's expected registers, and the port skew's earliest register is
the receive capture's valid flag (634.0 ps against a mean of 706.6 ps).
The shorts and most rule groups lie in channel 2 between x 160 and 196 um,
where the gated branch of section 6 runs; the M4 spacing markers sit at
flit macro pins.

The bench, coverage and mutant checks of the same run passed: lines
99.28 %, branches 98.81 %, mutants 96.7 % of all and 90 % of the control
mutants, with the survivors 22, 94 and 109. The bench's plane-failure
figures were 260 cycles for the reroute and 8 cycles from TX to egress
while it ran.

5 Hold on the global routes (P31)
=================================

P31 tried hold repair in the global-route stage, between the design
repair and the end of the incremental route, so that the hold buffers
would be routed with the whole block. It ran ``do-5_1_grt`` at 4 threads
on the tree database of P30. The global route repeated P30's exactly
(72 overflows, 2,640,539 um), the design repair inserted 342 buffers on
184 nets, and the hold repair then began from::

    [INFO RSZ-0046] Found 9269 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -197.273 | -642298.688 | u_bank_xbar/gen_bank[1].u_bank/gen_pair[0].gen_macro.u_flit_b1_lo/u

That is 9,269 endpoints and -642.3 ns of hold TNS at FF, against 4,298
endpoints in P29, whose SRAM write clocks still came from the tree
builder's macro tree. With every SRAM clock pin behind its gate on the
register tree (P30), the flit macros' data inputs are the worst
endpoints. The run was stopped after 61 minutes, at the first line of
the repair, to give the memory to the ECO of E15. Its change stays on
the trial branch and is not in the flow.

At the buffer rate of E14 (about 10,450 buffers for 5,521 endpoints and
-197.7 ns) this repair would add roughly 20,000 buffers. The hold miss
comes from the tree's spread on the routes, not from the data paths, so
neither the ECO nor the global-route stage is the place to fix it.

6 Where the late clock arrives
==============================

The arrivals of run P29's global routes were read per leaf net at SS
(``estimate_parasitics -global_routing``, one session on ``5_1_grt.odb``),
with the arrival at each leaf driver's input and at its sinks. Over
2,011 leaf nets the leaf driver adds a median 30.2 ps and at most
113.7 ps; the spread comes from above the leaves. The latest leaves all
belong to two gated branches.

==================================  ======  ==================  ==============
Branch (gate output)                Leaves  Leaf driver input   Latest sink
==================================  ======  ==================  ==============
channel 2 return word               18      829 to 851 ps       896 ps
plane monitor sample                4       836 to 840 ps       875 ps
channel 1 return word               18      725 to 793 ps       842 ps
ungated registers                   558     646 to 778 ps       834 ps
==================================  ======  ==================  ==============

The clock path of a channel 2 return-word register shows where the
time goes::

     2   13.1   22.6   72.0  455.6 ^ wire48091/Y (BUFx16f_ASAP7_75t_SL)
     5   57.0   16.7   31.2  486.7 ^ wire48099/Y (BUFx16f_ASAP7_75t_SL)
     3    9.0   27.2  174.8  661.5 ^ clkbuf_leaf_48_clk/Y (BUFx12f_ASAP7_75t_L)
     1    0.8   10.9   25.7  687.2 ^ clock_pad_4741/Y (BUFx2_ASAP7_75t_L)
     1    2.3   19.0   24.6  711.8 ^ clock_pad_4742/Y (BUFx2_ASAP7_75t_L)
     1    2.6   24.4   31.7  743.5 ^ u_bank_xbar/_9891_/GCLK (ICGx2_ASAP7_75t_R)
     2   22.2   28.1   29.8  773.3 ^ clkbuf_0_u_bank_xbar/_4694_/Y (BUFx16f_ASAP7_75t_L)
     9   60.9   76.4   45.4  818.7 ^ clkbuf_1_0_0_u_bank_xbar/_4694_/Y (BUFx12f_ASAP7_75t_L)
    30   18.4   29.9   73.3  892.0 ^ clkbuf_leaf_17_u_bank_xbar/_4694_/Y (BUFx12f_ASAP7_75t_L)

The net from the clock net repair's buffer ``wire48099`` (57.0 fF) to the
gate's leaf buffer costs 174.8 ps with that buffer's delay, the trim's two
delay cells stand in front of the gate, and below the gate one buffer of
nine loads spans 108 um of the channel's height (60.9 fF, 76 ps of slew)
before the leaf buffers. The gate's 18 leaves, of up to 31 registers
each, span the channel from 129 to 308 um, and the gate sits at their
centre, so the whole branch hangs from one point in the middle of the
bank array's most congested channel. From the register tree's leaf
buffer to these registers the clock takes 234 ps, where an ungated
register is a few picoseconds behind its leaf buffer. A tree whose gated
branches are cloned per leaf cluster, each gate beside its registers and
driven from the register tree's leaf level, would remove most of that. Run E4 split gates by halving their registers and stopped
in the resizer (record of runs R3, E4 and E5); a split at the leaf level,
after the tree is built, has not been tried.

7 Open
======

* R5 is not a ``make signoff`` from a clean checkout: its stages up to
  the route come from run P29 (commit ``fe9d5c6``), the ECO was left out
  after E14 and E15, and the final, GDS and sign-off steps were called
  one by one. The flow of the current commit has not been run through.
* The ECO's router routes the whole block again and needs more than
  33 GB at 8 threads. The ECO stage stays in the flow and has not
  finished on this block.
* Hold at FF misses by 155.8 ps on 5,418 endpoints and setup at SS by
  179.0 ps on 889. Both follow the routed tree's spread of 233 ps, with
  the gated branches of the channel return words and the flit macros of
  banks 4 and 5 late (section 6). A tree with its large gates cloned at
  the leaf level is the next attempt, judged at global route.
* IR drop misses the 2 % bound by 0.10 (VSS) and 0.07 (VDD) percentage
  points.
* The router's 54 violations give sign-off's 20 shorts and 15 rule
  groups, the 15 LVS shorts and the three DRC markers.
