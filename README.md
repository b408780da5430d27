# Rewarewa-RRU

The Rewarewa-RRU is the link-failure reroute and telemetry unit of one 400G
accelerator port on a scale-up switch die. It sprays the port's flits over
eight spine planes by weighted round-robin with per-destination sequence
numbers, restores per-source order on receive in a 512-slot reorder buffer,
watches every plane and takes a failed one out of the spray tables while
traffic runs. It is one flat ASAP7 block at 1.0625 GHz with 23 SRAM macros,
moving one 512-bit flit each way per cycle (544 Gb/s).

![Routed rru](runs/layout_route.png)

The picture shows the routed block of run R2p, its signal and clock wires
without the supply straps (`runs/`, drawn by `scripts/layout_png.py`):
the bank array of sixteen flit macros in four columns under the M6 and M7
buses of the read and write words, the transmit band at the top and the
reorder band at the bottom.

**Status: not signed off.** The RTL is at full size, passes its
testbench and the mutant bars, and is frozen at commit `cf954c5` (see
below). Run R2 took the frozen RTL on its outline through scan, the clock
tree, hold repair and global routing; run R2p routed its global-route
database again with pins of a legal width, to a GDS, and ran the first
full sign-off in both modes on it (`runs/route_r2.rst`). Sign-off fails
on setup (-651.8 ps at SS), hold (-208.6 ps), slew, LVS shorts from the
332 routing violations left, and port register skew; the misses stand in
`signoff/pending` with their figures. The flow has since been changed for
the causes found in R2 (`runs/flow_p9.rst`, `runs/tree_e4.rst`); no full
run has gone through all of the changes.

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

## Targets

The targets of the specification are listed below against the measured
figures. Bench, coverage and mutant figures come from `.ci/run` on a
clean checkout of commit `0cd0d1a` (run U12, 36 minutes). Timing, skew,
SLVT and utilisation figures are from the sign-off run, the clock report
and the own checks on the final database of run R2p (the frozen RTL, flow
of commit `4b58822` to global routing and of `2c575c6` after it), with
sign-off's extracted parasitics.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Egress throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| Receive throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| TX in to egress out | <= 6 cycles | 6 | bench, run `workload` |
| Same destination, consecutive cycles | <= 1 cycle | 1 | bench, run `same_dest` |
| Failed plane idle, table swapped, credits back | <= 300 cycles | 260 | bench, run `plane_fail` |
| Receive at 128 single-flit sources | 544 Gb/s | 544 | bench, run `single_flit` |
| Head-slot issue to RX, farthest bank | <= 6 cycles | 3 (pick to RX 5) | `scripts/head_latency.py` |
| Setup at SS, 0.941 ns, 5 % OCV | >= 0 ps | -651.8 ps in `func`, 7,745 endpoints, TNS -879.9 ns | run R2p, sign-off, open |
| Hold at FF | >= 0 ps | -204.8 ps, 5,534 endpoints, TNS -249.6 ns, on scan inputs | run R2p, sign-off, open |
| Port register skew at SS and FF | 5 % of the period or 30 ps | 46 to 62 ps (SS) and 45 to 53 ps (FF) on all four edges; register spread 259 ps (SS) | run R2p, `scripts/clock_report.tcl`, open |
| SLVT share of cells | <= 35 % | 14.59 % | run R2p, `scripts/slvt_share.py` |
| Static IR drop per rail | <= 2 % | not reported: sign-off's IR check of run R2p had not finished when this was written (the flow's own report, with its default supply points, gave 6.37 %) | run R2p, open |
| Cells after synthesis | about 50,000 planned, 100,000 ceiling | 111,537 | runs P6 and R2, open (sign-off's size bar of 1.5 times passes) |
| Coverage of lines / branches | 90 % / 90 % | 99.3 % / 99.0 % | run U12 |
| Mutants caught (all / control) | 85 % / 70 % | 93 % (28 of 30) / 95 % (19 of 20) | run U12 |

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
| `make final`, `make gds` | the final database with per-corner timing, and the GDS |
| `make handoff` | the hand-off views: GDS, abstract LEF, a timing model per corner, netlist, SPEF, SDC and pin order |
| `make clock-report` | insertion delay and port register skew at SS and FF (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `make signoff` | the flow to GDS, then sign-off, the clock report and the project's own checks |
| `make own-checks` | the project's own checks: four-state reset, head-slot latency, SLVT share, outline, M7 reservation, scan shift |
| `make model` | the two Murphi models of receive ordering (outside CI) |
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

Sign-off items that fail with a known cause are listed in `signoff/pending`
with their figures. Beyond them, the following are open:

- Setup misses by 651.8 ps at SS in sign-off (run R2p, TNS -879.9 ns).
  The worst path is the arriving source's E, selected out of 128 and
  incremented into `read_expected`, which three placements of the frozen
  RTL put at -177 to -336 ps with an ideal clock; the clock gate enables
  of the per-source state in `reorder_ctrl` are as deep. R2's tree stage
  ran no setup repair. The flow now repairs the worst 1 % of failing
  endpoints after the tree, but in run R3 that took 590 iterations over
  2 hours 20 minutes to go from -258 to -116 ps in the flow's view and was
  stopped, so setup repair after the tree still has no working bound.
  Splitting the large clock gates (run E4) and gating only groups of 64
  registers or more (run E5) did not help (`runs/tree_e4.rst`). Two RTL
  steps for the E path and the free slot search were made after the
  freeze and are not taken: one placement of them (run P8) gained 80 ps of
  WNS and lost three times the TNS, and each leaves two mutants in control
  logic that the bench does not catch.
- Hold misses by 204.8 ps at FF in sign-off (run R2p), on scan inputs
  next to their launch registers. The clock spread over the registers was
  65 ps in the placement estimate after the tree and is 259 ps (SS) and
  228 ps (FF) on the routed tree, which has no routing rule of its own.
  R2's hold repair was bounded; `flow/hold_ports.tcl` now chains delay
  cells at every endpoint that repair leaves short (run E1), untried on a
  routed tree. Port registers stand 45 to 62 ps from the mean arrival on
  all four edges (bound 30 ps), and 8 clock pins miss their pulse width.
- Detailed routing of R2p left 332 violations after 12 iterations (121
  shorts, 94 of them on M6), which give 63 shorts in sign-off's LVS. A
  further round of the same router on the routed database (run E6) ran its
  first iteration for 49 minutes and left the count at 332, so the flow
  has no routing ECO stage yet. Global routing of R2 ended with 433 tracks
  of overflow, 320 of them on M6. Slew is over 0.32 ns on 1,932 pins and
  no repair runs on the routed database.
- R2p's clock delay cells drove nets named like the cells, which stopped
  sign-off's netlist reader; its final database had those nets renamed by
  `scripts/rename_pad_nets.tcl`, and the flow now names them apart. R2p's
  pins were reshaped on its global-route database by
  `scripts/reshape_pins.tcl`, as the floorplan now makes them.
- The flow's constraints drop the setup check on `scan_en`, which the
  flow leaves free for hold repair of the shift paths. Sign-off reads the
  same file without the flow's variable and holds `scan_en` at 0 in the
  functional mode, and the shift mode times it at 10 ns. This exception
  has its reason in the SDC and no proof or testbench assertion.
- The cell count, above the 100,000 ceiling of the limits and about twice
  the plan, mostly in `reorder_ctrl`.
- The pipeline model, which now follows the one-cycle-late write of the
  judged state and the sweeper's visits (run M4), misses in the
  configuration `pipeline-early-send`: after a release for a flit one past
  the end-to-end window, a sweeper request can start on a head that the
  release has already reached, a case the interface document does not
  settle. `make model` fails on it until the design or the document does.
- Review row V1 has a directed case in the bench's `window` run (run
  U10). It fails on the RTL before the fix only where the head is judged
  two cycles before the release request; the other five meetings, among
  them all three with a new epoch, pass on that RTL too, so they have not
  been seen to fail. The case places the request by offsets read from the
  RTL, since the sweep period is not programmable. A release at once for
  a flit ahead of the window may still step over the gap behind a present
  head (review row V3).
- The window run places arrivals of q = E + 14 to E + 16 and a new epoch
  two cycles before to two after the pick of their source's last present
  flit (run U11). For a new epoch judged up to the pick cycle the
  interface document does not say whether a discard starts, so only the
  later cases are held to acceptance. A copy of the head being picked is
  not placed.
- Mutants of the allocator's bank search survive (two over all modules
  and one in control logic in run U11). They need more slots in use than
  the 384 ingress credits can hold and are argued equivalent at the ports
  (run U8). A survivor of U9 to U11 in `changed_next` of the reorder
  logic appears to change nothing at the ports, because it matters only
  when a resynchronised arrival is drained in its write cycle; that was
  reasoned, not proved. The bank fill check of run U8 relies
  on the allocator filling banks in turn from bank 0 after reset, which the
  interface does not state.

The design is flat, so there is no flat-timing script across a hierarchy.
