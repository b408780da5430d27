# Rewarewa-RRU

The Rewarewa-RRU is the link-failure reroute and telemetry unit of one 400G
accelerator port on a scale-up switch die. It sprays the port's flits over
eight spine planes by weighted round-robin with per-destination sequence
numbers, restores per-source order on receive in a 512-slot reorder buffer,
watches every plane and takes a failed one out of the spray tables while
traffic runs. It is one flat ASAP7 block at 1.0625 GHz with 23 SRAM macros,
moving one 512-bit flit each way per cycle (544 Gb/s).

![Final database of run R5](runs/layout_final_r5.png)

The picture shows the final database of run R5 (`runs/layout_final_r5.png`,
drawn by `scripts/layout_png.py`): the bank array of sixteen flit macros
in four columns with its two channels, the transmit band at the top and
the reorder band of 125 um at the bottom. The global router's congestion
map of the same route is `runs/congestion_p29.png`.

**Status: not signed off.** The last complete sign-off run is R5
(`runs/signoff_r5.rst`), on the RTL before run U27: the detailed route of run
P29 (flow of commit `fe9d5c6`) as the router left it, with fill and no
ECO, since the ECO's router ran out of memory on this machine in both
attempts (runs E14 and E15). Its verdict is

    SIGNOFF FAIL rru (not signed off): 21 passed; failed: slack, electrical; open: routing, ir, drc, lvs, clocks

Slack and electrical fail only on two pending rows of the earlier run
R2p that had nothing left to hold (pulse width and capacitance); every
measured miss stood under a pending row. `signoff/pending` now holds R5's
misses. The project's own checks pass on its final database, and the
clock report fails on the port registers.
The hand-off views of `make handoff` were built from it and the abstract
check passes at SS, TT and FF (run A3). No release has been made.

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
load in every cycle (run C2, bench, no proof). Run U27 changed the
reorder control and the gap sweeper after R5: a visit counts only when no
arrival has set E since the last visit, and a release at once whose
judged head is present sets no release flag (review rows V3 and V4,
`runs/tests_u26.rst`). No flow stage has run on that RTL yet. The outline
stays the frozen one.

## Targets

The targets of the specification are listed below against the measured
figures. Sign-off figures come from run R5, with sign-off's own extraction
and analysis (`runs/signoff.csv`, written by `signoff run --record`). Its
RTL, constraints, bench and sign-off configuration are those of commit
`a36033b`.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Egress throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| Receive throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| TX in to egress out | <= 6 cycles | 6 | bench, run `workload` |
| Same destination, consecutive cycles | <= 1 cycle | 1 | bench, run `same_dest` |
| Failed plane idle, table swapped, credits back | <= 300 cycles | 260 (last flit 3, swap 260, full pool read by 22); TX to egress 8 cycles while the reroute runs | bench, run `plane_fail` (runs U17 and R5) |
| Receive at 128 single-flit sources | 544 Gb/s | 544 | bench, run `single_flit` |
| Head-slot issue to RX, farthest bank | <= 6 cycles | 3 (pick to RX 5) | `scripts/head_latency.py`, run R5 |
| Setup at SS, 0.941 ns, 5 % OCV | >= 0 ps | -179.0 ps in `func`, 889 of 51,346 endpoints, TNS -36.56 ns, on the drain pick | run R5, sign-off, open |
| Hold at FF | >= 0 ps | -155.8 ps, 5,418 endpoints, TNS -197.7 ns (SS -115.7 ps, TT -138.4 ps), on channel 2 return words and bank 5 flit write data | run R5, sign-off, open |
| Port register skew at SS, TT and FF | 5 % of the period or 30 ps (clock report) | 72.6 / 59.5 / 54.6 ps against sign-off's 47.05 ps; 42 to 73 ps on all four edges in the clock report at SS; register spread 233.0 ps | run R5, sign-off and `scripts/clock_report.tcl`, open |
| Clock slew at TT | <= 60 ps | 97.6 ps on 86 of 23,052 clock pins | run R5, sign-off, open |
| SLVT share of cells | <= 35 % | 23.52 % | run R5, `scripts/slvt_share.py` |
| Static IR drop per rail | <= 2 % | VSS 2.10 %, VDD 2.07 %, at the slot map RAMs; 109.9 mW at SS | run R5, sign-off, open |
| Cells after synthesis | about 120,000 planned, 240,000 ceiling | 122,571 in sign-off's count, met (the plan's 50,000 was an estimate; the 128 per-source reorder contexts and the age pick over them are held in flops) | run R5, sign-off |
| Coverage of lines / branches | 90 % / 90 % | 99.28 % / 98.81 % (1,110 of 1,118 lines, 582 of 589 branches) | run R5, sign-off |
| Mutants caught (all / control) | 85 % / 70 % | 96.7 % / 90 %, survivors 22, 94 and 109 | run R5, sign-off |
| Outline (die area goal) | <= 97,556 um2 | 97,556 um2, utilisation 52.15 % | run R5, `scripts/outline.py` |
| Global route overflow | 0 | 45 (P29) | run P29, open |
| Detailed route violations | 0 | 54 after 12 iterations (20 shorts), no antenna violation (flow's check); 20 shorts and 15 rule groups in sign-off | runs P29 and R5, open |
| Slew, capacitance and pulse width | 0 | 342 slew pins at SS (worst 0.836 ns against 0.32 ns), no capacitance or pulse width miss | run R5, sign-off, open |
| DRC and LVS | no class beyond a stock block's | DRC: M5.S.2 (2) and V6.S.1-2-3 (1) in 203 of 1,014 windows; LVS: 15 shorts | run R5, sign-off, open |
| Timing abstract against the flat block | 2 ps | 0.39 ps (SS), 0.21 ps (TT), 0.16 ps (FF), early and late libraries | run A3, `make abstract-check` |

## Use

The tools needed are the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus
Verilog, KLayout and, for the protocol models only, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutant checks |
| `make ci-flow` | synthesis, floorplan and global placement, then the supply connectivity and floorplan checks |
| `make ci-early` | sign-off's early check of constraints and taps on the placed database |
| `make place` | the flow through detailed placement, with scan flops and chains |
| `make cts`, `make grt`, `make route` | the clock tree, global routing with slew repair on its routes, and detailed routing with fill (12 threads) |
| `make eco` | slew, load, clock pin and hold repair on the routed database (setup repair is off), legalisation of the changed cells and their nets routed again (flow variant `eco`) |
| `make final`, `make gds` | the final database with per-corner timing, and the GDS, from the ECO's database |
| `make handoff` | the hand-off views in `build/rru/handoff`: GDS, abstract LEF, an early and a late timing library and SPEF at SS, TT and FF, netlists, SDC by mode and pin order, then `abstract-check` |
| `make handoff-views`, `make abstract-check` | the views alone, and each corner's early and late libraries against the flat block (`HANDOFF_ODB`, `HANDOFF_SPEF`, empty for placement estimates) |
| `make check-pins`, `make pin-order` | the floorplan's pins against `doc/pins`, and the files written again (`PINS_ODB`) |
| `make port-budget` | the part of each port budget that the block uses, at SS (`PORT_ODB`, `PORT_SPEF`) |
| `make clock-report` | insertion delay and port register skew at SS and FF (`CLOCK_ODB`, `CLOCK_SPEF`, `CLOCK_CORNERS`) |
| `make signoff` | the flow to GDS, then sign-off, the clock report and the project's own checks |
| `make own-checks` | the project's own checks: four-state reset, head-slot latency, SLVT share, outline, M7 reservation, scan shift |
| `make model` | the two Murphi models of receive ordering (outside CI) |
| `make rtl-equiv REV=... MODULE=... [ASSUME=...]` | sequential equivalence of one unit against a revision (Yosys), optionally under an assumption on its inputs |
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

The misses of run R5 stand in `signoff/pending` with their figures and
causes, and `runs/signoff_r5.rst` gives the account. Open now:

- Hold and the tree. The routed tree's arrivals spread over 233 ps at SS.
  The gated branches of the channel return words hang from one gate each
  in the middle of their channel, and the flit macros of banks 4 and 5
  stand 107 to 137 ps after the mean. Hold at FF misses by 155.8 ps on
  5,418 endpoints, and port register skew by up to 25.6 ps. A tree with
  its large gates cloned at the leaf level is the next attempt.
- Setup misses by 179.0 ps at SS on the drain pick and the context RAM's
  write data (889 endpoints).
- The ECO's router routes the whole block again and ran out of memory on
  this 47 GB machine at 12 and at 8 threads (runs E14 and E15), so no
  repair has run on a routed database. Hold repair on the global routes
  would need about 20,000 buffers (run P31).
- The 54 router violations of P29 give 20 shorts and 15 rule groups in
  sign-off, 15 LVS shorts and three DRC markers.
- IR drop misses the 2 % bound by 0.10 (VSS) and 0.07 (VDD) percentage
  points with the denser M8 and M9 mesh.
- `make signoff` has not run from a clean checkout on the current flow.
  Its stage times so far are about 7 minutes of synthesis, 36 of
  placement, 38 to 47 of the tree, 40 to 46 of global routing, 57 of
  detailed routing at 12 threads, 14 of the final and GDS steps, and
  99 minutes of sign-off at 8 jobs.
- No release has been made, and no version is tagged.
- Mutants 22 (`changed_next`, reasoned and probed to change nothing at
  the ports, run U17), 94 and 109 (the allocator's bank search, argued
  equivalent, run U8) and 91 survive. Mutant 91 sits in the step that
  carried a running release over a drain of its head, which the fix of
  run U27 left unreachable (reasoned, and an error in the pipeline model
  that no configuration reaches, not proved on the RTL); it was caught
  before that fix. Control mutants are 85 % caught (17 of 20, run U27).
- The review of the raised bank array and the free-running write words
  (`doc/design_review.rst`, rows W1 to W4) leaves two serious rows open:
  the transmit pins of the shorter north band stand closer than one free
  M6 track apart (W1), and part of the plane monitor was placed in
  channel 2 (W2).

The design is flat, so there is no flat-timing script across a hierarchy.
