..  ============================================================================
..  handoff_h1.rst : run A1, pin order, hand-off views and abstract check
..  ============================================================================

====================================================
Run A1: pin order, hand-off views and abstract check
====================================================

1 Run
=====

Run A1 tried the hand-off targets before a routed database exists. The
pin order came from a new floorplan of the current flow, ``make floorplan
NUM_CORES=4`` at commit ``03803f6``, which ran synthesis and the floorplan
in 8 minutes. The views, the abstract check, the port budgets and the
clock reports ran on a copy of run C1's tree database (``4_cts.odb``, flow
of ``0c042cc``, whose tree stage has the same inputs as ``03803f6``),
with placement parasitics, since there is no SPEF before routing. Every
OpenROAD session ran at 4 threads or fewer, with the scripts of commit
``323cf42``. A repeat of the views and the check with the scripts of
``10a6e81`` wrote the same models, flat arcs and abstract, byte for byte.
Every figure below is an estimate after the tree, not a routed figure.

2 Pin order
===========

``make pin-order`` wrote ``doc/pins`` from the new floorplan database:
2,151 pins, 1,028 west, 1,040 east, 50 north and 33 south. ``make
check-pins`` passes on it and on the floorplan database of the main build,
which had the same inputs::

    pin_order: PASS 2151 pins of 2_floorplan.odb match doc/pins

A scratch copy of the floorplan database with ``mac_tx_data[100]`` moved
0.768 um north (one odb box edit) fails it, naming the pin::

    openroad -python -exit -no_init -threads 1 scripts/pin_order.py check build/dev/scratch/2_floorplan_moved.odb doc/pins
      pin mac_tx_data[100]: at (0.036, 306.768), listed at (0.036, 306.000)
    pin_order: FAIL 1 difference between 2_floorplan_moved.odb and doc/pins
    make: *** [Makefile:117: check-pins] Error 1

With ``doc/pins/east.txt`` removed, the check cannot run and fails with
exit 2::

    pin_order: FAIL could not run: no pin order file doc/pins/east.txt

3 Hand-off views
================

The views were written with::

    make handoff-views HANDOFF=build/dev/handoff_a1 HANDOFF_ODB=build/dev/4_cts.odb HANDOFF_SPEF= HANDOFF_GDS=

The placement estimate took 21 s, each corner's model about 2 minutes and
the abstract and netlists 9 s. Its verdict lines were::

    handoff: wrote the placement estimate build/dev/handoff_a1/rru_estimate.spef
    handoff: wrote the slow timing model, parasitics from build/dev/handoff_a1/rru_estimate.spef
    handoff: wrote the typical timing model, parasitics from build/dev/handoff_a1/rru_estimate.spef
    handoff: wrote the fast timing model, parasitics from build/dev/handoff_a1/rru_estimate.spef
    handoff: VDD takes 63 M8 straps as pins
    handoff: VSS takes 63 M8 straps as pins
    handoff: abstract with 22 M7 obstructions around 21 reserved stripes
    handoff: wrote the abstract and the netlists, 30 physical masters left out of rru.v
    pin_order: wrote 2151 pins of 4_cts.odb to build/dev/handoff_a1/pins: west 1028, east 1040, north 50, south 33
    handoff: no GDS in this hand-off, HANDOFF_GDS is empty

The abstract obstructs the implant layers and M1 to M9 over the outline,
except M7, whose obstruction is the 22 gaps around the 21 reserved
stripes. Each model holds setup and hold for 1,024 inputs and clock to
output for 1,054 outputs. The tree database has no GDS, so none was
copied.

An earlier form of the trial kept the placement estimate in each session.
Made before the constraints' ``set_load``, it left the 10 fF outputs
without their load: ``xbar_eg_data[3]`` arrived at 744.4 ps instead of
777.6 ps at SS, with 12.0 fF on its driver in place of 22.0 fF. Made
after it, the model's table appeared to add the 10 fF to each of its own
loads (781.8 ps at 1.44 fF, against 748.6 ps before). The
estimate now goes through a SPEF file that both the models and the check
read, as they read the routed block's.

4 What the timing model holds
=============================

A scratch netlist of one flop, with an input buffer, an output buffer and
a clock buffer, was timed at SS and its model written, to see what
``write_timing_model`` keeps of the constraints. The model's setup value
of ``a`` (14.32 ps for a rising edge) equals the flat value with neither
derate nor uncertainty (1000 - 985.68 ps of slack with the clock at 1 ns),
while with the 5 % derate the flat value is 15.79 ps. The output has one
clock-to-output table, the latest: 99.12 ps at 5 fF, against the flat
latest of 99.12 ps and earliest of 97.10 ps. The model therefore leaves
out the derates and the clock uncertainty and carries no earliest arc.

5 Abstract check
================

The check ran with::

    make abstract-check HANDOFF=build/dev/handoff_a1 HANDOFF_ODB=build/dev/4_cts.odb HANDOFF_SPEF=

Each corner's flat session took about a minute. The summaries are listed
below.

=============================  ==========  ==========  ==========
Worst difference (ps)          SS          TT          FF
=============================  ==========  ==========  ==========
input setup, 2,048 arcs        0.00        0.00        0.00
input hold, 2,048 arcs         0.00        0.00        0.00
clock to output, latest        32.78       21.30       14.96
clock to output, earliest      58.19       41.03       31.44
arcs beyond 2 ps               3,883       3,740       3,519
=============================  ==========  ==========  ==========

::

    abstract_check: FAIL slow, 3883 of 8312 arcs off by more than 2.0 ps or unmatched, 0 estimates
    abstract_check: FAIL typical, 3740 of 8312 arcs off by more than 2.0 ps or unmatched, 0 estimates
    abstract_check: FAIL fast, 3519 of 8312 arcs off by more than 2.0 ps or unmatched, 0 estimates

Every miss is a clock-to-output arc. At SS, 2,107 of the 2,108 earliest
arcs lie more than 2 ps below the model, and of the latest arcs 1,567 lie
more than 2 ps below the model and 209 more than 2 ps above it. The worst
latest miss is ``mac_rx_data[31]``, rising: the flat path has 621.6 ps of
clock, 150.6 ps through the flop, an inverter and the output buffer, and
41.3 ps of wire from that buffer to the pin, 813.5 ps in all, where the
model gives 780.7 ps. Its earliest flat path has 595.3 ps of clock,
26.3 ps less without any derate, because the earliest path takes the low
end of the kit's pin capacitance ranges (2.85 fF against 3.47 fF on the
output of ``delaybuf_141_clk``, the first of ten delay buffers at the
root). A flat session with 1.44 fF on that pin gives 799.8 ps, where the model's
table starts at 770.9 ps, so the model is about 30 ps low at every load,
most of the wire from the buffer to the pin. No port arc passes an SRAM,
so no arc is marked as an estimate.

A scratch model at SS from the same constraints without their
``set_load`` lines lies below the block's latest clock to output on every
arc, by 13.7 ps at the median and up to 52.0 ps, where the model of the
hand-off lies 6.1 ps above at the median, with 32.8 ps below and 26.5 ps
above at the extremes. The loads of the constraints therefore add to the
model's tables, and the model leaves out part of the output wire whatever
the loads. The wires are long: in C1's tree database the driver of an
output stands a median 28.7 um and up to 102.2 um (``mac_rx_data[31]``)
from its pin, measured along x and y, although each port is meant to be a
pin, a short wire and one flip-flop.

A load set on a port after the first timing query changed nothing in the
same session: ``mac_rx_data[31]`` stayed at 794.2 ps for 0, 1.44 and
5.76 fF. The flat sessions of the check therefore set every load before
they time anything, and the load figures above each come from a session
of their own.

A copy of the SS model with the rising setup value of ``xbar_in_data[100]``
lowered by 10 ps (line 47888, -395.19247 to -405.19247) fails on that arc,
which the summary then names::

    input setup                     2048     10.00          0  xbar_in_data[100] rise (model -405.19, block -395.19)
      xbar_in_data[100] input setup rise: model -405.19 ps, block -395.19 ps, off by -10.00 ps
    abstract_check: FAIL slow, 3884 of 8312 arcs off by more than 2.0 ps or unmatched, 0 estimates

A model cut off after 500 kB stops the check with exit 2::

    abstract_check: FAIL could not run: build/dev/scratch/altered/rru_truncated.lib ends inside a group

Since every corner already fails on its outputs, the check has not been
seen to pass on a whole model. Its input arcs match to 0.00 ps at every
corner. No port arc reaches an SRAM, so the marking of estimates has had
nothing to mark and has not been seen to work.

6 Port budgets and clock
========================

``make port-budget PORT_ODB=build/dev/4_cts.odb PORT_SPEF=`` timed mode
``func`` at SS with the full constraints::

    group          budget    part    slack    used  worst port
    mac inputs      380.0   533.0    226.9   306.1  mac_tx_data[456]
    mac outputs     380.0   533.0    183.5   349.5  mac_tx_ready
    xbar inputs     470.0   443.0    135.5   307.5  xbar_in_data[298]
    xbar outputs    470.0   443.0    184.9   258.1  xbar_eg_plane[1]
    die inputs      510.0   403.0    135.6   267.4  die_time[5]
    scan inputs     470.0   443.0    156.3   286.7  scan_in[8]
    scan outputs    470.0   443.0    210.0   233.0  scan_out[8]

``make clock-report CLOCK_ODB=build/dev/4_cts.odb`` at SS and FF and with
``CLOCK_CORNERS=typical`` gave the insertion delays of the integration
notes, section 5. The mean over 22,924 registers is 607.0 ps at SS, 470.8
ps at TT and 395.7 ps at FF. Port registers of the west edge stand up to
55.8 ps (SS), 49.9 ps (TT) and 46.3 ps (FF) from the mean, and of the
south edge up to 43.4 ps (SS), so the report fails its 30 ps bound on
those edges at every corner.

7 Open
======

* The timing models miss the flat block's clock to output by up to
  32.8 ps (latest) and 58.2 ps (earliest) at SS, and the abstract check
  fails. The model needs the block's own earliest and latest clock to
  output before the hand-off can pass.
* Output drivers of C1's tree database stand a median 28.7 um and up to
  102.2 um from their pins, with up to 41 ps of wire at SS, although every
  port is registered next to its pins. Shorter output wires would also
  shrink the model's error.
* Every figure here is a placement estimate after the tree. The routed
  figures come from ``make handoff`` on the final database.
