..  ============================================================================
..  open_items.rst : open items and their history up to run P24
..  ============================================================================

=================================================
Open items and their history up to run P24
=================================================

1 Items
=======

This record keeps the long account of the open items as it stood after
runs P24, A1, M5 and U17, before the south band was enlarged (run P25).
Later runs are in their own records, and the README lists what is open
now.

Sign-off items that fail with a known cause are listed in ``signoff/pending``
with their figures. Beyond them, the following are open:

- Setup misses by 651.8 ps at SS in sign-off (run R2p, TNS -879.9 ns).
  R2's tree stage ran no setup repair. The binding paths are the drain
  pick in ``drain_sched`` (ready flags to ``pick_source``, ``code`` and ``age``
  through 22 cells), the arriving source's E selected out of 128 into
  ``read_expected``, and the clock gate enables of the per-source state in
  ``reorder_ctrl``. The flow now gives every logic cell on the worst path of
  each failing endpoint its SLVT twin after placement and again after the
  tree (``flow/vt_swap.tcl``); on R4's placement this took WNS from -212.2
  to -143.0 ps and TNS from -264.5 to -67.0 ns, with 19.4 % SLVT cells.
  The path left is SLVT from end to end. The resizer's setup repair after
  the tree then went from -162.6 to -74.3 ps in 510 iterations (run R4)
  at about four a minute and was stopped; it is now bounded to eight
  passes over the worst 1 % of failing endpoints, which no full tree
  stage has run yet. After placement (run P12, ``runs/pick_p12.rst``),
  1,702 of the 1,712 endpoints below -47 ps are in the drain scheduler,
  all behind the OR of the 128 ready codes, and 6 are ``read_expected``
  (-79.7 ps). A register of that OR (run P13), proven equivalent at the
  ports by ``scripts/rtl_equiv.sh``, made placement worse (-251.1 ps),
  because its next value waits on the reorder control's ready candidates,
  and was not taken. Runs P14 to P24 (``runs/pick_p14.rst``) search every
  age class in parallel with that OR, restart a granted source's age from
  a register of the grant, select the receive room in the scheduler, give
  the drain hold its own flop, carry the release step through the arrival
  select and step the counters under an enable. Placement went to
  WNS -114.0 ps and TNS -0.9 ns (run P20, placed again as P22), with 7
  endpoints below -47 ps, the pick's source number and position. A setup
  repair of the worst endpoint after the SLVT sweep then brought placement
  to WNS -42.5 ps and TNS -0.3 ns (run P23), within 5 % of the period
  (-47 ps), with 23 flip-flops of the pick taken to SLVT. Run C1 took
  this placement through the tree and global routing
  (``runs/tree_c1.rst``): after the tree the clock gate enables of the
  reorder control bind (-151.1 ps), and global routing ended with 2,875
  overflows, most on M6, and -931.5 ps, so the outline and the hold
  buffers need work before the next routing pass. The units were proven
  equivalent to the frozen RTL, the reorder control under the
  assumption that its arrival select is the decode of the arriving
  source; the receive port's room outputs changed and have no proof.
  The drain scheduler grew from 14,579 to 24,743 cells, and the block to
  121,357. Splitting the
  large clock gates (run E4) and gating only groups of 64 registers or
  more (run E5) did not help (``runs/tree_e4.rst``). Two RTL steps for the
  E path and the free slot search were made after the freeze and are not
  taken: one placement of them (run P8) gained 80 ps of WNS and lost three
  times the TNS, and each leaves two mutants in control logic that the
  bench does not catch.
- Hold misses by 204.8 ps at FF in sign-off (run R2p), on scan inputs
  next to their launch registers. The clock spread over the registers was
  65 ps in the placement estimate after the tree and 259 ps (SS) on the
  routed tree. Trunk nets of the gated branches took detours of up to
  three times their half perimeter in global routing, and the global
  routes already show the spread (658.9 to 881.4 ps in trial E7, 626.8 to
  874.7 ps in sign-off's extraction). Trimming the leaves again on the
  global routes (E7) added 10,209 delay cells and left a spread of 315 ps,
  so it was not taken; the flow now repairs hold on the global routes
  instead, untried on this design. The trunk detours themselves are not
  fixed. Port registers stand up to 62.1 ps from the mean arrival in
  sign-off (bound 47.05 ps), clock slew reaches 489.6 ps at TT on 710
  pins, and 8 clock pins miss their pulse width.
- Static IR drop is 7.85 % on VSS and 3.88 % on VDD at SS (run R2p), worst
  at the three slot map RAMs in the south band, 33 um below the lowest VSS
  feed row. Most of it lies in the M8 and M9 mesh (trial E9). The mesh
  now has 4.5 times the metal, for an estimated 3.29 % on VSS and 2.01 %
  on VDD, still over the bound on VSS; no run has been built with it.
- Detailed routing of R2p left 332 violations after 12 iterations (121
  shorts, 94 of them on M6), which give 118 shorts in sign-off's routing
  check and 63 in its LVS. A further round of the same router on the
  routed database (run E6) ran its first iteration for 49 minutes and left
  the count at 332, so the flow has no routing ECO stage yet. Global
  routing of R2 ended with 433 tracks of overflow, 320 of them on M6.
  Slew is over 0.32 ns on 1,932 pins and no repair runs on the routed
  database.
- R2p's clock delay cells drove nets named like the cells, which stopped
  sign-off's netlist reader; its final database had those nets renamed by
  ``scripts/rename_pad_nets.tcl``, and the flow now names them apart. R2p's
  pins were reshaped on its global-route database by
  ``scripts/reshape_pins.tcl``, as the floorplan now makes them.
- The timing models of ``make handoff`` match the flat block's input arcs
  to 0.00 ps, but miss its clock to output by up to 32.8 ps (latest) and
  58.2 ps (earliest, for which the model has no arc of its own) at SS, in
  trial A1 on run C1's tree database with placement parasitics
  (``runs/handoff_h1.rst``). ``make abstract-check`` fails on them, so the
  hand-off does not pass until the models carry the block's own
  clock-to-output arcs. In the same trial the output drivers stand a
  median 28.7 um and up to 102.2 um from their pins, with up to 41 ps of
  wire at SS.
- The flow's constraints drop the setup check on ``scan_en``, which the
  flow leaves free for hold repair of the shift paths. Sign-off reads the
  same file without the flow's variable and holds ``scan_en`` at 0 in the
  functional mode, and the shift mode times it at 10 ns. This exception
  has its reason in the SDC and no proof or testbench assertion.
- Review row V3 is fixed after the freeze, on the pipeline model's
  counterexample of run M4. A sweeper's release request is now also
  dropped when a release step has moved E of its source since the visit,
  and ``make model`` passes every configuration (run M5). The bench's
  ``window`` run places the case at a window of 16 and requires the late
  flit of the later gap to be delivered (run U17). It failed on the RTL
  before the fix, where the release stepped over the gap at E + 3.
- The RTL counts a sweeper visit when E equals the E that the last visit
  stored, while the interface document clears the count when E has moved
  since the last visit. A source whose E leaves that value and comes back,
  as a new epoch can bring it, can therefore be released after fewer
  visits than its setting. The
  V3 case of run U17 needs this to raise its request; no directed case
  tests it alone.
- Review row V1 has a directed case in the bench's ``window`` run (run
  U10). It fails on the RTL before the fix only where the head is judged
  two cycles before the release request; the other five meetings, among
  them all three with a new epoch, pass on that RTL too, so they have not
  been seen to fail. The case places the request by offsets read from the
  RTL, since the sweep period is not programmable. A release at once for
  a flit ahead of the window may still step over the gap behind a present
  head whose drain it meets, as the ``window`` run allows. Since run M5 a
  sweeper request no longer follows such a release onto a present head
  (review row V3).
- The window run places arrivals of q = E + 14 to E + 16 and a new epoch
  two cycles before to two after the pick of their source's last present
  flit (run U11). For a new epoch judged up to the pick cycle the
  interface document does not say whether a discard starts, so only the
  later cases are held to acceptance. A copy of the head being picked is
  not placed.
- Mutants of the allocator's bank search survive (two over all modules
  and one in control logic in run U11, two in control logic in run U15). They need more slots in use than
  the 384 ingress credits can hold and are argued equivalent at the ports
  (run U8). Mutant 22, a survivor of U9 to U11, U15, U16 and U17 in
  ``changed_next`` of the reorder logic, reaches the per-source state only
  when a resynchronising arrival's source drains in its write cycle. That
  needs a pick of the source in the judge cycle, whose ready head the
  judge would have seen, so the mutant changes nothing at the ports (run
  U17). A scratch probe over all twelve runs found no outcome that sets E
  and moves in its write cycle. This was reasoned and probed, not proved.
  The bank fill check of run U8 relies
  on the allocator filling banks in turn from bank 0 after reset, which the
  interface does not state.

