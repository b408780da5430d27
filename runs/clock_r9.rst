..  ============================================================================
..  clock_r9.rst : sign-off timing of run R9 and the clock trials after it
..  ============================================================================

=========================================================================
Run R9 at sign-off: late clock leaves, and trials P37 to P39, E19 and E20
=========================================================================

1 Sign-off timing of R9
=======================

R9 is the layout of main's RTL with commit ``16237c6``'s flow
(``runs/signoff_r8.rst``). Its full sign-off was stopped by the end of a
session after the RTL checks, so the timing and electrical groups were run
on their own on its final database (``signoff run signoff/rru.toml --only
timing,electrical -j 6``, run R9t), and drc and routing in a second run
(R9d, ``-j 4``).

==========================  =============================================
Item                        R9t
==========================  =============================================
setup, func                 -314.1 ps at SS, 1,827 of 60,593 endpoints,
                            TNS -98.12 ns; -50.6 ps at TT (13
                            endpoints); met at FF
hold, func                  -209.0 ps at FF (2,825 endpoints, -62.83
                            ns), -205.2 ps at TT, -195.5 ps at SS
setup, shift                met, 4.75 ns of slack at SS
hold, shift                 -209.0 ps at FF, 2,877 endpoints, 52 of
                            them from ``scan_en`` and 425 at scan inputs
pulse width                 7 clock pins at SS, worst -15.7 ps at
                            ``u_rx_capture/mgmt_request_tag[0]``
slew                        189 pins over 0.32 ns at SS (75 at TT, 72 at
                            FF), worst 1.191 ns at a select buffer of
                            ``u_flit_b7_lo``, then the delay cells behind
                            ``clkbuf_6_54_0``
port buffers                ``scan_en`` drives seven scan enable pins
                            and two repair buffers directly
routing (R9d)               12 M4 spacing violations between a flit
                            macro and its first ``pair_data`` pin, no
                            short
drc (R9d)                   every item passes, 3,725 s at ``-j 4``
==========================  =============================================

The worst setup path is the drain pick, from ``code_stored[360]`` to
``pick_position[3]``. Its launch clock arrives at 786.0 ps and its capture
clock at 517.8 ps, so 268 ps of the 314 ps come from the clock. The worst
hold paths at SS run into the bank crossbar's channel 2 write registers,
whose clock arrives at 902.3 ps, and at FF into the management registers
behind a gated leaf of the management unit.

2 Clock arrivals against the estimates
======================================

Every register clock pin's arrival at SS was read three ways: on the
final database with the tree stage's placement estimate (clock wires at
M5's resistance), on the global-route database with the global-route
estimate, and on the final database with sign-off's SPEF.

==================  =======  =======  =======  =======  =======  ========
Estimate            min      p50      p90      p99      max      > 750 ps
==================  =======  =======  =======  =======  =======  ========
placement, final    524.3    606.8    618.3    664.2    688.8    0
global routes       569.3    639.7    684.3    759.0    911.4    384
sign-off SPEF       562.1    624.1    666.3    745.1    902.3    271
==================  =======  =======  =======  =======  =======  ========

Against sign-off, the global-route arrivals lie within -37.7 to +10.2 ps
at every clock pin, and the placement estimate from -10.7 to +289.0 ps.
The difference comes from a few clock nets whose routes run at two to
three times their Steiner length. ``clknet_6_54_0_clk_regs`` (eight sinks
over 61 by 72 um) was routed with 360 um of wire, 136 um of it on M4 and
188 um on M5, and its delay to ``clock_pad_363`` reads 210 ps at
sign-off against 19 ps on the placement estimate. The gated leaves of the
receive capture's and the management unit's request registers read 160
and 152 ps on the global routes against 65 and 21 ps. Of 6,983 clock
nets, 14 exceed 50 ps on the global routes and 10 on the placement
estimate.

3 Trials
========

All five trials used R9's databases, each in a session of its own at 4
threads.

P37, the leaf trim on the global routes
  The tree stage's trim ran on R9's global-route database with the
  global-route estimate: 4,184 delay cells added and 49 taken off, target
  649.2 ps, arrivals from 549.5 to 819.5 ps before and 537.7 to 781.8 ps
  after, worst setup -264.7 ps before and -227.0 ps after on those
  routes. The new cells need routes, and the global router's incremental
  mode refuses that estimate (EST-0005, run P34), so the block was routed
  again in full (699 s). The detours then fell elsewhere: worst setup
  -315.5 ps, hold -150.7 ps, arrivals 570.9 to 831.0 ps. The trial does
  not enter the flow.

P38, clock routes on M3 to M7
  A full global route of R9's tree database with the clock allowed on M3
  as well as M4 to M7 gave 30 clock nets over 50 ps and 9 over 100 ps,
  against 18 and 6 with M4 to M7 in the same session, and setup -443.2 ps
  against -381.2 ps before design repair. It does not enter the flow.

P39, hold repair on the global routes
  ``repair_timing -hold`` on R9's global routes (routed again in the
  session, 894 s), both corners loaded, up to 500 repairs a pass: 2,512
  endpoints failed hold, and 20 iterations in about five minutes added
  10 buffers and took the worst hold from -149.2 to -132.4 ps, each
  iteration estimating every global route again, as in run R7a. The
  trial was stopped, and hold repair stays at the tree stage.

E19, SLVT swap on the routed database
  Cells on the worst paths to the endpoints that miss setup at SS took
  their SLVT twins, with R9's final database and sign-off's SPEF read
  again after each sweep. The twins keep footprints and pins, so no wire
  changes. Setup went from -314.1 ps (TNS -98.12 ns) to -276.7 ps after
  3,127 swaps, -276.5 ps after 505 more and -270.2 ps (TNS -41.14 ns)
  after 244 more. Hold was not read in this trial.

E20, the swap as the ECO stage
  ``flow/eco_vt.tcl`` ran on R9's routed database through the flow, with
  the flow's own extraction, at 4 threads. Its figures before the swap
  equal sign-off's (setup -314.1 ps, TNS -98.1 ns at SS, hold -209.0 ps
  at FF). Two sweeps swapped 3,111 and 500 cells and kept 22 on hold
  paths within 10 ps at FF, and took setup to -276.5 ps and TNS to
  -44.4 ns with hold unchanged. The first version of the script swapped
  while it walked the paths and stopped with signal 11 in
  ``sta::Path::vertex``; it now gathers the cells first.

4 Changes
=========

* ``flow/cts_post.tcl`` bounds clock wires at 60 um in its
  ``repair_clock_nets`` (151 um before), so that a detour of a clock net
  costs less. No run has measured it yet.
* ``flow/cts_post.tcl`` puts every load of ``scan_en`` behind one port
  buffer.
* ``flow/eco_vt.tcl`` makes the swap of E19 the ECO stage's default
  (``ECO_REPAIR = vt``). It extracts in one session and swaps in a second,
  keeps a cell whose output has less than 10 ps of hold slack at FF, and
  stops at 30 % SLVT.

5 Not run
=========

R9's IR drop, power over the sustained window, clock checks and LVS were
not run. The 60 um bound and the port buffer of ``scan_en`` have not been
through a layout.
