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
placement in run G1 (`runs/`, drawn by `scripts/layout_png.py`): the bank
array of sixteen flit macros in four columns, the transmit band at the top
and the reorder band at the bottom.

**Status: not signed off.** The RTL is at full size and passes its
testbench and the mutant bars. The flow inserts scan and reaches the clock
tree and global routing. Since run G1, which fixes the channel registers
in bit order, global routing comes within a few thousand tracks of no
overflow, where run F2 had about 100,000. Setup after placement misses by
about 400 ps, hold after the tree is not repaired, and detailed routing,
the GDS and the full sign-off run have not been reached. The RTL is not
frozen.

## Targets

The targets of the specification are listed below against the measured
figures. Bench, coverage and mutant figures come from `make test` at
commit `7ba6d4e` (run U9). The own scripts ran on the RTL at commit
`f4785d8` and on the databases of runs F2 and G1.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Egress throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| Receive throughput | >= 544 Gb/s | 544 | bench, run `workload` |
| TX in to egress out | <= 6 cycles | 6 | bench, run `workload` |
| Same destination, consecutive cycles | <= 1 cycle | 1 | bench, run `same_dest` |
| Failed plane idle, table swapped, credits back | <= 300 cycles | 260 | bench, run `plane_fail` |
| Receive at 128 single-flit sources | 544 Gb/s | 544 | bench, run `single_flit` |
| Head-slot issue to RX, farthest bank | <= 6 cycles | 3 (pick to RX 5) | `scripts/head_latency.py` |
| Setup at SS, 0.941 ns, 5 % OCV | >= 0 ps | -396 ps after detailed placement, TNS -318 ns | run P5, open |
| Hold at FF | >= 0 ps | not repaired; -98 ps before repair on the F2 tree | run F2, open |
| Port register skew at SS | 5 % of the period or 30 ps | 58.6 ps (west), 47.5 ps (east) | run G1, `scripts/clock_report.tcl`, open |
| SLVT share of cells | <= 35 % | 17.2 % | run G1 after the tree, `scripts/slvt_share.py` |
| Static IR drop per rail | <= 2 % | not analysed on a routed database | open |
| Cells after synthesis | about 50,000 planned, 100,000 ceiling | 111,309 | run P5, open (sign-off's size bar of 1.5 times passes) |
| Coverage of lines / branches | 90 % / 90 % | 99.3 % / 99.0 % | run U9 |
| Mutants caught (all / control) | 85 % / 70 % | 90 % (27 of 30) / 95 % (19 of 20) | run U9, `make test` at commit `7ba6d4e` |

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

- Setup after detailed placement misses by 396 ps (run P5, TNS -318 ns).
  The judge of the arrival check and its registered result lead, then the
  drain loop inside `drain_sched` and the enables of the reorder logic's
  clock gates.
- Hold after the tree is not repaired. The tree builder balances the 471
  clock gates against the register tree coarsely (spread 160 ps at SS in
  run G1), the port registers of the west and east edges stand up to 59 ps
  from the mean arrival, and the flow's hold repair does not buffer the
  paths from input ports, so it stalled in run F2. A hold margin of 20 ps
  would also buffer nearly every shift step (16 to 19 ps of slack at FF).
- Global routing of G1 leaves horizontal overflow over the middle columns
  and channel 1. Detailed routing, the final database, the GDS and the full
  sign-off run in both modes have not been reached, and with them IR drop,
  DRC, LVS and the own scan shift and M7 checks on the final database.
- The cell count, above the 100,000 ceiling of the limits and about twice
  the plan, mostly in `reorder_ctrl` (47,027 in its unit synthesis).
- The RTL freeze, and with it the outline. After scan and the tree, without
  hold repair, run G1 fills 49.8 % of the present core of 249.048 x
  373.680 um; at 50 % the core would be 248.562 x 372.870 um
  (`scripts/outline.py`).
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
- The bench has no directed run yet for the meetings that the restructured
  receive path settles: q = E + 16 judged in the cycle of its head's pick,
  a copy of the head being picked, a new epoch judged in the cycle of the
  old head's pick. A version of these sweeps took over 20 minutes to
  compile and was not taken.
- Mutants of the allocator's bank search survive (two over all modules
  and one in control logic in run U9). They need more slots in use than
  the 384 ingress credits can hold and are argued equivalent at the ports
  (run U8). A survivor of U9 and U10 in `changed_next` of the reorder
  logic appears to change nothing at the ports, because it matters only
  when a resynchronised arrival is drained in its write cycle; that was
  reasoned, not proved. The bank fill check of run U8 relies
  on the allocator filling banks in turn from bank 0 after reset, which the
  interface does not state.

The design is flat, so there is no flat-timing script across a hierarchy.
