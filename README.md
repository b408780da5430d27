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
database again with pins of a legal width, to a GDS, and ran the full
sign-off in both modes on it to its verdict, `SIGNOFF FAIL` with 21 checks
passing (`runs/route_r2.rst`, sections 7 and 8). Routing (332 router
violations), IR drop and clock skew fail, and setup, hold, slew, LVS
shorts and DRC stay open; every miss stands in `signoff/pending` with its
figure. The flow has since gained an SLVT sweep of the paths that miss
setup, hold repair on the global routes and a denser M8 and M9 mesh
(`runs/route_r4.rst`). Runs R4 and R5 took the sweep through placement
(WNS -212.2 to -143.0 ps), R5 on the new mesh, and both were stopped in
the tree stage; no run has yet gone through all of the changes to a GDS.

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
cells. The outline has not been recomputed for them, and the sign-off
figures below are from the frozen RTL.

## Targets

The targets of the specification are listed below against the measured
figures. Bench, coverage and mutant figures come from `.ci/run` on a
clean checkout of commit `0cd0d1a` (run U12, 36 minutes). Timing, skew,
IR, SLVT and utilisation figures are from the complete sign-off run, the
clock report and the own checks on the final database of run R2p (the
frozen RTL, flow of commit `4b58822` to global routing and of `2c575c6`
after it), with sign-off's extracted parasitics. `runs/signoff.csv` holds
that run's figures, written by `signoff run --record`.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Egress throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| Receive throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| TX in to egress out | <= 6 cycles | 6 | bench, run `workload` |
| Same destination, consecutive cycles | <= 1 cycle | 1 | bench, run `same_dest` |
| Failed plane idle, table swapped, credits back | <= 300 cycles | 260 | bench, run `plane_fail` |
| Receive at 128 single-flit sources | 544 Gb/s | 544 | bench, run `single_flit` |
| Head-slot issue to RX, farthest bank | <= 6 cycles | 3 (pick to RX 5) | `scripts/head_latency.py` |
| Setup at SS, 0.941 ns, 5 % OCV | >= 0 ps | -651.8 ps in `func`, 7,745 endpoints, TNS -879.9 ns (placed, flow's view: -143.0 ps in run R4 on the frozen RTL, -42.5 ps in run P23 with the reworked drain pick and the setup repair after placement) | run R2p, sign-off, open |
| Hold at FF | >= 0 ps | -204.8 ps, 5,534 endpoints, TNS -249.6 ns, on scan inputs | run R2p, sign-off, open |
| Port register skew at SS and FF | 5 % of the period or 30 ps | 62.1 ps (SS) and 53.0 ps (FF) in sign-off; 46 to 62 ps and 45 to 53 ps on all four edges in the clock report; register spread 259 ps (SS) | run R2p, sign-off and `scripts/clock_report.tcl`, open |
| SLVT share of cells | <= 35 % | 14.59 % | run R2p, `scripts/slvt_share.py` |
| Static IR drop per rail | <= 2 % | VSS 7.85 %, VDD 3.88 %, at the slot map RAMs; 3.29 % and 2.01 % estimated for the denser M8 and M9 mesh | run R2p, sign-off; trial E9, open |
| Cells after synthesis | about 120,000 planned, 240,000 ceiling | 121,357, met (the plan's 50,000 was an estimate; the 128 per-source reorder contexts and the age pick over them are held in flops) | run P20 |
| Coverage of lines / branches | 90 % / 90 % | 99.3 % / 99.0 % on the frozen RTL; 99.3 % / 98.8 % with the reworked drain pick | runs U12 and U15 |
| Mutants caught (all / control) | 85 % / 70 % | 93 % (28 of 30) / 95 % (19 of 20) on the frozen RTL; 97 % (29 of 30) / 90 % (18 of 20) with the reworked drain pick | runs U12 and U15 |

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
| `make handoff` | the hand-off views: GDS, abstract LEF, a timing model per corner, netlist, SPEF, SDC and pin order |
| `make clock-report` | insertion delay and port register skew at SS and FF (`CLOCK_ODB`, `CLOCK_SPEF`) |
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

Sign-off items that fail with a known cause are listed in `signoff/pending`
with their figures. Beyond them, the following are open:

- Setup misses by 651.8 ps at SS in sign-off (run R2p, TNS -879.9 ns).
  R2's tree stage ran no setup repair. The binding paths are the drain
  pick in `drain_sched` (ready flags to `pick_source`, `code` and `age`
  through 22 cells), the arriving source's E selected out of 128 into
  `read_expected`, and the clock gate enables of the per-source state in
  `reorder_ctrl`. The flow now gives every logic cell on the worst path of
  each failing endpoint its SLVT twin after placement and again after the
  tree (`flow/vt_swap.tcl`); on R4's placement this took WNS from -212.2
  to -143.0 ps and TNS from -264.5 to -67.0 ns, with 19.4 % SLVT cells.
  The path left is SLVT from end to end. The resizer's setup repair after
  the tree then went from -162.6 to -74.3 ps in 510 iterations (run R4)
  at about four a minute and was stopped; it is now bounded to eight
  passes over the worst 1 % of failing endpoints, which no full tree
  stage has run yet. After placement (run P12, `runs/pick_p12.rst`),
  1,702 of the 1,712 endpoints below -47 ps are in the drain scheduler,
  all behind the OR of the 128 ready codes, and 6 are `read_expected`
  (-79.7 ps). A register of that OR (run P13), proven equivalent at the
  ports by `scripts/rtl_equiv.sh`, made placement worse (-251.1 ps),
  because its next value waits on the reorder control's ready candidates,
  and was not taken. Runs P14 to P24 (`runs/pick_p14.rst`) search every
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
  (`runs/tree_c1.rst`): after the tree the clock gate enables of the
  reorder control bind (-151.1 ps), and global routing ended with 2,875
  overflows, most on M6, and -931.5 ps, so the outline and the hold
  buffers need work before the next routing pass. The units were proven
  equivalent to the frozen RTL, the reorder control under the
  assumption that its arrival select is the decode of the arriving
  source; the receive port's room outputs changed and have no proof.
  The drain scheduler grew from 14,579 to 24,743 cells, and the block to
  121,357. Splitting the
  large clock gates (run E4) and gating only groups of 64 registers or
  more (run E5) did not help (`runs/tree_e4.rst`). Two RTL steps for the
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
  the count at 332. Global routing of R2 ended with 433 tracks of
  overflow, 320 of them on M6. Slew is over 0.32 ns on 1,932 pins. The
  flow now has an ECO stage on the routed database (`flow/eco.tcl`),
  which repairs slew, load, clock pins, setup and hold and routes the
  changed nets again. It has run only on the platform's gcd example (run
  E13, `runs/eco_e13.rst`), where it cleared hold and repeated exactly.
  The block's own database has not been through it, its run time at this
  size is unknown, and its design repair has no bound of its own.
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
  and one in control logic in run U11, two in control logic in run U15). They need more slots in use than
  the 384 ingress credits can hold and are argued equivalent at the ports
  (run U8). A survivor of U9 to U11 and U15 in `changed_next` of the reorder
  logic appears to change nothing at the ports, because it matters only
  when a resynchronised arrival is drained in its write cycle; that was
  reasoned, not proved. The bank fill check of run U8 relies
  on the allocator filling banks in turn from bank 0 after reset, which the
  interface does not state.

The design is flat, so there is no flat-timing script across a hierarchy.
