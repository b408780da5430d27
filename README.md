# Rewarewa-RRU

The Rewarewa-RRU is the link-failure reroute and telemetry unit of one 400G
accelerator port on a scale-up switch die. It sprays the port's flits over
eight spine planes by weighted round-robin with per-destination sequence
numbers, restores per-source order on receive in a 512-slot reorder buffer,
watches every plane and takes a failed one out of the spray tables while
traffic runs. It is one flat ASAP7 block at 1.0625 GHz with 23 SRAM macros,
moving one 512-bit flit each way per cycle (544 Gb/s).

![Placed rru](runs/layout_place.png)

The picture shows the placement density of the block after detailed placement in run P2 (`runs/`): the
bank array of sixteen flit macros in four columns, the transmit band at the
top and the reorder band at the bottom.

**Status: not signed off.** The RTL is at full size and passes its
testbench; the flow reaches placement. Timing after placement misses by
about 1.15 ns, and routing, sign-off and the RTL freeze are still to come.

## Targets

The targets of the specification are listed below against the measured
figures. Bench figures come from `signoff run signoff/rru.toml --only
lock,design,bench` at the commit that adds this README.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Egress throughput | >= 544 Gb/s | 544.0 | bench, run `workload` |
| Receive throughput | >= 544 Gb/s | 544.0 | bench, run `workload` |
| TX in to egress out | <= 6 cycles | 6 | bench, run `workload` |
| Same destination, consecutive cycles | <= 1 cycle | 1 | bench, run `same_dest` |
| Failed plane idle, table swapped, credits back | <= 300 cycles | 260 | bench, run `plane_fail` |
| Receive at 128 single-flit sources | 544 Gb/s | 544.0 | bench, run `single_flit` |
| Head-slot issue to RX, farthest bank | <= 6 cycles | 5 by design, not yet measured by a script | open |
| Setup at SS, 0.941 ns, 5 % OCV | >= 0 ps | -1,148 ps after placement | run P2, open |
| Hold at FF | >= 0 ps | not yet timed | open |
| SLVT share of cells | <= 35 % | 14.4 % after placement | run P2 (no own script yet) |
| Static IR drop per rail | <= 2 % | not yet analysed | open |
| Cells after synthesis | about 50,000 planned, 100,000 ceiling | 111,643 | run S2, open (sign-off's size bar, 1.5 x 100,000, passes) |
| Mutants caught (all / control) | 85 % / 70 % | 83 % / 65 % | run U2, open |

## Use

The tools needed are the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus
Verilog, KLayout and, for the protocol models only, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench and mutant checks |
| `make ci-flow` | synthesis, floorplan and global placement, then the floorplan check |
| `make ci-early` | sign-off's early check of constraints and taps on the placed database |
| `make place` | the flow through detailed placement, with scan flops and chains |
| `make cts`, `make grt`, `make route` | the clock tree, global routing, and detailed routing with fill |
| `make final`, `make gds` | the final database with per-corner timing, and the GDS |
| `make clock-report` | insertion delay and port register skew at SS and FF (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `make signoff` | the flow to GDS, then sign-off, the clock report and the project's own checks |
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

- Setup timing after placement (-1,148 ps in run P2) in the one-cycle drain
  loop of `drain_sched` and `reorder_ctrl`, and a trial global route that
  overflows over the bank array.
- The cell count, above the 100,000 ceiling of the limits and about twice
  the plan, mostly in `reorder_ctrl`.
- Scan insertion, clock tree, routing, GDS, the full sign-off run, the
  project's own scripts for the scan shift, the four-state reset check, the
  SLVT share and the head-slot latency, and the RTL freeze.
- The CI flow stops after global placement; it checks constraints, taps
  and the floorplan there, but not yet the power grid's connectivity.

The design is flat, so there is no flat-timing script across a hierarchy.
