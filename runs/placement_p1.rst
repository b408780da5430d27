..  ============================================================================
..  placement_p1.rst : first placement of the full design
..  ============================================================================

=============================
Run P1: first placement
=============================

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
