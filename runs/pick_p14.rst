..  ============================================================================
..  pick_p14.rst : runs P14 to P24, the drain pick and its setup repair
..  ============================================================================

====================================================
Runs P14 to P24: the drain pick and its setup repair
====================================================

1 Cause
=======

Run P12 showed every failing drain path behind the OR of the 128 ready
codes that finds the top class, which took about 420 ps, and then behind
three buffer levels that carried the top class to all 128 sources before
the round-robin search could start (``pick_p12.rst``). The search itself
needs only the members of one class. Each of the nine classes can
therefore run its own search in parallel with that OR, and the top class
then selects one of nine finished results. The ages, codes and
round-robin pointer are the same registers as before, so the unit's
behaviour is unchanged.

Every run below is ``make place`` at 8 threads on an empty build folder,
except P19 at 6 threads.
Timing is the flow's placement estimate at SS in mode ``func``, after the
SLVT sweep. The endpoint groups were timed in a separate OpenROAD session
on the placed database, with the same libraries, SDC and placement
parasitics; that session script was run from a scratch folder and is not
part of the project.

2 Run P14: nine searches
========================

P14 searched every class, built the pointer update and the source number
per class, and selected all three by the top class. In the reorder control
the arriving source's E plus one moved into a module of its own
(``increment``), so that synthesis keeps its carry as a tree. Both units
were proven equivalent to commit ``e3bc4dc`` (run Q2 below).

The drain endpoints improved, but the reorder control's ``read_expected``
became the worst path at -203.4 ps. Its step select waits for the OR of
the selected presence map (two OR5 levels) and then drives 35 loads over
about 220 ps of buffered wire.

3 Run P15: fewer cells
======================

P15 took the pointer update and the source number from the final grant to
save cells, and restarted a granted source's age one cycle late, masked by
a decode of the registered pick. It also formed each source's release step
ahead of the select in the reorder control, where the presence map is
early, so that the select carries the step as two more state bits.

The reorder control's paths closed, but the drain got worse (-216.0 ps):
the pick decode sat in front of every class member, and the pointer and
source encode after the grant added about 270 ps.

4 Run P16: group flags kept apart
=================================

P16 went back to the per-class pointer and source number of P14 and kept
the release steps of P15. In each class the masked and open halves of the
group search now select the first member directly, so no class-wide
``use masked`` flag fans out to 128 sources. The restart is taken from a
register of the grant instead of a decode, and the position was selected
by the binary source number.

TNS fell to -10.9 ns and the age and code registers gained 270 to 360 ps.
The position select by source number was slower than the one-hot OR
(-260.4 ps), since the member bits of the number come last. The pointer
and restart registers also waited on the room flag, which crossed to the
receive port and back in one cycle (``pick_valid`` at 64 ps to the port,
the flag back at 593 ps).

5 Run P17: room selected in the scheduler
=========================================

P17 is P16 with the position from the one-hot grant again, and with the
receive port offering its room with and without the registered pick, so
that the scheduler selects the room flag locally.

WNS stayed at -130.6 ps, but the failing endpoints moved. The pointer
register now waited on a second prefix over the 16 group flags after the
group choice (four OR levels, about 270 ps), and the ready and restart
registers waited on ``drain_hold``, a gate of the reorder control's
``final_valid`` flop, whose 30 loads put it at the scheduler only at
635 ps.

6 Runs P18 to P22
=================

P18 took each class's groups below the choice from the prefix that makes
the choice (a masked group below, or none masked and an open group below),
and gave the drain hold a flop of its own in the reorder control, loaded
with the same condition as the outcome register. After P18 only 19
endpoints were below -47 ps: the pick position (-128.1 ps) and source,
the ready flags, and in the reorder control the 32-bit counters, whose
event flags entered the carry chain as its carry-in, and ``read_expected``,
whose release step waited on the per-source drain decode ahead of the
select.

P19 was P18 with the position selected in each class and then by the top
class. It cost 6,887 cells in the drain scheduler and spread the placement
(WNS -241.9 ps, TNS -34.2 ns), and was not taken.

P20 is P18 with the counters stepped under an enable, and with the release
step conditions carried through the select without the drain term, which
is applied after it from the central compare of the pick with the arriving
source.

P20 reached WNS -114.0 ps and TNS -0.9 ns, with 7 endpoints below
-47 ps: the low three bits of the pick's source number (-114.0 to
-76 ps) and the four bits of its position (-91 to -80 ps). Every other
endpoint was at -34 ps or better, and the reorder control's groups all
passed. In the source path the class results are ready at about 608 ps,
the OR of 64 found flags for each member bit takes five levels to
862 ps, and the top class select ends at 966 ps, against a required
time near 890 ps. The position waits for the selected found flags at
about 700 ps and then for the OR of 128 terms.

P21 formed the number of each group's first masked and first open member
ahead of the group choice, so that the member bits only select one of 32
small numbers. The source bits gained 21 ps (-93.0 ps), but the scheduler
grew by 1,970 cells, every other drain group lost 100 to 190 ps and 305
endpoints fell below -47 ps. It was not taken.

The source of P20 was not kept when the working tree moved on to P21, so
P20's scheduler was written again. P22 is that source, proven equivalent
to commit ``e3bc4dc`` (run Q8), placed once more. It gave the
same figures as P20 in every line: 121,357 cells after synthesis,
135,719 instances after placement, WNS -114.0 ps and TNS -0.9 ns, and the
same 7 endpoints. The report lines of P22 are::

    u_drain_sched/pick_source[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  890.06 1004.03 -113.98 (VIOLATED)
    u_drain_sched/pick_position[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.06  980.30  -91.24 (VIOLATED)
    u_drain_sched/pick_position[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  888.87  973.56  -84.69 (VIOLATED)
    u_drain_sched/pick_position[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  889.65  973.20  -83.55 (VIOLATED)
    u_drain_sched/pick_source[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  888.91  971.53  -82.62 (VIOLATED)
    u_drain_sched/pick_position[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  888.88  968.91  -80.03 (VIOLATED)
    u_drain_sched/pick_source[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  888.91  965.23  -76.32 (VIOLATED)

The placement density of P22 is drawn in ``layout_place_p22.png`` (by
``scripts/layout_png.py``).

.. image:: layout_place_p22.png
   :width: 300px

7 Runs P23 and P24: setup repair after the sweep
================================================

After the SLVT sweep of P22 only 32 endpoints missed setup, the seven
worst in the pick's source number and position. These paths are logic
depth on cells that the sweep had already made SLVT, so the flow now
runs the resizer's setup repair after the sweep, on the worst endpoint
of each pass only (``-repair_tns 0``, at most 200 passes), and legalizes
the placement again (``flow/detail_place_post.tcl``). P23 is the place
stage of P22 again with this step. The repair took under three minutes::

    [INFO RSZ-0040] Inserted 11 buffers.
    [INFO RSZ-0051] Resized 694 instances: 135 up, 0 up match, 0 down, 559 VT
    [INFO RSZ-0043] Swapped pins on 18 instances.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    tns max -284.4
    wns max -42.5

P23 has WNS -42.5 ps and TNS -0.3 ns, no endpoint below -47 ps, and
21.07 % SLVT cells (``scripts/slvt_share.py``). The repair also took 23
flip-flops to SLVT, launch and capture registers of the pick (``ready``,
``restart``, ``pick_source``), which the sweep leaves LVT. The
specification bounds only the share of SLVT cells, so they were kept.
P24 repeated the repair on P22's database with every register held
(``set_dont_touch``). It stopped at WNS -49.6 ps with three endpoints
below -47 ps and was not taken. P24 was run as a session script from a
scratch folder, which is not part of the project.

8 Figures
=========

The runs' figures are listed below. Cells are Yosys's after synthesis.

=========================  ========  ========  ========  ========  ========  ========  ========  ========  ========
Figure                     P12       P14       P15       P16       P17       P18       P19       P20       P21
=========================  ========  ========  ========  ========  ========  ========  ========  ========  ========
Cells after synthesis      111,537   118,384   116,886   118,971   not kept  118,781   125,188   121,357   123,482
``drain_sched`` cells      14,579    21,707    21,224    25,070    not kept  24,743    31,630    24,743    26,713
WNS, global placement      -317.8    -316.2    -394.7    -377.6    -228.7    -316.0    -485.7    -306.5    -373.1
WNS after the sweep (ps)   -143.0    -203.4    -216.0    -260.4    -130.6    -128.1    -241.9    -114.0    -251.9
TNS after the sweep (ns)   -67.0     -23.1     -24.6     -10.9     -28.2     -4.1      -34.2     -0.9      -31.6
SLVT share of instances    19.4 %    20.4 %    20.2 %    20.8 %    20.1 %    21.6 %    not read  20.8 %    21.4 %
=========================  ========  ========  ========  ========  ========  ========  ========  ========  ========

The worst slack of each endpoint group, in ps, is listed below. The drain
scheduler's ``age`` and ``code`` became ``age_stored`` and ``code_stored``
in P16. P23 is P22 after the setup repair of section 7.

=====================================  ========  ========  ========  ========  ========  ========  ========
Endpoint group                         P14       P16       P17       P18       P20       P21       P23
=====================================  ========  ========  ========  ========  ========  ========  ========
``drain_sched/pick_position``          -124.9    -260.4    -103.8    -128.1    -91.2     -251.9    -42.5
``drain_sched/pick_source``            -86.5     -98.2     -93.5     -84.2     -114.0    -93.0     -38.8
``drain_sched/ready``                  -80.0     -69.2     -93.4     -72.7     -20.1     -169.3    +17.8
``drain_sched/above_last``             -78.6     -123.3    -130.6    -41.1     +4.5      -188.8    +1.8
``drain_sched/restart``                          -39.8     -68.5     -40.5     -6.0      -139.6    +25.6
``drain_sched`` age and code           -145.8    +267.0    +265.7    +284.6    +239.0    +227.8    +233.6
``reorder_ctrl/read_expected``         -203.4    -5.4      -52.6     -55.5     +36.0     +18.5     +33.5
``reorder_ctrl/read_present``          -95.8     -10.0     -47.6     -37.9     +54.5     +27.7     +49.4
``reorder_ctrl/read_differs``          -66.4     +9.4      -15.9     -10.8     +41.7     -0.6      +40.4
``reorder_ctrl/chain_differs``         -40.8     +76.1     -25.2     -6.3      +22.0     -138.6    +16.8
Endpoints below -47 ps                 not read  not read  not read  19        7         305       0
=====================================  ========  ========  ========  ========  ========  ========  ========

9 Equivalence
=============

``scripts/rtl_equiv.sh`` now reads the other units that a module
instantiates, keeps the memory and clock-gate wrappers as black boxes, and
takes an optional assumption on the inputs, which constrains every cycle.
An assumption that no input meets would prove anything, so the script
requires a model of two cycles under it and otherwise stops with exit 2.

=====  =================================================  =================================
Run    Proof                                              Result
=====  =================================================  =================================
Q2     ``drain_sched`` and ``reorder_ctrl`` of P14        7,986 and 31,476 signals proven
       against ``e3bc4dc``
Q3     ``reorder_ctrl`` of P15 to P17 against             25,026 signals proven
       ``e3bc4dc``, assuming ``arrival_select`` equals
       the decode of ``arrival_source``
Q4     ``drain_sched`` of P17 against ``e3bc4dc``, with   7,977 signals proven
       the room select taken back to the old input
Q5     ``drain_sched`` and ``reorder_ctrl`` of P18, as    7,977 and 25,026 signals proven
       in Q4 and Q3
Q6     ``reorder_ctrl`` of P20, as in Q3                  25,026 signals proven
Q7     ``drain_sched`` of P21, as in Q4                   7,977 signals proven
Q8     ``drain_sched`` of P22, as in Q4                   7,977 signals proven
Q9     ``reorder_ctrl`` of P22, as in Q3                  25,026 signals proven
=====  =================================================  =================================

Without the assumption, Q3 leaves the two release-step wires unproven,
because the select then need not be one-hot. The receive port's room
outputs changed, so that unit has no proof; the bench covers it. The
script was seen to fail on a copy whose increment used OR for XOR (exit 1,
``current_next`` unproven) and on the assumption ``1'b0`` (exit 2).

10 Tests
========

``make test`` passed on P16 and on P17. For a surviving mutant of P16
that set every pointer bit, the bench gained a round-robin check in the
``rx_stall`` run, which failed on a copy with that mutant. The check now
runs as a series of trials. In each, flits of one source fill the output
buffer during a MAC stall, so that this source holds the pointer, and
heads of other sources arrive one per cycle and must leave in pointer
order. Two trials use every source with saturated ages, with the pointer
at source 76 and at source 126. Five trials keep three to twenty heads in
one class from 7 down to 3, each with source 63 below the pointer, and
two more pick source 63 alone in classes 2 and 1. Each trial also checks
that its heads stayed in the intended class from the first pick to their
own. On a copy whose pointer bit of source 63 in class 4 was stuck at one,
the bench failed as intended::

    BENCH FAIL heads of class 4 not taken in round-robin order after source 70
    (order 70 70 70 70 70 71 63 100 20, expected 70 70 70 70 70 71 100 20 63)

Run U13 is ``make test`` on the sources of P22 with this bench. The bench
passed 15 of 15 runs, with 99.3 % of lines and 98.8 % of branches, and
the mutants were caught at 28 of 30 over all modules and 18 of 20 in
control logic. The survivors are listed below.

========  ==================================================================
Mutant    Survivor and status
========  ==================================================================
20        pointer bit ``class_next_above[552]`` stuck at one (class 4,
          source 40 by the RTL's numbering). The trials below the saturated
          class held few heads below the pointer. Caught in run U15.
22        ``changed_next`` of the reorder control, as in runs U9 to U11
94, 109   ``first_found`` and ``second_found`` of the allocator stuck at one,
          the kind of runs U8 to U11
========  ==================================================================

Run U14 added a twin trial to each class from 7 to 1. In classes 7 to 3
the heads arrive in the order of their picks, so that all are picked at
one age and class k holds 2^(k-1) of them, with the pointer at 125 and
every head but 126 and 127 below it (class 4 holds 6, 23, 40, 57, 74 and
91). Classes 2 and 1 repeat the lone pick with sources 9 and 114. A
scratch build that set any one pointer bit stuck at one and ran only
``rx_stall`` caught 138 of the 7 x 128 bits of classes 1 to 7, against 31
before, and 127 of 128 in classes 0 and 8 with either bench; source 127
is never below a granted source. On an RTL copy with the bit of source 40
in class 4 stuck at one the bench failed::

    BENCH FAIL heads of class 4 not taken in round-robin order after source 125
    (order 125 125 125 125 125 126 40 127 6 23 57 74 91,
    expected 125 125 125 125 125 126 127 6 23 40 57 74 91)

``make test`` on U14 passed with the same figures as U13 (99.3 % of lines,
98.8 % of branches, 28 of 30 and 18 of 20 mutants), and mutant 20 still
survived. Its ``rx_stall`` run, repeated alone with the mutant on, passes.
The sign-off tool's bit number therefore need not be the RTL's (class,
source) pair, and only a trial set that covers every source in every
class can be relied on.

Run U15 added such a set to the ``rx_stall`` run. A one-edge opening of
the MAC stall lets source 126, then 127, be picked alone in each class
from 1 to 7, and the next pick waits until every source has a head in
class 8, so a pointer bit left set after a class-k grant changes that
pick for every source (127 through its own second flit). Streams in
classes 2 to 7 and lone class-1 picks of each source's lower neighbour
check bits left clear. The scratch sweep caught every one of the 896
bits of classes 1 to 7 held at one, and 889 of 896 held at zero; the
seven left are source 0, which is never above a grant, so holding them
at zero changes nothing. The ``rx_stall`` run grew from 9,184 to 23,420
cycles and the twelve runs from 97,966 to 112,202. ``make test`` passed
with 99.3 % of lines, 98.8 % of branches, and 29 of 30 and 18 of 20
mutants; mutant 20 is now caught by ``rx_stall``. The survivors left are
22, 94 and 109, of the kinds listed above.

The lone pick is placed one edge after the opening, as a pick is at the
end of a stall. The bench checks that exactly one flit leaves there, but
it cannot see the pick's class itself; that each class's bits are
reached is shown by the sweep.