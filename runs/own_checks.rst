..  ============================================================================
..  own_checks.rst : the project's own checks, results and fail-once runs
..  ============================================================================

==========================
Run C1: the project checks
==========================

1 Checks
========

The sign-off command judges most of the block. The six scripts below cover
the targets and plan items that it does not. Each prints one summary line
with its figure, exits 0 on a pass, 1 on a miss and 2 when it cannot decide
(a missing tool, file or result line, a crash or a time-out).
``scripts/own_checks.mk`` gives one make target per check, and
``own-checks`` runs them all against ``6_final.odb`` and ``6_final.v`` of
the flow and the RTL in ``rtl/``.

=====================  ===================  ======================================
Target                 Script               Figure and bound
=====================  ===================  ======================================
``reset-x-check``      reset_x_check.py     cycles with an unknown control output
                                            after reset release, none allowed
``head-latency``       head_latency.py      head-slot issue to flit on RX, every
                                            bank, at most 6 cycles
``slvt-share``         slvt_share.py        SLVT share of the cells, at most 35 %
``outline``            outline.py           utilisation within a given band,
                                            aspect 1.5 within 1 %
``m7-reservation``     m7_reservation.py    M7 reservation on the routed block
``scan-shift``         scan_shift.py        16 chains traced and shifted
=====================  ===================  ======================================

1.1 Reset
---------

``tb/reset_x_tb.sv`` holds ``die_rst_n`` low for four cycles, the minimum of
the interface document (Rewarewa-RRU interface, section 1.2), with every
input idle and known, and then samples ``mac_tx_ready``, ``mac_rx_valid``,
``xbar_eg_valid``, ``xbar_eg_plane``, ``xbar_in_credit`` and ``scan_out`` in
the middle of each of the next 400 cycles. That covers the 128 cycles of
initialisation, the 48 credit grants and 224 idle cycles. Icarus Verilog
runs the RTL with the macro and clock gate models of ``tb/models``.

1.2 Head latency
----------------

``tb/head_latency_tb.sv`` sends 256 data flits of 16 sources, sequence 0 to
15 with the restart flag, over all eight planes within the ingress credits,
and holds ``mac_rx_ready`` high. The bank rotation of the allocator puts 32
of them in each bank. Start is the cycle in which the registered
``issue_valid`` of ``drain_sched`` is high for the head slot. End is the
cycle in which ``mac_rx_valid`` is high with that slot's flit on
``mac_rx_data``. The flit is matched by its content, taken from the bank
write of its slot, so no order is assumed. The bench also times the pick
of the same flit (``pick_valid``). The six references into the block stand
together at the top of the bench.

1.3 SLVT share and outline
--------------------------

``slvt_share.py`` counts cells whose master ends in ``_SL`` over all
standard cells. Taps, fill, decap and end caps are counted out, and so are
the macros. ``outline.py`` counts taps and every other standard cell but
FILLER and DECAP, which the platform inserts as fill, and gives the core
that 50 % utilisation would take at an aspect of 1.5, with the width
snapped to the 0.054 um site and the height to the 0.270 um row.

1.4 M7 reservation
------------------

The stripes are routing blockages drawn by ``flow/floorplan.tcl``, and
``flow/pdn.tcl`` sets the M7 straps between them. ``check_floorplan.py``
already checks the share band, the stripe pitch and the power straps on
the placed database. ``m7_reservation.py`` imports those checks rather
than repeating them, and adds three items that need a routed database or
a stricter bound.

* At least a third of the M7 tracks lie in a stripe.
* No free gap between stripes, or between a stripe and the die edge, is
  wider than twice the narrowest stripe plus two track pitches. A third of
  every stretch of M7 is then reserved, allowing one track of rounding on
  each side of a stripe. At present the bound is 8.256 um.
* No signal wire or via on M7 overlaps a stripe. A via is judged by its
  whole bounding box.

A database in which no signal net is routed cannot be judged and fails.

1.5 Scan shift
--------------

``scan_shift.py`` reads the flat netlist and traces each chain from
``scan_in[i]`` through SI and QN pins, across buffers and inverters, to
``scan_out[i]``. A chain net with no successor, with two, or ending at
another scan output is a break, and a scan flop on no chain is a miss. Each
SDFH stage inverts, and so does each inverter. The cell models come from the
kit's TT Liberty of all three thresholds through ``read_liberty`` of Yosys.
The clock gates have a state table that it skips, so the script writes
their model, a latch open while CLK is low. The netlist is then simulated in
Icarus Verilog with ``tb/scan_shift_tb.sv`` and ``scan_en`` high, shifting
random bits for the longest chain plus 64 cycles. Every chain must show its
bits, inverted by its parity, after exactly its length and after no other
delay.

Icarus Verilog was chosen because it needs no build of the cell models and
handles the full netlist in a few minutes (section 2). Verilator was not
tried.

2 Results on the present design
===============================

No routed database and no ``6_final.odb`` or ``6_final.v`` exist yet, so
``make own-checks`` ran the RTL checks and failed the other four for the
missing files. The database checks were also run on the placed database of
run P2 (``build/rru/placed.odb``). The figures are listed below.

=====================  =========================================  ==========
Check                  Figure                                     Verdict
=====================  =========================================  ==========
reset-x-check          400 of 400 cycles unknown, all from         miss
                       ``xbar_eg_plane``
head-latency           3 cycles issue to RX in every bank, pick   pass
                       to RX 5 cycles
slvt-share, placed     14.36 % (18,844 of 131,247 cells)          pass
outline, placed        50.08 %, aspect 1.5000; 50 % core          pass
                       241.056 x 361.530 um
m7-reservation,        1,280 of 3,831 tracks (33.41 %), widest    cannot run
placed                 gap 8.160 um; no signal net routed
scan-shift             no scan netlist                            cannot run
=====================  =========================================  ==========

``xbar_eg_plane`` comes from the T4 egress register of ``egress_stamp``,
which is a datapath register without reset and is loaded only with a flit.
It is unknown until the first egress flit. The check counts it as a control
output and stays as it is, so ``reset-x-check`` misses until the register
is reset or the plane output is otherwise defined.

The head latency is the same in every bank because the RTL counts cycles,
not wire delay. Issue to RX is three cycles (bank read, return register,
port register) and pick to RX is five, as the specification states
(Rewarewa-RRU specification, section 3.2).

The scan shift was also run on a netlist of the real size, the placed
netlist of the block with every DFFHQN swapped for the SDFH of the same
drive and threshold, stitched in netlist order into 16 chains and with
the test enable of every clock gate on ``scan_en``. This stitching was a
scratch edit, not the flow's scan insertion. The run traced 20,309 scan
flops in chains of 1,269 and 1,270, and all 16 chains shifted 1,334 random
bits out after exactly their length. The whole script took 5 min 29 s on
one thread, most of it in the simulation.

3 Fail-once runs
================

Each check was run once on a bad input, recorded below with its command
and its summary line.

3.1 Reset
---------

A scratch copy of the RTL had the reset of the receive buffer's count in
``rx_port`` removed::

    cp -r rtl $SCRATCH/bad_rtl
    sed -i "s/      count <= 3'd0;/      count <= count;/" $SCRATCH/bad_rtl/rx_port.v
    python3 scripts/reset_x_check.py --rtl $SCRATCH/bad_rtl --work $SCRATCH/bad_reset_x

    reset_x_check: MISS 400 of 400 cycles after reset release with an unknown
    control output: mac_rx_valid in 395 from cycle 5, xbar_eg_plane in 400 from cycle 0

The exit code was 1. A first attempt removed the reset of ``init_seen`` in
``rx_port`` instead, and the check did not see it: the unknown value takes
the else branch of ``if (!init_seen)`` in simulation, so the credit
outputs stay known. Section 4 lists this.

3.2 Head latency
----------------

::

    python3 scripts/head_latency.py --bound 2 --work $SCRATCH/bad_head_latency

    head_latency: MISS issue to RX at most 3 cycles (bank 0; banks 4 to 7 3),
    bound 2; pick to RX at most 5; 256 flits

The exit code was 1.

3.3 SLVT share and outline
--------------------------

::

    openroad -python -exit -no_init scripts/slvt_share.py build/rru/placed.odb --bound 10
    slvt_share: MISS 14.36 % SLVT (18844 of 131247 cells), bound 10 %

    openroad -python -exit -no_init scripts/outline.py build/rru/placed.odb --band 40 45
    outline: MISS utilisation 50.08 % (band 40 to 45 %), aspect 1.5000
    (target 1.5 within 1 %)

Both exited with 1. Without a database each ends with ``FAIL could not
run: no database`` and exit code 2.

3.4 M7 reservation
------------------

Two copies of the placed database were given one M7 signal wire each, on
net ``net16`` from y = 20 um to 40 um, one on the last track before the
fourth stripe and one on the first track inside it. The wire was drawn
with ``odb.dbWireEncoder`` in a scratch script.

::

    openroad -python -exit scripts/m7_reservation.py $SCRATCH/m7_outside.odb
    m7_reservation: PASS 1280 of 3831 tracks (33.41 %), widest gap 8.160 um
    of 8.256, 0 signal shapes in stripes, 0 missed

    openroad -python -exit scripts/m7_reservation.py $SCRATCH/m7_inside.odb
    MISS  M7 signal wires              1 of 1 M7 signal shapes of 1 routed nets in
    the stripes: ['net16']
    m7_reservation: MISS 1280 of 3831 tracks (33.41 %), widest gap 8.160 um
    of 8.256, 1 signal shapes in stripes, 1 missed

The first exited with 0 and the second with 1. The placed database itself
ends with ``FAIL could not run: no signal net is routed`` and exit code 2.

3.5 Scan shift
--------------

``scripts/scan_test_netlist.py`` writes the small test netlist: 16 chains
of 3 to 18 SDFHx1 cells of all three thresholds, half of them behind an
ICGx2 whose enable is tied low, with buffers and inverters on the chains.
Its ``open`` form cuts SI of chain 5 at stage 4, and its ``enable`` form
ties SE of one flop of chain 9 low.

::

    python3 scripts/scan_test_netlist.py good > $SCRATCH/t_good.v
    python3 scripts/scan_shift.py $SCRATCH/t_good.v --work $SCRATCH/w_good
    scan_shift: PASS 16 of 16 chains shift 82 random bits out after exactly
    their length (3 to 18 flops, 168 in all)

    python3 scripts/scan_test_netlist.py open > $SCRATCH/t_open.v
    python3 scripts/scan_shift.py $SCRATCH/t_open.v --work $SCRATCH/w_open
    scan_shift: chain 5: 0 chain successors after c5_s3: []
    scan_shift: MISS trace, 1 broken chains, 4 scan flops off every chain

    python3 scripts/scan_test_netlist.py enable > $SCRATCH/t_enable.v
    python3 scripts/scan_shift.py $SCRATCH/t_enable.v --work $SCRATCH/w_enable
    scan_shift: chain 9: arrives after no delay, length 12, 70 wrong bits
    scan_shift: MISS 15 of 16 chains shift 82 random bits out after exactly
    their length (3 to 18 flops, 168 in all)

The good netlist exited with 0, the other two with 1. The stitched placed
netlist with its clock gates left as synthesis made them, test enable tied
low, also failed: every chain read unknown values, because the gated
registers never took a clock edge.

4 Not checked and weaknesses
============================

* The final database and netlist do not exist yet, so ``slvt-share``,
  ``outline``, ``m7-reservation`` and ``scan-shift`` have not run on them.
  The M7 signal wire item has run only on the two test databases above.
* ``reset-x-check`` sees an unknown only where the simulator passes it on.
  Icarus takes the else branch of an ``if`` on an unknown condition, so a
  missing reset whose register only steers such a branch is not found, as
  with ``init_seen``. A gate-level run or a formal reset check would find
  it.
* ``reset-x-check`` holds the inputs idle. It does not show that a control
  output stays known once traffic runs.
* ``head-latency`` measures RTL cycles with ``mac_rx_ready`` high. It says
  nothing of wire delay to the far banks, and a stall of the MAC adds the
  time in the output buffer, which the figure leaves out.
* ``scan-shift`` runs at zero delay and checks only the shift. Capture,
  hold timing along the chains and the clock gates in function mode are
  left to the timing and gate-level checks of sign-off.
* The tracer knows buffers and inverters by the names BUF, HB, INV and
  CKINV. A chain through any other cell reads as a break, which fails
  rather than passes.
