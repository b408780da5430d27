# Rewarewa-RRU

The Rewarewa-RRU is the link-failure reroute and telemetry unit of one 400G
accelerator port on a scale-up switch die. It sprays the port's flits over
eight spine planes by weighted round-robin with per-destination sequence
numbers, restores per-source order on receive in a 512-slot reorder buffer,
watches every plane and takes a failed one out of the spray tables while
traffic runs. It is one flat ASAP7 block at 1.0625 GHz with 23 SRAM macros,
moving one 512-bit flit each way per cycle (544 Gb/s).

![Placed rru after the tree, run P27](runs/layout_tree_p27.png)

The picture shows the placement density of run P27 after the clock tree
(`runs/layout_tree_p27.png`, drawn by `scripts/layout_png.py`): the bank
array of sixteen flit macros in four columns with its two channels, the
transmit band at the top and the reorder band of 125 um at the bottom.
The last routed database is that of run R2p (`runs/layout_route.png`).

**Status: not signed off.** The last complete sign-off run is R2p, on the
frozen RTL and the earlier floorplan, with the verdict `SIGNOFF FAIL`
(`runs/route_r2.rst`); its misses stand in `signoff/pending`. Since then
the south band has grown from 95 to 125 um, which took global routing
after the tree from 2,875 overflows (run C1) to 0 (run C2) and 21 (run
P27), and the reorder control's clock gate enables, the flow's scan mode
and the hold of the port registers were reworked (`runs/floorplan_p25.rst`).
Setup at global route is still -157.1 ps (run P27), and -181.0 ps with
70 overflows on the tree of run P28 (G28), beyond 5 % of the period, so
no run of the current design has gone through detailed routing.
Figures of this README come from commit `9690c70` and earlier, each with
its run; the flow of P28 is that of commit `5e23802`.

## RTL freeze

The RTL is frozen at commit `cf954c5`, the RTL of run P6. After it, an RTL
change needs a reason from a report, a review or a failing test. The
outline then follows from 50 % utilisation, counting cells, taps and
macros over the core after scan, the clock tree and hold repair, at an
aspect of 1.5. Run P6 on the frozen RTL fills 50.63 % of the earlier core
of 249.048 x 373.680 um (`scripts/outline.py`), which gives:

| | Width | Height | Area |
|---|---|---|---|
| Core | 250.668 um | 376.110 um | 94,279 um2 |
| Die | 254.988 um | 382.590 um | 97,556 um2 |

The die adds 2.16 um west and east and 3.24 um north and south for the
pins. `flow/config.mk` uses this outline since commit `8446376`.

After the freeze, the drain pick and parts of the reorder control were
reworked on the evidence of placement reports (runs P14 to P22), and each
changed unit was proven equivalent at its ports to the frozen RTL,
except the receive port, whose room outputs changed. This added 9,820
cells, and the outline stays the frozen one (51.84 % after the tree in
run P27). The reorder control's watch of the sweeper's release requests
was then extended to release steps, on the counterexample of model run M4
(review row V3, run M5). The outcome's source got a one-hot register for
the state write, on the path report of run C1 (proven equivalent, run
Q10), and the channel copies of the write word load in every cycle, on
the hold report of run C2 (bench, no proof).

## Targets

The targets of the specification are listed below against the measured
figures. Bench, coverage and mutant figures come from `make test` on a
clean clone of commit `16e2b3b` (run U18). Sign-off figures are those of
the complete sign-off run on the final database of run R2p (the frozen RTL
and the earlier floorplan), with sign-off's extracted parasitics
(`runs/signoff.csv`, written by `signoff run --record`). Figures of the
current design come from the flow's own reports of run P27 (tree and
global route) and are marked as the flow's view.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Egress throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| Receive throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| TX in to egress out | <= 6 cycles | 6 | bench, run `workload` |
| Same destination, consecutive cycles | <= 1 cycle | 1 | bench, run `same_dest` |
| Failed plane idle, table swapped, credits back | <= 300 cycles | 260 (last flit 3, swap 260, full pool read by 22) | bench, run `plane_fail` (run U17) |
| Receive at 128 single-flit sources | 544 Gb/s | 544 | bench, run `single_flit` |
| Head-slot issue to RX, farthest bank | <= 6 cycles | 3 (pick to RX 5) | `scripts/head_latency.py` |
| Setup at SS, 0.941 ns, 5 % OCV | >= 0 ps | -651.8 ps in `func`, 7,745 endpoints, TNS -879.9 ns (R2p, sign-off); flow's view of the current design: -29.2 ps placed and -68.3 ps after the tree (P28), -157.1 ps at global route (P27) | runs R2p, P27 and P28, open |
| Hold at FF | >= 0 ps | -204.8 ps, 5,534 endpoints, TNS -249.6 ns, on scan inputs (R2p, sign-off); 27 endpoints short after the tree's repair and chains in the flow's view | runs R2p and P27, open |
| Port register skew at SS and FF | 5 % of the period or 30 ps | 62.1 ps (SS) and 53.0 ps (FF) in sign-off; 46 to 62 ps and 45 to 53 ps on all four edges in the clock report; register spread 259 ps (SS) | run R2p, sign-off and `scripts/clock_report.tcl`, open |
| SLVT share of cells | <= 35 % | 14.59 % (R2p, `scripts/slvt_share.py`); 18.4 % at the tree stage of P27, before hold repair (flow's count) | runs R2p and P27 |
| Static IR drop per rail | <= 2 % | VSS 7.85 %, VDD 3.88 %, at the slot map RAMs; 3.29 % and 2.01 % estimated for the denser M8 and M9 mesh | run R2p, sign-off; trial E9, open |
| Cells after synthesis | about 120,000 planned, 240,000 ceiling | 121,357, met (the plan's 50,000 was an estimate; the 128 per-source reorder contexts and the age pick over them are held in flops) | run P20 |
| Coverage of lines / branches | 90 % / 90 % | 99.3 % / 98.8 % (1,111 of 1,119 lines, 584 of 591 branches) | run U18 |
| Mutants caught (all / control) | 85 % / 70 % | 97 % (29 of 30) / 90 % (18 of 20), survivors 22, 94 and 109 | run U18 |
| Outline (die area goal) | <= 97,556 um2 | 97,556 um2, utilisation 51.84 % after the tree | run P27, `scripts/outline.py` |
| Global route overflow | 0 | 21 (P27), 70 (G28); C1 on the 95 um band: 2,875 | runs P27 and G28, open |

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
| `make cts`, `make grt`, `make route` | the clock tree, global routing, and detailed routing with fill |
| `make eco` | slew, load, clock pin, setup and hold repair on the routed database, legalisation of the changed cells and their nets routed again (flow variant `eco`) |
| `make final`, `make gds` | the final database with per-corner timing, and the GDS, from the ECO's database |
| `make handoff` | the hand-off views in `build/rru/handoff`: GDS, abstract LEF, a timing model and SPEF at SS, TT and FF, netlists, SDC by mode and pin order, then `abstract-check` |
| `make handoff-views`, `make abstract-check` | the views alone, and each corner's timing model against the flat block (`HANDOFF_ODB`, `HANDOFF_SPEF`, empty for placement estimates) |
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

Sign-off misses of run R2p stand in `signoff/pending`. The account of each
item up to run P24 is in `runs/open_items.rst`. Open now:

- Setup after the tree: -68.3 ps at SS in the flow's view, on the drain
  pick and the reorder control's skip count (run P28). At global route
  -157.1 ps (P27) and -181.0 ps with 70 overflows (G28), worst on the flit
  macros' clock gate enables and the context RAM's write data. Detailed
  routing waits for setup within 5 % of the period at global route.
- Hold: the tree spreads its leaves over 125 to 164 ps after the trim
  (runs P28 and P27), and hold repair adds 11,000 to 12,000 buffers and
  6,000 to 8,500 chain cells, most on the transmit skid registers, the
  egress output register, the ingress capture and scan inputs. A tree
  that keeps such register pairs on near leaves is open.
- Clock slew, port skew and pulse width, IR drop, routing, DRC and LVS:
  no run of the current design has reached them; R2p's figures stand.
  The denser M8 and M9 mesh is estimated at 3.29 % and 2.01 % (trial E9)
  and has not been built through.
- The ECO stage (`make eco`) was tried on the platform's gcd only (run
  E13). Its design repair has no bound of its own, and its time at this
  block's size is unknown.
- The timing models of `make handoff` miss the flat block's clock to
  output by up to 58.2 ps at SS (trial A1), so `make abstract-check`
  fails.
- Mutants 22 (`changed_next`, reasoned and probed to change nothing at
  the ports, run U17) and 94 and 109 (the allocator's bank search, argued
  equivalent, run U8) survive.
- The RTL counts a sweeper visit when E equals the E of the last visit,
  where the interface document clears the count whenever E has moved, so a
  source whose E returns to that value can be released after fewer visits
  (run U17). No directed case tests it alone.
- Review rows V1 and the window cases of run U11 are partly seen to fail
  (`runs/open_items.rst`). A release at once for a flit ahead of the window
  may still step over the gap behind a present head whose drain it meets,
  as the interface document allows for a source that breaks the
  end-to-end window.
- The review of the raised bank array and the free-running write words
  (`doc/design_review.rst`, rows W1 to W4) leaves two serious rows open:
  the transmit pins of the shorter north band stand closer than one free
  M6 track apart (W1), and part of the plane monitor was placed in
  channel 2 (W2).

The design is flat, so there is no flat-timing script across a hierarchy.
