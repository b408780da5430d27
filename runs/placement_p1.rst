..  ============================================================================
..  placement_p1.rst : first placement of the full design
..  ============================================================================

=================================
Runs P1 and P2: first placements
=================================

1 Run
=====

``make place`` took the RTL of the first testbench pass (before the release
ports of ``reorder_ctrl`` were folded in) through synthesis, floorplan,
power grid, global placement, repair and detailed placement at 8 threads.
The outline is 245.16 x 367.74 um (core 240.84 x 361.26 um), derived in
``flow/config.mk`` from the first synthesis at 50 % utilisation.

2 Results
=========

The figures of the detailed placement report are listed below.

==============================  ==================
Figure                          Value
==============================  ==================
standard cell instances         162,517
standard cell area              18,437 um2
utilisation                     52.3 %
setup WNS, slow corner          -1,189 ps
setup TNS                       -5,278 ns
setup endpoints failing         7,762
hold WNS, fast corner           -14.1 ps
==============================  ==================

The worst path of the global placement report runs from the receive
buffer's occupancy count through the drain's room signal into the
temperature-code pick and ends on a presence bit of ``reorder_ctrl``::

    Startpoint: u_rx_port/count[0]$_SDFF_PN0_
    Endpoint: u_reorder_ctrl/gen_source[42].present[8]$_DFFE_PP_
    -1161.78   slack (VIOLATED)

After repair the worst path starts at ``u_reorder_ctrl/final_discard_both``
and ends on a presence bit again, at -1,189 ps.

3 Diagnosis
===========

The one-cycle drain loop carries more than the plan's 850 ps. The room
signal of ``rx_port`` is computed from the occupancy count in the same
cycle, and the pick's grant then fans out to the next-state logic of all
128 sources of ``reorder_ctrl``, each of which merges drain, release and
arrival in one cone. The flit write fanout also misses by 14 ps at the
macros of bank 7.

4 Next
======

Register the room signal a cycle ahead, as a count of free places less
the flits in flight. Split the per-source next state, so that the grant
only selects a precomputed drained value. Neither was done in this run;
timing is an open item.

5 Run P2
========

P2 took the RTL with the epoch rule and the balanced reduction trees of
``drain_sched`` through ``make place`` at 8 threads in 31 minutes
(synthesis 10, floorplan 3, global placement 13, repair and detailed
placement 6). Routability-driven placement at a density of 0.6 had grown
the wire length about twentyfold after 40 minutes and was stopped, so P2
places at a density of 0.5 without it.

The figures of P2 are listed below.

==============================  ==================
Figure                          Value
==============================  ==================
standard cells, taps            131,247, 11,751
utilisation                     50.1 %
SLVT share of cells             14.4 %
setup WNS, slow corner          -1,148 ps
setup TNS                       -5,573 ns
setup endpoints failing         7,730
==============================  ==================

The failing endpoints by unit are 5,860 in ``reorder_ctrl`` (worst
-1,148 ps), 1,163 in ``drain_sched`` (-881 ps), 634 in ``slot_alloc``
(-656 ps), 56 in ``rx_port`` (-429 ps) and 17 in ``gap_sweeper``
(-109 ps). The worst path is the same drain loop as in P1, about 0.3 ns in
``rx_port``, 0.95 ns in ``drain_sched`` and 0.7 ns in ``reorder_ctrl``.

A trial global route of P2, outside the flow, overflowed by 62,062 (M6
16,676, M4 12,798, M2 11,354, M3 9,785, M5 8,432, M7 3,017), all of it
over the bank array on nets of ``bank_xbar`` and ``drain_sched``. The
placer had put ``drain_sched`` into channel 2. ``bank_xbar`` has one
512-bit write register for all 16 macros and one 8:1 return mux, where the
plan has per-channel registers and 4:1 muxes. Per-channel write registers
and return muxes, and a region that keeps the south-band units out of the
channels, are the next changes; none was tried. Hold was not reported in
this run.
