..  ============================================================================
..  tree_p33.rst : clock gate copies, and the leaf trim on the global routes
..  ============================================================================

=======================================================================
Runs P32 to P34: clock gate copies and the leaf trim on the global routes
=======================================================================

1 Cause
=======

In the routed tree of run R5 the register arrivals spread over 233 ps at
SS. The latest registers sit behind the clock gates of the channel return
words, each of which feeds 18 leaf buffers over 180 um of its channel from
one point in the middle, 234 ps behind the register tree's leaf buffer
(record of run R5, section 6). The placement of the clean run R6 has 314
clock gates besides the 23 SRAM gates, with 14,159 of the 23,075 clock
pins behind them. Of these gates, 24 clock more than 64 registers and 199
have registers more than 60 um apart, most of them the 32-register groups
of the reorder control's per-source state over the south band. Two ways of
bringing the gated registers to the leaf level were tried on R6's
placement, each as the tree stage of the flow (``make grt``, 8 threads,
flow variant base, the flow of commit ``da52648`` with the change), and judged on the
tree stage's own leaf trim at SS with placement parasitics.

* P32 gave every leaf buffer under a gate a copy of the gate in front of
  it, clocked from the nearest leaf input of the register tree, after the
  tree was built, and took the buffers above the leaves and the gate off.
* P33 split every gate before the tree into copies of at most 32
  registers within 50 um, by halving the registers along the longer side
  of their box, with each copy placed at its group, so that the tree
  builder saw the copies as sinks beside their registers.

2 Results
=========

The trim's lines of the three runs are below. Spread is the last arrival
less the first, before and after the three trim passes.

==========  ========  ==========  ==================  ==================  ===========
Run         Gates     Leaf nets   Before trim (ps)    After trim (ps)     Delay cells
==========  ========  ==========  ==================  ==================  ===========
R6 (base)   314       2,011       531.2 to 737.9      645.5 to 770.3      3,956
P32         1,451     2,011       449.9 to 1,039.9    893.3 to 1,039.9    20,736
P33         1,212     3,337       510.6 to 658.3      555.0 to 690.8      5,648
==========  ========  ==========  ==================  ==================  ===========

P32 hung 1,451 copies on the leaf inputs nearest to them. In the channels
and the south band, where most registers are gated, few free leaves stand
nearby, so a few leaf input nets took most of the copies and their wires,
and the arrivals spread to 590 ps::

    [INFO FLW-0941] gate clones: 314 gates with buffers below them, 1451 copies at their leaf buffers, 403 buffers and 314 gates taken off
    [INFO FLW-0950] clock tree: 2011 leaf nets, 23075 clock pins, arrivals 449.9 to 1039.9 ps, target 927.6 ps at the slow corner

It was stopped after the trim. P33 shortened the tree (insertion about
80 ps lower) and narrowed the spread before the trim from 207 to 148 ps,
but after the trim the late tail stands 95 ps above the trim's target
against R6's 84 ps, so the split alone does not remove the late leaves at
the placement estimate::

    [INFO FLW-0942] clock tree: 258 clock gates split into 1212 by register group (at most 32 registers within 50 um)
    [INFO FLW-0950] clock tree: 3337 leaf nets, 23075 clock pins, arrivals 510.6 to 658.3 ps, target 596.1 ps at the slow corner
    [INFO FLW-0951] clock tree: trim pass 3, 73 delay cells added, 167 taken off, 0 leaves lifted, 0 skipped, step 18.6 ps, arrivals 555.0 to 690.8 ps

The design repair after the scan chains were stitched again then stopped
with a segmentation fault in the resizer, as the split of run E4 did
(record of runs R3, E4 and E5)::

    Signal 11 received
     2# odb::dbModITerm::getParent() const in /usr/local/bin/openroad.bin
     3# sta::Network::isTopLevelPort(sta::Pin const*) const in /usr/local/bin/openroad.bin
     4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const in /usr/local/bin/openroad.bin
     5# rsz::RepairDesign::repairDriver(...) in /usr/local/bin/openroad.bin

3 Findings
==========

Neither change enters the flow. Copies at the leaves need a branch of the
register tree of their own, which the tree builder only builds when it
sees them as sinks, and a split made before the tree stops the tree
stage's repair in this OpenROAD build. With E4 these are three attempts
on the gated branches. The trial scripts (``gate_clones.tcl`` and
``gate_split.tcl``) stay on a side branch and are not in the flow. The routed spread of
R5 (233 ps) is also larger than any trim figure here (125 to 136 ps),
so the late leaves were read on R6's global routes next (section 4).

4 Leaf trim on the global routes (P34)
======================================

On R6's global routes the arrivals at SS spread from 676.3 to 869.5 ps
(192 ps, read with ``estimate_parasitics -global_routing`` in a session
on ``5_1_grt.odb``). The latest leaves are the 18 leaves of the channel 2
return word's gate (mean 846.3 ps, latest 869.5 ps), then the plane
monitor's gates in channel 2, the flit macros of banks 4 to 6, and the
free leaves at the west edge (x under 12 um, y 196 to 253 um). The
earliest are free leaves on the east edge and in the south band.

P34 put the tree stage's leaf trim into the global route stage, after
the design repair on the routes. In the stage itself the trim stopped at
its first estimate, since the global router's incremental mode refuses
``estimate_parasitics -global_routing`` (EST-0005), 42 minutes in. The
same trim was then judged in a session on R6's ``5_1_grt.odb``, with the
new delay cells' nets on the placement estimate and the rest on their
global routes, at SS::

    [INFO FLW-0950] clock tree: 2011 leaf nets, 23075 clock pins, arrivals 676.3 to 869.5 ps, target 803.6 ps at the slow corner
    [INFO FLW-0951] clock tree: trim pass 1, 7355 delay cells added, 10 taken off, 29 leaves lifted, 0 skipped, step 15.0 ps, arrivals 653.3 to 1015.5 ps
    [INFO FLW-0951] clock tree: trim pass 2, 352 delay cells added, 1734 taken off, 0 leaves lifted, 0 skipped, step 19.7 ps, arrivals 668.0 to 833.8 ps

The table gives the session's own figures before and after, at SS.

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
arrival spread                      193.2 ps        165.8 ps
delay cells in front of leaves      3,956           8,195
setup WNS / failing endpoints       -139.0 / 903    -145.5 / 1,204
hold WNS / failing endpoints        -69.1 / 1,751   -92.7 / 1,081
==================================  ==============  ==============

The trim narrows the spread by 27 ps and takes a third of the hold
misses at SS, but the lifted leaves make the worst hold and setup worse,
and it doubles the delay cells. It does not enter the flow.

5 Not run
=========

P32 and P33 did not reach global routing, so no hold, setup or overflow
figure exists for them, and P34's figures come from one session at SS,
not from a routed database. The resizer's fault was not reduced to a
small case.
