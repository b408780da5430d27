..  ============================================================================
..  models_m1.rst : protocol model runs M1 to M4
..  ============================================================================

=======================================
Runs M1 to M4: receive ordering models
=======================================

1 Run M1
========

1.1 Run
-------

``sh model/run.sh`` built both Murphi models with rumur and checked 14
configurations, each within the five-minute limit, on 4 threads (the
longest took 100 s).

1.2 Results
-----------

The state counts and outcomes of the run are listed below.

==========================  ===========  ========  ===========================
Configuration               States       Time (s)  Outcome
==========================  ===========  ========  ===========================
order                       2,373,677    31        pass
order-none                  315          0         credit hang found
order-per-source            6,784        0         cross-plane hang found
order-plane-failure         871,574      9         pass
epochs                      9,113,967    94        pass
epochs-early-release        11,177,813   100       pass
epochs-two-credits          4,118,019    45        pass
restart-only                8,513        0         old flit after new found
restart-only-early          8,797        0         old flit after new found
restart-only-credits        1,856        0         lock-out found
pipeline                    2,599,552    73        pass
pipeline-one-source         1,537,456    41        pass
picker-two-stage            2,397        0         pick bubble found
release-map-only            265          0         release error found
==========================  ===========  ========  ===========================

The table is from the second run of ``model/run.sh``, which ended with "all
checks as expected" after 6.5 minutes. In the first run the configuration
restart-only-early had expected the lock-out and found the older-epoch
error first; it now expects that error.

1.3 Diagnosis
-------------

With the first epoch rule (an epoch opened only by a restart flit, and a
flit of another epoch without the flag dropped as old) the message model
found two faults. A source reset whose restart flits are all lost on a
failed plane locks the pair out for good, and an old flit that outlives
the reset reopens the old epoch after the new one has started.

1.4 Fix
-------

The interface now requires that a reset RRU is given its endpoint number
only after its older flits have left the fabric. Any flit of another epoch
is then newer and opens that epoch, at 0 with the restart flag and at its
own number without it. The epochs configurations pass with this rule; the
restart-only configurations keep the old rule and must keep failing.

2 Run M2
========

2.1 Run
-------

The pipeline model was brought to the receive pipeline with the two-stage
arrival check, the pick applied one cycle late and the ready flops loaded
through the grant. ``sh model/run.sh`` then built both models with rumur
and checked 20 configurations on 4 threads. It ended with "run.sh: 1
check(s) missed" after 855 s of wall time. No configuration came near the
five-minute limit; the longest took 110 s.

2.2 Results
-----------

The state counts and outcomes of the run are listed below. The message
model is unchanged and gives the counts of run M1.

==========================  ===========  ========  ===========================
Configuration               States       Time (s)  Outcome
==========================  ===========  ========  ===========================
order                       2,373,677    33        pass
order-none                  315          0         credit hang found
order-per-source            6,784        0         cross-plane hang found
order-plane-failure         871,574      10        pass
epochs                      9,113,967    87        pass
epochs-early-release        11,177,813   97        pass
epochs-two-credits          4,118,019    43        pass
restart-only                8,513        0         old flit after new found
restart-only-early          8,797        1         old flit after new found
restart-only-credits        1,856        0         lock-out found
pipeline                    1,694        0         miss, late ready flop
pipeline-late-ready         2,000,253    76        pass
pipeline-one-source         387,392      13        pass
pipeline-early-send         1,193,559    41        pass
pipeline-copies             2,049,811    77        pass
pipeline-epochs             3,404,796    110       pass
pipeline-epochs-twice       1,346,341    34        pass
drain-uncorrected           2,549        0         broken rule found
ready-without-grant         504          0         broken rule found
epoch-without-holdoff       7,367        0         broken rule found
==========================  ===========  ========  ===========================

The pipeline configurations use one slot per bank. The two-source ones
(pipeline, pipeline-late-ready and the first two broken rules) have a
window of two in a sequence space of eight and lose no flit. The
one-source ones have a window of three in twelve, three credits and three
banks and lose one flit, except pipeline-epochs-twice, which has a window
of two and two resets. The other options of each configuration are in the
model script.

Each pipeline configuration that passed hit every cover point. A cover
point that a configuration cannot reach is written as always hit there, so
its count means nothing in that configuration. The points that each
meeting needs are listed below with the configurations that reach them.

===============================================  ============================
Cover point                                      Reached in
===============================================  ============================
arrival judged while a drain of its source       every pipeline configuration
takes effect
arrival judged in the cycle its source's head    every pipeline configuration
is picked
q = E + W judged while the drain of E takes      pipeline-early-send (24,144)
effect
copy of a head judged while its drain takes      pipeline-copies (75,888)
effect
new-epoch arrival judged in the cycle the old    pipeline-epochs (131,328),
head is picked                                   pipeline-epochs-twice
new-epoch arrival judged while the old head's    pipeline-epochs (68,544),
drain takes effect                               pipeline-epochs-twice
new-epoch arrival refused while a discard runs   pipeline-epochs-twice
                                                 (32,724)
release step waits for a drain of its source     the one-source configurations
slot map write held by a read of its row         every pipeline configuration
pick takes its slot from a waiting write         the one-source configurations
===============================================  ============================

2.3 Finding
-----------

The configuration pipeline holds the ready flops to the interface
document, section 6.3, where a source is ready while the flit at E is
present, from the cycle after its presence bit is set. It failed with
"ready flop low for a head present in the cycle before" after 8 steps.
Source 0 sends 0 and 1 and the planes deliver 1 first. Flit 1
synchronises the source with its restart flag, so E is 0 and position 1 is
present. A release request comes while flit 0 is in I1. In the next cycle
the release steps E to 1 and the judge, which comes after the step, drops
flit 0 as stale. Flit 1 is now the head and has been present for two
cycles, but its ready flop was loaded from the head bit before the step and
is low, so it can be picked one cycle later than the interface allows.

The reorder control shows the same lag of one cycle after a new-epoch
arrival that is refused while a discard runs, because that arrival clears
both candidates although the head stays. This second case comes from
reading the RTL; the run stopped at the first case and has no trace of
it. Neither lag loses or reorders a flit. Both are open: the
RTL and the interface document disagree, and one of them has to change.
The configuration pipeline stays in the script and is counted as a miss
until then. The other pipeline configurations accept the lag of one cycle
while a release runs or in the cycle after an arrival of the source was
judged, so that the remaining checks cover their whole state space.

2.4 Broken rules
----------------

Three options of the pipeline model each break one rule of the RTL, and the
run found each of them. With the I1 read blind to the drain that takes
effect in its cycle, the judge saw another state than the source holds
after 10 steps. With the ready flops loaded from the stay candidate alone,
a ready flop named a head that had just been picked after 7 steps. With a
pick of the old head applied to the window of a new epoch, a slot lost its
owner after 9 steps.

2.5 First run
-------------

The first run of the new model checked 19 configurations and missed three.
Besides pipeline, the cover point for a release step that waits for a drain
was not hit in pipeline-late-ready, and the cover point for a refused new
epoch was not hit in pipeline-epochs. The first needs a flit two positions
past the head and the second a second reset and a credit for each of three
flits, which those sizes cannot give. Both points are now written as
always hit where the sizes exclude them, and pipeline-epochs-twice was
added to reach the refusal. The table above is from the second run.

2.6 Not checked
---------------

The model reads the RTL and the interface document but is not connected to
the RTL, so a difference between the two is found only where a check of
the model names it. It leaves out the sweeper's visits, so the pending
drain that a visit applies is not checked, and a release may be requested
for any source with a flit present. It also leaves out resets of the
block, per-plane credits, the output buffer beyond its room, the slot
choice within a bank and the age classes above the first. Two sources
that lose a flit, and one source with a window of three and two resets,
did not finish within five minutes and are not in the script. Two sources
with a window of three were not tried.

3 Run M3
========

The interface document now states that a head reached by a release step,
or kept by a refused new epoch, becomes ready one cycle late. The pipeline
model takes that rule by default (``READY_LAG`` 1), so the configuration
``pipeline`` now checks the two-source case against the documented rule,
and ``pipeline-late-ready``, which differed from it only in that setting,
is gone. The stricter rule without the lag moved to a new configuration,
``ready-strict``, which must find the late ready flop.

``MODEL_THREADS=2 sh model/run.sh`` checked the 20 configurations, whose
times add up to 1,241 s, and ended with "run.sh: all checks as expected". The
configurations that changed are listed below; the others gave the state
counts of run M2, each within 228 s.

==========================  ===========  ========  ==================================
Configuration               States       Time (s)  Outcome
==========================  ===========  ========  ==================================
pipeline                    2,000,253    125       pass
ready-strict                799          0         late ready flop found, as expected
==========================  ===========  ========  ==================================

Section 2.6 still lists what the pipeline model leaves out.

4 Run M4
========

4.1 Model
---------

The reorder control now writes the judged state into the source one cycle
after the judge, from the outcome register, and drops a sweeper's release
request when an arrival judged since the visit has moved E or filled the
head. The pipeline model follows both. Its per-source flops take the
outcome register in I3, with the drain and release step of that cycle
applied before the write, and the I1 read, the ready candidates and the
visit take the outcome register for the source in its write cycle. The head
position of a pick is still taken from the flops, as in the RTL. The model
now steps the sweeper's visits, with the request two cycles after the visit
and the watch of the RTL, where it used to let a release be requested for
any source with a flit present. Two configurations were added.
``read-without-outcome`` reads the arriving source from its flops in the
write cycle, and ``request-without-drop`` lets every request through.

4.2 Results
-----------

``MODEL_THREADS=4 MODEL_BUILD=/var/cache/rru/h_model2/run sh model/run.sh``
checked 22 configurations, whose times add up to 556 s, and ended with
"run.sh: 1 check(s) missed". The longest took 133 s. The pipeline
configurations are listed below with their state counts of run M3. The
message model is unchanged and gave the state counts of run M1.

==========================  ===========  ===========  ========  ============================
Configuration               M3 states    M4 states    Time (s)  Outcome
==========================  ===========  ===========  ========  ============================
pipeline                    2,000,253    1,454,803    48        pass
pipeline-one-source         387,392      283,298      9         pass
pipeline-early-send         1,193,559    13,937       0         miss, request on a moved gap
pipeline-copies             2,049,811    1,515,340    49        pass
pipeline-epochs             3,404,796    2,452,269    77        pass
pipeline-epochs-twice       1,346,341    888,100      25        pass
ready-strict                799          1,679        0         late ready flop found
drain-uncorrected           2,549        1,668        1         broken rule found
ready-without-grant         504          470          0         broken rule found
epoch-without-holdoff       7,367        6,245        0         broken rule found
read-without-outcome        new          663          0         broken rule found
request-without-drop        new          1,151        1         broken rule found
==========================  ===========  ===========  ========  ============================

The passing configurations have fewer states than in run M3, because a
request now needs a visit that sees a gap, where run M3 let one come for
any source with a flit present.

4.3 Finding
-----------

The configuration pipeline-early-send failed with "a release request meets
another gap than its visit saw" after 15 steps. Source 0 has flits 0
and 2 present, E is 0 and flit 1 is on its way. Flit 3 arrives one past the
window, is dropped and starts a release in the cycle in which the pick of
flit 0 takes effect. In the next cycle E is 1, flit 1 is missing and the
visit sees the gap. On that edge the release steps E to 2, where flit 2 is
present. No arrival was judged in between, so the watch does not fire, and
the request starts a release two cycles after the visit on a head that is
present.

At this window the release ends one cycle later without a step, so no flit
is lost. From the RTL, with a window of 16 the ready flop of flit 2 rises
in the cycle of the request, its pick takes effect in the cycle after the
start, and the release then goes on through the drain over the next
missing position, which no visit has aged. That flit is dropped as stale
if it arrives later. This part is reasoned from the RTL and has no trace,
because a window of three cannot hold a flit two past the new head. The
RTL is unchanged, and pipeline-early-send stays in the script as a miss
until the design or the interface document settles the case.

4.4 Cover points
----------------

A first pass of the new model, one configuration at a time outside the
script, held every configuration with a window of three to the cover point "release step waits for a drain of its source".
The point was not hit in pipeline-one-source, pipeline-copies and
pipeline-epochs. A request starts only on a head that its visit saw
missing, and a fill since the visit drops it, so a release that a request
starts cannot meet a drain of its head. Only the release of an arrival
ahead of the window gets there, which needs the early send. The point now
binds the configuration with the early send alone, and that configuration
stops at the finding above before it is judged. The new point "release
request dropped after its source moved on" was hit in every pipeline
configuration that passed.

4.5 Not checked
---------------

The rest of the state space of pipeline-early-send was not searched in
this run, because it stops at the first error. The model leaves out the
visit count, the post-failure setting and the visits of sources without a
gap, so any visit of a source with a gap may lead to a request. The visits
of one source are kept apart only by the rule that its last release has
ended, where the RTL visits each source once in 512 cycles. The visit
bypass of the outcome register has no configuration of its own that
breaks it. Section 2.6 lists the rest of what the pipeline model leaves
out.
