..  ============================================================================
..  mutants_u1.rst : mutant runs on the first passing bench
..  ============================================================================

===============================
Runs U1 to U11: mutants
===============================

1 Runs
======

Both runs are ``signoff run signoff/rru.toml --only mutants -j 6``. U1 ran
on the first bench that passed all twelve runs; U2 ran on the bench with
the checks that U1's survivors called for, as part of ``make test``. Each
took about nine and a half minutes.

2 Results
=========

The caught shares of the two runs are listed below.

==========  ===============  ===============  ===========
Run         All modules      Control logic    Bars
==========  ===============  ===============  ===========
U1          21 of 30, 70 %   12 of 20, 60 %   85 %, 70 %
U2          25 of 30, 83 %   13 of 20, 65 %   85 %, 70 %
==========  ===============  ===============  ===========

3 Tests added after U1
======================

The bench now reads CONTEXT of spread sources in every run and checks its
release count and its reserved bits, checks the post-failure release
setting on its own with release windows derived from the sweep period,
releases a gap in every one of the 128 sources, and clears a plane whose
64 credits were all out at the core. These caught the context RAM's data
bit, the post-failure flag, two per-source release terms and the sweeper's
write phase.

4 Still surviving in U2
=======================

The survivors are listed below with what would catch them.

====================================  ========================================
Survivor                              Test that would catch it
====================================  ========================================
``rx_port`` buffer data bit 37,       output stalls that hold flits with
buffer store enable                   varied sequence numbers in the buffer
``drain_sched`` age code, increment   strict alternation of two sources that
and reset bits                        stay ready
``plane_monitor`` pending adder,      a clear waiting on exactly one credit,
credit timer restart                  and a timeout on every plane
``slot_alloc`` bank choice bit        a drain and an arrival that meet in
                                      one bank
``reorder_ctrl`` merge and same-      drain, release and arrival of one
cycle terms (three)                   source in one cycle, directed
====================================  ========================================

These were listed in ``signoff/pending`` until run U3.

5 Runs U3 and U4
================

Both runs are ``signoff run signoff/rru.toml --only bench,mutants -j 4``.
U3 ran on the bench with the phases of section 5.1, and U4 on the same
bench with the age class trial added. All twelve bench runs passed in both.
U3 took 21 minutes and U4 15.

The caught shares of the two runs are listed below.

==========  ==============  ===============  ===========
Run         All modules     Control logic    Bars
==========  ==============  ===============  ===========
U3          29 of 30, 97 %  19 of 20, 95 %   85 %, 70 %
U4          29 of 30, 97 %  20 of 20, 100 %  85 %, 70 %
==========  ==============  ===============  ===========

5.1 Tests added after U2
------------------------

``rx_stall`` stalls the MAC 64 times for 1 to 14 cycles, 1 to 10 cycles
apart, while eight sources send from random sequence numbers. The full
output buffer then has its head at each of its five entries, and the
buffered headers vary in every bit. A second phase fills the buffer with
five flits of one source, lets sixteen heads wait over 128 cycles and
sixteen about 96, and checks that the first group leaves first. The
round-robin pointer then favours the second group, so a source that
reaches the top class too early leaves out of turn. This phase came after
U3, whose only control survivor was such an age increment.

``incast`` keeps every source ready with eight flits, once in a pair and
once in a triple, and checks that the drain takes the group in strict
rotation, one flit per cycle, as the age rule of the interface document,
section 6.3, requires.

``credit_timeout`` times out all eight planes, four at a time, each with
its whole pool of 64 credits out. Each clear must wait while one
written-off credit is left and act when it returns.

``window`` cuts a release of every source short with a restart flit of a
new epoch, which must end the release. It sends a new-epoch flit of every
source right behind the opener of another source, and accepts either
outcome of that flit as long as exactly one of its two copies is
delivered. It also meets a slot map write that waits behind a draining
source with a stale flit of a new epoch.

Each phase was first run against the survivors of U2, applied by hand to a
scratch copy of the RTL, and failed the run it belongs to. The copies used
the source, entry or plane that the mutant's text names. Where the text
leaves it open they covered all five buffer entries, all eight planes, two
readings of the pending bit and five spread sources.

5.2 Limits of the new checks
----------------------------

In the cut-short releases RX_LOST is held to one to eight steps per
trial and not to an exact count, because the interface does not fix the
cycle in which a release starts. The new-epoch flit behind another
opener is judged either way, because the interface does not give the
length of a discard.

5.3 Still surviving
-------------------

One mutant survives U4, the ``slot_alloc`` bank choice bit. It clears
bit 0 of one candidate bank in the compare against the bank that the
drain reads, for one pair of read bank and search step. Hand copies at
an odd read bank and the first step fail ``workload`` and ``incast``.
Hand copies at an even read bank, or at a later step, pass both of these
runs, and no other run was tried with them. At
an even read bank the mutant only moves a write to the next free bank,
which the ports cannot see while another bank has room. At a later step
it needs the banks before the read bank in the search order to be full,
and 48 ingress credits per plane hold at most 384 of the 512 slots, which
fill a bank only through an allocation order that the interface does not
give. No port-level test for it was written, and the case of a full bank
was not tried.

6 Run U5
========

U5 is the mutant check of ``make test`` in CI on commit ``f4785d8``, after
the receive path was restructured and the plane monitor trimmed. The draw
comes from each expression's text, so most of its mutants are new. It
caught 21 of 30 over all modules (bar 26) and 17 of 20 in control logic
(bar 14), in 777 s at ``-j 6``.

The first attempt could not build its bench. The trimmed plane monitor
incremented its 16-bit credit timer through a 32-bit function, and Yosys
wrote the mutated netlist with a constant on the left side of an
assignment, which Verilator refused. The timer now adds at its own width.

The survivors over all modules are listed below.

=====================================  ======================================
Survivor                               Test that would catch it
=====================================  ======================================
latency statistics forward, plane 2    back-to-back samples on every plane,
                                       statistics read exactly
drain age saturation, one source       a source that waits over 256 cycles
sweeper post-failure flag inverted     normal release time held with a much
                                       shorter post-failure time set
allocator bank search (three)          a bank filled to its last free slot
restart flag taken on every arrival    a first plain flit with a sequence
                                       number from 1 to 15
release step beside a drain            directed, per source
egress plane register loads every      plane held while ``xbar_eg_valid``
cycle                                  is low
=====================================  ======================================

7 Run U6
========

U6 is the mutant check of ``make test`` on commit ``edd2899``, with bench
checks for three survivors of U5: the egress plane and data held while
``xbar_eg_valid`` is low and the plane at 0 from reset (a sentence the
interface document now states), a plain first flit numbered below 16 for
a source that is not synchronised, and four back-to-back flits on every
plane before the latency statistics are read. Each new check was first seen
to fail on a hand copy of its mutant. U6 caught 24 of 30 over all modules
and 17 of 20 in control logic, in 534 s at ``-j 6``. The survivors left are
the drain age saturation, the sweeper's post-failure flag, three in the
allocator's bank search and the release step beside a drain, which are
listed in ``signoff/pending``.

8 Runs U7 and U8
================

U7 is ``signoff run signoff/rru.toml --only mutants -j 4`` on commit
``44ce542``. It caught 24 of 30 over all modules and 18 of 20 in control
logic, in 679 s. Its survivors over all modules are the six kinds of U6,
and in control logic a second release step beside a drain and the
allocator's ``first_found``. U8 is ``signoff run signoff/rru.toml
--only bench,mutants -j 4`` on commit ``6bb1344``, the bench with the
four checks of section 8.1, and draws the same mutants. All twelve bench
runs passed in U8, taking 6.9 s of simulation together (window 1.6 s, the
longest). The mutant check of U8 fails only because the row of
``signoff/pending`` that listed the U7 survivors no longer covers a
failure and must be removed.

The caught shares of the two runs are listed below.

==========  ===============  ===============  ===========
Run         All modules      Control logic    Bars
==========  ===============  ===============  ===========
U7          24 of 30, 80 %   18 of 20, 90 %   85 %, 70 %
U8          28 of 30, 93 %   19 of 20, 95 %   85 %, 70 %
==========  ===============  ===============  ===========

8.1 Tests added after U7
------------------------

Each new check was first run against a hand copy of its mutant, made in a
scratch copy of the RTL, and failed there. It was then run against the
sign-off draw of the same mutant from U7, with the same failure. The
checks and the survivors of U7 that they catch are listed below.

=============================  ========================================  ===========
Survivor of U7                 Check                                     Run
=============================  ========================================  ===========
``drain_sched`` age of         the old group of the age class trial      rx_stall
source 120 not saturated       waits about 290 cycles, past the wrap
                               of an 8-bit age, and must leave before
                               a group that waited 80 to 95 cycles
``gap_sweeper`` post-failure   a second plane failure on an edge of      window
flag inverted                  the other parity, whose gap must be
                               released within one sweep
``slot_alloc`` bank 4 taken    five banks filled to their last slot      incast
as a free lower bank           while the drain is idle, then eight
                               more arrivals
``reorder_ctrl`` release step  a release at once that meets the          single_flit
beside a drain, sources 73     drain of the head, in every source,
and 109                        with one outcome for all sources
=============================  ========================================  ===========

The inverted post-failure flag leaves the flag toggling in every cycle, so
the setting that the sweeper applies depends on the parity of the failure
edge. In U7 the failure of the window run fell on an edge of the parity
that acts as designed. U8 lists the mutant as caught by incast, where it
releases held flits at their first visit, as a setting of 1 from reset
would.

In the bank fill, 41 sources hold 328 flits behind missing heads and 192
duplicates take a slot and give it back, one arrival per cycle. With the
allocator's rotation from bank 0 after reset, the held flits fill banks 0
to 4. The hand copy then writes an occupied slot of bank 4, and a flit is
delivered twice.

In the release trial each source holds e + 2, its head e arrives and a
flit 40 ahead of the window follows on the next edge. In the RTL e + 2
follows e at once and e + 1 is counted in RX_LOST. The reference model
takes a skip from the first missing position within 24 cycles of such a
judge as that release.

8.2 Still surviving
-------------------

Three mutants survive U8, all in the allocator's bank search. Each changes
the ports only when the banks hold more flits than the ingress credits
allow, so none of them can be caught while the core keeps to its credits
(interface document, section 2.5).

====================================  ========================================
Survivor                              Condition for a change at the ports
====================================  ========================================
``slot_alloc`` slot 484 taken as      the highest free slot of a bank is
free in the highest-slot search       used, which needs six of the seven
                                      other banks full and the drain
                                      reading the seventh
``slot_alloc`` bit 0 of the highest   as above
free member inverted
``slot_alloc`` ``first_found``        no bank but the last one written has
stuck at 1                            a free slot, which needs seven full
                                      banks
====================================  ========================================

Eight planes of 48 ingress credits hold at most 384 of the 512 slots,
because a slot is freed in the cycle in which its credit is returned. Six
full banks with the flit just written and the flit being read come to at
least 386 slots, and seven full banks to 448. A dropped flit returns its
credit one edge before its slot is freed, but the flit that the core sends
on that credit reaches the allocator later. A failed choice writes no
slot, so the inverted bit has no other effect. The three passed every run
of the U8 bench. They are taken as equivalent under the credit rule and
are not counted as caught.

8.3 Limits of the new checks
----------------------------

The bank fill reaches full banks only through the allocator's rotation,
which the interface does not give. With another allocation order other
banks fill, and the trial still checks every flit at the MAC.

The release trial does not decide which of its two outcomes is right,
because the interface does not say whether the release or the drain of the
head acts first. It only requires one outcome for every source, so a
change that acts on all sources alike is not caught by it. The offset of
one edge between the head and the flit ahead was chosen from the receive
pipeline, and only that offset is tried.

The post-failure trial tries one failure on each parity of the edge. The
age trial checks a wrap at 256 cycles and no other width.

In single_flit every source now has a release at once, so the release
counts of CONTEXT are compared before the release trial and not at the
end of the run. The intermediate commits of this series were simulated
only together, as the bench of U8. Gate-level simulation, coverage and the
other sign-off checks were not run on this bench.

9 Run U9
========

U9 is the mutant check of ``make test`` on commit ``7ba6d4e``, with the
reorder RTL that drops a stale release request (review row V1) and writes
the judged state one cycle after the judge, and the bench of U8. The
mutants are drawn again from the changed RTL. U9 caught 27 of 30 over all
modules and 19 of 20 in control logic, in 666 s at ``-j 6``; bench and
coverage passed in the same run.

Two survivors over all modules and the one in control logic are in the
allocator's bank search, of the kind argued equivalent in section 8. The
third is new: ``check_sequence[7]`` inverted in ``changed_next`` of
``reorder_ctrl``. It was first taken for the term that drops a stale
release request, and a directed case for that meeting was added (section
10), which did not catch it. Section 10 gives the reading that followed.

10 Request meetings and run U10
===============================

The window run now holds a directed case for review row V1. Each of the
sources 40 to 48 that takes part holds a gap at E with later flits present,
so that its next visit with a release setting of 1 decides a release. The
first flit that closes the gap is then judged a set number of edges before
the request of that source starts. A flit is judged three edges after it
is on ``xbar_in_data``, and the request of source s starts two edges after
the first ingress credit plus 4s in every sweep. Both offsets were read
from a trace of the RTL, not from the interface document. The case is
listed below.

======  ==========================  ===========  ==============================
Source  Flit judged                 Edges ahead  Flits behind
======  ==========================  ===========  ==============================
40      missing head e              2            e + 2, e + 3 held, e + 1 later
41      missing head e              1            as above
42      missing head e              0            as above
43      missing head e (probe)      -1           e + 1 to e + 3 held
44      restart flit 0, new epoch   2            2 on the next edge, 1 later
46      restart flit 0, new epoch   1            as above
48      restart flit 0, new epoch   0            as above
======  ==========================  ===========  ==============================

Every flit of sources 40 to 42, 44, 46 and 48 must reach the MAC in order.
The probe of source 43 is judged one edge after its request and must be
released, which shows that the others met the request. RX_LOST and
RX_STALE must each grow by exactly 1 over the case, for the probe. The
six requests that are dropped still count in RELEASES and CONTEXT, as the
interface document requires, and the reference model adds them.

The case was run as ``+test=window`` (seed 1) against four builds of
the RTL, made in a scratch folder outside the repository.

===================================  =========================================
RTL                                  Result of the window run
===================================  =========================================
``rtl/reorder_ctrl.v`` of a624846    case passes; the first draft of the
                                     bench failed only on RELEASES (0x93 read,
                                     0x8d expected) until the model counted
                                     the dropped requests
the same file with the request       fails: "source 40 sequence 40009
drop removed                         delivered before held sequence 40008"
``rtl/reorder_ctrl.v`` before the    fails with the same line
V1 fix (parent of 2339276)
hand copy of the U9 survivor         same result as a624846, so the mutant
                                     survives the case
===================================  =========================================

With ``+keep_going`` both faulty builds fail only on source 40, the head
judged two edges ahead. RX_LOST and RX_STALE then grow by 2 each, and
flit e + 1 of source 40 is dropped as stale. The heads judged one and zero
edges ahead and the three new-epoch meetings pass on both faulty builds,
so those five meetings have not been seen to fail on any RTL.

10.1 The survivor of U9
-----------------------

The U9 survivor inverts ``check_sequence[7]`` inside the prefix AND of
``plus_one`` where it forms ``changed_next``, the E + 1 of an arrival that
changes E. Section 9 places it in the term that decides whether the source
was moved on, which is not where the mutant report puts it. ``changed_next``
is read only when the write cycle of such an arrival also steps E. A
release step is masked there for every arrival that changes E, and a drain
is masked for an arrival that opens an epoch. Only a resynchronisation
remains, and it needs no flit of the source present after the judge, so
the source cannot be picked in its write cycle. By this reasoning the
mutant has no effect at the ports, but no proof was run, and it stays
listed as open.

10.2 U10
--------

U10 is ``signoff run signoff/rru.toml --only bench,mutants -j 4`` on commit
``ca2f48e``, which adds the case. All twelve bench runs passed (15 of 15
items, 292 s), taking 8.2 s of simulation together (window 1.9 s). The
mutant check drew from the RTL of U9 and passed in 695 s. Its caught
shares against the bars are given below.

==========  ===============  ===============  ===========
Run         All modules      Control logic    Bars
==========  ===============  ===============  ===========
U9          27 of 30, 90 %   19 of 20, 95 %   26 of 30, 14 of 20
U10         27 of 30, 90 %   19 of 20, 95 %   26 of 30, 14 of 20
==========  ===============  ===============  ===========

The survivors are those of U9: the ``changed_next`` mutant of section 10.1
and the allocator's bank search mutants of section 8.2. Coverage, gate-level
simulation and the other sign-off checks were not run on this bench.

11 Pick meetings and run U11
============================

The judge built for a held and a stepped state (commits 5dcc76b and
cf954c5) brought one new survivor in the reorder logic, mutant 29 over all
modules: ``case_map[9]`` of the held judge stuck at 1 in ``|case_map``,
inside ``any_present`` of the stepped judge. The bit is ``base_present[9]``,
which is bit 8 of the stepped map, so the mutant sets ``any_present`` of the
stepped judge. It acts only when the drain of the judge cycle leaves the
source with no flit present. Then a flit ahead of the window is dropped and
releases the source at once instead of resynchronising it, and a new-epoch
flit of that source starts a discard of nothing or is refused beside
another source's discard. No bench run placed an arrival on the pick of its
own source.

11.1 The case
-------------

The window run now ends its release trials with twenty directed trials,
one source at a time (sources 100 to 119) and with the sweeper off. The
source holds b + 1 to b + 3 and its head b arrives, so the four are picked
on consecutive cycles. The trial flit is judged k cycles after the pick of
e = b + 3, the last present flit, for k from -2 to 2. It is e + 15, e + 16
or e + 17, which are E + 14 to E + 16 for the E that the drain of e leaves,
or the restart flit of a new epoch. In the new-epoch trials the new-epoch
opener of a second source (123 to 127), which holds two flits, is judged
on the next edge.

A flit is judged three edges after it is on ``xbar_in_data``, an offset
read from the RTL, and a pick leads its flit on ``mac_rx_data`` by five
cycles (interface document, section 6.3). A first trial without a trial
flit (source 99) gives the delivery edges of the four flits, and every
later trial must repeat them. A scratch copy of the RTL with display
statements in ``reorder_ctrl`` and ``drain_sched`` showed every trial flit
judged exactly k cycles after the grant of e.

The interface document, section 6.5, applies a drain in the cycle after
its pick and judges an arrival after the drain of its own cycle, and the
head picked in the judge cycle of a new epoch is delivered and left out of
the discard. With the judge cycle of the RTL this fixes the outcomes given
below. The flits e + 16 and e + 17 break the end-to-end window of section
2.7, where section 6.2 still decides their fate.

==========  ======================  =====================  ======================
Trial flit  k = -2 and -1           k = 0                  k = 1 and 2
==========  ======================  =====================  ======================
e + 15      dropped, RX_WINDOW,     accepted at d = 15     accepted at d = 14
            released at once
e + 16      as above                dropped, RX_WINDOW,    accepted at d = 15
                                    released at once
e + 17      as above                as above               E = e + 17, accepted,
                                                           RX_LOST grows by 16
new epoch   opens; b to e + k       opens; b to e          opens at once; b to e
            delivered, the others   delivered              delivered, and the
            discarded                                      second opener accepted
==========  ======================  =====================  ======================

A release at once that finds its head present moves nothing, so RX_LOST
does not grow in the dropped cases. After each trial RX_WINDOW, RX_LOST,
RX_STALE, RX_DUPLICATE and RELEASES are read against the reference model.
The model drains at the MAC, five cycles after the block, so it judges the
trial flit only once the flit whose drain the block applies first has been
delivered. That flit is the one picked a cycle before the judge, or for a
new epoch the one picked in the judge cycle.

11.2 Results
------------

The case was run as ``+test=window`` (seed 1) against two builds made in a
scratch folder outside the repository. The hand copy changes line 418 of
``rtl/reorder_ctrl.v`` so that ``any_present`` of the stepped judge ORs a
1 into bit 8 of its map, and leaves the held judge as it is.

========================  =====================================================
RTL                       Result of the window run
========================  =====================================================
``rtl/`` of cf954c5       passes, 25,900 cycles
hand copy of mutant 29    fails at trial 13: "sequence e + 17 of source 113
                          judged 1 cycles after the pick of e was not
                          delivered" (edge 22728); with ``+keep_going``
                          RX_WINDOW reads 0x8a against 0x89, RX_LOST 0x2b4
                          against 0x2c4 and RELEASES 0x9b against 0x9a, and
                          trial 18 fails on its own: "new-epoch opener of
                          source 126 refused beside source 118, whose new
                          epoch needed no discard" (edge 28483)
========================  =====================================================

The first draft placed every trial flit one cycle late, because the bench
records a flit on ``mac_rx_data`` one step after its edge. It failed on the
RTL at trial 1 ("source 101 sequence 19 delivered, the arrival rules drop
it"). A shift of the placement by one cycle either way therefore fails the
run and does not pass unseen.

11.3 Limits of the case
-----------------------

The placement rests on the judge offset read from the RTL and was traced
once, on seed 1. Each trial has one ready source, so the age classes and
the round-robin pointer play no part, and no other source is picked beside
it. A release step cannot leave the map empty, because it needs a later
flit present; that was reasoned from the RTL and is not tried.

The interface document does not say whether a new-epoch flit that finds
only the picked head present starts a discard (k = 0), nor how long a
discard runs. The second opener of the trials with k from -2 to 0 is
therefore allowed to be refused, and a copy 30 cycles later must then open
its epoch, so that exactly one copy is delivered. The RTL refused it in all
three. Only where the new epoch of the first source needs no discard
(k = 1 and 2) is the second opener held to acceptance.

The meeting of q = E + 16 with a copy of the head being picked, and review
row V3 (a sweeper request after such a release at once), are not part of
the case.

11.4 U11
--------

U11 is ``signoff run signoff/rru.toml --only bench,mutants -j 3`` on commit
``0b42b46``, which adds the case, on the RTL of cf954c5. All twelve bench
runs passed (15 of 15 items, 252 s), taking 6.9 s of simulation together
(window 1.5 s, 25,900 cycles). The mutant check passed in 754 s. Mutant 29,
which survived the bench before this case, is now caught by the window
run. The check reports one further mutant proved equivalent and one set
aside. The caught shares against the bars are given below.

==========  ===============  ===============  ===========
Run         All modules      Control logic    Bars
==========  ===============  ===============  ===========
U11         28 of 30, 93 %   19 of 20, 95 %   26 of 30, 14 of 20
==========  ===============  ===============  ===========

The survivors are the ``changed_next`` mutant of section 10.1 and the
allocator's bank search mutants of section 8.2 (``next_map[484]`` in
``group_high``, and ``first_found`` in control logic). Coverage,
gate-level simulation and the other sign-off checks were not run on this
bench.
