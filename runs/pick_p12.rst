..  ============================================================================
..  pick_p12.rst : runs P12 and P13, the drain pick after placement
..  ============================================================================

=============================================
Runs P12 and P13: the drain pick at placement
=============================================

1 Run P12
=========

P12 is ``make place`` at 8 threads on an empty build folder at commit
``97603d8``. It gave exactly the figures of R4 and R5: WNS -317.8 ps
after global placement, and -143.0 ps with TNS -67.0 ns after the SLVT
sweep (24,185 of 124,475 cells SLVT). The placed database was then timed
at SS in a separate session with the placement estimate, and every
endpoint below -47 ps (5 % of the period) was listed. The session script
was run from a scratch folder and is not part of the project.

The following table groups those 1,712 endpoints by register.

=============================================  ==========  ============
Endpoint registers                             Endpoints   Worst (ps)
=============================================  ==========  ============
``u_drain_sched/pick_source``                  7           -143.0
``u_drain_sched/pick_position``                4           -128.0
``u_drain_sched/above_last``                   83          -117.5
``u_drain_sched/code``                         852         -112.3
``u_drain_sched/age``                          683         -96.7
``u_reorder_ctrl/read_expected``               6           -79.7
``u_drain_sched/ready``                        73          -73.2
=============================================  ==========  ============

Every drain path starts with the OR of the codes of the 128 ready sources
(the top class), which takes from 67 to about 420 ps, and three buffer
levels then carry it to the 128 sources by about 560 ps. The path to
``pick_source`` ends in five OR levels that encode the grant (225 ps).
The ``read_expected`` path selects E of the arriving source out of 128
(73 to 470 ps) and then adds the read step through a chain of ten gates,
which synthesis built by folding the late step into the increment.

2 Run P13: top code register
============================

P13 held the top code in a register, loaded from the codes that the
sources hold after the edge, less the granted source. Each code bit was
also counted for two or more holders, so that the grant needs only a
select at the root. ``scripts/rtl_equiv.sh`` proved the unit equivalent
to the one of ``97603d8`` (run Q1: 8,425 matched signals proven by
induction, 86 s), and failed as expected on a copy whose root ignored
the grant (9 unproven, exit 1). ``make test`` passed on it (bench 15 of
15, coverage, mutants with the survivors 20, 29 and 94 of the kinds that
the README lists).

The placement was worse.

============================  ==============  ==============
Figure                        P12             P13
============================  ==============  ==============
Cells after synthesis         111,537         116,339
``drain_sched`` cells         14,579          19,605
WNS after global placement    -317.8 ps       -602.5 ps
WNS after the SLVT sweep      -143.0 ps       -251.1 ps
TNS after the SLVT sweep      -67.0 ns        -64.8 ns
============================  ==============  ==============

The holders of the next cycle need ``ready_stay`` from the reorder
control, which arrives at about 700 ps because it applies the registered
pick to every source's presence bits. The two-holder tree behind it then
ends at ``top_code`` 251 ps late. The change was not taken. A register of
the top code needs holders that do not wait on ``ready_stay``; the sources
whose candidate can differ from their present head are only the pending
pick, the judged arrival and the written arrival, which the reorder
control could offer early. No run has tried that.
