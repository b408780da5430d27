..  ============================================================================
..  reset_s4.rst : run S4, copies of the reset pipeline's last stage
..  ============================================================================

=======================================================
Run S4: copies of the reset pipeline's last stage
=======================================================

1 Cause
=======

In the sign-off of run R6 (SS, mode ``func``, 5 % OCV, clock 941 ps) the
worst setup endpoints start at the last register of the reset pipeline,
``u_reset_pipe/reset_out``, and end at the per-source state of the reorder
control and at the sweeper. The endpoint groups are listed below.

============================================  =======  =================
Endpoints                                     Count    Worst slack (ps)
============================================  =======  =================
``u_reorder_ctrl/gen_source[*].synced``       128      -170.3
``u_reorder_ctrl/gen_source[*].releasing``    68       -149.1
``u_gap_sweeper/phase``                                -113.0
``u_reorder_ctrl/skip_seen[*]``               89       -112.0
``u_gap_sweeper/source``                               -105.9
``u_reorder_ctrl/final_select[*]``            78       -53.8
============================================  =======  =================

On R6's global routes the path leaves ``reset_out/QN`` after 112.8 ps and
passes an inverter and seven buffer levels (BUFx24, BUFx6f, BUFx6f, BUFx3
of 143.9 ps, BUFx5, BUFx3 of 146.3 ps, BUFx6f) before an OA211 into D. The
register sits at the north edge, and the tree fans out to the reset pins
of every unit over the whole core. The reset loads per unit were counted
on the synthesised netlist of the RTL before the change (commit
``141259d``, section 3), 2,319 in all, 697 of them in the reorder
control.

2 Change
========

The last stage is now 37 equal registers (``gen_copy[*].reset_out`` in
``reset_pipe``), each loaded from ``reset_stage`` in the same cycle, so
every copy keeps the latency of three edges after the pin. Each unit has
one copy for its shared state. The three units with more than 500 reset
loads take further copies: the reorder control one for each group of 16
sources (``synced``, ``releasing``, ``set_since_visit``, ``skip_seen``
and ``final_select`` of those sources), the allocator one for each bank's
64 bits of the free map, and the plane monitor one for each plane's
counters, mask bits and timeout count. The drain scheduler, next with
258 loads, keeps a single copy. Datapath registers still have no reset.

Yosys merges registers of equal inputs (``opt_merge``). A trial module of
one stage and four copies showed that ``(* keep *)`` on the register leaves
one copy, while ``(* keep *)`` on the ``always`` block reaches the cell and
keeps all four. The copies carry it there. They stay plain flops without
an asynchronous reset.

The RTL commit is ``43f00f6``. The reset paragraph of the specification
(section 6.2) describes the copies. It has no register table of the reset
pipeline.

3 Synthesis
===========

Both netlists come from ``make synth NUM_CORES=1`` with the flow's
settings, in 7 min 18 s before the change (folder ``build/base``) and
7 min 23 s after it (``build/rru``). The hierarchy is kept, so each unit's
reset inputs can be followed in its own module. Loads were counted from
each reset input through inverters and buffers to the first other cell.

The synthesised ``reset_pipe`` holds 39 flops, all DFFHQNx1_ASAP7_75t_L,
which the flow's scan swap turns into SDFH cells: ``reset_port``,
``reset_stage`` and ``gen_copy[0].reset_out`` to
``gen_copy[36].reset_out``. The copies are distributed as listed below.

=================  ======  ===========  ===================================
Unit               Copies  Index        Reset loads per copy
=================  ======  ===========  ===================================
``tx_port``        1       0            10
``spray``          1       1            40
``egress_stamp``   1       2            6
``plane_monitor``  9       3, 29 to 36  172 shared, 45 to 53 per plane
``reroute``        1       4            81
``mgmt``           1       5            60
``rx_capture``     1       6            36
``reorder_ctrl``   9       7, 13 to 20  179 shared, 65 per group
``slot_alloc``     9       8, 21 to 28  7 shared, 64 per bank
``drain_sched``    1       9            258
``bank_xbar``      1       10           3
``rx_port``        1       11           61
``gap_sweeper``    1       12           12
=================  ======  ===========  ===================================

The totals before and after are below.

==========================  ================  ================
Figure                      before            S4
==========================  ================  ================
Reset loads                 2,319             2,364
Largest reset net (loads)   697, reorder      258, drain
Flops                       23,205            23,241
Cells                       122,523           122,499
Area (um2)                  42,441.9          42,446.8
==========================  ================  ================

The plane monitor's per-plane reset takes 43 more loads than its shared
reset did (536 before, 579 after), because some reset terms of the eight
planes no longer share gates.

4 Checks
========

Sign-off's lock, design and bench checks (``signoff run signoff/rru.toml
--only lock,design,bench -j 2``, folder ``build/signoff/bench_rst``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        15 of 15 items passed, 145 s

The coverage check (``--only coverage -j 2``, folder
``build/signoff/coverage_rst``) passed with lines at 99.29 % (1,117 of
1,125) and branches at 98.82 % (584 of 591). U27 had 1,118 of 1,126 and
586 of 593, and the same eight lines and seven branches stay uncovered.
The mutant check (``--only mutants -j 2``, folder
``build/signoff/mutants_rst``) is in section 5.

``make rtl-equiv`` proves one unit against a revision at the RTL, with the
signals matched by name. It is no check of the synthesised netlist, and
the project has no target that compares RTL and netlist before the final
netlist exists. Against ``141259d`` it proved the reset pipeline::

    rtl_equiv: reset_pipe against 141259d:  Of those cells 3 are proven and 0 are unproven.

That proof holds at the default of one copy only. For the plane monitor
Yosys stopped with::

    ERROR: Can't match gate port `plane_rst_n_gate' to a gold port.

and for the allocator with::

    gate.v:4: ERROR: Re-definition of module `\slot_alloc'!

The script cannot match a new input, and its renaming of the old module
misses a module header with parameters, as the allocator's. The reorder
control, whose new input gives the same stop, was not run through it. The
same proof was
therefore run outside the project's files, with each new copy input
turned into a wire driven by the unit's ``rst_n``, because every copy
equals the others in every cycle. Every matched signal is proven:

==================  ===================  ==================
Unit                ``$equiv`` cells     Unproven
==================  ===================  ==================
``slot_alloc``      3,188                0
``plane_monitor``   2,907                0
``reorder_ctrl``    32,317               0
==================  ===================  ==================

With bank 0's copy held high instead, the allocator's proof left 64 bits
of ``free_map`` unproven. A bounded proof from any start state showed the
37 copies equal to the old ``reset_out`` from the fourth edge on, and
copies loaded from ``reset_port`` instead failed it. The top level, which
only wires the copies, was read and not proven.

5 Mutants
=========

The mutant check passed, with these lines in its log and report::

    PASS  mutants      2 of 2 items passed, 739 s
    all:     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Its survivors are 22, 91 and 94, as listed in run U27 (record of runs U26
and U27, section 7, and of runs U1 to U11 for 94). The draw is not U27's.
The copies and the new reset lines gave new places to draw from, and
three mutants entered the draw:

=====  =======  =====================================================  ==========
No.    Draw     Change                                                 Verdict
=====  =======  =====================================================  ==========
16     all      ``gen_copy[24].reset_out`` stuck at 0                  caught
98     control  ``gen_copy[6].reset_out`` inverted                     caught
105    control  ``plane_rst_n[5]`` stuck at 0 in the plane's reset     equivalent
=====  =======  =====================================================  ==========

The mutants that they displaced are U27's 19 (``reset_port`` inverted,
caught there) and U27's 109 (the allocator's ``second_found`` stuck at 1,
a survivor there). The control figure rises from U27's 85 % to 90 %
because survivor 109 fell out of the draw, not because a test improved.
The allocator's logic around it is unchanged, but that mutant was not
run here.

The check proved mutant 105 equivalent and drew mutant 110 (caught) in
its place. By the RTL, a reset held active on plane 5 should keep that
plane's outstanding count at 0 and change its credit-ready output, so the
mutated pin is probably redundant in Yosys's form of the per-plane loop.
That pin was not looked into.

6 Not run
=========

* The change has not been through placement, the clock tree or routing,
  so no setup figure of the reset paths exists for it. Whether the copies
  close R6's reset endpoints is open until a full run.
* Sign-off's ``gatesim``, ``equiv`` and ``rtl`` checks need the final
  netlist and were not run.
* No protocol model was run, since the change is at the registers only.
