..  ============================================================================
..  route_p29.rst : runs G29 and P29, repair on the global routes and routing
..  ============================================================================

====================================================
Runs G29 and P29: global-route repair and first route
====================================================

1 Cause
=======

Setup on P28's tree database was -68.3 ps with placement parasitics and
-181.0 ps on the global routes (G28). The worst path of G28 ran through a
placement buffer of drive 2 at 387 ps of slew. G29 repeated G28's global
route in a separate session and compared the slews on the routes with the
placement estimate of the same database, pin by pin, over the 470 pins
that the routes put over the 320 ps limit (scan enable pins aside):

==========================================  ==========  ===========  ==========
Net (driver)                                Placement   Global       Route (um)
                                            slew (ps)   route (ps)   / HPWL (um)
==========================================  ==========  ===========  ==========
``u_bank_xbar/net42456`` (BUFx2, 9 loads)   300         818          467 / 129
``u_bank_xbar/net43715`` (BUFx2, 3 loads)   156         1,111        435 / 106
``u_bank_xbar/net43452`` (BUFx6f, 2 loads)  86          802          445 / 115
``u_bank_xbar/_4543_`` (INVx13, 105 loads)  103         537          223 / 78
``net48098`` (clock, BUFx16f, 5 loads)      259         554          410 / 161
``u_bank_xbar/net39261`` (BUFx2, 1 load)    148         715          334 / 104
==========================================  ==========  ===========  ==========

The routes of the bank array's nets are three to four times their half
perimeter, most of the length on M5 and M6 (``report_wire_length -verbose``
on G29's global route), so their slews came out three to eight times the
estimate, and no repair after placement saw them. The same report showed
a fault of the flow's own: every one of the 23,394 scan enable pins read
474 ns of slew. Both modes hold ``scan_en`` by case analysis, and the
resizer skips a constant net, so the port drove them unbuffered since the
functional constraints began to hold it (run P27).

2 Runs
======

G29
    Global routing of P28's tree database in a separate session (8
    threads), as G28, then ``repair_design`` on the global-route
    parasitics, an incremental route of the changed nets and
    ``repair_timing -setup`` on 10 % of the failing endpoints. The first
    attempt ran the design repair inside the incremental mode and was
    stopped after 3,000 of 165,675 nets (about 600 a minute). The second
    ran it outside (about 7,000 a minute) and its setup repair was
    stopped after 9 minutes without its first report line.
P29
    ``make cts`` and ``make grt`` on P28's placement with the flow of this
    record: the scan enable's buffer tree in the tree stage, and the
    design repair on the global routes in ``flow/global_route_post.tcl``
    in place of the hold repair there.

3 Repair on the global routes
=============================

In G29 the design repair on the global routes found 260 slew violations
and inserted 481 buffers in them (resizing 31 cells). The clock gate
enables of the flit macros and the context RAM's write data, G28's worst
endpoints, left the list of failing endpoints:

======================================  ===========  ===========
Figure (SS, func)                       G28          G29
======================================  ===========  ===========
Setup WNS on the global routes (ps)     -181.0       -227.8
Setup TNS (ns)                          -23.0        -19.2
Failing endpoints                       --           662
Second worst endpoint (ps)              -174.6       -104.3
======================================  ===========  ===========

One endpoint (``u_reorder_ctrl/final_lost_count[9]``) came out at
-227.8 ps after the repair; its path was not read before the session was
stopped. The rest are the reorder control's and the drain's own logic
(``pick_position``, ``visit_expected``, the ``synced`` flags,
``skip_count``) at -74 to -104 ps, the same endpoints that bind after the
tree at -68 ps.

The setup repair on the global routes is too slow to use at this size, so
the flow leaves it out, and setup stays with the repair after the tree.

4 Run P29
=========

P29's tree stage took 38 minutes at 8 threads. Its tree is P28's, since
the placement and the flow up to the restitch are the same, and the scan
enable's tree of 955 buffers (16 nets repaired, against 15 nets and 43
buffers in P28) changed little after it:

=====================================  ==============  ==============
Figure                                 P28             P29
=====================================  ==============  ==============
Leaf arrivals after the trim (ps)      645.5 to 770.3  645.5 to 770.3
Setup WNS after the tree repair (ps)   -68.3           -68.4
Hold buffers, functional repair        10,644          10,651
Hold buffers, shift repair             1,681           1,670
Delay cells of the hold chains         6,054           6,038
Endpoints left short of hold           10              10
Utilisation after the tree             51.71 %         52.02 %
Global route overflow                  70 (G28)        45
Setup at global route (ps)             -181.0 (G28)    -134.9
Setup TNS at global route (ns)         -23.0 (G28)     -23.6
Hold at global route, FF (ps)          --              -136.3
=====================================  ==============  ==============

The global route took 17 minutes and its design repair 22 (265 slew
violations, 487 buffers, 33 cells resized). The worst setup endpoints are
now the context RAM's write data, whose macro is clocked 185 ps before the
register that launches the path::

    Startpoint: u_gap_sweeper/fail_active$_SDFFE_PN0P_
    Endpoint: u_gap_sweeper/u_context/u_macro
                          754.3  754.3   clock network delay (propagated)
                          569.4 1510.4   clock network delay (propagated)
                                 -134.9   slack (VIOLATED)

The SRAM clock gates join the tree at the input of the nearest leaf
buffer (section 6.1 of the specification), which puts a macro one leaf
level ahead of its registers, and the tree's spread adds the rest. The
drain's ``pick_position`` and ``ready`` endpoints follow at -108 to
-113 ps.

5 The tree on the global routes
===============================

A separate session (2 threads) timed P29's global-route database with the
global-route parasitics and listed every register clock pin's arrival.
The clock report of the tree database (``make clock-report`` on the
placement estimate) gives the figures before routing:

=================================  ====================  ====================
Register clock pins (23,052)       Tree, placement (ps)  Global routes (ps)
=================================  ====================  ====================
Earliest and latest at SS          604.9 to 718.8        677.8 to 895.7
Mean at SS                         642.4                 746.7
1st to 99th percentile at SS       --                    697.7 to 888.0
Earliest and latest at FF          387.1 to 498.3        383.4 to 548.6
Port registers from the mean, SS   -37.2 to +76.3        not measured
=================================  ====================  ====================

The routed tree is about 100 ps slower and twice as wide. Its late end
is the array: the mean arrival over the rows 200 to 250 um up is 775 to
782 ps against 717 to 737 ps in the south band, and the flit macros of
banks 4 and 5 come at 846 to 870 ps. Hold on the global routes fails at
4,298 endpoints at FF, worst -136.3 ps on channel 2's return word
(its scan input, launched from the drain at 401 ps and captured at
629 ps) and on the write data of bank 5's flit macros. The tree stage's
repair, which met hold on the placement estimate but for 10 endpoints,
cannot see this.

The same listing shows a fault of the flow. The context RAM's write
clock, whose macro the setup path of section 4 captures at 569 ps, is
not among the register clock pins at 729 ps. The timer lists one clock
pin for each macro, and the flow took the SRAM clock pins from that list,
so the write clocks of the five register files (sequence numbers,
contexts and the three slot maps) stayed on the tree builder's own macro
tree, well ahead of the registers. Run P30 takes every clock pin of the
Liberty views.

6 Run P30
=========

P30 is P29's placement through the tree and global route with every clock
pin of the SRAMs' Liberty views held back from the tree builder (28 pins
of 23 macros, against 23 before), run by the flow's own steps at 4
threads in a separate build folder, so its tree is not P29's. Both write
clocks and read clocks of the register files now join the register tree
at a leaf input:

=====================================  ==============  ==============
Figure                                 P29             P30
=====================================  ==============  ==============
Leaf arrivals after the trim (ps)      645.5 to 770.3  614.6 to 733.0
Setup WNS after the tree repair (ps)   -68.4           -70.8
Hold buffers, functional and shift     10,651, 1,670   9,502, 1,322
Global route overflow                  45              72
Slew repair on the global routes       265 nets        184 nets
Setup at global route (ps)             -134.9          -147.8
Setup TNS at global route (ns)         -23.6           -15.0
Context RAM write data (ps)            -134.9          -92.6
Hold at global route, FF (ps)          -136.3          -198.5
=====================================  ==============  ==============

The context RAM's write data gained 42 ps and the failing total fell by a
third, as the cause predicts. The worst endpoint is now the reorder
control's ``visit_expected``, a path of 21 cells launched 112 ps after
its capture register on the global routes, and hold is worse. The
change corrects the flow's intent and is kept; the arrival spread on the
routes (section 5) is what binds both figures.

7 Detailed route and the ECO's first reading
============================================

P29's global route went through detailed routing (``make route``, 12
threads) in 57 minutes, pin access included, with no antenna violation
(``check_antennas``). The router's violations by iteration were::

    63610  10960  8824  898  500  338  223  220  219  162  99  54  54

The 54 left after the twelfth iteration are 20 shorts, 14 metal spacing,
12 end-of-line keep-out, 4 end-of-line spacing and 4 cut spacing table
violations (``5_route_drc.rpt``). ``make eco`` then extracted the routed
database (OpenRCX, the platform's rules) in its first session and read,
before any repair::

    [INFO FLW-0972] eco before: setup WNS -179.0 ps TNS -36.7 ns at slow, hold WNS -155.8 ps TNS -197.7 ns at fast
    [INFO FLW-0973] eco before: 345 slew (6 clock pins), 0 capacitance, 0 fanout, 0 pulse width violations, 54 router violations

These are the flow's figures on its own extraction, not sign-off's. The
last sign-off run (R2p, on the frozen RTL and the earlier floorplan) read
-651.8 ps of setup, -204.8 ps of hold, 1,932 slew and 8 pulse width
violations, and its router left 332 violations.

The ECO's repair session was still running when this record was written;
its result, the final database, the IR drop of the denser mesh, DRC, LVS
and a sign-off run of the routed design are not yet measured.
