..  ============================================================================
..  placement_p36.rst : global placement trials that place plane_hold
..  ============================================================================

=========================================
Run P36: where the placer puts plane_hold
=========================================

1 Cause
=======

Run R8 ended its global route with an overflow of 689, 532 of it on M6 and
most of it in channel 2 (x 150 to 250 um, y 200 to 250 um). Its placement
(``3_place.odb``) had ``plane_hold``'s cells spread over four regions, so
the unit's inner nets crossed column D and the array on M6.

The table gives the cell area of each region in R8's placement (um2, cell
origins, the region bounds of the specification's floorplan section).

=============  =======  ======  ======  ===========  ===========
Placement      South    Ch. 1   Ch. 2   East strip   North band
=============  =======  ======  ======  ===========  ===========
all units      11,118   2,851   2,824   1,127        5,038
plane_hold     721      0       1,841   898          1,400
=============  =======  ======  ======  ===========  ===========

``plane_hold`` has about 80 nets to other units (accept, issue, discard,
visit, full and failed planes), all of them in the south band. Its 4,096
counter flops and their decode connect only to each other, so the placer
puts the unit wherever the target density leaves room, and at 0.42 the
south band was full.

2 Trials
========

Each trial is one ``global_placement`` from R8's ``3_2_place_iop.odb``
(OpenROAD, three threads, not timing driven, no padding), about 75 s each,
read by cell area per region as above.

======  ==============================================  ======  ==========  ======  ======  ====================
Trial   Setting                                         Target  plane_hold  Ch. 1   Ch. 2   Other plane_hold
                                                                in south
======  ==============================================  ======  ==========  ======  ======  ====================
fence   region 140 to 240 by 38 to 128 um, group        --      --          --      --      stopped, see below
1       channels capped at 25 %                         0.45    1,468       919     934     north 1,647, east 1,199
2       no caps, density 0.55                           0.55    944         2,637   3,220   ch. 2 2,665
3, 4    channels 25 %, strips and north 35 %            0.60    4,590       1,136   1,131   east 68
5       channels 30 %, strips and north 40 %            0.57    4,327       1,261   1,254   ch. 2 127, east 205
6       channels 25 %, strips 35 %, north 45 %          0.58    4,353       1,104   1,115   ch. 2 136, east 173
======  ==============================================  ======  ==========  ======  ======  ====================

The fence (``dbRegion`` with a group of ``plane_hold``'s cells) does not
work in this placer. It counted every fixed instance of the core into the
region and gave it a negative utilisation::

  [INFO GPL-0019] Utilization:                   -23.179 %
  [WARNING GPL-0302] Target density 0.4200 is too low for the available free area.
  Automatically adjusting to uniform density -0.2300.

and the group's overflow stayed at 1.40 through iteration 70, when the
trial was stopped.

Partial blockages (``max_density``) work. The placer counts the blocked
share as fixed area, and raises the target density to the lowest feasible
one. Trial 5's setting goes into the flow as ``global_place_pre.tcl``,
whose caps are removed again in ``global_place_post.tcl``: 93 % of
``plane_hold``'s area stays in the south band, and the channels carry 17 %
of their area in cells (R8 39 %).

The placement density of the detailed placements of runs R8 and R9, the
latter with trial 5's caps, is drawn in ``placement_r8.png`` and
``placement_r9.png`` (``scripts/layout_png.py`` on each run's
``3_place.odb``). In R9 the south band is evenly dense and the channels
and the north band are light. R9's global route ended with an overflow of
91, against 689 in R8.

3 Open
======

The south band holds about 15,000 um2 of cells at a target density of
0.57, against 0.42 in R8. In run F1 the reorder cluster between the slot
map RAMs overflowed at a density of 0.50 on an earlier floorplan. Run R9
(``make signoff`` with this setting) routes it globally with 91
overflows. The trials were neither timing driven nor legalised, so they
give no timing.
