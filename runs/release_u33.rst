..  ============================================================================
..  release_u33.rst : runs U33, R8a, R8b and R8, the receive release repair
..  ============================================================================

=======================================================================
Runs U33, R8a, R8b and R8: the receive release and the reset handshakes
=======================================================================

1 Faults and their cases
========================

Three faults of commit ``5a168b6`` were seen at the ports. Each now has a
directed case in the bench, written from the interface document, and
each case fails on ``5a168b6`` with the line below (sign-off's bench,
``--only bench``). Edge I is the first edge at which ``xbar_in_credit``
is 8'hFF after reset.

===========  ======================================  ============================================
Run          Case                                    Failure on ``5a168b6``
===========  ======================================  ============================================
window       young gap after a failure: source 112,  flit 1 of source 112 not delivered: its gap
             RELEASE = 0x0104, plane 4 fails, flit   was 6 cycles old at the first visit that saw
             2 six cycles before the visit, flit 1   it, in the sweep after a failure
             eight edges after it
rx_stall     head behind a receive stall: 3,600      flit 0 of source 91 not delivered: it waited
             cycles, 48 flits hold plane 5, flit 0   on plane 5 behind flits that held every
             of source 91 behind them                ingress credit during a stall of 3600 cycles
plane_fail   heads lost ahead of a held plane:       flit 0 of source 1 not delivered: it waited
             RELEASE = 0x0404, 40 sources lose       on plane 0 behind flits that held every
             their heads on plane 6, their later     ingress credit for heads lost on plane 6
             flits hold plane 0, source 1's head
             behind them
reset        quiet ports at reset entry: full rate   port handshake at edge A + 3, die_rst_n
             both ways, ``die_rst_n`` first low at   first low at edge A: mac_tx_ready
             edge A                                  mac_rx_valid xbar_eg_valid xbar_in_credit=01
===========  ======================================  ============================================

The causes were these. The sweeper counted a visit whenever the head was
missing and E equalled the E of the last visit, so the first visit that
found a gap already counted one, and a setting of N released a gap seen
N - 1 sweeps. It also aged gaps by time alone, while the block itself
could hold every ingress credit of the plane that carried the missing
head. The port handshake registers took the last reset stage, one edge
after the internal reset became active.

2 Repair
========

The RTL commits are ``e529d28`` (count, held flits, handshakes),
``d6dec23`` (handshake reset from the distribution stage), ``c06e8f9``
(review) and ``9fa1f73`` (timing), and the rules stand in the interface
document, sections 1.2 and 6.4.

* A visit counts only when the last visit found the same gap (bit 40 of
  the context word), so a setting of N releases a gap at the earliest N
  sweeps after it was first found.
* ``plane_hold`` counts, per source and plane, the flits that each source
  holds in the window (4-bit counts modulo 16, exact for a source whose
  head is missing). ``rx_port`` flags a plane as full when the core holds
  none of its credits, none is on ``xbar_in_credit`` and none is owed. A
  visit keeps the count while some plane that has not failed was full
  since the last sweep began and the source holds none of its flits,
  since by per-plane order the head can only wait behind such a plane.
* A plane that stays full for more than RELEASE[7:0] + 1 sweeps, leaving
  out sweeps in which the receive buffer was full in every cycle, stalls.
  Its own sources then age even while another plane keeps them, so two
  planes that wait for each other's lost heads are freed.
* The port handshake registers take the distribution stage, one edge
  before the logic behind them, and are quiet from edge A + 3.

A separate flop for the early handshake reset, loaded from the same
input as the distribution stage, was merged with it by synthesis and took
its name away, and the scan stitch stopped on it (run R8a, below), so the
stage itself drives the handshake resets.

3 Review of the repair
======================

A reviewer with only the requirements, the specification, the interface
document and the change worked cases through it on paper (design review
rows X4 to X10). Its serious findings were a slow MAC whose credit
window opened only in a visit's cycle, which let a gap age behind a full
plane; a stall rule that released every kept count, also of heads queued
behind the stalled plane on a live plane; a receive buffer that filled
once in each sweep from other traffic and so kept two deadlocked planes
from ever stalling; and an 8-bit stall count that RELEASE[7:0] of 254 or
255 never let stall. Commit ``c06e8f9`` mends them as section 2 gives,
with the minor findings: the post-failure setting lasts RELEASE[15:8] + 1
sweeps, a CONTEXT read returns bit 40, the full flag excludes a grant
cycle, an accept in the visit's cycle counts, the core's credit count
stays at zero on a flit sent without a credit, and the egress plane and
data no longer load in the first reset cycle.

4 Bench
=======

The new count made three older cases fail on the repaired RTL, and they
were brought to the interface document as it now stands, with every
expectation kept. The window run's release cases send their later flits
one sweep earlier, and source 13's release window moved from 3 to 4
sweeps to 4 to 5 sweeps, as section 6.4 now gives. The reset run's
restart case of source 78 sends flits 17 to 19 only once flit 16 has been
captured: with the changed handshake the bench's random sequence after the
mid-traffic reset differed, plane 1 was backed up, flit 17 arrived first
and opened the epoch at 17, and flit 16 was stale, which the interface
allows for that order. The CONTEXT checks take bit 40.

The rx_stall run has four more cases for ``plane_hold``: every source
holds eight flits, one per plane, discarded by a new epoch; one round per
plane holds that plane full while the MAC stalls, and the sources that
hold its flits must be released while the 112 that hold none keep a count
of 0; planes 2 and 5 fill with flits whose heads never come, and no gap
may be released before plane 5 stalls; and bursts of 8 and 7 flits of
each source on one plane make an arrival and a drain of the same source
and plane meet in one cycle. The first coverage and mutant run on the
repaired RTL (commit ``bc299b1``) caught 24 of 30 mutants, all eight
survivors in ``plane_hold``; these cases catch all eight.

5 Checks of run U33
===================

U33 is ``signoff run signoff/rru.toml --only
lock,design,bench,coverage,mutants -j 6`` on commit ``97f4b50``, in
8 min 35 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  mutants      2 of 2 items passed, 512 s

Lines 99.35 % and branches 98.90 % are covered. Mutants: 96.7 % of all
(29 of 30) and 90 % of control mutants (18 of 20). The survivors are 25
(``changed_next`` in the reorder control), 92 (``synced`` of source 109
stuck at 0 in ``skip_later``) and 95 (``first_found`` of the allocator
stuck at 1). They match the properties of ``formal/prove.sh`` that run
U30 proved on an older RTL; those proofs were not run again here. The
twelve bench runs take 12.75 s in all, serially. The workload prints
``power_from_ns`` 648 and ``power_to_ns`` 2,577, the 2,048-cycle
throughput window.

6 Flow runs
===========

Each run is ``make signoff`` from a clean clone with an empty ``build/``,
``env -i`` and an empty HOME, at the Makefile's thread counts.

R8a, commit ``47b4138``: global placement stopped in the scan stitch after
9 min 32 s::

    [ERROR FLW-0922] reset pipeline reset_stage matches 0 scan flops

R8b, commit ``c06e8f9``: the placement before its SLVT passes put the new
logic on the worst paths, measured by an own STA session on
``3_4_place_resized.odb`` (placement parasitics, SS):

==============================================================  =====  ============
Path group                                                      Paths  Slack (ps)
==============================================================  =====  ============
sweeper source to ``plane_hold``'s kept-out flag (128-way row)  1      -253.8
sweeper source to the reorder control's ``visit_expected``      16     -164.5
outcome register to the reorder control's read registers        16     -160.5
outcome register to ``rx_port``'s full flags (owed_next)        8      -124.7
outcome register through the accept decode to the counts        1,654  -118.0
==============================================================  =====  ============

Commit ``9fa1f73`` registers the accept, drain and discard events before
their decode, reads the visited source's row in the two cycles before the
visit (the sweeper holds its source for three), adds the accepts still in
flight, and forms the full flag from registers only. R8b was stopped in
its SLVT passes (WNS -117.8 ps after six).

R8, commit ``9fa1f73`` (the clone was brought to ``97f4b50``, which
changes only the bench, before sign-off): the same session on R8's
``3_4_place_resized.odb`` gives -129.5 ps, now on the drain pick (ready
flags to ``pick_position``) as on main before; the new logic's worst path
is the initialisation clear of the counts at -38.8 ps.

=============================  ===================  ===================
Figure                         R8b                  R8
=============================  ===================  ===================
cells after synthesis          156,934              159,276
WNS before SLVT passes         -253.8 ps            -129.5 ps
WNS after six SLVT passes      -117.8 ps            -74.6 ps
WNS after placement repair                          -20.6 ps (8 endpoints)
SLVT cells                     44,009 of 172,063    36,723 of 171,733
=============================  ===================  ===================

R8's clock tree stage took 56 min 29 s (6.7 GB). The tree has 27,698
clock pins on 2,283 leaf nets (R6 23,052), the 4,096 count flops of
``plane_hold`` among them, and its arrivals spread from 470.2 to 744.1 ps
before the leaf trim and from 607.7 to 880.1 ps after three trim passes
(target 648.9 ps at SS). The repairs after it report::

    [INFO FLW-0960] vt swap: pass 3, 198 endpoints within 0.0 ps, 94 cells to SLVT, 39872 of 180449 SLVT, WNS -187.9 ps
    [INFO RSZ-0032] Inserted 11940 hold buffers.
    [INFO RSZ-0032] Inserted 8961 hold buffers.
    worst slack min -235.2
    [INFO FLW-0943] hold_ports: 2999 of 3081 endpoints fixed, 6226 buffers added, worst hold -103.2 ps and setup -422.7 ps on them, 215 limited by setup
    [WARNING FLW-0944] hold_ports: FAIL, 84 endpoints miss hold, 27 touched endpoints lost setup

The second hold repair is the one under the shift constraints, which now
time ``scan_en`` as an input. It ended at -235.2 ps, worst at the scan
input of ``u_spray/state_hold[22]``. The stage ended with 206,068 cells.

An own STA session on ``4_1_cts.odb`` (FF libraries, placement
parasitics, propagated clock) counts the failing hold endpoints below, by
pin, in mode ``shift``. Mode ``func`` gives the same worst slack, -529.4
ps, with TNS -541.1 ns against -549.2 ns in ``shift``.

==========================  =========  ============
Endpoint pin                Endpoints  Worst (ps)
==========================  =========  ============
D                           3,143      -529.4
SI                          998        -369.9
SE, from ``scan_en``        251        -110.0
==========================  =========  ============

The worst D path is ``die_link_down[1]`` into
``u_plane_monitor/link_port[1]``, whose clock arrives at 1,164.7 ps
against the mean of 443.7 ps: its leaf buffer ``clkbuf_leaf_150_clk_regs``
stands at (101.8, 375.3) um, 169 um of Manhattan distance from its parent
``clkbuf_5_23_0_clk_regs`` at (165.5, 269.2) um, whose net drives 34
loads and 141.6 fF, and the estimate gives 721.1 ps from that parent to
the leaf's output. The
``scan_en`` paths reach their scan enable pins 19.1 ps after the port,
so a scan flop whose clock comes more than that after the mean misses
hold in ``shift``. Neither finding was followed further in this run.

R8's global route (38 min 13 s in the router, after 8 min of pin access)
ended with congestion::

    Total         11107403       4632624           41.71%             9 /  2 / 689
    [INFO FLW-0009] Clock clk slack -748.111

The overflow is 689 (R6 46), 532 of it on M6 and 129 on M4. Of the 588
overflow boxes in the flow's report, 431 lie in x 150 to 250 um and y
200 to 250 um, channel 2 and the east bank columns, and the boxes name
``u_bank_xbar`` nets 2,924 times and ``u_plane_hold`` nets 693 times. The
35,856 cells of ``plane_hold`` have no region: after the clock tree they
spread over x 85 to 249 um and y 16 to 378 um, with their median at
(191.3, 253.5) um, in channel 2 and the bank array rather than beside the
reorder control in the south band. The slack of -748.1 ps is the flow's
reading before its repair on the global routes. A region for
``plane_hold`` away from the channels is the next change; the floorplan
and the specification's region table have none yet, and no run has been
made with one.

7 Not done
==========

* The bench has no case for a receive buffer full through a whole sweep
  (left out of the stall count), for a stall count past 255, for an
  accept in the visit's own cycle, for a plane in its grant cycle, or for
  a post-failure setting above 1 (the rules of review rows X4 to X9).
* The reference model releases by elapsed time with the smaller of the
  two settings, so the random runs cannot see a young gap or a head that
  the block keeps out; only the directed cases do.
* The quiet-port check at edge A + 3 covers the mid-traffic reset only;
  the bench's general check of the quiet ports starts at A + 5.
* The reset run no longer exercises the other allowed order of source 78,
  in which flit 17 opens the epoch and flit 16 is stale.
* The late-head case around source 40's release prints its outcomes and
  checks none of them.
