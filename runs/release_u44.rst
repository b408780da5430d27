..  ============================================================================
..  release_u44.rst : stall order by time stamps, ready holders of 16 flits
..  ============================================================================

================================================================================
Runs U44 to U48, S5 and R11: the stall order by time stamps and the sixteen flag
================================================================================

1 Cause
=======

Commit ``19d7cb3`` ordered the stalled planes by the cycle in which each
became full, and a stalled plane passed over every source that held a flit
of a plane that had become full earlier. The fill order stands for the
order in which the planes' flits entered the core only where their transit
times are alike, and the transit includes the wait in the core for an
ingress credit. Two cases at the ports (review rows X16 and X17):

* Planes 0 and 2 fill, plane 0 first, while plane 2's transit is 232
  cycles longer. Source 1's head waits in the core behind plane 2 and its
  flit 1 sits on plane 0. Plane 7 fails with 32 heads, both planes stall,
  plane 0 is freed first with source 1 among its sources, and flit 0 of
  source 1 is dropped as stale when plane 2 drains.
* Sources 104 and 105 hold all 16 flits of their windows on plane 2 and
  are ready. The held counts of four bits run modulo 16 and read 0, so the
  ready-holder term misses them, plane 2 stalls, and two of sources 108 to
  111 are released before plane 2 frees a credit. Their heads were lost
  with plane 1, so no flit is lost here.

2 Fix
=====

Each plane keeps the time stamp of its last data flit (header bits 79:48,
``die_time`` at the sender's egress). A stalled plane passes over a source
only when the source holds a flit of a stalled plane whose last stamp is
no later than its own. The source's head entered the core before that
flit, so before the passing plane's last flit, and by per-plane order it
cannot wait behind the passing plane, whatever the transit times. The
relation is formed when the later of two planes' last flits arrives, from
a 32-bit compare modulo 2^32. A stamp 2^30 cycles old or more is ancient
and counts as older than any other, so a stall longer than 2^31 cycles
cannot wrap the compare; of two ancient stamps neither is older.

A held count now stays at 15 when a source's sixteenth flit on one plane
arrives, and a per-source flag stands for that flit and absorbs the next
flit that leaves. The window is full meanwhile, so no other count of the
source moves.

A review of the order by a reviewer who had only the requirements, the
specification, the interface and the change found five faults. Three led
to changes: interface requirement 7 (every sender counts ``die_time`` on
the block's time base, row X18), the ancient stamps (row X19), and an exact
compare formula in the interface. A full plane that has not stalled keeps
the sources of a stalled plane for as long as it stays full (row X20, no
fix, no flit lost), and the specification's claim was narrowed to the
stall order.

3 Area
======

Five-bit counts were the first form of the count repair. CI's flow put
the cells at global placement at 55.7 % of the core (run S5), against
54.1 % in run U43. The saturating count with the per-source flag and the
stamp order came to 55.1 % (run R11's global placement, 24,583 um2 of
cells against 23,580), and to 55.0 % (24,437 um2 against the 24,470 that
55 % allows) once the stamps were written through constant selects (CI
run U48). A one-comparator form of the order, a decoded visit row and a
six-bit age check saved 53 um2 in a Yosys estimate of the unit alone and
were not kept. For run U47 the floorplan check's band was widened to
56 %; with U48's figure it is back at 55 %.

==================  ============================  ==========================
Run                 RTL                           Cells at global placement
==================  ============================  ==========================
U43                 ``431744f``                   23,580 um2, 54.1 %
S5                  five-bit counts, stamp order  25,168 um2, 55.7 %
R11                 ``9a467ae``                   24,583 um2, 55.1 %
U48                 ``5a896b6``                   24,437 um2, 55.0 %
==================  ============================  ==========================

4 Bench
=======

The cases were written from the interface document, section 6.4, without
the RTL. ``stamp_ordered_stalls`` (run ``plane_fail``) plays the first
case in two rounds, planes 2 and 0 with 232 cycles between their transits
and planes 3 and 5 with 150, and checks that every flit but the 32 lost
heads is delivered in order, nothing is stale and RX_LOST grows by 32.
``deep_ready_holder`` (run ``incast``) plays the second case with 16
flits of each ready source, where RELEASES and RX_LOST must be unchanged
when plane 2 returns its first credit, and with 14 as a control.
``two_planes_after_failure`` and ``stall_at_setting_255`` had created all
flits of a source in one cycle, which no RRU does; with equal stamps each
plane counted as older than the other, and both failed on the new order
(run U44). Their sources now send one flit a cycle, and the older plane of
``stall_past_held_buffer`` and ``stall_at_setting_255`` comes from the
stamps that the bench records.

==================  ================================  ==================
Run                 RTL                               Bench
==================  ================================  ==================
U44                 stamp order, old bench            13 of 15
U45 (old1)          ``19d7cb3``, new bench            13 of 15: both
                                                      rounds of the first
                                                      case, RELEASES + 2
                                                      in the second
U45 (mix1)          five-bit counts, fill order       14 of 15: the first
                                                      case fails
U45 (f1)            five-bit counts, stamp order      15 of 15
U46                 ``9a467ae`` with the new bench    15 of 15, 169 s
U45 (c14 to c17)    ``c24b555`` without parts of the  the ancient rounds
                    ancient rule                      fail, each on the
                                                      part it covers
U45 (c13)           ``c24b555``, ancient rounds       15 of 15
U48                 ``5a896b6``, CI                   15 of 15; mutants
                                                      96.7 % / 75 %
==================  ================================  ==================

``ancient_stamp_stalls`` (run ``plane_fail``) steps ``die_time`` by
0xC0000000 between two planes' fills in three rounds: the older plane's
kept stamp turns ancient while it is full, its flits arrive ancient after
the later plane has filled, and the two planes' flits interleave. Each
round fails on a copy of ``plane_hold`` without the part of the rule that
it covers (the check of kept stamps, the compare at arrival, the mark at
arrival), and the first also with the check skipping odd planes. The
bench keeps the steps in its own time base and compares time stamps
modulo 2^32. ``plane_fail`` grows from 39,812 to 67,972 cycles.

Not covered by a case: the tie rule of equal stamps, two stamps that are
both ancient, and several older cases that still create one source's
flits in one cycle, which is harmless while only one plane stalls.

5 Reading of the stamp register
===============================

CI run U47 on ``499b32f`` failed in the mutant check before any mutant:
with no mutant on, run ``plane_fail`` failed the second stamp-ordered
round (flit 0 of source 40 dropped as stale) on the RTL as sign-off's
Yosys reads it, while the bench passed on Verilator's reading. The write
``last_stamp[32*stamp_held_plane +: 32] <= stamp_held_value`` became a
part-select at a negative offset in that reading, which then never wrote
the stamps. A co-simulation of ``plane_hold`` against its ``read_slang``
reading over 400,000 random cycles differed from cycle 2 on; with the
stamps written and read through a loop of constant selects, as the
receive port does, it found no difference (commit ``5a896b6``, CI run
U48). Run R11 synthesized the old form and kept all 256 stamp flops;
whether its netlist wrote them correctly was not checked, and R11 went no
further than its global route.

6 Layout
========

Run R11 is ``make signoff`` from a clean clone of ``9a467ae``, the RTL of
this change with run R10's flow. It reached its global route with 180
overflows and was stopped before the detailed route, which the project
starts only without overflow.

==================================  ==============  ==============
Figure                              R10             R11
==================================  ==============  ==============
Cells at global placement           54.1 %          55.1 %
WNS after the placement SLVT        -67.4 ps        -63.9 ps
Clock arrivals after trim, SS       489.5-680.4 ps  525.3-709.2 ps
Global route overflow               0               180
Setup at global route, SS           -159.8 ps       -230.4 ps
Hold at global route, FF            -73.5 ps        -146.3 ps
==================================  ==============  ==============

The worst setup path at global route is the drain pick's, as in R10, from
``ready[116]`` to ``pick_position[2]``, with the launch clock 111 ps after
the capture clock (77 ps in R10) and an AO222 behind a long wire taking
161.6 ps. The overflow lies in small spots over the reorder control at the
south-west corner and in channel 2. ``plane_hold`` grew by about 1,000
um2 of cells and is held in the south band beside the reorder control
(run P36's blockages). Whether its density there causes the overflow has
not been checked. No detailed route, sign-off or own check has run on
this RTL.
