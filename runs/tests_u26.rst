..  ============================================================================
..  tests_u26.rst : test runs U26 and U27, visit count and review row V3
..  ============================================================================

===================================================================
Runs U26 and U27: the sweeper's visit count and review row V3
===================================================================

1 Runs
======

Run U26 put two directed cases into the bench and ran them on the RTL of
commit ``da52648``, where both fail. Run U27 is the RTL fix and the
sign-off checks after it. Every sign-off run below is ``signoff run
signoff/rru.toml`` with its own ``--out`` folder under ``build/signoff`` and
``-j 4``, and the lock and design checks were not run. The commits are
listed below.

=========  =======================================================================
Commit     Change
=========  =======================================================================
9eb1d99    bench: the two directed cases, and the case of row V3's request drop
           rebuilt on a visit that counts under the interface rule
2f6c9d4    RTL: the visit count and the release at once
058b206    bench: the reference model's allowance narrowed, and a release at
           once over a missing head in every source (mutant 97)
9c0363f    interface document, review table and pipeline model
=========  =======================================================================

2 Visit count
=============

The interface document counts a visit only while E[s] has not moved since
the last visit. The gap sweeper compared E with the value that the last
visit stored, so a source whose E was set again and came back to that
value counted the visit. Drains and release steps move E by one, so they
cannot bring it back within a sweep, and only an arrival that sets E (a
first arrival, a new epoch or a resynchronisation) can.

The reorder control now keeps one flag per source. The write of an outcome
that sets E raises it, and the visit of the source clears it. The visit
reads it with the other visit bits (through the outcome register in the
write cycle) and passes it to the sweeper as ``visit_expected_set``, which
clears the count. The flag is loaded from the write select, the registered
outcome and the visit decode, all flops, and feeds only the visit register.
In the sweeper the flag enters the AND ahead of the 16-bit compare of E, so
the compare's path to the context RAM's write data keeps its depth. The
cost is 128 flops and a 128-way select.

The ``window`` run's case uses sources 31 and 32 with a setting of one
visit. Both hold E = 1 with nothing present at one visit. Before the next,
source 31 opens a new epoch with its restart flits 0 and 2, and source 32
resynchronises to 20001, 40001, 60001 and 0, each drained before the next,
and then holds 2. The next visit finds E = 1, the head missing and 2
present. CONTEXT of both must then read E = 1 and no count, and flit 1 of
each, sent to arrive 40 cycles after the visit, must be delivered.

3 Release at once beside a drain
================================

A release at once for a flit ahead of the window set the release flag of
its source in the outcome's write cycle even when the judged head was
present. Where a pick of that head came in the judge cycle or the next,
its drain took effect with the flag set, the flag was carried over the
drained head, and E stepped over a missing e + 1. The interface document
did not say which came first, and the bench accepted either.

The interface document now states, in section 6.4, that a release at once
moves E only to the first position present in the state that its flit was
judged against, so it skips nothing when the head is present there, and
that a drain of that head picked in the arrival's cycle or later leaves the
gap behind it to the sweeper. Section 2.7 now names the flits that may be
dropped when a requirement is broken as those that section 6.2 drops and
the late flits of positions that a release steps over, which agrees with
it.

In the RTL the release at once now starts only when the judged head is
missing (``window_release``, the window start and the outcome's head bit,
both flops). The same term replaces the window start in the outcome's
write and in the judge and read bypasses, so an arrival of the same
source in flight does not take the flag either. The counters still count
every release at once. Nothing was added to the drain pick, the ready
candidates or the pick decode.

The ``single_flit`` run's case does this for every source with the sweeper
off. Source s holds e + 2, its head e arrives, and a flit at e + 40 follows
on the next edge, so it is judged one cycle before the pick of e. The head
must leave 11 edges after it arrived, which places the meeting, e + 2 must
wait, and e + 1, sent afterwards, must be delivered.

The case of row V3's request drop in the ``window`` run relied on the old
visit count, which let a new epoch bring E back to the stored value. It
now holds E = 1 of source 30 with nothing present over one visit and with
the head missing and 2 and 4 present at the next, which counts. Flit 17 is
judged two edges before that visit, its release at once steps over 1 in
the visit cycle, and the request two edges later must be dropped. Flit 2
must leave on the visit's edge plus 8, RELEASES must grow by 2, and flit 3,
which arrives 12 edges after the visit, must be delivered.

4 Failing trials, run U26
=========================

Sign-off's bench check on commit ``9eb1d99`` (folder ``fv_u26``) passed 10
of the 12 runs, with::

    BENCH FAIL release at once beside the drain of a present head stepped over e + 1 in sources 0 1 2 ... 127
    (release beside a drain) [test single_flit, edge 10618, die_time 237030274]
    BENCH FAIL source 31 skipped from 1 to 2 with no release due (E unmoved 449 cycles)
    (visit after E came back) [test window, edge 4885, die_time 206368517]

The same bench binary with ``+keep_going`` printed the cases' own checks
as well::

    BENCH FAIL e + 1 behind the drained head not delivered in sources 0 1 2 ... 127
    BENCH FAIL source 32 skipped from 1 to 2 with no release due (E unmoved 393 cycles)
    BENCH FAIL CONTEXT[31] holds E = 1 and 1 visits after the visit that found E back at 1, expected E = 1 and none
    BENCH FAIL CONTEXT[32] holds E = 1 and 1 visits after the visit that found E back at 1, expected E = 1 and none
    BENCH FAIL flit 1 of source 31, whose E came back to the value of the last visit, not delivered
    BENCH FAIL flit 1 of source 32, whose E came back to the value of the last visit, not delivered

The rebuilt request case passed on that RTL, which already drops the
request after a release step (run M5).

The reference model took any skip from the first missing position within
24 cycles of the judge as the release at once. Commit ``058b206`` takes it
so only when the last held head left the MAC by judge + 8 edges, the
latest edge at which its drain was applied before the judge (offsets read
from the RTL). With that bench the RTL of ``da52648`` fails ``single_flit``
in the model before the case's own check (folder ``fv_u26b``)::

    BENCH FAIL source 0 skipped from 10843 to 10844 with no release due (E unmoved 4 cycles)
    (release beside a drain) [test single_flit, edge 7521, die_time 237027177]

5 Passing runs, run U27
=======================

The checks before and after are listed below. In the "before" column the
coverage and mutant figures are run R5's, whose RTL and bench are those of
``da52648``, and the cycles come from a bench check of run U26 on
``da52648`` (folder ``fv_0``). The "after" column is sign-off's bench,
coverage and mutant checks of run U27 on commit ``058b206`` (folder
``fv_4``).

==========================  ======================  ======================
Figure                      before                  after, U27
==========================  ======================  ======================
Bench runs passed           12 of 12                12 of 12
Cycles, ``window``          26,932                  27,960
Cycles, ``single_flit``     11,904                  13,288
Lines covered               99.28 % (1,110/1,118)   99.29 % (1,118/1,126)
Branches covered            98.81 % (582/589)       98.82 % (586/593)
Mutants, all modules        96.7 % (29 of 30)       96.7 % (29 of 30)
Mutants, control logic      90 % (18 of 20)         85 % (17 of 20)
Survivors                   22, 94, 109             22, 91, 94, 109
==========================  ======================  ======================

The checks of ``make test`` at four jobs, lock and design included, on
commit ``da7331f`` (folder ``fv_6``) passed with the same figures. The
same eight lines and seven branches stay uncovered. A mutant check of
run U26 on ``da52648`` (folder ``fv_base``) drew the same 52 mutants as run
U27, the one proved equivalent and the one set aside included, and gave
the figures of R5. Only mutant 91 has another verdict. It and mutant 97
were caught there by ``single_flit``, whose release beside a drain then
carried the release flag over the drained head. The first run after the
RTL fix (commit ``2f6c9d4``, folder ``fv_2``) gave the same coverage and
16 of 20 control mutants, with survivors 22, 91, 94, 97 and 109. Mutant 97 holds ``write_releasing`` of source 58 at 0, so a release
at once over a missing head never starts. The only trial of that kind for
every source ended the release with a new epoch six cycles later, so
commit ``058b206`` adds a release at once over a missing head in every
source with the sweeper off, and ``single_flit`` now catches it.

``make model`` (``model/run.sh``, rumur 2025.02.02, four threads) passed
all 24 configurations in about 9 minutes. Its first run after the fix,
with the pipeline model's window start mirrored and nothing else changed,
missed pipeline-early-send::

    pipeline-early-send        MISS  expected pass, found: cover "release step waits for a drain of its source" not hit

That cover was hit 2,784 times in run M5, through a release at once on a
present head. The model already reasoned that no other release meets a
drain of its head, so the cover was turned into an error ("a release goes
on behind a drained head"), and a new configuration, release-on-present,
sets the flag on a present head as before and must find it::

    pipeline-early-send            869631 states    21 s   pass
    release-on-present              19839 states     1 s   found as expected: a release goes on behind a drained head
    run.sh: all checks as expected

6 Checks seen to fail
=====================

Both new cases failed on the RTL before the fix (section 4). The rebuilt
request case was run on a scratch copy of commit ``2f6c9d4`` whose
``watch_step`` is tied to 0, the reorder control before run M5 (folder
``fv_probe_watch``). ``window`` failed with::

    BENCH FAIL source 30 skipped from 3 to 4 with no release due (E unmoved 4 cycles)
    (release past a later gap) [test window, edge 3858, die_time 206367490]

and with ``+keep_going`` also with "flit 3 of source 30, in a gap that no
visit had seen, not delivered", "RX_LOST grew by 2" and "RX_STALE grew by
1". The copy was not committed. The model's new error was seen to fail
through release-on-present (section 5).

7 Open
======

* Control mutant 91 holds ``synced`` at 0 in ``skip_later`` of source 109,
  the step that carried a running release over a drain of its head. It
  was caught before the fix (section 5) and is a new survivor. Since the
  fix no release runs on a present head. A request's release starts on a
  missing head and ends when it reaches a present one, one cycle before
  that head can be picked (review row V2), and a release at once on a
  present head sets no flag. The pipeline model finds no such step in any
  of its passing configurations. ``skip_later`` and its copies
  in the judge, the read and the write (``check_skip_later``,
  ``read_skip_later``, ``write_second``) are therefore reasoned and
  model-checked to be unreachable, not proved on the RTL, and no bench
  case can reach them. They were left in the RTL.
* Mutant 22 stays as argued in run U17. Mutants 94 and 109 stay as argued
  in run U8.
* The RTL change has not been through synthesis, placement or gate-level
  simulation. Its added depth was reasoned from the RTL.
* The reference model's bound of judge + 8 and the cases' placement rely
  on pipeline offsets read from the RTL, which the interface document
  does not give.
