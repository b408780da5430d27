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

4 Run R15
=========

R15 is ``make gds`` of main's RTL with the flow of commit ``532602b``, the
global route stage from R15's own tree as in the table above, the router
at 12 threads. The detailed route took 57 minutes and left 23 violations
at the twelfth iteration, 16 at the fifteenth and 14 at the twentieth.
Twelve are the M4 spacing violations between a flit macro and its first
``pair_data`` pin that every route since R9 has left. The other two are M6
shorts at the spot where R14's five were, in channel 2 by the pins of
column C (x 160.3 to 160.9 um, y 203.1 to 203.4 um): one between a net of
``u_bank_xbar`` and VSS, one between two nets of ``u_bank_xbar``. No
antenna violation was found.

::

   Viol/Layer          M4     M6
   Metal Spacing       12      0
   Short                0      2

The ECO stage read the routed database on the flow's extraction and gave
these figures.

=====================================  ==============  ============  ==========
Step                                   Setup at SS     TNS (ns)      Hold at FF
=====================================  ==============  ============  ==========
routed, before the swap                -209.2 ps       -73.1         -82.7 ps
four SLVT passes (5,101 cells)         -203.8 ps       -20.0         -82.7 ps
clock pass (19 cells)                  -203.8 ps       -17.7         -82.7 ps
two slew passes (19 drivers)           -203.8 ps       -17.7         -82.7 ps
=====================================  ==============  ============  ==========

SLVT cells came to 39,379 of 200,898 after the four passes. The slew report's lines over the
limit stood at 169 before the slew passes and 131 after them.

One endpoint holds the worst setup. The path from
``u_rx_capture/arrival_select[20]`` to ``u_reorder_ctrl/read_differs``
misses by 203.8 ps, and the next endpoints, the drain pick's
``pick_position[3]`` and ``[2]``, by 156.2 and 147.8 ps. Its launch leaf
(``clkbuf_leaf_813_clk_regs``) has three delay cells from the tree stage
and two from the trim, its capture leaf (``clkbuf_leaf_4_clk_regs``) two
from the trim, and the launch clock arrives 137 ps after the capture clock,
83 ps after 53.8 ps of reconvergence credit. In the data path, the routed
net of the receive capture's inverter ``_1436_`` (INVx4, 12 loads) carries
63.4 fF and reaches the placement buffer ``place45423`` (BUFx2) at 143.8
ps of slew, and that buffer takes 208.8 ps to drive its 10 loads. The SLVT
swap keeps every footprint, so neither cell can be sized up in the ECO
stage, and the clock pass did not move either leaf.

::

     12   63.4  143.8   28.4  834.2 v u_rx_capture/_1436_/Y (INVx4_ASAP7_75t_SL)
     10   19.5   93.8  208.8 1043.0 v u_reorder_ctrl/place45423/Y (BUFx2_ASAP7_75t_SL)
     ...
                22.2    0.1 1741.5 v u_reorder_ctrl/read_differs$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                -203.8   slack (VIOLATED)

On the ECO stage's database and SPEF, 95 register and macro clock pins
read over 60 ps at SS. The 23 SRAM clock pins lead at 146 to 151 ps, each
behind its ICGx2 clock gate of the RVT library, and the worst register
clock pin reads below 90 ps.

5 Sign-off groups on R15
========================

Sign-off's timing groups (``--only slack,electrical -j 6``, run R15t, 29
minutes) and routing group (``--only routing,antenna -j 3``, run R15r, 31
minutes) ran on R15's final database alone, beside ``--only clocks -j 4``.

=========================  ================  ================  ==============
Figure                     R15t / R15r       R14t / R14r       Release 1.0
=========================  ================  ================  ==============
Setup at SS, func          -203.83 ps        -170.85 ps        -170.3 ps
TNS at SS, func            -17.67 ns         -21.78 ns
Hold at FF, func           -82.67 ps         -61.7 ps          -118.0 ps
Hold at SS, shift          -86.97 ps         -59.3 ps
Slew pins at SS            131               120               190
Router violations          14, 2 shorts      19, 5 shorts      14, 2 shorts
=========================  ================  ================  ==============

Setup fails at 407 of 61,591 endpoints. Hold's worst path at FF runs from
``u_rx_capture/in_data[97]`` to ``mgmt_request_address[1]``, at 2,311
endpoints, and in mode ``shift`` from ``scan_en``. The routing group
reports the router's 14 violations.

6 Not run
=========

No ``make signoff`` has run on R15. The clock group's run had not ended
at the stop, after more than 30 minutes, so clock slew and port skew are
unmeasured. Gate-level simulation,
equivalence, power, IR drop, DRC and LVS were not run. Hold on the global
routes did not change with the trim, and the trim bounds no hold margin.
