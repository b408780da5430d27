..  ============================================================================
..  models_m1.rst : protocol model runs and the epoch rule
..  ============================================================================

================================
Run M1: receive ordering models
================================

1 Run
=====

``sh model/run.sh`` built both Murphi models with rumur and checked 14
configurations, each within the five-minute limit, on 4 threads (the
longest took 100 s).

2 Results
=========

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

3 Diagnosis
===========

With the first epoch rule (an epoch opened only by a restart flit, and a
flit of another epoch without the flag dropped as old) the message model
found two faults. A source reset whose restart flits are all lost on a
failed plane locks the pair out for good, and an old flit that outlives
the reset reopens the old epoch after the new one has started.

4 Fix
=====

The interface now requires that a reset RRU is given its endpoint number
only after its older flits have left the fabric. Any flit of another epoch
is then newer and opens that epoch, at 0 with the restart flag and at its
own number without it. The epochs configurations pass with this rule; the
restart-only configurations keep the old rule and must keep failing.
