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
