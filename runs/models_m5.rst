..  ============================================================================
..  models_m5.rst : protocol model run M5 and test run U16, review row V3
..  ============================================================================

==================================================================
Runs M5 and U16: the sweeper's request after a release step (V3)
==================================================================

1 Run
=====

``MODEL_THREADS=4 make model`` ran ``model/run.sh`` with rumur 2025.02.02
(Debian package ``rumur`` 2025.02.02-1), each model's C compiled with
``cc -O2 -mcx16``. It checked 23 configurations in 8 min 27 s of wall time,
generation and compilation included; the checks' own times add up to
373 s, and the longest, epochs-early-release, took 78 s. The script ended
with::

    pipeline-early-send            897750 states    19 s   pass
    request-without-drop             1151 states     0 s   found as expected: a release request meets another gap than its visit saw
    request-arrivals-only           26630 states     1 s   found as expected: a release request meets another gap than its visit saw
    run.sh: all checks as expected

and rumur's own lines for pipeline-early-send were::

    cover "release step of a visited source before its request" hit 14826 times
    cover "release step waits for a drain of its source" hit 2784 times
    No error found.
    897750 states, 2336966 rules fired in 19s.

2 Finding
=========

Run M4 stopped pipeline-early-send with "a release request meets another
gap than its visit saw" after 15 steps (record of runs M1 to M4, section
4.3).
A flit one past the end-to-end window is dropped and starts a release at
once in the cycle in which the pick of the head takes effect. The
sweeper's visit in the next cycle sees the new gap, and on that edge the
release steps E onto a present flit. The reorder control watched only
arrivals judged since the visit, so the request two cycles later started
a release on a present head. The model of commit ``03803f6``, run again on
this machine, gave the same error after 21,685 states on 4 threads.

3 Fix
=====

A release request of the sweeper now takes effect only while its source
is in the state that its visit saw. Besides an arrival that has moved E
or filled the head, a release step that has moved E since the visit drops
the request. This is the smallest rule that covers the case, because a
drain after the visit needs a head that an arrival filled or a step
reached first, and the steps are the one move of E that the old watch
missed. The
dropped request is counted in RELEASES and CONTEXT[39:24] like the other
dropped requests, skips no number, and leaves the next gap to the visits
that see it (interface document, sections 6.4 and 6.5).

The reorder control watches the step bits that it already registers for
RX_LOST (``skip_seen``). The bit of the watched source sets the watch in
the cycle after the visit, which covers the step of the visit cycle, and
drops the request directly in the request cycle, which covers the step of
the cycle between. A step in the request cycle itself is the step over
the gap that the visit saw. The change is one wire, one bit select of the
128 step bits and two terms in the existing watch.

The pipeline model takes the rule as ``REQUEST_DROP`` 2, its default,
with the step of the visit cycle and of the next watched. ``REQUEST_DROP``
1 keeps the old watch of arrivals alone, and the new configuration
``request-arrivals-only`` runs it with the early send and must find the
case. A new cover point, "release step of a visited source before its
request", binds the configuration with the early send.

4 Results
=========

The configurations are listed below with their state counts of run M4
(for the message model, of run M1, which run M4 repeated) and of this run.

==========================  ===========  ===========  ========  ==================================
Configuration               M4 states    M5 states    Time (s)  Outcome
==========================  ===========  ===========  ========  ==================================
order                       2,373,677    2,373,677    24        pass
order-none                  315          315          0         credit hang found
order-per-source            6,784        6,784        0         cross-plane hang found
order-plane-failure         871,574      871,574      7         pass
epochs                      9,113,967    9,113,967    71        pass
epochs-early-release        11,177,813   11,177,813   78        pass
epochs-two-credits          4,118,019    4,118,019    34        pass
restart-only                8,513        8,513        0         old flit after new found
restart-only-early          8,797        8,797        0         old flit after new found
restart-only-credits        1,856        1,856        0         lock-out found
pipeline                    1,454,803    1,454,803    32        pass
pipeline-one-source         283,298      283,298      6         pass
pipeline-early-send         13,937       897,750      19        pass (miss in M4)
pipeline-copies             1,515,340    1,515,340    34        pass
pipeline-epochs             2,452,269    2,452,269    52        pass
pipeline-epochs-twice       888,100      888,100      15        pass
ready-strict                1,679        1,679        0         late ready flop found
drain-uncorrected           1,668        1,668        0         broken rule found
ready-without-grant         470          470          0         broken rule found
epoch-without-holdoff       6,245        6,245        0         broken rule found
read-without-outcome        663          663          0         broken rule found
request-without-drop        1,151        1,151        0         broken rule found
request-arrivals-only       new          26,630       1         V3 case found, as expected
==========================  ===========  ===========  ========  ==================================

Only pipeline-early-send changed. Without the early send no release runs
at a visit, so the step watch never fires and the other configurations
keep their state spaces. pipeline-early-send now runs to its end and hits
every cover point, among them "release step waits for a drain of its
source", which run M4 could not judge. ``request-arrivals-only`` stops
after the 15 steps of run M4's trace.

5 The case at a window of 16
============================

The model's window of three cannot hold the flit two past the new head
that the loss needs, so the case was traced on the RTL with a copy of the
bench that adds one directed run and prints the reorder state. The copy
is not part of the project (``build/scratch_v3/``). Both copies of the RTL,
commit ``03803f6`` and this fix, ran the same inputs. RELEASE is 0x0101,
so one visit that sees an unmoved gap releases it, and source 60 was never
seen before, so its previous visit stored E = 0. The visit count needs E
equal to that stored E, which the source reaches only across the wrap, so
it joins mid-stream at 0xFFFF without the restart flag. Edges are counted
from the visit of source 60, V (the bench's edge 894, init_end + 4 x 60 +
512). A flit on ``xbar_in_data`` at edge t is judged at t + 3, and
``mac_rx_ready`` stays high. The events are listed below.

=========  ===================================================================
Edge       At the ports, and inside
=========  ===================================================================
V - 7      0xFFFF on ``xbar_in_data`` (plane 1) synchronises source 60,
           E = 0xFFFF
V - 6      0x0001 (plane 2) is accepted, two past E
V - 5      0x000F (plane 3), 16 past E with flits held, is dropped
           (RX_WINDOW) and releases the source at once
V - 4      0x0003 (plane 4) is accepted
V - 1      the release at once starts (outcome register) in the cycle in
           which the pick of 0xFFFF takes effect, so E = 0x0000, missing
V          visit of source 60 with E = 0x0000 missing, 0x0001 present and
           E as stored, count 1, so a request follows. On this edge the
           release steps E to 0x0001 (RX_LOST + 1 for 0x0000)
V + 2      the request. Before the fix it is let through and a release
           starts on the present head 0x0001; after it the watch has seen
           the step of edge V and drops it (counted in RELEASES and
           CONTEXT[39:24])
V + 3      the pick of 0x0001 takes effect. Before the fix the release runs
           through this drain and steps over 0x0002 on the next edge
           (RX_LOST + 1), a gap that no visit has seen
V + 4      0xFFFF on ``mac_rx_data``
V + 8      0x0001 on ``mac_rx_data``
V + 12     before the fix, 0x0003 on ``mac_rx_data``, and the bench stops
           with "source 60 skipped from 2 to 3 with no release due (E
           unmoved 4 cycles)"
V + 60     0x0002 (plane 5). Before the fix it is stale and dropped
           (RX_STALE). After it, it is accepted and on ``mac_rx_data`` at
           V + 71, and 0x0003 follows at V + 72
V + 70     0x0000 (plane 6) is stale in both, the release at once skipped it
=========  ===================================================================

At the end RX_WINDOW is 1, RELEASES 2 and CONTEXT[60] holds one visit and
one release in both copies. RX_LOST and RX_STALE are 2 and 2 before the
fix and 1 and 1 after it. 0x0002 is the flit that was dropped before and
is delivered after. With the default RELEASE the post-failure setting of
one visit should serve in place of RELEASE = 0x0101, which was not tried.

6 Run U16
=========

Run U16 is ``signoff run signoff/rru.toml --only
lock,design,bench,coverage,mutants -j 4`` on the RTL of this fix and the
unchanged bench, after a run of the bench alone that also passed. It took
10 min 8 s. The lock check failed, because the project's copy of the
limits differs from the locked one, which this change did not touch. The
other checks gave the lines below.

=========  ======  ==========================================================
Check      Result  Figures
=========  ======  ==========================================================
design     pass    14 of 14 items
bench      pass    12 of 12 runs, 15 of 15 items, 229 s
coverage   pass    99.3 % of lines (1,108 of 1,116), 98.8 % of branches
                   (582 of 589)
mutants    pass    29 of 30 over all modules (96.7 %), 18 of 20 in control
                   logic (90 %), one more proved equivalent and one set aside
=========  ======  ==========================================================

The figures are those of run U15. The three survivors are the ones listed
for runs U13 to U15 and are shown below.

========  ==================================================================
Mutant    Survivor
========  ==================================================================
22        bit 7 of the sequence number inverted in ``changed_next`` of the
          reorder control, argued since run U9 to matter only when a
          resynchronised arrival is drained in its write cycle (reasoned,
          not proved)
94        ``first_found`` of the allocator stuck at one
109       ``second_found`` of the allocator stuck at one
========  ==================================================================

The draw placed no mutant in the new watch. The bench passes on the RTL
before the fix, which is this RTL with the step watch held at zero, so a
mutant that holds ``watch_step`` at zero would survive until the bench
has a directed case for row V3.

7 Not checked
=============

The model still leaves out the visit count, so a visit may lead to a
request whatever the source's earlier visits saw. Sections 2.6 and 4.5 of
the record of runs M1 to M4 list the rest that it leaves out. The trace of section 5
comes from a scratch bench, not from the project's bench, which has no
directed case for row V3 yet, and the RTL was not proven against the
model.
A release at once whose head is present and whose drain it meets may
still step over the gap behind that head, which the ``window`` run of the
bench allows for a source that breaks the end-to-end window. The rule
here only keeps a sweeper's request from following it.
