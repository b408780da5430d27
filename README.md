# Rewarewa-RRU

The Rewarewa-RRU is the link-failure reroute and telemetry unit of one 400G
accelerator port on a scale-up switch die. It sprays the port's flits over
eight spine planes by weighted round-robin with per-destination sequence
numbers, restores per-source order on receive in a 512-slot reorder buffer,
watches every plane and takes a failed one out of the spray tables while
traffic runs. It is one flat ASAP7 block at 1.0625 GHz with 23 SRAM macros,
moving one 512-bit flit each way per cycle (544 Gb/s).

![Placed rru](runs/layout_place.png)

The picture shows the placement density of the block after detailed
placement in run P3 (`runs/`): the bank array of sixteen flit macros in four
columns, the transmit band at the top and the reorder band at the bottom.

**Status: not signed off.** The RTL is at full size and passes its
testbench. The flow inserts scan and reaches the clock tree and global
routing (run F1). Setup after placement misses by about 500 ps (runs P3
and P4). Detailed routing, the GDS and the full sign-off run have not been
reached, and the RTL is not frozen.

## Targets

The targets of the specification are listed below against the measured
figures. Bench, coverage and mutant figures come from `make test` at
commit `edd2899`. The own scripts ran on the RTL at commit `f4785d8` and on
the databases of runs P3 and F1 (RTL of commit `37f491c`).

| Target | Bound | Measured | Source |
|---|---|---|---|
| Egress throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| Receive throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| TX in to egress out | <= 6 cycles | 6 | bench, run `workload` |
| Same destination, consecutive cycles | <= 1 cycle | 1 | bench, run `same_dest` |
| Failed plane idle, table swapped, credits back | <= 300 cycles | 260 | bench, run `plane_fail` |
| Receive at 128 single-flit sources | 544 Gb/s | 544 | bench, run `single_flit` |
| Head-slot issue to RX, farthest bank | <= 6 cycles | 3 (pick to RX 5) | `scripts/head_latency.py` |
| Setup at SS, 0.941 ns, 5 % OCV | >= 0 ps | -580 ps after detailed placement (P3), -494 ps after global placement (P4) | runs P3 and P4, open |
| Hold at FF | >= 0 ps | -156 ps after the tree, before repair | run F1, open |
| Port register skew at SS / FF | 5 % of the period or 30 ps | 39.7 / 52.7 ps (east) | run F1, `scripts/clock_report.tcl`, open |
| SLVT share of cells | <= 35 % | 18.5 % | run F1, `scripts/slvt_share.py` |
| Static IR drop per rail | <= 2 % | not analysed | open |
| Cells after synthesis | about 50,000 planned, 100,000 ceiling | 110,256 | run P4, open (sign-off's size bar of 1.5 times passes) |
| Coverage of lines / branches | 90 % / 90 % | 99.2 % / 98.8 % | `make test` |
| Mutants caught (all / control) | 85 % / 70 % | 80 % (24 of 30) / 85 % (17 of 20) | `make test`, open |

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

- Setup after placement misses by 580 ps (run P3, detailed placement) and
  494 ps (run P4, global placement of the later RTL). The arrival check's
  write of E to all 128 sources leads, then the drain loop inside
  `drain_sched` (-108 ps in P3).
- Hold repair after the tree faced 25,007 endpoints, nearly all scan
  inputs, because the chains are stitched by location across branches of
  different latency. Chains are to follow the tree's leaves.
- Detailed routing, the final database, the GDS and the full sign-off run
  in both modes. With them go IR drop, DRC, LVS and the own scan shift and
  M7 checks, which need the final database. Global routing of F1 still
  overflowed by at least 42,686 tracks at its fifth pass, over the middle
  of the bank array and the slot map RAMs.
- The cell count, above the 100,000 ceiling of the limits and about twice
  the plan, mostly in `reorder_ctrl` (45,565 in run P4).
- The RTL freeze, and with it the outline. At 50 % utilisation after scan
  and the tree, without hold repair, the core would be 249.048 x 373.680 um
  (93,064 um2) and the die 253.368 x 380.160 um (run F1,
  `scripts/outline.py`).
- Review row V1 is fixed only for a release request that meets the new
  epoch's arrival in one cycle. A request whose new epoch was judged one or
  two cycles before it still starts, because the request does not carry
  the state it was based on.
- The pipeline model's configuration `pipeline` misses on a rule that the
  interface document has since relaxed (run M2). The model has not yet
  taken the new wording.
- The testbench has no directed run yet for the meetings that the
  restructured receive path settles: q = E + 16 judged in the cycle of its
  head's pick, a copy of the head being picked, a new epoch judged in the
  cycle of the old head's pick, a release step that waits for a drain, and
  the release request against a new epoch of review row V1. A version of
  these sweeps was written, but its bench took over 20 minutes to compile
  and was not taken.

The design is flat, so there is no flat-timing script across a hierarchy.
