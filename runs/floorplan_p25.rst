..  ============================================================================
..  floorplan_p25.rst : runs P25 to P28, the south band and the gate enables
..  ============================================================================

===========================================================
Runs P25 to P28: the south band, the gate enables and hold
===========================================================

1 Cause
=======

Global routing of run C1 ended with 2,875 overflows, 2,032 of its 2,211
congested spots over columns A and B and channel 1. A count of the placed
cells by region on C1's tree database showed why (counted from the cell
masters' areas by a scratch script in a separate session, which is not
part of the project; the same count gives the P25 figures of section 3). The south band of 95 um
holds the reorder control, the drain and the allocator, about 10,000 um2
of cells, and at the placement density of 0.42 it could not take them all:

==============  ===========  ======================================================
Region          Cells (um2)  Largest units there
==============  ===========  ======================================================
South band      8,486        reorder control 4,831, drain 2,628
Channel 1       3,215        reorder control 1,569, crossbar 792, receive port 460
Channel 2       1,986        drain 958, crossbar 747
North band      5,251        plane monitor 1,272, transmit port 1,015
==============  ===========  ======================================================

The reorder control in channel 1 and the drain in channel 2 crossed the
channels with their own wide nets, where the crossbar's write and read
words already need most of the vertical tracks. The north band, at 23 %
of its free area, had room to give.

2 Runs
======

Every run below started from the synthesis of run C1 (commit ``0c042cc``
RTL) unless it says otherwise. Placement ran at 4 threads, trees and
global routes at 8. Timing is the flow's
estimate at SS in mode ``func``.

P25
    ``make place`` with the bank array 30 um higher (south band 125 um,
    north band 63.9 um).
P25B
    P25 with partial placement blockages (``create_blockage
    -max_density 0.3``) over both channels. Detailed placement stopped
    with DPL-0036 on the crossbar's own cells in the channels, so the
    blockages were not taken.
G25
    Global routing of P25's placement before the tree, in a separate
    OpenROAD session with the flow's layer adjustments
    (``flow/global_route_pre.tcl``) and 15 congestion passes.
C2
    ``make cts`` and ``make grt`` on P25 with the flow of commit
    ``0135ffb``, global routing stopped in its hold repair.
E11, E12
    Two changes to the small clock gates, tried on C1's tree database in
    a separate session with scratch scripts that are not kept (section 4).
Q10
    ``make rtl-equiv`` of the reorder control with the one-hot outcome
    select against the previous RTL.
P27
    ``make place``, ``make cts`` and ``make grt`` at commit ``16e2b3b``
    RTL (the one-hot outcome select and the V3 request watch) with the
    functional constraints holding ``scan_en`` at 0, a hold pass under the
    shift constraints and the input port leaves trimmed early (sections 4
    to 6). Global routing was stopped in its hold repair.
P28
    ``make place`` and ``make cts`` of P27's flow with the channel write
    words loaded in every cycle (commit ``9690c70``, section 7).
U18
    ``make test`` on a clean clone of commit ``16e2b3b``.
G28
    Global routing of P28's tree database in a separate session, as G25
    (8 threads).

3 South band
============

P25's placement moved most of the reorder control and the drain out of
the channels:

==============  ===============  ===============
Region          C1 (um2)         P25 (um2)
==============  ===============  ===============
South band      8,486            10,013
Channel 1       3,215            2,754
Channel 2       1,986            2,327
North band      5,251            3,219
==============  ===============  ===============

What stays in channel 1 is mostly the receive port's output buffer
(1,255 um2), which joins the channel registers' return words to the west
edge, and in channel 2 part of the plane monitor (784 um2), pushed out of
the smaller north band. The track budget of the specification's
floorplan section comes from this placement (``make track-budget``). Its
vertical use in channel 1 fell from 139 % on C1's tree database to 91 %.
The budget script was seen to fail on a copy of the placement with one
flit macro moved 10 um east ("the flit macros do not stand in four
columns").

Placement timing after the SLVT sweep and the setup repair of the worst
endpoint was -9.6 ps (P23: -42.5 ps), with 4 endpoints failing. Global
routing (G25) ended without overflow in 9 minutes 26 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             2107946        706753           33.53%             0 /  0 /  0
    M5             2390034        722594           30.23%             0 /  0 /  0
    M6             2057517        516829           25.12%             0 /  0 /  0
    M7             1329496        248287           18.68%             0 /  0 /  0
    Total         11126353       3581305           32.19%             0 /  0 /  0

Its setup estimate on the global routes was -55.2 ps (ideal clock, before
the tree), against -931.5 ps after C1's congested route.

4 Clock gate enables
====================

The worst enable of C1 was re-timed with the flow's clock wire model (M5)
in a session of its own at SS: -107.7 ps at ``u_reorder_ctrl/_83485_``
(C1's record gave -151.1 ps for it, read with the platform's clock wire
estimate of 51 ohm/um).
The gate is clocked at 418 ps, 243 ps before the register that launches
its enable (``final_source``, 661.6 ps), because the tree builder gives a
gate of 32 registers three buffer levels of its own (about 120 ps) and
the trim then balances the gated leaves against the free ones. The enable
itself is the 128-way decode of ``final_source`` and its fanout to every
state register of the source, about 700 ps.

E11
    Each gate of at most 32 registers drove its registers directly, one
    size up. The registers of one source are spread over the reorder
    cluster, and the gated nets saw 140 to 250 ps of slew at SS, so this
    was not taken.
E12
    Each leaf buffer under such a gate became a copy of the gate, and
    the gate a buffer. The copies sat about 30 ps later, but the enable
    now drove two to four copies apart and arrived 70 ps later, and the
    worst enable went to -144.0 ps. Not taken.

The cause is the decode after the register. The reorder control now loads
a 128-bit one-hot copy of the outcome's source beside ``final_source``
(``final_select``), so that the write select of the per-source state and
the release start leave a register directly. Q10 proved the unit
equivalent at its ports to the previous RTL (31,800 cells proven, none
unproven, no assumption), and the bench passed 15 of 15.

Enables from the pick (``pick_source``, -47.3 ps) and from
``final_valid`` (-37.0 ps) come next on C1's database. They are not
changed.

5 Hold
======

C1's tree stage added 7,181 hold buffers in the resizer's repair and
7,212 delay cells in port chains (``flow/hold_ports.tcl``). The port
chains serve the input ports, whose budgets have a minimum delay of 0 from
the mean clock arrival, so that a port register clocked at or after the
mean needs its hold time and 8 ps of uncertainty in delay cells on every
bit. The tree trim now gives the leaves of input port registers a target
25 ps ahead of the others, inside the port skew bound of 47 ps. The input
paths have over 400 ps of setup slack, so they lose nothing that binds.

The flow also read the functional constraints with ``scan_en`` free and
the setup check from it dropped, which sign-off does not. The functional
constraints now hold ``scan_en`` at 0 in the flow as in sign-off, and
``flow/shift_hold.tcl`` repairs hold of the shift paths under the shift
constraints after the functional hold repair, at the tree and again on
the global routes.

6 Run P27
=========

The tree stage first stopped in its design repair after the scan
restitch, 126,000 nets in::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    Error: cts.tcl, 90 ORD-2018

The same restitch had passed in C2, where ``scan_en`` was free. With the
case analysis the timer held a pin from before the restitch. Reading the
constraints again right after the restitch cleared it, and the stage ran
through. The first attempt's trim also lifted 68 leaves for the port
lead, and their added load made the latest leaf 51 ps later, so the lead
now only takes delay cells off. The figures are the flow's own at SS
(setup) and at both corners (hold), with placement parasitics up to the
tree and global-route parasitics after it.

=====================================  ==============  ==============
Figure                                 C2              P27
=====================================  ==============  ==============
Placement WNS (ps)                     -9.6 (P25)      -54.1
Leaf arrivals after the trim (ps)      699.3 to 811.8  699.1 to 863.2
Trim delay cells                       3,655           3,724
Setup WNS after the tree repair (ps)   -39.6           -90.1
Hold buffers, functional repair        7,974           9,580
Hold buffers, shift repair             none            1,017
Port chains, rounds 1 to 3             809, 367, 39    631, 38, 15
Delay cells of the hold chains         6,741           8,546
Endpoints left short of hold           38              27
Utilisation after the tree             51.32 %         51.84 %
Global route overflow                  0               21
Setup at global route (ps)             -160.9          -157.1
=====================================  ==============  ==============

The port lead did what it was for, but the functional hold repair grew.
The late tail of the tree (up to 863 ps against a target of 741 ps) holds
the registers that capture from early ones, among them the plane
monitor's credit port registers, which the smaller north band pushed
into channel 2 (-145.1 ps after the functional repair). Global routing
ended with 21 overflows, against 2,875 in C1. Setup at global route was
-157.1 ps, beyond 5 % of the period, so detailed routing was not started.

7 Run P28
=========

In C2 the hold repair on the global routes began at -95.4 ps on the write
words of channel 2. These registers were loaded under the arrival's
enable and hung behind the one clock gate of 1,024 registers, on the
deepest gated branch, while the capture registers that feed them sit at
the east edge on a free branch. The channel copies of the write word now
load in every cycle, since a bank only writes the word of the cycle
before, and the bench passes 15 of 15 on it. P28 placed at -29.2 ps with
15 endpoints failing (P27: -54.1 ps, 26 endpoints). Its tree stage took
47 minutes at 8 threads:

=====================================  ==============  ==============
Figure                                 P27             P28
=====================================  ==============  ==============
Leaf arrivals before the trim (ps)     498.6 to 809.7  531.2 to 737.9
Trim target (ps)                       740.7           686.1
Leaf arrivals after the trim (ps)      699.1 to 863.2  645.5 to 770.3
Trim delay cells                       3,724           3,956
Setup WNS after the tree repair (ps)   -90.1           -68.3
Hold buffers, functional repair        9,580           10,644
Hold buffers, shift repair             1,017           1,681
Delay cells of the hold chains         8,546           6,054
Endpoints left short of hold           27              10
Utilisation after the tree             51.84 %         51.71 %
=====================================  ==============  ==============

Without the gate of 1,024 registers the tree is 55 ps earlier and its
spread after the trim fell from 164 to 125 ps. The hold repair did not
shrink with it. A count of the first loads of the hold buffers on P27's
tree database puts most of them on the transmit skid registers (1,220
data inputs and about 600 inputs of their hold multiplexers), the egress
output register (884), the ingress capture (501) and the scan inputs of
the reorder control (1,207): port registers and short register-to-register
copies whose leaves stand apart by more than their clock-to-output. A
tree that keeps those pairs on near leaves is the open work.

G28 ended with 70 overflows (M6 31, M5 16, M7 15, M4 8) and a setup
estimate of -181.0 ps (TNS -23.0 ns) on the global routes. The worst
endpoints are the clock gate enables of the flit macros of bank 2
(-181.0 and -174.6 ps), whose gates sit at their macro's clock pin,
clocked early, with the enable from the drain's read select in the south
band, and the write data of the context RAM (``u_gap_sweeper/u_context``,
-115 to -130 ps). Both are the next setup work before detailed routing.
The worst path shows the cause of the first::

    Fanout    Cap   Slew  Delay   Time   Description
         9   81.3  387.2  142.5 1010.6 v u_bank_xbar/place42457/Y (BUFx2_ASAP7_75t_L)
         1   12.8  129.1  472.7 1483.3 v u_bank_xbar/gen_bank[2].u_bank/_32_/Y (OR4x1_ASAP7_75t_SL)
                          571.9 1512.9   clock network delay (propagated)
                                -181.0   slack (VIOLATED)

A placement repair buffer of drive 2 carries the drain's read slot
(``issue_slot[6]``) to nine loads up the array, 81.3 fF on the global
routes, and its 387 ps slew costs the OR4 of the bank's select 473 ps.
The gate itself is clocked 111 ps before the register that launches the
path. The flow skips the design repair on the global routes
(SKIP_INCREMENTAL_REPAIR, for its time at this size), so nothing resizes
that buffer before detailed routing.
