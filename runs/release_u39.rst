..  ============================================================================
..  release_u39.rst : stall rule of the receive release, drain pick trials
..  ============================================================================

================================================================
Run U39: the stall rule of plane_hold, and the drain pick trials
================================================================

1 Cause
=======

Commit ``76b3837`` let a plane stall once it had stayed full for more than
RELEASE[7:0] + 1 sweeps, and from then on every source that held one of
its flits aged, whichever full plane kept its head out. A stall shows only
that the flits have waited long. Two cases at the ports showed heads that
were still coming being released and dropped as stale (review rows X14
and X15):

* A MAC that takes one flit in 64 cycles keeps plane 0 full of ready flits
  of sources 104 to 107 for thousands of cycles, and plane 7 full of flits
  of sources 120 to 123, whose heads wait in the core behind plane 0. Both
  planes stall without any loss, and the four heads are dropped.
* After plane 5 fails with 32 heads, their later flits fill planes 2 and
  3. Source 22 holds a flit of plane 3 while its head waits behind plane
  2. Both planes stall, and source 22 is released with the sources of the
  lost heads.

2 Fix
=====

A plane now stalls only while no source that holds one of its flits is
ready: such a plane waits for the drain, however slow, and any cycle with
a ready holder or a free credit ends the stall at once. Of two full
planes, the one that has been full since the earlier cycle is the older,
and a stalled plane passes over only a source that holds a flit of an
older stalled plane. The plane that filled first is thus freed first. The
order stands for the order in which the planes' flits entered the core,
and it is wrong when two planes fill closer together than the difference
of their transit times (review row X16, found by reasoning, no case).

A first version of the fix had only the order. With the slow MAC, plane 0
returned a credit now and then, became the later plane each time it
filled again, and the case failed on it. A second version cleared the
stall only at the end of a sweep, so every holder of the older plane
visited after the first release in that sweep was released with it
(source 66 in the bench's stalled-plane pair, one visit early).

3 Bench
=======

The bench cases were written from the interface document, section 6.4,
without the RTL. ``two_planes_behind_slow_mac`` (run ``incast``) and
``two_planes_after_failure`` (run ``plane_fail``) follow the two cases
above. ``pair_releases`` works out each holder's release edge for two
stalled planes from the document, and ``stalled_plane_pair``,
``stall_past_held_buffer`` and ``stall_at_setting_255`` (run ``rx_stall``)
now check against it, since they encoded the rule of ``76b3837``.

==================  ================================  ==================
Run                 RTL                               Bench
==================  ================================  ==================
t5_main_final       commit ``76b3837``                12 of 15: incast
                                                      (flit 0 of source
                                                      120 dropped),
                                                      plane_fail (flit 0
                                                      of source 22
                                                      dropped), rx_stall
                                                      (source 66 on edge
                                                      50593)
t5_mid_probe        commit ``47c267d`` (order only)   13 of 15: incast
                                                      fails
t5_new_final        ready rule, stall to sweep end    14 of 15: rx_stall
                                                      (source 66 one
                                                      visit early)
bench2              commit ``5308a5f``                15 of 15
==================  ================================  ==================

CI run U42 left mutant 27 alive: it drops one term of the ready holders,
source 36's held flit of plane 0. ``ready_holder_rounds`` (run ``incast``)
then added eight rounds, one per plane P: a plane C = (P + 3) mod 8 fills
first with flits whose heads wait behind P, then P fills with flits whose
heads wait behind C and with the flits of one holder (sources 36, 84, 4,
52, 100, 20, 68 and 116, one in each group of 16), the only ready source
that holds P's flits, while the MAC takes one flit in 256 cycles at
RELEASE = 0x0101. Every flit must be delivered. The rounds fail with the
ready-holder term removed for plane 3 (run tb6_probe_plane3, round 3),
for planes 4 to 7 (rounds 4 to 7) and for all planes, and the mutant check
on main's RTL then catches mutant 27 (run tb6_mut_new, 29 of 30 of all
mutants). Only 8 of the 1,024 plane and source terms are tested as the
sole ready holder, so a single stuck term elsewhere is still not caught.

Each new self-check of the bench (the premises of both cases) was seen to
fail once on a set-up made wrong on purpose. Run lengths are 24,632 cycles
for ``incast`` before the rounds (10,240 before), 21,380 for ``plane_fail`` (12,164) and
about 201,500 for ``rx_stall`` (196,398). The two planes of the failure
case are clear 8,961 cycles after the failure, since releasing the older
plane's first holders ends its stall and the later plane keeps the rest
until the older one stalls again.

The expected edges rest on two readings of the document that it does not
fix to the cycle: the visit samples the stall state of its own cycle, and
a plane counts as full up to the edge before its credit appears on
``xbar_in_credit``. The failure case checks outcomes, not release edges.

4 Drain pick and context word
=============================

Sign-off of run R9 put the drain pick at -314.1 ps and the sweeper's
context write word at -248.4 ps at SS (``runs/clock_r9.rst``). The
sweeper now compares both release settings with the counted value and
lets the post-failure flag select last, which takes the flag and the
setting's multiplexer off the compare. ``make rtl-equiv REV=76b3837
MODULE=gap_sweeper`` proves it equivalent (461 cells).

Two changes to the drain pick were tried and taken out again, because the
cell area at global placement rose above the floorplan check's band of 45
to 55 % of the core, and CI failed on it:

==========================================  ===========  ===========  =====
Drain pick                                  synthesis    global       CI
                                            (um2)        placement
==========================================  ===========  ===========  =====
commit ``76b3837`` (run R9)                 2,782        3,257        U38:
                                                                      54.0 %
class membership in flops and a head        3,631        not read     U40:
position encoder per class                                            55.2 %
class membership in flops                   2,939        3,561        U41:
                                                                      55.0 %
==========================================  ===========  ===========  =====

The membership flops kept next cycle's class membership, loaded from the
grant, the ready flag and the aged code, so that the search started from
flops; the grant then loaded nine flops per source, and the placement's
buffers took most of the growth. In U41 the cells at global placement
came to 24,488 um2 against the 24,470 that 55 % of the core allows, with
``plane_hold`` at 5,210 um2 (4,757 in R9) for the stall rule's ready
holders and plane order. The drain pick is now ``76b3837``'s with one
more output, its ready flags. ``make rtl-cosim REV=76b3837`` ran both
units of the membership-flop version beside those of ``76b3837`` on the
same random inputs::

    COSIM 400000 cycles, 327327 picks, 20088 releases, 0 differences
    COSIM PASS

With the grant's clear of the membership flops taken out, it failed::

    COSIM drain pick differs in cycle 163
    COSIM 400000 cycles, 327327 picks, 20088 releases, 100867 differences
    COSIM FAIL

For the drain pick, ``rtl-equiv`` left the 1,152 membership signals of
that version unproven, since they had no counterpart of the same name.

5 Not run
=========

Coverage and mutants on the final RTL come from CI (run U42). No layout has
been through the new RTL yet (run R10 was in its flow when this was
written).
