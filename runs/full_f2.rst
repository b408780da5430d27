..  ============================================================================
..  full_f2.rst : second full pass, stopped at global routing
..  ============================================================================

=====================================================
Run F2: placement, clock tree and global route
=====================================================

1 Run
=====

F2 ran ``make gds`` (8 threads) on the RTL of commit ``8abfc8c`` with the
settings of commits ``f999450`` and ``ca312f0``: receive pins along the bank
array's height and transmit pins along the north band, the 50 % outline of
run F1 (core 249.048 x 373.680 um), a placement density of 0.42, chains
stitched again by clock leaf after the tree, 15 % of the upper layers kept
back in global routing, and overflow handed to the detailed router. It was
stopped in global routing, so detailed routing, the GDS and the full
sign-off run were not reached. The reasons follow.

2 Synthesis and placement
=========================

Synthesis gave 109,683 cells. Global placement took 14 minutes and grew
the cell area by 8.9 % through its timing-driven repair. Setup was taken in
a session of its own at SS with the functional SDC (``scan_en`` held at 0),
on the placement estimate with an ideal clock.

================================  ===============  ===============
Figure                            global place     detailed place
================================  ===============  ===============
setup WNS                         -180.4 ps        -175.7 ps
setup TNS                         -609 ns          -542 ns
================================  ===============  ===============

This is 300 to 400 ps better than runs P3 and P4. The worst endpoints are
the enables of reorder_ctrl's clock gates (-176 ps), the expected sequence
of single sources (-167 ps), and the code, age and class flops of the drain
scheduler (-169 ps). The floorplan check passed on the placed database
(37 checks) once its chain trace had been corrected.

3 Clock tree
============

The first attempt at the tree repaired hold at a margin of 20 ps. It began
at 21,503 failing endpoints, and after 7,000 passes and 10,600 buffers hold
TNS was stuck at -28.3 ns with WNS at -75 ps
(``u_rx_capture/in_data[391]/D``). It was stopped. On the tree of F1, the
same input register was clocked at 463 ps at FF while its input's budget
counted from the mean at 374 ps, so each of the 520 east inputs needs
several delay buffers. The tree was then built again with hold repair off
(commit ``ca312f0``), in 7 minutes 43 seconds. The chains were stitched
again with 3,845 leaf changes along the 16 chains.

The tree is reported below by ``make clock-report`` on ``4_cts.odb``
(placement estimate, clock wires as M5).

======================================  ================  ================
Figure                                  SS                FF
======================================  ================  ================
mean insertion at the registers         582.0 ps          379.2 ps
spread over all 22,677 registers        109.8 ps          79.3 ps
SRAM clock pins, spread                 180.2 ps          107.3 ps
port registers, west (957), worst       62.5 ps           31.2 ps
port registers, east (1,040), worst     36.1 ps           36.8 ps
port registers, south (32), worst       46.3 ps           37.0 ps
port registers, north (49), worst       5.9 ps            3.9 ps
======================================  ================  ================

Three trees were then built on the placed database of F2, each without
hold repair, and reported the same way. Hold is counted at FF on the
placement estimate with ``scan_en`` free, as the flow times it.

======  ===========================  =========  =========  ==============  ===============
Tree    Change                       SS spread  FF spread  port offset,    hold before
                                                           SS worst        repair at FF
======  ===========================  =========  =========  ==============  ===============
T0      settings of F2               109.8 ps   79.3 ps    62.5 ps west    -98.0 ps,
                                                                           -80.0 ns
T1      all clock gates taken off    no tree    no tree    not reached     not reached
        and joined by latency
T2      no port branch buffers       136.2 ps   97.9 ps    63.6 ps east    -103.1 ps,
                                                                           -116.1 ns
======  ===========================  =========  =========  ==============  ===============

The tree builder puts the 471 clock gates and the port branch buffers on a
tree of their own and balances it against the register tree with delay
buffers: eleven BUFx16f sit at the top of the register tree, so that free
registers are 21 stages deep at about 597 ps (SS). Without the port
branches (T2) the port registers join the register tree, which is the late
one, and the east edge is 64 ps late instead of the west edge 62 ps early.
The imbalance is between the two trees, and the branches are kept. In T1,
235 to 360 of the gates found no point of the register tree within 160 um
whose latency matched, most of them the 403 gates of the reorder logic in
the south band, and the attempt was not finished.

On T0, 11,764 scan inputs have 10 to 20 ps of hold slack at FF: a shift
step between two flops of one leaf carries 16 to 19 ps. A hold margin of
20 ps therefore buffers nearly every shift step, whatever the tree. Of the
32 port registers of the scan ports, 20 were flops behind clock gates at
the ends of chains; the chains now start and end on flops of the free
clock (commit ``7ba6d4e``).

4 Global route
==============

Global routing spent about 18 minutes on pin access and was stopped in its
seventh extra pass. Its report of the fifth pass lists 18,007 congested
tiles with an overflow of 19,716 horizontal and 80,751 vertical tracks,
more than twice that of F1. By place, in tiles of 40 um, 69,854 of the
vertical overflow lies in one tile, channel 2 at y = 120 to 160 um, and the
horizontal overflow over the middle columns B and C at y = 160 to 240 um
(about 18,000), as in F1.

The placement shows why. With the receive pins along the array, the placer
filled the channels with logic that does not belong there: 4,194 cells of
``reorder_ctrl`` in channel 2 and 2,787 in channel 1, and the allocator at
the top of channel 2. The nets of those cells crowd the vertical tracks
that the write words and the read returns of the banks need. The channel
registers themselves cluster at the middle height of the array, because
each register's four macro pins stand at the same height in four stacked
macros, as listed below (y of 5 %, 50 % and 95 % of the registers).

=============================  =========  ==============================
Registers                      count      y (um)
=============================  =========  ==============================
channel 1 write word           512        158 - 218 - 256
channel 1 read return          512        180 - 206 - 253
channel 2 write word           512        155 - 216 - 253
channel 2 read return          512        179 - 206 - 243
=============================  =========  ==============================

The bank array spans y = 98 to 285 um, so the 1,024 words that cross the
middle columns on M6 pass within about 70 um of height.

5 Next
======

A fence over the channels and the middle columns holds the crossbar's cells
and keeps every other cell out during placement (run G1). Hold after the
tree needs the port branches balanced against the mean, and the tree is
reworked on the F2 placement. Detailed routing waits for a global route
without overflow.
