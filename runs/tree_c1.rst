..  ============================================================================
..  tree_c1.rst : run C1, tree and global route of the reworked drain pick
..  ============================================================================

========================================================
Run C1: tree and global route of the reworked drain pick
========================================================

1 Run
=====

Run C1 took the placement of P23 (``pick_p14.rst``) through ``make cts``
and ``make grt`` at 8 threads, with the flow of commit ``0c042cc``. The
place stage ran again first, because its hook had changed, and gave the
same WNS of -42.5 ps. The tree stage took 30 minutes. Global routing took
48 minutes for its 15 congestion passes and was stopped in its hold
repair, since it ended with overflow and so could not go on to detailed
routing.

2 Tree
======

The tree and its trim behaved as in run R4::

    [INFO FLW-0950] clock tree: 1997 leaf nets, 22947 clock pins, arrivals 463.4 to 695.0 ps, target 663.7 ps at the slow corner
    [INFO FLW-0951] clock tree: trim pass 3, 66 delay cells added, 44 taken off, 0 leaves lifted, 0 skipped, step 18.6 ps, arrivals 641.0 to 710.0 ps
    [INFO RSZ-0032] Inserted 7181 hold buffers.
    [WARNING FLW-0944] hold_ports: FAIL, 3 endpoints miss hold, 13 touched endpoints lost setup

After the tree the worst setup paths are no longer in the drain pick but
on the enables of the reorder control's clock gates (-151.1 ps at
``u_reorder_ctrl/_83485_/ENA``) and on the per-source ``expected``
registers (-105 to -94 ps), with 354 endpoints below -47 ps. A clock gate
sits earlier on the tree than the registers it feeds, so its enable has
less of the cycle than a register's input. The drain groups ended at
-70.8 ps (position) and -65.8 ps (source). These figures were read in a
separate OpenROAD session on the tree database with placement parasitics.
The same session read -164.8 ps of hold at FF on the write data of bank
channel 2, against the flow's own report of three missed port endpoints;
the difference was not resolved.

3 Global route
==============

Global routing ended with 2,875 overflows, against 433 in run R2 on the
frozen RTL, most on M6 over the bank array::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             2108904        831682           39.44%             2 /  1 / 518
    M5             2391217        948000           39.65%             2 /  4 / 239
    M6             2057517        684575           33.27%             4 /  1 / 1892
    Total         11131515       4406558           39.59%            11 /  9 / 2875
    [INFO FLW-0009] Clock clk slack -931.495

Of the 2,211 congested spots in the final congestion report, 2,032 lie in
x 25 to 100 um and y 100 to 225 um, the columns A and B and channel 1
between them, and the nets named there are mostly the bank crossbar's.
In the separate session of section 2, the write data registers of the
channels were clocked up to 265 ps after the ingress capture registers that feed them
at FF, which is where hold buffers go, but that reading is not resolved
against the flow's.

The design has 9,820 more cells than the frozen RTL in the same outline,
and the tree added 7,181 hold buffers. The setup slack of -931.5 ps at
global route comes from the detours of the congested nets. The outline,
the hold buffers at the tree and the clock gate enables are the next
work before another routing pass.
