# Rewarewa-RRU

The Rewarewa-RRU is the link-failure reroute and telemetry unit of one 400G
accelerator port on a scale-up switch die. It sprays the port's flits over
eight spine planes by weighted round-robin with per-destination sequence
numbers, restores per-source order on receive in a 512-slot reorder buffer,
watches every plane and takes a failed one out of the spray tables while
traffic runs. It is one flat ASAP7 block at 1.0625 GHz with 23 SRAM macros,
moving one 512-bit flit each way per cycle (544 Gb/s).

![Routed rru, run P29](runs/layout_route_p29.png)

The picture shows the detailed route of run P29 (`runs/layout_route_p29.png`,
drawn by `scripts/layout_png.py`): the bank array of sixteen flit macros in
four columns with its two channels, the transmit band at the top and the
reorder band of 125 um at the bottom. Its global router's congestion map is
`runs/congestion_p29.png`.

**Status: not signed off.** The last complete sign-off run is R2p, on the
frozen RTL and the earlier floorplan, with the verdict `SIGNOFF FAIL`
(`runs/route_r2.rst`); its misses stand in `signoff/pending`. The current
design has been through detailed routing once (run P29, flow of commit
`fe9d5c6`, `runs/route_p29.rst`): 54 router violations after 12
iterations and no antenna violation. On the flow's own extraction of that
route, before the ECO's repair, setup is -179.0 ps at SS and hold -155.8 ps
at FF, with 345 slew and no pulse width violations. Setup at global route
was -134.9 ps, beyond 5 % of the period; routing went ahead because setup
had missed after more than three attempts (runs P14 to P28) and the
classes after it can only be measured on a routed database. The ECO's
repair, the final database and a sign-off run of this route are not yet
done. Figures below name their run and commit.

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
current design come from the flow's own reports of run P29 (tree, global
and detailed route, the ECO's extraction) and are marked as the flow's
view.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Egress throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| Receive throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| TX in to egress out | <= 6 cycles | 6 | bench, run `workload` |
| Same destination, consecutive cycles | <= 1 cycle | 1 | bench, run `same_dest` |
| Failed plane idle, table swapped, credits back | <= 300 cycles | 260 (last flit 3, swap 260, full pool read by 22) | bench, run `plane_fail` (run U17) |
| Receive at 128 single-flit sources | 544 Gb/s | 544 | bench, run `single_flit` |
| Head-slot issue to RX, farthest bank | <= 6 cycles | 3 (pick to RX 5) | `scripts/head_latency.py` |
| Setup at SS, 0.941 ns, 5 % OCV | >= 0 ps | -651.8 ps in `func`, 7,745 endpoints, TNS -879.9 ns (R2p, sign-off); current design in the flow's view: -68.4 ps after the tree, -134.9 ps at global route, -179.0 ps (TNS -36.7 ns) on the routed database's extraction (P29, commit `fe9d5c6`) | runs R2p and P29, open |
| Hold at FF | >= 0 ps | -204.8 ps, 5,534 endpoints, TNS -249.6 ns, on scan inputs (R2p, sign-off); current design in the flow's view: 10 endpoints short after the tree, -136.3 ps at global route (4,298 endpoints), -155.8 ps (TNS -197.7 ns) on the routed extraction (P29) | runs R2p and P29, open |
| Port register skew at SS and FF | 5 % of the period or 30 ps | 62.1 ps (SS) and 53.0 ps (FF) in sign-off; 46 to 62 ps and 45 to 53 ps on all four edges in the clock report; register spread 259 ps (SS) | run R2p, sign-off and `scripts/clock_report.tcl`, open |
| SLVT share of cells | <= 35 % | 14.59 % (R2p, `scripts/slvt_share.py`); 18.4 % at the tree stage of P27, before hold repair (flow's count) | runs R2p and P27 |
| Static IR drop per rail | <= 2 % | VSS 7.85 %, VDD 3.88 %, at the slot map RAMs; 3.29 % and 2.01 % estimated for the denser M8 and M9 mesh | run R2p, sign-off; trial E9, open |
| Cells after synthesis | about 120,000 planned, 240,000 ceiling | 121,357, met (the plan's 50,000 was an estimate; the 128 per-source reorder contexts and the age pick over them are held in flops) | run P20 |
| Coverage of lines / branches | 90 % / 90 % | 99.3 % / 98.8 % (1,111 of 1,119 lines, 584 of 591 branches) | run U18 |
| Mutants caught (all / control) | 85 % / 70 % | 97 % (29 of 30) / 90 % (18 of 20), survivors 22, 94 and 109 | run U18 |
| Outline (die area goal) | <= 97,556 um2 | 97,556 um2, utilisation 52.02 % after the tree | run P29, `scripts/outline.py` |
| Global route overflow | 0 | 45 (P29), 72 (P30); C1 on the 95 um band: 2,875 | runs P29 and P30, open |
| Detailed route violations | 0 | 54 after 12 iterations (20 shorts), no antenna violation (P29, flow's check); R2p: 332 | run P29, open |
| Slew and pulse width on the routed database | 0 | 345 slew (6 clock pins), 0 capacitance, 0 pulse width (P29, flow's extraction, before the ECO); R2p in sign-off: 1,932 slew, 8 pulse width | runs P29 and R2p, open |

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

Sign-off misses of run R2p stand in `signoff/pending`. The account of each
item up to run P24 is in `runs/open_items.rst`. Open now:

- Setup: -68.4 ps after the tree on the drain pick and the reorder
  control's skip count and visit state, -134.9 ps at global route and
  -179.0 ps on the routed extraction (P29). The routes of the bank
  array's nets run three to four times their half perimeter, so their
  slews read three to eight times the placement estimate (run G29); the
  flow now repairs slew on the global routes. Holding every SRAM clock
  pin off the macro tree took the context RAM's write data from -134.9
  to -92.6 ps (P30).
- Hold and the tree: the registers' clock arrivals spread over 114 ps on
  the placement estimate and about 190 ps on P29's global routes, so
  hold repair adds about 12,000 buffers and 6,000 chain cells after the
  tree and still leaves 4,298 endpoints at global route. A tree whose
  routed spread is close to its estimate is open.
- The ECO's repair on P29's route, the final database, clock slew, port
  skew, IR drop with the denser M8 and M9 mesh, DRC and LVS have not yet
  been measured on the current design; R2p's figures stand.
- `make signoff` has not been run from a clean checkout on the current
  flow. Its stage times so far are about 7 minutes of synthesis, 36 of
  placement, 38 to 47 of the tree, 40 to 46 of global routing and 57 of
  detailed routing at 12 threads.
- The timing models of `make handoff` miss the flat block's clock to
  output by up to 58.2 ps at SS (trial A1), so `make abstract-check`
  fails. No view has been built from a routed database yet.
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
