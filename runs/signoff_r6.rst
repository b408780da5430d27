..  ============================================================================
..  signoff_r6.rst : make signoff from a clean checkout, run R6
..  ============================================================================

==================================================================
Run R6: make signoff from a clean checkout, and its hand-off A4
==================================================================

1 Run
=====

R6 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
``da52648`` with an empty ``build/``, started with ``env -i`` (``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, an empty ``HOME``). That
commit passes the routed database to the final stage unchanged
(``ECO_REPAIR = 0``), since the ECO's router ran out of memory on this
machine (runs E14, E15 and, with the limited route, E17), and takes the
SRAM clock pins off the tree builder's macro tree one per macro, as in run
P29. Every thread count is the Makefile's: 8 for the stages, 12 for the
detailed router, ``-j 8`` for sign-off. The stage times are listed below,
from the flow's logs.

==============================  ==========  ============
Stage                           Time        Peak memory
==============================  ==========  ============
synthesis                       7 min       0.9 GB
floorplan, macros, grid         1 min       1.4 GB
global placement                9 min       2.1 GB
detailed placement and repair   28 min      2.1 GB
clock tree and its repair       43 min      6.3 GB
global route and slew repair    47 min      8.6 GB
detailed route (12 threads)     64 min      27.6 GB
ECO (passed on)                 0 min
fill, final report, GDS         13 min      9.7 GB
sign-off (``-j 8``)             93 min
clock report, own checks        8 min
==============================  ==========  ============

The run started at 22:25 and reached its verdict at 03:38, about
5 hours 13 minutes (``real 313m10s``) in all, within the six hours that the closure plan allows.
Other runs shared the machine during the tree, route and sign-off stages
(trials P32 to P34, E17, the hand-off A4 and the release run R6r).

2 Verdict
=========

The verdict line of sign-off::

    SIGNOFF FAIL rru (not signed off): 20 passed; failed: drc, slack; open: routing, ir, lvs, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every measured miss lies under a row of the pending list of run R5 but
two. Output hold at FF misses by 0.5 ps at ``scan_out[14]``, a path from
``u_reorder_ctrl/discard_credit_plane[1]`` that the pending list did not
name, and the design rule row has nothing left under it, since the deck
found no rule beyond a stock block's in its 203 windows. The pending list
now holds R6's misses, with a row for the output hold and without the
design rule row.

3 Figures
=========

The figures of R6 are listed below against R5, both from sign-off
(``runs/signoff.csv`` holds R6's, written by ``--record``).

====================================  =======================  =======================
Figure                                R5 (P29's route)         R6 (clean checkout)
====================================  =======================  =======================
setup, SS, ``func``                   -179.0 ps, 889 ends,     -170.3 ps, 947 ends,
                                      TNS -36.56 ns            TNS -42.44 ns
hold, SS / TT / FF                    -115.7 / -138.4 /        -87.0 / -98.3 /
                                      -155.8 ps                -118.0 ps
hold endpoints at FF                  5,418 (TNS -197.7 ns)    5,278 (TNS -181.5 ns)
output hold at FF                     met                      -0.5 ps, ``scan_out[14]``
slew pins over 0.32 ns, SS            342 (worst 0.836 ns)     190 (worst 1.048 ns)
clock slew at TT (bound 60 ps)        97.6 ps, 86 pins         95.2 ps, 111 pins
port register skew (bound 47.05 ps)   72.6 / 59.5 / 54.6 ps    74.6 / 66.4 / 66.3 ps
                                      (SS / TT / FF)           (SS / TT / FF)
static IR drop VSS / VDD (2 %)        2.10 % / 2.07 %          2.10 % / 2.07 %
global route overflow                 45 (P29)                 46
router violations                     54 (20 shorts)           14 (2 shorts)
sign-off rule groups / shorts         15 / 20                  2 / 2
LVS shorts                            15                       2
DRC rules beyond a stock block's      M5.S.2 (2),              none
                                      V6.S.1-2-3 (1)
power at SS                           109.9 mW                 109.9 mW
synthesis cells                       122,571                  122,571
utilisation                           52.15 %                  52.13 %
SLVT share                            23.52 %                  23.54 %
====================================  =======================  =======================

The detailed route of R6 ended with 14 violations after its 12
iterations, 12 metal spacing and 2 shorts, against P29's 54, on a global
route of 46 overflows against 45. Both shorts lie on M6 in channel 2 near
(160.8, 243.0) um, between bank crossbar nets and a hold chain net::

    violation type: Short
        srcs: net:u_bank_xbar/net43380 net:u_bank_xbar/net43356
        bbox = (160.7570, 242.9440) - (160.8830, 242.9760) on Layer M6

The setup miss is now led by the reset pipeline's output into the
reorder control's per-source ``synced`` flags (-170.3 ps at
``gen_source[90].synced``) with the drain pick next (-160.6 ps at
``pick_position[3]``). Hold at FF is worst at the channel 2 return word's
scan inputs and the bank 3 flit macro's write data, as the routed tree's
arrivals spread over 188 ps at TT (clock report, all registers 493.6 to
681.7 ps). The slew misses are the bank array's long nets behind the
flit macros' placement buffers, which the ECO would have repaired (E17
inserted 215 buffers in 136 nets before its route was stopped).

4 Clock report and own checks
=============================

``make signoff`` ran the clock report at SS and FF and the project's own
checks after sign-off. The clock report at TT ran apart, on the same
database and SPEF. All six own checks pass::

    reset_x_check: PASS 0 of 400 cycles after reset release with an unknown control output
    head_latency: PASS issue to RX at most 3 cycles (bank 0; banks 4 to 7 3), bound 6; pick to RX at most 5; 256 flits
    slvt_share: PASS 23.54 % SLVT (37973 of 161341 cells), bound 35 %
    outline: PASS utilisation 52.13 % (band 45 to 55 %), aspect 1.5004 (target 1.5 within 1 %)
    m7_reservation: PASS 1344 of 3984 tracks (33.73 %), widest gap 8.032 um of 8.256, 0 signal shapes in stripes, 0 missed
    scan_shift: PASS 16 of 16 chains shift 1505 random bits out after exactly their length (1440 to 1441 flops, 23052 in all)

The clock report fails on the port registers of every edge. Its figures
are listed below, one corner a session.

========  ==================  ==========  ==================================
Corner    All registers (ps)  Mean (ps)   Port registers from the mean (ps)
========  ==================  ==========  ==================================
SS        635.5 to 840.5      710.1       -74.6 to +69.8
TT        493.6 to 681.7      554.9       -61.2 to +66.4
FF        413.0 to 593.9      468.8       -55.8 to +66.3
========  ==================  ==========  ==================================

The earliest port registers are on the east edge and the receive
capture, the latest on the west and north edges. The flit macros of
banks 4 to 6 stand 54 to 75 ps after the mean at TT, and the slot map
RAMs 35 to 45 ps before it.

5 Hand-off A4 and port budgets
==============================

``make handoff`` ran in the clean checkout of R6 after its GDS, at the
Makefile's 4 threads, in 16 minutes beside sign-off. The pin order of the
final database has 2,151 pins (west 1,028, east 1,040, north 50, south
33), and the abstract check passes at every corner::

    abstract_check: PASS slow, 12408 arcs within 2.0 ps, worst 0.40 ps (early mac_rx_data[226] clock to output, earliest fall), 0 estimates
    abstract_check: PASS typical, 12408 arcs within 2.0 ps, worst 0.23 ps (early xbar_eg_data[206] clock to output, earliest fall), 0 estimates
    abstract_check: PASS fast, 12408 arcs within 2.0 ps, worst 0.14 ps (early xbar_eg_data[0] clock to output, earliest fall), 0 estimates

``make port-budget`` on the final database and its SPEF keeps every
group within its budget. The least slack is 35.4 ps at
``mac_tx_data[481]`` and 36.4 ps at ``die_link_down[3]`` (R5: 21.2 and
8.2 ps).

6 Release run R6r
=================

@@RELEASE@@

7 Open
======

* Setup, hold, output hold, slew, clock slew, port skew, IR drop, the
  router's 14 violations and the 2 LVS shorts stay open, each in the
  pending list with R6's figure.
* No repair has run on a routed database. The ECO now routes only the
  changed nets (run E16), but on the block its session needs about
  21 GB and was stopped beside this run twice (E17).
* The reproduction of R5 is close but not exact: R5's stages up to the
  route came from P29 (P28's placement of an earlier commit), and R6
  placed and routed from scratch.
