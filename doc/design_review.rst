..  ============================================================================
..  design_review.rst : faults found in the plan and their fixes
..  ============================================================================

===========================
Rewarewa-RRU design review
===========================

1 Scope
=======

The plan was reviewed twice, each time by reviewers who had only the
requirements and the plan. The first review
worked ordinary operation, error and mode changes, and budgets (rows R1 to
R12). The second review worked further cases through the restart, credit and
management rules (rows S1 to S6). Every row below held for the plan as it
then stood. The receive pipeline was restructured later for timing (two
stages of arrival check, the drain applied a cycle after the pick, ready
flops in the scheduler). That change was reviewed once more, by a reviewer
who had only the requirements, the specification and the interface, and
checked in the pipeline model (rows V1 and V2). Row V3 came from the
pipeline model itself (run M4), and row V4 from a reading of the RTL
against the interface document (run U17). The floorplan change that raised the bank
array by 30 um and the channel write words that load in every cycle were
reviewed once, by a reviewer who had only the specification, the interface
and the change (rows W1 to W4). Rows X1 to X3 are faults seen at the ports
after release 1.0, in the gap sweeper's count and in the port handshakes
at reset entry. Their repair adds the unit ``plane_hold`` and was reviewed
once, by a reviewer who had only the requirements, the specification, the
interface and the change, working cases on paper (rows X4 to X10). Row
X11 came from the first global route of the repaired block, and rows X12
and X13 from directed bench cases written from the interface for rows X4
to X10 (run U37). Rows X14 to X17 are faults of the stall rule of
``plane_hold`` seen at the ports. The order of stalled planes by the
stamps of their last data flits (row X16) was reviewed once, by a reviewer
who had only the requirements, the specification, the interface and the
change, working cases on paper (rows X18 to X20). Row X21 is a fault of
the gap sweeper's post-failure window seen at the ports.

2 Findings
==========

The table gives for each finding the failing case, its severity, the fix now
in the specification, and the test or run that covers it. A run name is the
``+test=`` name of a testbench run, and a model is one of the two protocol
models.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One source streams at full rate while the MAC stalls 40 cycles. An
       arrival reaches d = 16 and is dropped, E stops at the dropped number
       and every later flit of the source is dropped until the sequence
       wraps.
     - serious
     - End-to-end window and per-plane order are interface requirements.
       An arrival ahead of the window with nothing present resynchronises
       E; with flits present it releases the source at once.
     - run ``rx_stall``; run ``window``, whose pick meetings judge e + 15
       to e + 17 from two cycles before to two after the pick of the last
       present flit e (run U11)
   * - R2
     - A run-mode drain serves source A while its next flit is present and
       starves B, whose window overflows.
     - serious
     - No run mode. One pick per cycle, and the picked source's age
       restarts.
     - run ``rx_stall``
   * - R3
     - A management request takes a sequence number, leaves a gap that
       never fills and keeps its credit.
     - serious
     - Management flits take no number, bypass the window and return their
       credit after decode.
     - run ``mgmt``
   * - R4
     - Flits waiting behind late heads hold all 384 ingress credits, so no
       head can enter.
     - serious
     - Per-plane order is an interface requirement; age release is the
       backstop.
     - message model; run ``incast``
   * - R5
     - A management swap after a write to the shadow table leaves the other
       table stale, and a later swap undoes the write.
     - serious
     - A write goes to both tables. Only ``reroute`` swaps, and writes wait
       while a pass runs.
     - run ``mgmt``
   * - R6
     - A destination whose planes have all failed holds T1 for ever, so
       ``mac_tx_ready`` stays low for every destination.
     - serious
     - The failed mask is applied live, also to held words. A flit with no
       surviving plane is dropped and counted.
     - run ``all_planes``
   * - R7
     - The sweeper releases a source in the cycle in which its late head is
       accepted; the head is then delivered 16 places late.
     - serious
     - ``reorder_ctrl`` is the only writer of E and the map, and orders
       drain, release and arrival of one source within the cycle.
     - pipeline model; run ``window``
   * - R8
     - After a reset on one side the peers keep their sequence state, and
       every pair drops flits until the number wraps.
     - serious
     - Every source is unsynchronised after reset, and the first data flits
       to each destination carry the restart flag.
     - run ``reset``
   * - R9
     - Four small RAMs clocked every cycle in one 50 um bump cell drop about
       8.8 %.
     - serious
     - Small RAMs spread one to a bump cell, RAM clocks gated while idle,
       the sweeper every fourth cycle.
     - floorplan check in CI; ir check on the routed database
   * - R10
     - A two-stage picker finds no source of the old top class after a
       class change and issues nothing for a cycle.
     - serious
     - The pick closes in one cycle.
     - run ``single_flit``; pipeline model
   * - R11
     - Gated port registers against free ones give 270 to 330 ps of skew,
       against the 47 ps allowance.
     - serious
     - Port registers are never gated and hold by a feedback mux. SRAM clock
       pins join the register tree after it is built.
     - port skew in the timing check on the routed database
   * - R12
     - Four 46.8 um macros stack to 187.2 um, more with halos, in a region of
       185 um.
     - minor
     - Regions revised; trial placement sets them.
     - floorplan check in CI
   * - S1
     - After a reset the restart flit 0 is overtaken by flits 1 and 2, which
       set E and drain first. Flit 0 then restarts the source again and flit
       4 waits for the release timer.
     - serious
     - A restart flit of a new epoch, or the first flit of an unsynchronised
       source with the restart flag, sets E to 0. Later restart flits of the
       same epoch take the normal window check.
     - run ``reset``
   * - S2
     - Heads of one group of sources wait on plane 0 behind another group's
       later flits, whose heads wait on plane 1 behind the first group's.
       All 96 credits are held and only the release timer ends it, dropping
       the late heads as stale.
     - serious
     - The order requirement covers all sources to one destination on each
       plane, not only each source.
     - message model with order per source
   * - S3
     - A source is reset while its old flit 20000 sits in a congested plane.
       The old flit arrives after the new restart flit, resynchronises E to
       20001, and every new flit up to 20000 is then stale.
     - serious
     - Every data flit carries its source's reset epoch in bits 31:17, and
       a reset RRU is named only after its older flits have left the
       fabric. Any other epoch is then newer and opens at once, with or
       without the restart flag, which also ends the lock-out that the
       message model found when every restart flit is lost.
     - message model; run ``reset``; run ``window``, whose pick meetings
       open a new epoch from two cycles before to two after the pick of
       the old epoch's last present flit (run U11)
   * - S4
     - A plane fails with 64 credits out, the core later forwards 24 of
       them, and management clears the plane. The block then sends 40 flits
       too many, and the 40 late returns inflate the pool for good.
     - serious
     - Written-off credits are matched against late returns, and a clear
       takes effect only when none is out, or when management states that
       the core has discarded them.
     - run ``plane_clear``
   * - S5
     - Three spray writes arrive during a reroute; the first waits and the
       next two have no storage.
     - serious
     - The agent keeps one request outstanding (interface requirement). The
       block holds it, answers after the write took effect, and drops and
       counts a second one.
     - run ``mgmt``
   * - S6
     - Every RRU leaves reset with the same endpoint number and accepts data
       before management has set it, so two ports' streams meet in one
       reorder context.
     - serious
     - ``mac_tx_ready`` stays low until the ENDPOINT register has been
       written.
     - run ``reset``
   * - V1
     - A sweeper's release request for source s meets, in the same cycle,
       an arrival that opens a new epoch of s. The release carries over
       into the new epoch, steps E past new flits still in flight, and
       they are dropped as stale.
     - serious
     - A release that starts on the edge of an arrival that moves E is
       cancelled, in the stored state and in the judge's bypass. A request
       is based on the state at its visit, and it is dropped when an
       arrival judged after that visit has moved E of its source or made
       its head present.
     - a unit trace of ``reorder_ctrl`` with ``drain_sched``: the new epoch
       judged in the cycle of the request and one and two cycles before it
       (flits 0 and 1 of the new epoch dropped as stale before the fix,
       flits 0 to 2 delivered after), and a missing head that arrives two
       cycles before the request (flit 1 dropped before, flits 0 to 3
       delivered after); window, whose request meetings judge a head and
       a new-epoch opener two, one and zero edges before the request, with
       a probe head one edge after it
   * - V2
     - After a release step moves E onto a flit that is already present,
       the head's ready flop rises one cycle late, because its candidate
       was taken before the step.
     - minor
     - No flit is lost or reordered. The interface document states the
       one-cycle lag.
     - pipeline model, run M2
   * - V3
     - A flit one past the end-to-end window is dropped and releases its
       source at once while the pick of the head takes effect. The
       sweeper's visit in the next cycle sees the new gap, the release
       steps E onto a present flit, and the request two cycles later starts
       a release on a head that is present. At a window of 16 the release
       may then run past a later gap that no visit has aged, and a flit
       arriving there is dropped as stale. A release at once judged with
       its head present likewise kept its release flag while the drain of
       that head, picked in the cycle of the arrival or the next, took
       effect, and then stepped over e + 1 behind it.
     - minor
     - A sweeper's release request takes effect only while its source is
       in the state that its visit saw. It is dropped when, since the
       visit, an arrival has moved E or filled the head, or a release step
       has moved E. The reorder control watches the steps of the visit
       cycle and the next from its registered step bits. The dropped
       request is counted in RELEASES and CONTEXT and skips nothing, so the
       next gap waits for visits that see it. A release at once moves E
       only to the first position present in the judged state, so it
       skips nothing when the head is present there (interface document,
       section 6.4), and it then sets no release flag.
     - pipeline model, run M5, where pipeline-early-send passes and
       request-arrivals-only, the watch of arrivals alone, finds the case;
       since run U27 the model fails a release that goes on behind a
       drained head, and release-on-present, the flag set on a present
       head, finds one.
       Run window holds E unmoved over a counting visit, steps over the
       head in the visit cycle with a release at once, and requires the
       flit of the later gap to be delivered; it fails on an RTL copy
       without the watch of steps (run U27). Run single_flit judges a flit
       far ahead of the window one cycle before the pick of each source's
       present head and requires e + 1 to be delivered; it failed on the
       RTL before the fix (run U26) and passes after it (run U27).
   * - V4
     - A source holds E = 1 at one sweeper visit. Before the next visit a
       new epoch, or a chain of resynchronisations, sets E again, and a
       drain brings it back to 1 with the head missing. The sweeper
       compared E only with the value that the last visit stored, so it
       counted the visit, a setting of one visit released the source, and
       flit 1, still in the fabric, was dropped as stale.
     - minor
     - The reorder control keeps a flag per source that an arrival setting
       E raises and the visit of the source clears. A visit counts only
       while the flag is low and E equals the stored value. Steps alone
       cannot bring E back to that value within one sweep.
     - run window, sources 31 (a new epoch) and 32 (four
       resynchronisations): CONTEXT must read no count after the visit and
       flit 1 must be delivered. Both failed on the RTL before the fix (run
       U26) and pass after it (run U27).
   * - W1
     - The transmit pins of the north band (514 west, 516 east, on M6)
       have 63.2 um of edge, 987 M6 tracks, of which the straps leave
       about 846. A free track between neighbours would need 1,031, so
       about 90 pins on each edge stand on the track next to another.
     - serious
     - None yet. The pins stand 0.064 to 0.128 um apart, one or two
       tracks (pin order files of the floorplan), but pin access has not
       been seen in detailed routing. The candidate fix is to split each
       transmit group over M4 and M6.
     - detailed routing of the current floorplan, not yet run
   * - W2
     - About 800 um2 of the plane monitor was placed in the upper part of
       channel 2, which the floorplan gives to the crossbar, although the
       north band has room for it at 27 %. Its credit port registers there
       sat on the tree's late tail (-145.1 ps of hold after the functional
       repair of run P27).
     - serious
     - None yet. The candidate fix is a region for the north band's units
       and the channels kept to the crossbar.
     - runs P25 and P27 (cell areas by region, tree hold); global routing
       after the tree had 0 (C2) and 21 (P27) overflows
   * - W3
     - The channel write words are clocked in every cycle, so 1,024 flops
       switch in idle cycles that the clock gate stopped before.
     - minor
     - At full load nothing changes, so the IR-drop figure at the
       workload's activity is not raised. The idle power has not been
       computed.
     - not measured
   * - W4
     - The specification's region table placed the plane monitor, reroute
       and management in no region.
     - minor
     - The table now names every unit's region.
     - specification, floorplan section
   * - X1
     - RELEASE = 0x0104. Source 112 is idle for a sweep, a plane fails, flit
       2 of the source arrives six cycles before its visit and flit 1 eight
       edges after it. The visit counted the gap at once because E was
       unchanged since the last visit, the post-failure setting of 1
       released it, and flit 1 was dropped as stale.
     - serious
     - A visit counts only when the last visit found the same gap (bit 40
       of the context word), so a gap is released at the earliest N sweeps
       after it was first found.
     - run window, young gap after a failure; fails on release 1.0's count
   * - X2
     - The MAC stops for 3,600 cycles while 48 flits of four sources hold
       every credit of plane 5, and flit 0 of source 91 waits behind them
       with flit 1 present. Or 40 sources lose their heads on a failed
       plane while their later flits hold every credit of plane 0, and the
       head of source 1 waits behind them. The sweeper aged both gaps by
       time and dropped the heads as stale when they came.
     - serious
     - ``plane_hold`` counts each source's held flits per plane, and
       ``rx_port`` flags a plane as full when the core holds none of its
       credits. A visit keeps the count while a full plane that has not
       failed may hold the head, that is, while the source holds none of
       its flits.
     - runs rx_stall, head behind a receive stall, and plane_fail, heads
       lost ahead of a held plane; both fail before the repair
   * - X3
     - ``die_rst_n`` is first sampled low at edge A. At edge A + 3 the MAC's
       flit was taken into a transmit port whose state was cleared on the
       same edge, and an ingress credit was granted that the block then
       forgot.
     - serious
     - The port handshake registers take the reset from the distribution
       stage, one edge before the logic behind them, and are quiet from
       edge A + 3.
     - run reset, quiet ports at reset entry; fails before the repair
   * - X4
     - A slow MAC lets a plane's credit window open only in the cycle of a
       source's visit, so every visit counts and the head, still behind
       the plane, is released.
     - serious
     - A plane counts as full for a visit when it was full in any cycle
       since the last sweep began.
     - run rx_stall, head behind a slow MAC; fails on a copy that reads
       only the present full flag
   * - X5
     - Two planes are full of flits that wait for heads lost on a third,
       each plane's sources kept out by the other, so nothing ever ages.
       The first rule that freed such stalled planes released every kept
       count, also that of a head queued behind them on a live plane, and
       a receive buffer that filled once in each sweep from other traffic
       kept the planes from ever stalling.
     - serious
     - A plane stalls after more than RELEASE[7:0] + 1 sweeps full,
       counting only sweeps in which the receive buffer was not full in
       every cycle. Only the sources that hold a stalled plane's flits
       then age; a source that holds none stays kept out.
     - run rx_stall, stall past a held receive buffer; fails on copies
       that count every sweep, restart on any cycle without room, or let
       a stalled plane keep no source
   * - X6
     - RELEASE[7:0] of 254 or 255 never reached the stall limit with an
       8-bit stall count.
     - serious
     - The stall count is 9 bits.
     - run rx_stall, stall at a setting of 255; fails on a count that
       saturates at 255
   * - X7
     - With the new count, a post-failure setting of 1 needs two visits,
       but the post-failure sweep lasted one sweep, so it released only
       gaps found before the failure.
     - minor
     - The post-failure setting lasts RELEASE[15:8] + 1 sweeps.
     - run window, post-failure settings of one and two visits; fails on
       a post-failure setting that lasts one sweep
   * - X8
     - A management read of CONTEXT[s] returned bits 39 to 0 only, so the
       new bit 40 read 0.
     - minor
     - The reply carries bit 40.
     - run window, visit after a return (CONTEXT[31] and [32] bit 40);
       fails on a reply of bits 39 to 0
   * - X9
     - A plane read as full in the cycle of a credit grant, and a flit
       accepted in the visit's cycle reached the held counts one edge
       later, so a visit could keep a count that the rule lets age. A flit
       sent without a credit made the core's credit count wrap.
     - minor
     - The full flag excludes the grant cycle, the visit takes an accept
       of its source in the same cycle, and the credit count stays at
       zero.
     - run rx_stall, flits judged around the visit and flit without a
       credit; each fails on a copy without its mend. The grant cycle has
       no case, since the interface fixes no port-level edge for it
   * - X10
     - In the first cycle of the internal reset the egress plane and data
       still loaded the flit whose valid the early reset had cleared, so
       they changed while ``xbar_eg_valid`` was low.
     - minor
     - The egress plane and data loads take the early reset too.
     - run reset, egress held at reset entry; fails on a copy whose loads
       ignore the early reset
   * - X11
     - ``plane_hold`` is in no region of the floorplan. Its 35,856 cells
       spread over the east half of the core, into channel 2 and the bank
       array, and the global route of run R8 ended with an overflow of
       689 tracks, most of it in channel 2.
     - serious
     - Partial blockages over the channels (30 %), the strips and the
       north band (40 %) hold the global placer to the south band for
       ``plane_hold``, and are removed before legalisation. A trial on
       run R8's netlist kept 93 % of its area there and the channels at
       17 % cell density.
     - run P36 (global placement); run R9
   * - X12
     - The interface said that a flit judged in the visit's cycle counts
       as held at that visit. The design counts a flit from the reorder
       control's accept, one cycle after the judgement, so flit 2 of
       source 20, judged at the visit's edge 195806 on a recently full
       plane, did not count, and the gap was released a sweep later (flit
       1 delivered at edge 196329 against about 195817).
     - minor
     - The interface states the design's boundary: a flit counts from the
       cycle after its judgement. The later release loses no flit.
     - run rx_stall, flits judged around the visit (offsets -2, -1, 0
       and 1)
   * - X13
     - The core sends one flit on plane 2 without a credit. The block's
       count of the core's credits stays at zero, but the flit's slot
       returns a credit, so the core then holds one more than the block
       counts, the plane never reads as full again until reset, and a head
       behind it can be released and dropped (source 16 in a probe).
     - minor
     - None. A flit without a credit breaks the ingress rule of the
       interface (section 2.5), after which drops are allowed, and a reset
       restores the count.
     - probe only; no bench case
   * - X14
     - A MAC that takes one flit in 64 cycles holds planes 0 and 7 full
       for thousands of cycles without any loss. Both stall, and source
       120, which holds flits of plane 7, ages while its head waits behind
       plane 0. It is released, and its head is dropped as stale when
       plane 0 drains.
     - serious
     - A plane stalls only while no source that holds one of its flits
       is ready. The flits of plane 0 wait for the drain behind ready
       heads, so plane 0 never stalls and keeps source 120's count.
     - run incast, two planes behind a slow MAC; fails on commit
       ``76b3837`` (run U39); ready-holder rounds, one per plane, fail
       with the rule taken out for one plane
   * - X15
     - Plane 5 fails with 32 heads on it. Their later flits fill planes 2
       and 3, and source 22 holds a flit of plane 3 while its head waits
       behind plane 2. Both planes stall, source 22 ages with the sources
       of lost heads, and it is released before plane 2 drains.
     - serious
     - A stalled plane passes over a source only when the source holds a
       flit of an older stalled plane (row X16). Plane 2's last flit
       entered the core first, so its sources age and are released, and
       source 22 keeps its count until plane 2 drains and its head arrives.
     - run plane_fail, two planes filled after a failure; fails on
       commit ``76b3837`` (run U39)
   * - X16
     - Planes 0 and 2 fill, plane 0 first, while plane 2's transit is 232
       cycles longer. Source 1 holds a flit of plane 0 and its head waits
       behind plane 2. Plane 7 fails with 32 heads on it, both planes
       stall, and plane 0, full first, is freed first. Source 1 is released
       with the sources of lost heads, and its head is dropped as stale
       when plane 2 drains.
     - serious
     - The stalled planes are ordered by the time stamps of their last data
       flits, which the sending RRU writes at egress. A source's head
       entered the core before its flit on the older plane, so before the
       last flit of the plane that passes over it, and per-plane order
       keeps it from waiting there, whatever the transit times.
     - run plane_fail, stamp_ordered_stalls; fails on commit ``19d7cb3``
       (run U45)
   * - X17
     - Sources 104 and 105 hold all 16 flits of their windows on plane 2
       and are ready. Their held counts of four bits read 0, so plane 2
       stalls although a ready source holds its flits, and plane 3 then
       passes over sources 108 to 111, two of which are released before
       plane 2 frees a credit. Their heads were lost, so no flit is lost.
     - minor
     - A count stays at 15 and a per-source flag holds the sixteenth flit
       of a window on one plane, so such a source counts as a holder.
     - run incast, deep_ready_holder with 16 flits; fails on commit
       ``19d7cb3`` (run U45)
   * - X18
     - A source on another die counts ``die_time`` two cycles behind this
       block. Its head waits behind full plane 1, whose last flit carries
       stamp 1000, and its next flit, sent later, fills plane 0 with stamp
       1000. Both planes stall, each is older than the other, the source
       is released, and its head is dropped as stale when plane 1 drains.
     - serious
     - Interface requirement 7 asks every sender to count ``die_time`` on
       the block's time base, on which the ingress latency rests as well.
     - reasoning only; no bench case
   * - X19
     - Plane 0 fills at cycle 0 with flits of lost heads, and the MAC then
       pauses for 3.2 x 10^9 cycles while a plane of ready holders keeps
       plane 0 from stalling. Plane 3 fills near the end of the pause, and
       the 32-bit compare puts plane 3 first, so plane 0 passes over
       sources whose heads wait behind it.
     - serious
     - A stamp 2^30 cycles old or more is ancient and counts as older than
       any other. Of two ancient stamps neither is older.
     - run plane_fail, ancient_stamp_stalls; each round fails on a copy
       without its part of the rule (run U45)
   * - X20
     - Plane 1 holds flits of lost heads and has stalled, while an incast
       keeps plane 0 full with ready holders. Plane 0 never stalls and
       keeps the counts of plane 1's sources for as long as the incast
       lasts.
     - minor
     - None. Only a stalled plane passes over sources, so releases wait
       until no drain can free the planes. The counts age once plane 0
       drains, and no flit is lost.
     - reasoning only; no bench case
   * - X21
     - RELEASE is 0x0308 when plane 6 fails, which opens a post-failure
       window of 512 visits, and a write of 0x0208 enters after visit 384.
       The window ended only when its count equalled the new last visit,
       383, so it stayed open until the 15-bit count wrapped, up to 32,768
       visits. Gaps found in that time were released under the setting of
       2, and a head that came within the normal setting of 8 was dropped
       as stale.
     - serious
     - The window ends once its count reaches the last visit of the value
       that RELEASE holds at the visit, so a lowered setting ends it at the
       next visit.
     - run window, window after a lowered RELEASE[15:8]; fails on commit
       ``db2ca24``
