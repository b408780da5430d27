..  ============================================================================
..  tests_u17.rst : test run U17, plane failure figures and review row V3
..  ============================================================================

=================================================
Run U17: plane failure figures and review row V3
=================================================

1 Runs
======

Run U17 changed the testbench in three steps and ran the sign-off's RTL
checks before and after them. Both sign-off runs are
``signoff run signoff/rru.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/signoff/test``, the first on commit ``03803f6`` and the
second on commit ``30ceb14``. The lock check failed in both because the
sign-off found the locked limits file missing or changed, although
``signoff/rru.limits.toml`` has not changed since commit ``eacdc82``. The
third run is the same command without the lock check on a scratch copy of
commit ``30ceb14`` outside the repository, whose reorder control also
drops a sweeper's release request after a release step of its source
since the visit.

The broken and probed RTL copies of sections 3 and 4 were built with the
sign-off's Verilator options at ``-O0`` in scratch folders outside the
repository and run one run at a time. None of them is committed.

2 Plane failure figures
=======================

The ``plane_fail`` run now holds each part of the reroute to its bound
and prints the telemetry of every plane before and after the failure. The
core returns eight credits of plane 5 three edges before its link-down,
so that flits picked for plane 5 are still on their way, and before this
change the last flit on plane 5 always came before the link-down. The
reroute figures of the second sign-off run are listed below.

==================================================  ==========  ============
Figure (run ``plane_fail``)                         Measured    Bound
==================================================  ==========  ============
last flit on plane 5 after link-down                3 cycles    6 cycles
SWAP_TIME after link-down                           260 cycles  300 cycles
EG_CREDIT[5] response with the full pool            22 cycles   300 cycles
``reroute_cycles``, the largest of the three        260         300
``tx_to_egress_reroute_cycles``                     8           none
==================================================  ==========  ============

The credits are known to be back by the response to an EG_CREDIT read
issued on the edge after the link-down, so 22 cycles is an upper bound.
The longest MAC to egress delay of the pass, 8 cycles, came 523 cycles
after the link-down, on the edge after the response to the SPRAY write
that had waited for the end of the pass (the bench's transfer trace of
edges 900 to 2,100). The write takes a transmit cycle and its response
goes ahead of the MAC's flit, as the interface document allows in
sections 4.1 and 4.2. The bench sets no bound on this figure.

The latency counters of each plane, read with no data flit in the fabric,
are listed below. The mean is LAT_SUM over LAT_COUNT. The bench stamps a
flit when it enters the fabric, whose delay grows with the plane number.

=====  =========  =========  =========  =========  =========  =========
Plane  Count      Mean       Max        Count      Mean       Max
       before     before     before     after      after      after
=====  =========  =========  =========  =========  =========  =========
0      67         36.0       70         401        42.4       119
1      74         46.9       87         422        33.1       87
2      71         59.9       83         420        48.5       123
3      69         41.5       75         432        53.0       116
4      72         56.5       88         381        34.2       88
5      70         49.9       87         70         49.9       87
6      65         35.3       62         399        43.3       97
7      49         31.3       54         413        73.3       142
=====  =========  =========  =========  =========  =========  =========

Plane 5 keeps its counts after the failure. Every count, sum and maximum
equals the arrivals that the bench made, with the same offset per flit.

3 Reroute checks seen to fail
=============================

Four scratch copies of the RTL each broke one part of the reroute, and
``plane_fail`` of the final bench failed on every one. The changed lines
and the bench's failure line are listed below.

==================  ============================================  ================================================
Copy                Change                                        Bench output
==================  ============================================  ================================================
credits kept        ``plane_monitor.v`` lines 183 and 186, the    ``BENCH FAIL EG_CREDIT[5] reads 6 after
                    failure and failed branches keep              link-down, expected the pool of 64``, edge 1036
                    ``outstanding_next`` instead of 0
no swap             ``reroute.v`` line 72, the last entry of the  ``BENCH FAIL REROUTES after one failure:
                    first half sets ``second_half`` instead of    register 000d reads 0000000000000000, expected
                    ``swap``, so the pass ends without a swap     0000000000000001``, edge 1829
late swap           ``reroute.v`` lines 32, 57 and 73 to 76, a    ``BENCH FAIL table swapped 516 cycles after
                    flop ``lap`` lets the swap follow the second  link-down, bound 300``, edge 2029
                    pass over the table
failed plane kept   ``spray.v`` line 153, ``~failed_mask``        ``BENCH FAIL egress flit on failed plane 5``,
                    removed from ``usable``                       edge 1028
==================  ============================================  ================================================

The first three copies also failed the bench of commit ``c06290f``, before
the credits came back ahead of the link-down, where the first copy read 0
credits. The last copy is caught by the egress check of every run, which
fails a flit on a plane from the seventh cycle after its link-down, so the
bound of 6 cycles on the idle part of the figure has not been seen to fail
on its own. The credit part is held by the EG_CREDIT read that must return
the full pool, which failed on the first copy. Its bound of 300 cycles can
only fail through a management response that takes that long, and has not
been seen to fail.

4 Mutant 22
===========

Mutant 22 inverts ``check_sequence[7]`` in the carry into bit 9 of
``plus_one(check_sequence)`` inside ``changed_next`` of the reorder
control. It changes that value only when bits 8 to 0 of the sequence
number are 17F or 1FF (hexadecimal). It survived the first sign-off run,
as in runs U9 to U11 and U15.

``changed_next`` is E plus one for an outcome that sets E (a first
arrival, a new epoch or a resynchronisation). It reaches the per-source
state only through the write of the judged state, when the drain or a
release step of the source moves it in its write cycle. An outcome that
opens an epoch blocks the drain of its write cycle and clears the release
flag, so only a resynchronisation remains: a flit ahead of the window
with nothing of its source present after the step of the judge cycle. For
its source to drain in the write cycle, the scheduler must pick it in the
judge cycle, which needs its ready flop. That flop was loaded one cycle
earlier from the flit at E after the drain of that cycle, and the judge
reads the same presence bits, through the outcome register and the bypass
where an arrival is in flight. A ready source therefore has a flit present
in the judged map, and the arrival is not a resynchronisation. No input
sequence makes the mutant visible at the ports, by this argument.

A scratch copy of the RTL, with the request change of section 1 so that
every run completes, counted the resynchronising outcomes in all twelve
runs and those that moved in their write cycle. The window run made 3 and
the other runs none, none of the three with bits 8 to 0 at 17F or 1FF, and
no outcome of any kind that sets E moved in its write cycle. The argument
was not proved with a tool, and the mutant is listed as a weakness of the
bench.

5 Review row V3
===============

The ``window`` run places the case of review row V3 at a window of 16 on
source 30. The sweeper's phase (the visit of source s on edge
init_end + 4s of every sweep, its request two edges later) and the
offsets from ``xbar_in_data`` to the judge (3 edges) and to the pick
(5 edges) are read from the RTL, because the interface document gives
only the order and period of the visits. The events are listed below by
edge from the visit V of the case.

==========  ==========================================================================
Edge        Event
==========  ==========================================================================
V - 512     visit of source 30 in its old epoch, E = 1 with nothing missing
V - 37      flits 2, 4 and 5 of a new epoch begin to arrive, 2 opens it at E = 0
V - 7       head 0 on ``xbar_in_data``
V - 2       head 0 picked, flit 16 judged against E = 0 and dropped, release at
            once
V - 1       drain of 0 takes effect, release starts
V           visit sees E = 1 missing and 2 present, the release steps E to 2
V + 2       the sweeper's request, and the pick of flit 2
V + 3       drain of 2 takes effect with the release running, 3 missing
V + 4       the current RTL steps E over 3
V + 12      flit 3 on ``xbar_in_data``
==========  ==========================================================================

The edges after V - 2 are read from the RTL and were not traced. The bench
checks that head 0 leaves on edge V + 4, which places the pick, and the
failure on the current RTL shows the step over 3. The RTL counts the visit
because E equals the value that the visit before stored. Under the
interface document's rule E has moved since the last visit (section 6.4),
so the count would be cleared and no request would come. The case
therefore needs the epoch that takes E back to 1, and it accepts RELEASES
growing by one or two.

On the current RTL the run fails with::

    BENCH FAIL source 30 skipped from 3 to 4 with no release due (E unmoved 4 cycles)
    (release past a later gap) [test window, edge 3858, die_time 206367490]

This is a listed miss. The receive model's order check fails first. With
``+keep_going`` the same bench on the current RTL also printed the case's
own checks::

    BENCH FAIL flit 3 of source 30, in a gap that no visit had seen, not delivered
    BENCH FAIL RX_LOST grew by 2, expected 1 for the gap at E + 1
    BENCH FAIL RX_STALE grew by 1, expected 0

The checks of RX_WINDOW and of RELEASES have not been seen to fail. On
the scratch copy whose request is also dropped after a release step, the
run passes, head 0 leaves on edge V + 4 as
placed, RX_LOST grows by 1 for the gap at E + 1, and RELEASES grows by 2,
the release at once and the dropped request.

6 Sign-off figures
==================

The figures of the three sign-off runs are listed below.

========================  ================  ================  ==================
Figure                    ``03803f6``       ``30ceb14``       ``30ceb14``,
                                                              request change
========================  ================  ================  ==================
Bench runs passed         12 of 12          11 of 12          12 of 12
Cycles of all runs        112,202           window stops      113,846
                                            at 3,858
Lines covered             99.3 %            not run           99.3 %
Branches covered          98.8 %            not run           98.8 %
Mutants, all modules      29 of 30          not run           29 of 30
Mutants, control logic    18 of 20          not run           18 of 20
Survivors                 22, 94, 109       not run           22, 94, 109
Time of the run           8.0 min           4.6 min           10.5 min
========================  ================  ================  ==================

The coverage and mutant checks of the second run stopped with an error,
because they need every run to pass without a mutant. With the three rows
of ``signoff/pending`` that name this miss, the same command on commits
``d531672`` and ``3cd8c17`` reported the bench, coverage and mutant checks
open and only the lock check failed. The ``plane_fail``
run grew from 4,864 to 5,476 cycles and the ``window`` run from 25,900 to
26,932 where it completes. The sign-off put the simulation of all twelve
runs at 4.7 s in the first run and 7.0 s in the third, on a shared
machine. The same eight lines and seven branches stay uncovered, and the
third run drew the same mutants as the first, with the same verdicts,
though some are now first caught by another run.

7 Open
======

* The ``window`` run fails on the current RTL (section 5), so the bench
  check of ``make test`` is open, and its coverage and mutant checks
  cannot be judged on the repository until the RTL settles review row V3.
* The RTL counts a sweeper visit when E equals the E of the last visit,
  so a source whose E left that value and came back, as a new epoch can
  bring it, is released after fewer visits than its setting. No directed
  case of its own tests this.
* Mutant 22 is argued, not proved, to be invisible at the ports
  (section 4). Mutants 94 and 109 of the allocator stay as argued in run
  U8.
* The bound on the last flit of a failed plane has been seen to fail only
  through the egress check of every run (section 3). The bound of 300
  cycles on the credits and the V3 case's checks of RX_WINDOW and
  RELEASES have not been seen to fail.
