# Rewarewa-RRU

The Rewarewa-RRU is the link-failure reroute and telemetry unit of one 400G
accelerator port on a scale-up switch die. It sprays the port's flits over
eight spine planes by weighted round-robin with per-destination sequence
numbers, restores per-source order on receive in a 512-slot reorder buffer,
watches every plane and takes a failed one out of the spray tables while
traffic runs. It is one flat ASAP7 block at 1.0625 GHz with 23 SRAM macros,
moving one 512-bit flit each way per cycle (544 Gb/s).

![Final database of run R15](runs/layout_route_r15.png)

The picture shows the routed wires of run R15's final database
(`runs/layout_route_r15.png`, drawn by `scripts/layout_png.py` with
`routed`): the bank array of sixteen flit macros in four columns with its
two channels, the transmit band at the top and the reorder band at the
bottom. R15 is `make gds` of main's RTL (unchanged since commit `2f62b9a`)
with the flow of commit `532602b`, and is the last finished layout. It has
not been through `make signoff` (`runs/route_r15.rst`). R14, the same RTL
with the flow of commit `7a85e29`, is the last layout on which sign-off's
timing and routing groups ran (runs R14t and R14r, `runs/window_r14.rst`).
R14's picture is `runs/layout_route_r14.png`, R9's
`runs/layout_final_r9.png`. Release 1.0's picture and congestion map are
`runs/layout_final_r6.png` and `runs/congestion_r6.png`.

**Release 1.0, not signed off.** Release 1.0 is the design of commit
`da52648` with the records of its run R6, tagged `v1.0`. R6 is `make signoff` from a clean
checkout of that commit with an empty `build/`, 5 hours 13 minutes on this
15-core machine (`runs/signoff_r6.rst`). The routed database goes to the
final stage as the router left it, since the ECO's route of the block has
not finished in this machine's memory (runs E14, E15 and E17). Its verdict
is

    SIGNOFF FAIL rru (not signed off): 20 passed; failed: drc, slack; open: routing, ir, lvs, clocks, electrical

DRC fails only on the pending row of run R5 that had nothing left to
hold, since the deck found no rule beyond a stock block's, and slack fails
on a miss that the pending list of R5 did not name, 0.5 ps of output hold
at `scan_out[14]` at FF. Every other miss stood under a pending row.
`signoff/pending` now holds R6's misses. The release bars of
`signoff run --release` on the same database, under which every open
item fails, give (run R6r)

    SIGNOFF FAIL rru (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks pass, and the clock report fails on the port
registers. The hand-off views of `make handoff` were built in the same
checkout and the abstract check passes at SS, TT and FF (run A4).

**Since release 1.0.** Main holds changes after the release that no
complete flow run has been through yet.

- The post-failure window ends once its visit count reaches the last
  visit of the value that RELEASE holds at the visit (review row X21). It
  ended only on equality before, so a write that lowered RELEASE[15:8]
  after the count had passed the new end left the window open for up to
  32,768 visits. The case in run `window` fails on commit `db2ca24`, where
  flit 2 of source 110 left 1,035 edges after the first visit that could
  find its gap under a normal setting of 8 sweeps (4,096 edges), and passes
  on main (run U52). It tries one lowering, after the count has passed the
  new end; a raise, a lowering to a value still above the count or to 0,
  and a new failure after the lowering have no case. The reference model
  takes the smaller of the two settings as the earliest release, so only
  directed cases catch a release under the post-failure setting after its
  window. Run `window` now clears its failed planes for the case and ends
  with none failed. With the mend, the cells at global placement came to
  24,470 um2, 55.0 % of the core with taps and macros (CI run U51), above
  the floorplan check's band of 45 to 55 %. The check prints that miss as
  listed, since signoff/pending lists the outline's miss.
- Run `all_planes` opens with links down through reset. A link still down
  when initialisation ends must fail its plane at once, with FAIL_TIME the
  `die_time` of the last cycle of initialisation, and its next fall after
  a clear must fail the plane again. The run fails on an RTL copy whose
  plane monitor takes the link's previous level only while initialisation
  runs, and passes on main (run U54, `runs/link_u54.rst`).
- The gap sweeper counts a visit only when the last visit found the same
  gap, so a release setting N releases a gap at the earliest N sweeps
  after it was first found, and the post-failure setting lasts
  RELEASE[15:8] + 1 sweeps (review rows X1 and X7).
- A new unit, `plane_hold`, counts each source's held flits per plane, and
  the receive port flags a plane as full when the core holds none of its
  ingress credits. The sweeper keeps the count of a gap whose head may wait
  behind a full plane of which the source holds no flit, so a receive
  stall or heads lost on a failed plane no longer release heads that are
  still coming. A plane that stays full for more than RELEASE[7:0] + 1
  sweeps while no source that holds one of its flits is ready stalls, and
  a stalled plane passes over only the sources of an older stalled plane
  (review rows X2, X4 to X6, X14 and X15). The design grows to 159,276
  cells after synthesis (run R8), against 122,499 in run S4, most of it
  the unit's 1,024 counters.
- The stalled planes are ordered by the time stamps of their last data
  flits, which the sending RRU writes at egress, so a stalled plane passes
  over a source only when the source's head entered the core before the
  plane's own last flit, whatever the planes' transit times (review rows
  X16, X18 and X19). A held count stays at 15 and a per-source flag holds
  the sixteenth flit of a window on one plane, so a ready source with 16
  flits on a plane counts as its holder (row X17). Five-bit counts would
  have put the cells at global placement at 55.7 % of the core (run S5);
  the saturating counts and the stamp order put them at 55.0 % (24,437
  um2 of cells against 24,470 allowed, CI run U48). The bench's cases of the
  stamp order (two rounds with transits 232 and 150 cycles apart), of a
  ready source with 16 flits on one plane, and of ancient stamps (three
  rounds with `die_time` stepped by 0xC0000000) fail on commit `19d7cb3`
  or on copies without the rule they cover, and pass on main
  (`runs/release_u44.rst`). The stamps are written through constant
  selects, since sign-off's Yosys read a variable part-select's write at a
  negative offset and never wrote them (CI run U47).
- Bench cases of a MAC that takes one flit in 64 cycles (run `incast`)
  and of two planes filled after a plane failure (run `plane_fail`) fail
  on commit `76b3837` and pass on main, and the stalled-plane cases of run
  `rx_stall` follow the new order (run U39, `runs/release_u39.rst`). Eight
  ready-holder rounds, one per plane, fail with the rule taken out for one
  plane; only 8 of the 1,024 plane and source terms are tested alone.
  CI passed on commit `431744f` (run U43).
- The sweeper compares both release settings ahead of the post-failure
  select, which shortens its context write word. Two changes to the drain
  pick were tried and taken out again, since the cell area at global
  placement rose above the floorplan check's band of 45 to 55 % (CI runs
  U40 and U41): head position encoders per class (55.2 %) and next
  cycle's class membership in flops (55.0 %, 24,488 um2 of cells against
  24,470 allowed). `make rtl-equiv` proves the sweeper equivalent to
  commit `76b3837`'s, and `make rtl-cosim` found no difference in either
  unit in 400,000 random cycles (run U39).
- The port handshakes (`mac_tx_ready`, `mac_rx_valid`, `xbar_in_credit`,
  `xbar_eg_valid`) are quiet from edge A + 3 when `die_rst_n` is first
  sampled low at edge A, one edge earlier than before (review row X3).
- Directed cases in the bench runs `window`, `rx_stall`, `plane_fail` and
  `reset` fail on commit `5a168b6` and pass on main (run U33,
  `runs/release_u33.rst`).
- Sign-off takes power and IR drop from the workload's sustained window,
  which the bench prints as `power_from_ns` and `power_to_ns` (648 to
  2,577 ns). Release 1.0's 109.9 mW and IR drop of 2.10 % and 2.07 % were
  averaged over the whole workload run, bring-up and idle tail included,
  so they are low; no finished sign-off has measured the window yet.
- Mode `shift` now times `scan_en` against the tester's 2 ns budget at
  every scan enable and clock gate test enable pin. Release 1.0 timed no
  path from `scan_en` in any mode. In run R8, shift setup is met (3.75 ns
  at SS) and 8 paths from `scan_en` miss hold at FF.
- Partial blockages over the channels, the strips and the north band hold
  the global placer to the south band for `plane_hold` (run P36,
  `runs/placement_p36.rst`). Without them its cells spread into channel 2
  and the global route overflowed 689 times (run R8); with them, 91 (run
  R9), and the detailed route ends with 12 violations.
- Delay chains finish the shift paths that the shift hold repair leaves
  short, and the leaf trim lifts a late leaf only to a driver within
  40 um. On R9's tree every short endpoint was mended in both modes, and
  the latest clock arrival at SS fell from 880.1 ps (R8) to 688.6 ps on
  the tree stage's estimate.
- Sign-off of R9's final database (run R9t, timing and electrical groups)
  put a few leaf groups up to 290 ps later than that estimate, on clock
  nets that the router took at two to three times their length; the
  global-route estimate came within 40 ps of sign-off at every clock pin
  (`runs/clock_r9.rst`). The tree stage now bounds clock wires at 60 um
  (151 um before), and puts every load of `scan_en` behind one port
  buffer. A leaf trim on the global routes followed by a second full
  global route moved the detours elsewhere and made setup worse (trial
  P37).
- The ECO stage swaps cells on the paths that miss setup to their SLVT
  twins, which keep every wire (`ECO_REPAIR = vt`, `flow/eco_vt.tcl`). On
  R9's routed database and sign-off's parasitics this took setup from
  -314.1 to -270.2 ps and TNS from -98.1 to -41.1 ns (trial E19). Two
  further passes then swap the drivers of pins over their slew limit at
  SS, which on R10's database took the slew report's lines over the limit
  from 230 to 182 (trial E21).
- The bench has directed cases for review rows X4 to X10, each seen to
  fail on an RTL copy without its mend (run U38). One of them showed that
  the interface counted a flit judged in the visit's own cycle, where the
  design counts it from the next cycle; the interface now gives the
  design's boundary (review row X12). A probe showed that a flit sent
  without a credit leaves the block's count of the core's credits one low
  until reset (row X13, no fix, since that breaks the ingress rule).
- The reorder control and the gap sweeper count a sweeper visit only when
  no arrival has set E since the last visit, and a release at once whose
  judged head is present sets no release flag (review rows V3 and V4, runs
  U26 and U27, `runs/tests_u26.rst`). The bench has a directed case of
  each, and both fail on release 1.0.
- The reset pipeline's last stage is copied 37 times with the same
  latency, one copy per unit and one per group of 16 sources, bank or
  plane (run S4, `runs/reset_s4.rst`), 38 with `plane_hold`'s. The largest reset net falls from
  2,319 loads to 258. With it, the placement's worst setup after the SLVT
  passes rose from -79.8 to -42.8 ps (run P35, `runs/grt_r7.rst`).
- `formal/prove.sh` (SymbiYosys) proves that mutants 22 and 91 never reach
  the reorder control's state and that mutants 94 and 109 leave the slot
  allocator's ports unchanged under the bound of 384 held slots, which
  follows from the ingress credits by reasoning (run U30,
  `runs/tests_u30.rst`). On main's RTL sign-off's draw leaves 25, 92
  and 95. With the reset copies tied in its environments, the script
  proves 92 and 25 unreachable and 95 equivalent on this RTL (run U36,
  `runs/tests_u36.rst`).
- On main's RTL the bench, coverage (99.35 % of lines, 98.90 % of
  branches) and mutant checks (96.7 % of all, 90 % of control mutants)
  pass (run U33). CI passed on commits `97f4b50` and `dd9e291` (runs U34
  and U35).
- The tree stage moves each clock leaf on a failing path toward the middle
  of its registers' capture and launch slack, by up to two delay cells a
  pass in two passes, after its SLVT passes and before its setup and hold
  repair; port register leaves keep their arrival (`flow/clock_skew.tcl`).
  On R12's placement of main's RTL it took the drain pick at the global
  route from -178.2 to -144.7 ps, hold from -137.6 to -120.9 ps, TNS from
  -29.4 to -22.3 ns and the overflow from 63 to 47 (runs R12 and P41,
  `runs/skew_p41.rst`). The ECO stage gives the delay cells and buffer of
  each leaf on a failing path a faster or slower twin under its hold
  guard (trial E22: TNS -13.7 to -12.8 ns on R10's routed database).
- The design repair on the global routes runs in two rounds, each followed
  by an incremental route (`GRT_REPAIR_ROUNDS`). In run P41 one net into
  `u_spray/drop_event` kept 972.9 ps of slew after the single round. In
  run R14 the first round repaired 160 slew violations and the second 16
  more, and the global route's worst setup was the drain pick at
  -135.4 ps (`runs/window_r14.rst`).
- After the design repair on the global routes, each register clock pin
  over 90 ps at SS on those routes gets a buffer of its own beside its
  register, and each leaf that the routes moved against the median shift
  by a delay cell or more gets delay cells added or taken off, back to the
  tree stage's arrivals, all inside an incremental route that keeps the
  other routes (`flow/clock_split.tcl`, `flow/route_trim.tcl`). On R15's
  tree this took the global route's setup from -164.1 to -150.1 ps and TNS
  from -36.51 to -32.09 ns, with hold unchanged at -80.2 ps, and the one
  clock pin over 90 ps from 279.2 ps to below 90 ps (runs G30 to G34 and
  R15, `runs/route_r15.rst`). The detailed router stops after 20
  iterations, where R14's stopped after 12 with five shorts.
- Sign-off's IR drop feed takes each bump as a pad 16 um wide over every
  M9 strap of its rail beneath it, fed at points 2 um apart, in place of
  one point on the nearest strap; the integration notes make that pad a
  requirement on the die. No sign-off has measured the drop with it yet.
- The ECO's limited route held 36 GB on the block in the first tenth of
  its first iteration, more than the full route stage (run E18,
  `runs/eco_e16.rst`), so `ECO_REPAIR` stays 0. Hold and slew repair on
  the global routes (branch `r7`, runs R7 and P35) is not on main: its
  chains took 43,319 buffers on release 1.0's tree and 8,817 on main's,
  and the incremental route after them stopped with signal 11, or with
  EST-0005 when the chains were made inside it (runs R7c and P35b).

## RTL and outline

The RTL was frozen at commit `cf954c5`, and the outline follows from it at
50 % utilisation and an aspect of 1.5: core 250.668 x 376.110 um, die
254.988 x 382.590 um (97,556 um2), used since commit `8446376`. After the
freeze, the drain pick and parts of the reorder control were reworked on
the evidence of placement reports (runs P14 to P22), each changed unit
proven equivalent at its ports except the receive port's room outputs.
The reorder control's watch of the sweeper's release requests was
extended to release steps (model run M4, review row V3, run M5), the
outcome's source got a one-hot register for the state write (run C1,
proven equivalent in run Q10), and the channel copies of the write word
load in every cycle (run C2, bench, no proof). The outline stays the
frozen one.

## Targets

The targets of the specification are listed below against the measured
figures. Rows that name run R10s come from `make signoff` of run R10:
the RTL before the stall order by time stamps and the sixteen flags (commit
`f54bb29`), with main's flow before the ECO stage's slew passes
(`runs/flow_r10.rst`). Main's RTL has reached its final database and GDS
in run R14, which has not been through `make signoff`. Rows that name R14t
and R14r come from sign-off's timing and routing groups run alone on R14's
final database, and rows that name R14 give the flow's own figures
(`runs/window_r14.rst`). Rows that name R15t and R15r come from the
same groups on R15's final database (`runs/route_r15.rst`). Rows that name run R8 come from `make signoff` of an older RTL with
commit `9fa1f73`'s flow (`runs/signoff_r8.rst`). Rows that name run R6
are release 1.0's, from `make signoff` of commit `da52648`
(`runs/signoff.csv`, written by `signoff run --record`), and have not been
measured on main's RTL.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Egress throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| Receive throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| TX in to egress out | <= 6 cycles | 6 | bench, run `workload` |
| Same destination, consecutive cycles | <= 1 cycle | 1 | bench, run `same_dest` |
| Failed plane idle, table swapped, credits back | <= 300 cycles | 260 (last flit 3, swap 260, full pool read by 22); TX to egress 8 cycles while the reroute runs | bench, run `plane_fail` (runs U17 and R6) |
| Receive at 128 single-flit sources | 544 Gb/s | 544 | bench, run `single_flit` |
| Head-slot issue to RX, farthest bank | <= 6 cycles | 3 (pick to RX 5) | `scripts/head_latency.py`, run R6 |
| Setup at SS, 0.941 ns, 5 % OCV | >= 0 ps | -170.85 ps in `func`, 419 of 61,591 endpoints, TNS -21.78 ns, worst in the drain pick, 134 ps of it the launch clock's lateness; R15t -203.83 ps (407 endpoints, TNS -17.67 ns), worst into the reorder control's `read_differs`; R10s (RTL at `f54bb29`) -193.8 ps; release 1.0: -170.3 ps | runs R14t and R15t, sign-off's timing groups on R14 and R15, open |
| Hold at FF | >= 0 ps | -61.7 ps in `func`, 2,116 endpoints, TNS -19.49 ns (SS -58.5 ps, TT -56.8 ps), worst into the receive capture's management request registers; `shift` -61.7 ps at FF and -59.3 ps at SS from `scan_en`; R15t -82.67 ps at FF (2,311 endpoints), shift -86.97 ps at SS from `scan_en`; R10s -55.6 ps; release 1.0: -118.0 ps | runs R14t and R15t, open |
| Port register skew at SS, TT and FF | 5 % of the period or 30 ps (clock report) | 55.7 ps at SS (5 of 2,077 port registers over) and 48.3 ps at FF (32 over) against sign-off's 47.05 ps; release 1.0: 74.6 ps | run R10s, sign-off, open |
| Clock slew at TT | <= 60 ps | 209.6 ps on 27 of 27,739 clock pins; release 1.0: 95.2 ps on 111 | run R10s, sign-off, open |
| SLVT share of cells | <= 35 % | 17.13 % | run R10s, `scripts/slvt_share.py` |
| Static IR drop per rail | <= 2 % | VSS 3.30 %, VDD 3.26 %, at `u_slotmap1`, over the workload's sustained window (150.2 mW at SS), each bump fed at one point; with the 16 um bump pads that sign-off now feeds, not yet measured; release 1.0: 2.10 % and 2.07 % over the whole run | run R10s, sign-off, open |
| Cells after synthesis | about 120,000 planned, 240,000 ceiling | 166,189 after synthesis of main's RTL (release 1.0: 122,571), met; the plan's 50,000 was an estimate, and the 128 per-source reorder contexts, the age pick over them and `plane_hold`'s 1,024 counters are held in flops | run R11, flow |
| Coverage of lines / branches | 90 % / 90 % | 99.38 % / 98.94 % | run U55, sign-off (CI) |
| Mutants caught (all / control) | 85 % / 70 % | 96.7 % / 85 %, survivors 25, 92, 94 and 99. 25, 94 and 99 are the reorder control's and allocator's mutants that `formal/prove.sh` proves unreachable (25, 94) or equivalent at the ports (99) on the same units (run U36, where they were 25, 92 and 95). 92 resets the phase of `plane_hold`'s age check, which the interface leaves open. 93 and 103 of run U48, which froze the held counts of source 25 on plane 3 and of source 127 on plane 0, are caught by run `rx_stall`'s kept-out rounds of those planes with holders of other residues, which fail on RTL copies with either count frozen; the kept-out map exercises 160 of the 1,024 counts alone | runs U49, U48 and U36 |
| Outline (die area goal) | <= 97,556 um2 | 97,556 um2; utilisation after the tree 58.14 % (R14, R15) and 57.07 % (R10), above the own check's band of 45 to 55 %, since `plane_hold` came after the outline was fixed (release 1.0: 52.13 %); main's RTL 55.0 % at global placement (CI run U51), a listed miss of CI's floorplan check | runs R14, R10s and U51, `scripts/outline.py`, open |
| Global route overflow | 0 | 66 at the first pass of run R15 (M5 47, M6 9, M7 7, M4 3); R14 74 (M5 50, M7 19), the last congestion at the pins of column C facing channel 2; 0 in run R10; release 1.0: 46 | runs R15, R14 and R10, open |
| Detailed route violations | 0 | 14 left by the router in run R15: 12 M4 spacing violations at flit macro pins and 2 M6 shorts at one spot of channel 2, one of them to VSS; 19 in run R14r (5 shorts); R10s 12, no short; release 1.0: 14 with 2 shorts | runs R15r and R14r, sign-off's routing group, open |
| Slew, capacitance and pulse width | 0 | 120 slew pins at SS (22 at TT and FF, worst 0.392 ns in the reorder control), no capacitance, fanout or pulse width miss; R15t 131 at SS (57 at TT, 51 at FF), worst 0.398 ns; R10s 219 slew pins; release 1.0: 190 | runs R14t and R15t, open |
| DRC and LVS | no class beyond a stock block's | DRC and LVS pass every item (LVS fails only on release 1.0's pending row for 2 shorts, which holds nothing now); release 1.0: DRC clean, 2 LVS shorts | run R10s, sign-off |
| Timing abstract against the flat block | 2 ps | 0.40 ps (SS), 0.23 ps (TT), 0.14 ps (FF), early and late libraries | run A4, `make abstract-check` |

## Use

The tools needed are the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus
Verilog, KLayout and, for the protocol models only, Debian's `rumur`, and
for the mutant proofs only, SymbiYosys with ABC and Yices.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutant checks |
| `make ci-flow` | synthesis, floorplan and global placement, then the supply connectivity and floorplan checks |
| `make ci-early` | sign-off's early check of constraints and taps on the placed database |
| `make place` | the flow through detailed placement, with scan flops and chains |
| `make cts`, `make grt`, `make route` | the clock tree, global routing with slew repair, clock pin buffers and the leaf trim on its routes, and detailed routing with fill (12 threads) |
| `make eco` | swaps cells on the paths that miss setup to their SLVT twins on the routed database, with no wire changed (`ECO_REPAIR=vt`, the default); with `ECO_REPAIR=1`, slew, load, clock pin and hold repair, legalisation of the changed cells and their nets routed again; with `ECO_REPAIR=0`, the routed database unchanged (flow variant `eco`) |
| `make final`, `make gds` | the final database with per-corner timing, and the GDS, from the ECO's database |
| `make handoff` | the hand-off views in `build/rru/handoff`: GDS, abstract LEF, an early and a late timing library and SPEF at SS, TT and FF, netlists, SDC by mode and pin order, then `abstract-check` |
| `make handoff-views`, `make abstract-check` | the views alone, and each corner's early and late libraries against the flat block (`HANDOFF_ODB`, `HANDOFF_SPEF`, empty for placement estimates) |
| `make check-pins`, `make pin-order` | the floorplan's pins against `doc/pins`, and the files written again (`PINS_ODB`) |
| `make port-budget` | the part of each port budget that the block uses, at SS (`PORT_ODB`, `PORT_SPEF`) |
| `make clock-report` | insertion delay and port register skew at SS and FF (`CLOCK_ODB`, `CLOCK_SPEF`, `CLOCK_CORNERS`) |
| `make signoff` | the flow to GDS, then sign-off (`SIGNOFF_ARGS`, such as `--record`), the clock report and the project's own checks |
| `make own-checks` | the project's own checks: four-state reset, head-slot latency, SLVT share, outline, M7 reservation, scan shift |
| `make model` | the two Murphi models of receive ordering (outside CI) |
| `formal/prove.sh PROPERTY OUT` | one of the proofs of run U30 on mutants 22, 91, 94 and 109 (outside CI) |
| `make rtl-equiv REV=... MODULE=... [ASSUME=...]` | sequential equivalence of one unit against a revision (Yosys), optionally under an assumption on its inputs |
| `make rtl-cosim REV=...` | the drain pick and the gap sweeper beside a revision's on 400,000 random cycles (Verilator) |
| `.ci/run` | what CI runs on every landing |

Results go to `build/`, which each stage redoes when the content of its
inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit, the memory wrappers, the clock gate and the reset pipeline |
| `tb/` | the top-level testbench, its reference model and the macro simulation models |
| `tests/cases/` | inputs of the testbench |
| `model/` | Murphi models of the receive ordering protocol |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | the flow's settings and Tcl scripts by stage |
| `scripts/` | the project's own checks and picture script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the table of runs and the records of runs that decided something |

## Open items

`signoff/pending` holds the misses with their figures as sign-off
measured them. The rows of setup, hold, slew and routing give sign-off's
groups on R14 (runs R14t and R14r); the rest give run R10s, `make signoff`
of run R10, whose verdict was

    SIGNOFF FAIL rru (not signed off): 21 passed; failed: lvs, slack, electrical, record; open: routing, ir, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

LVS failed only on a pending row that held nothing, and record on the
figures of release 1.0's recorded table, which differ from R10's; both
rows are updated. Open now:

- No layout of main's RTL has been signed off. The last finished layout
  is run R15, `make gds` of main's RTL with the flow of commit `532602b`
  (`runs/route_r15.rst`); no `make signoff` has run on it. Sign-off's
  timing and routing groups ran on it alone (runs R15t and R15r): it
  reaches release 1.0's figures for hold (-82.67 ps at FF against
  -118.0 ps), slew (131 pins against 190) and router violations (14, 2 of
  them M6 shorts, against 14 with 2 shorts), and misses setup (-203.83 ps
  against -170.3 ps). Its clock group, run beside them, had not ended at the stop, and gate-level
  simulation, equivalence, IR drop, DRC and LVS were not run. Sign-off's
  timing and routing groups last ran on R14 (runs R14t and R14r), the same
  RTL with the flow of commit `7a85e29`: setup -170.85 ps, hold -61.7 ps,
  120 slew pins, 19 router violations with 5 shorts; its clock group had
  not ended. The last finished sign-off is run R10s, of the RTL at commit
  `f54bb29`, before the stall order and the sixteen flags.
- Setup misses by 203.8 ps at SS in R15 on the flow's extraction, at one
  endpoint, 47.6 ps behind the next (the drain pick, -156.2 ps). From the
  receive capture's `arrival_select[20]` to the reorder control's
  `read_differs`, the launch clock arrives 83 ps late net of reconvergence
  credit, and a BUFx2 placement buffer takes 208.8 ps behind an inverter
  whose routed net carries 63.4 fF. The ECO stage swaps only to SLVT
  twins of the same footprint, so neither cell was sized. In R14t the
  worst path was the drain pick at -170.85 ps, 134 ps of it the launch
  clock's lateness.
- The router leaves two M6 shorts in channel 2 by the pins of column C
  (x 160.3 to 160.9 um, y 203.1 to 203.4 um) in R15, one of them between
  a write data net of `u_bank_xbar` and VSS, where R14 left five. R15's
  global route overflowed 66 times at its first pass (M5 47).
- Clock slew at TT is unmeasured on R14 and R15 (209.6 ps in R10s, 95.2 ps
  in release 1.0). On R15's global routes one register clock pin read
  279.2 ps at SS and now has a buffer of its own. On the ECO stage's
  extraction the 23 SRAM clock pins read 146 to 151 ps at SS behind their
  ICGx2 clock gates of the RVT library, which have not been sized.
- Static IR drop reads 3.30 % and 3.26 % over the workload's sustained
  window (R10s), against 2 %, with each bump fed at one point. Sign-off
  now feeds each bump over a 16 um pad, and no sign-off has measured the
  drop with that feed. The grid has not been reworked for it.
- The utilisation (58.14 % after the tree in R14 and R15, 57.07 % in R10) lies
  above the own check's band of 45 to 55 %, because `plane_hold` came
  after the outline was fixed at RTL freeze. At global placement main's
  RTL stands at 55.0 % (24,470 um2 of cells, CI run U51), 5 um2 over the
  band, which CI's floorplan check prints as a listed miss while
  signoff/pending lists the outline. The outline has not been redrawn.
- Two of the review's rules have no port-level case: the grant cycle of
  row X9, for which the interface fixes no edge, and row X13, a flit sent
  without a credit. The bench's reference model releases by elapsed time,
  so its random runs cannot see a young gap or a head that the block
  keeps out.
- Mutants 93 and 103 of run U48, which freeze the held counts of source
  25 on plane 3 and of source 127 on plane 0, are caught by the kept-out
  rounds of those planes with holders of other residues (sources 1, 9,
  ... 121 and 7, 15, ... 127) in run `rx_stall`, which add 3,072 cycles.
  The bench fails on RTL copies with either count frozen and passes on
  main. The kept-out map makes 160 of `plane_hold`'s 1,024 held counts
  decisive alone, so a mutant of one of the other 864 can still survive,
  and the 54 rounds that would try them all would take about 83,000
  cycles more. The stall cases release the holders of a plane together,
  so one miscounted holder there is only delayed.
- The ties of the stall order have cases in run `plane_fail`
  (`tied_stamp_stalls`). In two rounds the last flits of two stalled
  planes carry one stamp, so each plane is older than the other, and the
  lowest-numbered holder must be released first. That holder's flits are
  on the upper plane in the first round and on the lower plane in the
  second, and the lower plane's last flit is captured later in both
  rounds. In a third round the last flits of both planes bring ancient
  stamps three cycles apart, so neither is older, and no holder's flit may
  reach the MAC while its head waits 16 sweeps on a third plane, with
  RX_LOST and RX_STALE unchanged. Run `plane_fail`, built with Verilator
  outside sign-off, fails on RTL copies in which equal stamps make only
  the lower plane, only the upper plane, only the plane captured earlier
  or later, or neither plane older, and on copies in which of two ancient
  stamps the lower plane's or the earlier one is older, and passes on
  main's RTL, as does sign-off's bench. The cases take run `plane_fail`
  from 67,972 to 92,036 cycles. By the interface's rule, two stalled
  planes whose stamps are both ancient and whose holders' heads were lost
  keep each other's holders' counts until a reset, and no case covers
  that.
- For two stamps exactly 2^31 apart the interface's compare makes neither
  plane older, where `plane_hold`'s compare orders them. Two stamps that
  are not ancient lie less than 2^30 apart, so the case cannot arise, and
  no case or proof covers it.
- The review of the raised bank array and the free-running write words
  (`doc/design_review.rst`, rows W1 to W4) leaves two serious rows open:
  the transmit pins of the shorter north band stand closer than one free
  M6 track apart (W1), and part of the plane monitor was placed in
  channel 2 (W2).
- The allocator proof of mutant 95 assumes a bound of 384 held slots,
  reasoned from the ingress credits and not proved.
- In run `all_planes` the checks after plane 0's second fall, the edge of
  the first ingress credit and plane 6 staying live have not been seen to
  fail on the RTL copy of run U54, which stops the run at edge 172. Plane
  7 falls only once, and the case runs with one seed.

The design is flat, so there is no flat-timing script across a hierarchy.
