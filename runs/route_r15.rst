..  ============================================================================
..  route_r15.rst : clock on the global routes, run R15
..  ============================================================================

==========================================================================
Runs G30 to G34 and R15: the clock tree on the global routes
==========================================================================

1 Cause
=======

Run R14 laid out main's RTL and missed setup by 170.85 ps at SS in the
drain pick, where the launch clock came 134 ps after the capture clock net
of reconvergence credit. Its clock slew at TT was never measured, and R10s
gave 209.6 ps. Both come from the global routes. The tree stage trims and
skews the leaves on the placement estimate, and its setup and hold repair
counts on those arrivals, but the global router takes some clock nets round
crowded regions.

R15 repeats R14's flow through the tree stage on the same RTL (commit
``9f1c731``, RTL unchanged since ``2f62b9a``), at 12 threads, and reached
R14's utilisation after the tree again (58.14 %). The tree's trim left
4,375 delay cells and arrivals of 541.4 to 752.6 ps at SS on the placement
estimate. Its first global route ended with an overflow of 66 (M5 47,
M6 9, M7 7, M4 3).

On the global routes of that tree, one register clock pin read 279.2 ps at
SS, where every other register clock pin stayed below 90 ps. It is
``u_reorder_ctrl/gen_source[46].expected[7]``, 42 um south of the other
five registers of its leaf, reached over a global route of 238 um.

2 Changes
=========

Two steps follow the design repair on the global routes
(``flow/global_route_post.tcl``). Both make their cells inside an
incremental route, which routes the new and moved nets and keeps every
other route.

* ``flow/clock_split.tcl`` puts a BUFx4f of its own beside each register
  whose clock pin reads over 90 ps at SS on the global routes
  (``CLOCK_SPLIT_SLEW``), so that a detour ends at the buffer's input.
* ``flow/route_trim.tcl`` measures each leaf's arrival at SS on the tree
  stage's placement estimate and on the global routes. A leaf that moved
  against the median shift by a delay cell or more (18.6 ps, the tree
  stage's measured step) gets delay cells in front of its driver, or loses
  some, up to eight. This keeps the useful skew of the tree stage, which a
  common target would undo.

Trial P37 had trimmed R9's leaves on the global routes to a common target
and then routed the block again in full, which moved the detours elsewhere.
Here the incremental route leaves the other routes in place.

The detailed router now stops after 20 iterations (12 before), since R14's
five M6 shorts and two cut spacing violations were left at the twelfth.

3 Trials on R15's tree
======================

Each trial ran the global route stage on R15's tree database at 12
threads. G30 is the trim of section 2 with the placement estimate at the
platform's clock wire resistance (51 ohm/um). The tree stage estimates
clock wires on M5, so G30's planned arrivals were wrong, and the trim now
sets the same wire model first. G33 and G34 put one buffer at the centroid
of the 279.2 ps pin's leaf, which left the pin at 216.7 ps.

The figures below are the stage's own, at SS for setup and FF for hold.

======  =====================================  =========  ========  =========  ==============
Trial   Steps after the design repair          Setup      TNS       Hold       Worst clock
                                               (ps)       (ns)      (ps)       pin slew (ps)
======  =====================================  =========  ========  =========  ==============
G31     none (R14's flow)                      -164.1     -36.51    -80.2      279.2
G30     trim, platform clock wire model        -170.1     -64.32    -63.4      279.2
G32     trim                                   -150.1     -32.09    -80.2      279.2
G34     centroid buffer                        -164.1     -36.51    -80.2      216.7
G33     centroid buffer, trim                  -150.1     -32.08    -80.2      216.7
R15     pin buffer, trim                       -150.1     -32.09    -80.2      86.3
======  =====================================  =========  ========  =========  ==============

The trim of G32 and R15 found leaf shifts of 35.8 to 155.1 ps against the
estimate (median 74.0 ps). It added 697 delay cells and took off 806, and
left the shifts at 57.2 to 155.1 ps. The latest leaves cannot come earlier
than their detour allows, and 375 leaves lacked the delay cells to take
off. In R15 the split leaf is the latest (170.0 ps).

G31's worst setup endpoint is the drain pick (``pick_position[2]``,
-164.1 ps). With the trim it improves to -138.6 ps, and the worst endpoint
becomes ``u_reorder_ctrl/read_differs`` at -150.1 ps.

4 Not run
=========

No trial was routed in detail. Hold on the global routes did not change
with the trim, and the trim bounds no hold margin.
