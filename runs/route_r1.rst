..  ============================================================================
..  route_r1.rst : first full pass through global and detailed routing
..  ============================================================================

==========================================
Run R1: tree, hold repair and global route
==========================================

1 Run
=====

R1 took the placed database of run P5 (RTL of commit ``d1a9be2``, 111,309
cells after synthesis) and ran ``make gds`` at 8 threads from commit
``5d12e6b``. Against run G1 the flow had four changes: the tree is built
without a non-default rule, hold is repaired after the tree at a margin of
0 ps with a bound on the buffers, global routing keeps 10 % of the tracks
on M4 to M7 in place of 15 % and stops after 15 passes, and the detailed
router stops after 12 iterations with one antenna round.

2 Clock tree
============

The tree is the one of run G1 on the new placement. ``make clock-report``
on the tree database (placement estimate, clock wires as M5) gives the
figures below.

=====================================  ==============  ==============
Figure                                 SS              FF
=====================================  ==============  ==============
mean insertion                         726.2 ps        466.9 ps
spread over 22,783 registers           194.4 ps        167.7 ps
SRAM clock pins, spread                232.0 ps        126.0 ps
west port registers, worst             47.8 ps early   29.9 ps early
east port registers, worst             66.5 ps early   88.4 ps late
south port registers, worst            43.3 ps early   38.4 ps early
north port registers, worst            11.2 ps late    24.3 ps late
=====================================  ==============  ==============

Three edges miss the 30 ps bound at one corner or both.

3 Hold repair
=============

The repair in ``flow/cts_post.tcl`` visited every failing endpoint once
and stopped when none was left that it would buffer (RSZ-0066).

.. code-block:: text

   [INFO RSZ-0046] Found 6593 endpoints with hold violations.
           0 |       0 |       0 |  +0.0% | -162.184 | -249880.828 | u_reorder_ctrl/gen_source[13].present[11]$_DFFE_PP_/SI
       final |      20 |   10832 |  +1.7% | -136.905 |  -82364.812 | u_rx_capture/in_data[425]$_DFF_P_/D
   [WARNING RSZ-0066] Unable to repair all hold violations.

It took 20 minutes. TNS fell from -250 to -82 ns for 10,832 buffers, but
the worst paths, from the ingress data ports into ``u_rx_capture``, were
never buffered: WNS stayed at -136.9 ps. After the tree and the repair the
block holds 139,069 placed cells and macros.

4 Utilisation and outline
=========================

``scripts/outline.py`` on the tree database counts 27,024 um2 of macros
and 20,152 um2 of cells with the taps, 50.69 % of the core of 249.048 x
373.680 um. At 50 % and an aspect of 1.5 the core would be 250.776 x
376.110 um.

5 Global route
==============

Pin access took 12 minutes and the 15 passes 72 minutes. The congestion
report of the fifth pass held 4,875 tracks of overflow (G1: 5,818), most
of it horizontal in channel 1 (x = 50 to 100 um, y = 80 to 240 um). The
final report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1184758        481242           40.62%             1 /  0 /  7
   M3             1996554        961008           48.13%             1 /  1 /  4
   M4             2069546        784173           37.89%             2 /  0 / 237
   M5             2351822        829911           35.29%             1 /  2 / 49
   M6             2026980        609700           30.08%             4 /  1 / 763
   M7             1311841        296178           22.58%             1 /  1 / 10
   Total         10941501       3962212           36.21%            10 /  5 / 1070

The router's design repair on global-route parasitics then worked through
146,758 nets at about 2,000 a minute and had buffered 189 nets after
75,000. That repair is left out of later runs (commit ``1ec37b9``).

The incremental global route after that repair (1,072 buffers) ran for
16 minutes without a report, with the timing repair, a further incremental
route and five antenna rounds still to come, so detailed routing could not
have ended within the working session. The run was stopped there, 2 hours
51 minutes after the tree stage began, and no routed database was written.
Placement P6 on the new RTL and tree (``tree_p6.rst``) supersedes R1's
database as the start of the next routing run.

6 Not reached
=============

Detailed routing, the final database, the GDS and the full sign-off run in
both modes were not reached in R1. Setup after the tree was not taken,
since the placement timing of this RTL is known from run P5.
