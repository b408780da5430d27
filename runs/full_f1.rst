..  ============================================================================
..  full_f1.rst : first full pass from placement towards GDS
..  ============================================================================

=====================================
Run F1: clock tree and global route
=====================================

1 Run
=====

F1 took the placed database of run P3 into the stages after placement:
the clock tree with its post-tree hook (SRAM clocks joined, constraints
read again, repair), then global routing. The RTL moved on after P3's
synthesis, so the content stamps of ``make`` would have synthesised again.
F1 therefore called the flow's steps directly, with the settings of
``flow/config.mk`` at commit ``7cc5da1`` and the same thread count
(``do-4_1_cts do-4_cts``, then ``do-5_1_grt``, 8 threads).

Detailed routing, the final report, the GDS and the full sign-off run in
``func`` and ``shift`` were not reached. The reasons are below.

2 Clock tree
============

The first tree put each SRAM's clock gate on the register tree with nothing
behind it, because the SRAM clock pins are held back while the tree is
built. Latency balancing then gave that empty branch a chain of 35 delay
buffers. At the fast corner the clock of bank 2's low macro arrived at
917 ps, against 474 ps at its write registers::

    clkbuf_leaf_19_clk/Y (BUFx12f_ASAP7_75t_L)         830.7
    .../u_flit_b2_lo/u_clock_gate/u_icg/GCLK (ICGx2)    913.8
    .../u_flit_b2_lo/u_macro/clk (fakeram7_64x256)      917.3
    slack (VIOLATED)                                   -391.2

Hold repair began at -643 ps over 26,868 endpoints. The gates are now taken
off the tree as well and join it after the tree, at the input of the
nearest leaf buffer (commit ``7cc5da1``).

With that change, hold before repair was -156 ps (TNS -276 ns) over 25,007
endpoints, nearly all of them scan inputs (SI). The chains are stitched by
location across branches of different latency, so many shift paths run
from a late flop into an early one. After 1,670 passes and 2,470 buffers
hold repair stood at -129 ps and TNS -247 ns, a rate that would have taken
hours. F1 then built the tree again with hold repair switched off
(``HOLD_SLACK_MARGIN=-2000`` on the command line, not in the committed
settings), so that routing could be judged. Setup repair after the tree was
off as well (``SETUP_SLACK_MARGIN = -2000``, commit ``82e30ce``):
in the first attempt it gained 80 ps in 170 passes over 31,077 failing
endpoints.

The tree of F1 is reported below by ``scripts/clock_report.tcl`` (``make
clock-report`` on ``4_cts.odb``, placement estimate, clock wires as M5),
one corner a session. The port skew bound the script applies is the
tighter reading of the limit, 30 ps.

======================================  ================  ================
Figure                                  SS                FF              
======================================  ================  ================
mean insertion at the registers         656 ps            424 ps
spread over all 22,624 registers        132 ps            112 ps
SRAM clock pins against the mean        -210 to +2 ps     not reported
port registers, west (957)              26.9 ps           34.7 ps
port registers, east (1,040)            39.7 ps           52.7 ps
port registers, north (49)              11.7 ps           19.2 ps
port registers, south (32, scan)        38.1 ps           38.4 ps
======================================  ================  ================

The first FF report stopped on two SIMPLE libraries at FF in the kit. The
script now names each library by the release that the platform reads.

After the tree the block had 130,049 standard cells beside its taps, at a
utilisation of 53.5 %, with 18.5 % SLVT (``scripts/slvt_share.py``,
``scripts/outline.py``).
At 50 % and an aspect of 1.5 the core would be 249.048 x 373.680 um. Hold
repair would add to this.

3 Global route
==============

Global routing (``do-5_1_grt`` with the layer adjustments of
``flow/global_route_pre.tcl``, M2 0.50, M3 0.35 and M4 to M7 0.25) spent
about 18 minutes on pin access and the first passes, then ran its extra
passes to remove overflow at two to five minutes each. It had reached pass
8 of 30 after about 45 minutes and was stopped there. The only figures are
those of the congestion report that it writes every fifth pass
(``congestion-5.rpt``), which lists 13,491 congested tiles with a total
overflow of 42,686 tracks, where the trial route of P2 had 62,062. The
report's horizontal entries stop at 10,000, so the total is a lower bound.

By net, 18,992 of the overflow is on nets of ``bank_xbar`` and 10,469 on
nets of ``reorder_ctrl``. By place, in tiles of 40 um, the overflow lies in
two spots. The first is the south band between x = 120 and 160 um, under
the slot map RAMs (19,597). The second is over the middle of the bank array,
x = 80 to 200 um and y = 120 to 240 um (about 18,000), where the write
words cross from the east edge to channel 1 and the read words to the west
edge on M5 to M7 above the macros. Detailed routing was not started.

4 Next
======

Chains should be stitched in the order of the clock tree's leaves, with
each chain kept within one branch where it can be, so that hold repair on
the shift paths shrinks to the few crossings. The slot map RAMs of the
south band need their logic spread around them, and the array needs the
per-channel registers fenced between their columns and the two flit buses
given their own layers over the macros. The setup misses of P3 are
RTL work (``placement_p3.rst``). Detailed routing of this size is expected
to take about two hours at 8 threads, so a full pass needs a session of
its own.
