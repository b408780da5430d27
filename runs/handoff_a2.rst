..  ============================================================================
..  handoff_a2.rst : run A2, early and late libraries on P29's route
..  ============================================================================

==============================================================
Run A2: early and late timing libraries and the abstract check
==============================================================

1 Run
=====

Run A2 made the hand-off's timing abstract match the flat block at SS, TT
and FF, on copies of run P29's detailed route (``p29_route.odb``) and its
extraction by the flow, before the ECO's repair (``p29_route.spef``).
Nothing else changed these copies. Every OpenROAD session ran at 4
threads, at most two at once. Every figure below comes from run A2 on
that database and extraction, except those of section 2, which come from
run A2's scratch netlist of one flop.

Run A1 had found the single model of ``write_timing_model`` off the flat
block's clock to output by up to 58.2 ps, with no earliest arc (record
of run A1, section 5). Each corner now has an early and a late
library, whose output tables are timed on the flat block at the model's
own loads, and ``make abstract-check`` holds each library against the
flat arcs it stands for.

2 What OpenSTA reads
====================

A scratch netlist of one flop was timed at SS with ``sta`` 3.1.0 and with
OpenROAD 26Q2. The flop's output buffer drives the port over a wire of
eight segments of 0.1 kOhm and 2 fF each, read from SPEF, and a model of
the netlist was written with ``write_timing_model`` and then read in a
netlist of the die, between a launching and a capturing flop. The tests
and their results are listed below.

=============================================  =============================================
Test                                           Result
=============================================  =============================================
``set_load`` 5 fF, a query, then 50 fF         latest arrival 184.70 ps, where a session
                                               with 50 fF from the start gives 227.74 ps
the same, with ``read_spef`` after the         227.74 ps; over the model's seven loads,
second ``set_load``                            equal to fresh sessions at the three loads
                                               compared (2.88, 23.04 and 184.32 fF)
a SPEF of the output net alone read again      306.81 ps at 50 fF, as a fresh session, and
after ``set_load``, with a second net in the   the second net keeps its parasitics
block's SPEF
model's output pin                             ``capacitance : 16.0000``, the wire of the net
model read in the die, 5 fF on the net         ``report_dcalc`` reads the table at 21.525 fF:
                                               the pin's 16 fF, the 5 fF and the flop's pin
early library (late less 30 ps) read           the hold path takes 118.57 ps from the early
``-min``, late library ``-max``                library, the setup path 146.40 ps from the late
                                               one, in either order of reading and with or
                                               without ``-corner``
``define_scene -liberty_min -liberty_max``     the hold path takes the early library
one library with both arcs on the output       the first arc serves both path types
                                               (148.57 ps for hold, and 116.40 ps for setup
                                               with the early arc first)
the late library alone                         both path types take the late arc
=============================================  =============================================

The hand-off therefore writes an early and a late library per corner, to
be read with ``-min`` and ``-max``. A library with both arcs would give
OpenSTA's hold paths the latest clock to output. The model gives every
output pin the capacitance of its wire in the block, which OpenSTA adds to
the load of the table, so the libraries give the output pins none and
the check reads each table at the port's load plus that capacitance.

3 How the libraries are made
============================

The model session of ``flow/handoff.tcl`` writes the model as before,
then removes the derates and times every output on the flat block again,
earliest and latest, at each of the model's seven loads (1.44 to
92.16 fF). A load set after the first timing query reaches the delay
calculator only once the net's parasitics are read again, so the
session reads a SPEF of the 1,054 output nets after each ``set_load``.
``flow/output_parasitics.py`` writes that SPEF (1.2 MB, in 6 s), and
``flow/handoff_libraries.py`` replaces each output's clock-to-output and
slew tables of the model with the flat figures, the earliest in
``rru_<corner>_early.lib`` and the latest in ``rru_<corner>_late.lib``.
The inputs' setup and hold and the clock's insertion delay stay as the
model writes them, in both libraries.

Reading the whole SPEF again after each load and reading only the output
nets gave the same 29,512 rows of figures at SS, byte for byte. The
session took 10 min 42 s the first way and 3 min 55 s the second, of
which the seven loads took 506 s and 85 s. A session peaks at 3.8 GB.
The model that the new session writes is the same, byte for byte, as
that of the former script at every corner.

The load dependence cannot be taken from the model's own tables with one
flat session per corner. Shifting each model table to the flat figure at
5.76 fF misses the flat block at SS as listed below, in 5,433 of the
14,756 latest table points by more than 2 ps.

=========  ==================  ==================
Load (fF)  Median miss (ps)    Worst miss (ps)
=========  ==================  ==================
1.44       0.33                3.04
11.52      0.71                5.42
92.16      11.56               80.79
=========  ==================  ==================

4 Commands and times
====================

The hand-off and the check ran with the scripts of commit ``bd1901a``::

    make handoff-views HANDOFF=build/abs_a2 HANDOFF_ODB=.../p29_route.odb HANDOFF_SPEF=.../p29_route.spef HANDOFF_GDS=
    make abstract-check HANDOFF=build/abs_a2 HANDOFF_ODB=.../p29_route.odb HANDOFF_SPEF=.../p29_route.spef

The views took 11 min 6 s and the check 4 min 7 s, 15 min 13 s in all,
where the former scripts took 8 min 7 s and 4 min 25 s on the same
inputs. The machine ran other flow sessions at the same time, at a load
average of about 14. Each corner's session took about 3.5 minutes, of
which the seven loads took 83 to 90 s. The libraries and flat arcs are
the same, byte for byte, as those of an earlier pass of the same run with
the scripts of commit ``1b5992f``, which differ only for a SPEF without a
name map. The altered files of section 7 and the netlist of section 6 were
made from that pass. The views' verdict lines were::

    handoff: wrote the parasitics of 1054 output nets to build/abs_a2/work/rru_outputs.spef
    handoff: timed 1054 outputs of the flat slow block at 7 loads in 90 s
    handoff: wrote rru_slow_early.lib and rru_slow_late.lib, clock to output of 1054 and 1054 outputs from the flat block at 7 loads
    handoff: timed 1054 outputs of the flat typical block at 7 loads in 83 s
    handoff: wrote rru_typical_early.lib and rru_typical_late.lib, clock to output of 1054 and 1054 outputs from the flat block at 7 loads
    handoff: timed 1054 outputs of the flat fast block at 7 loads in 88 s
    handoff: wrote rru_fast_early.lib and rru_fast_late.lib, clock to output of 1054 and 1054 outputs from the flat block at 7 loads
    handoff: VDD takes 63 M8 straps as pins
    handoff: VSS takes 63 M8 straps as pins
    handoff: abstract with 22 M7 obstructions around 21 reserved stripes
    handoff: wrote the abstract and the netlists, 30 physical masters left out of rru.v
    pin_order: wrote 2151 pins of p29_route.odb to build/abs_a2/pins: west 1028, east 1040, north 50, south 33
    handoff: no GDS in this hand-off, HANDOFF_GDS is empty

The same targets with ``HANDOFF_SPEF=`` and ``HANDOFF_CORNERS=slow`` ran
the placement estimate of the same database. Its first attempt stopped
at the first line of the output nets' SPEF, which had an empty name map
because the estimate has none. With that fixed (commit ``bd1901a``), the
views took 3 min 38 s and the check passed::

    abstract_check: PASS slow, 12408 arcs within 2.0 ps, worst 0.14 ps (late scan_out[9] clock to output, latest fall), 0 estimates

5 Abstract check
================

Before the change, the former check on the former model gave these
summaries (scripts of commit ``a36033b``)::

    clock to output, latest         2108     34.38          0  mac_rx_data[226] rise (model 822.59, block 856.98)
    clock to output, earliest       2108     57.74          0  xbar_eg_plane[2] rise (model 891.71, block 833.97)
    abstract_check: FAIL slow, 4038 of 8312 arcs off by more than 2.0 ps or unmatched, 0 estimates
    clock to output, latest         2108     22.33          0  mac_rx_data[226] rise (model 645.17, block 667.50)
    clock to output, earliest       2108     39.77          0  xbar_eg_plane[2] rise (model 669.74, block 629.98)
    abstract_check: FAIL typical, 3945 of 8312 arcs off by more than 2.0 ps or unmatched, 0 estimates
    clock to output, latest         2108     15.68          0  mac_rx_data[226] rise (model 548.37, block 564.06)
    clock to output, earliest       2108     30.01          0  mac_rx_data[206] rise (model 582.16, block 552.15)
    abstract_check: FAIL fast, 3843 of 8312 arcs off by more than 2.0 ps or unmatched, 0 estimates

Input setup and hold matched to 0.00 ps at every corner. The former
check read each table at the port's load alone, where OpenSTA adds the
pin's capacitance. At ``mac_rx_data[31]`` (6.16 fF of wire, 5 fF of
load) it read the model at 800.9 ps against the block's 803.9 ps, where
OpenSTA reads 816.8 ps. The new check, given the former model as both
libraries, reads it as OpenSTA does::

    early    clock to output, earliest       2108     59.49          0  xbar_eg_data[9] rise (library 920.89, block 861.41)
    late     clock to output, latest         2108     28.11          0  xbar_eg_plane[1] rise (library 895.69, block 867.59)
    abstract_check: FAIL slow, 4216 of 12408 arcs off by more than 2.0 ps or unmatched, 0 estimates
    early    clock to output, earliest       2108     41.12          0  xbar_eg_data[9] rise (library 692.75, block 651.63)
    late     clock to output, latest         2108     18.12          0  xbar_eg_plane[1] rise (library 668.81, block 650.70)
    abstract_check: FAIL typical, 4216 of 12408 arcs off by more than 2.0 ps or unmatched, 0 estimates
    early    clock to output, earliest       2108     32.42          0  mac_tx_ready fall (library 608.42, block 576.00)
    late     clock to output, latest         2108     12.66          0  xbar_eg_plane[1] rise (library 542.66, block 530.00)
    abstract_check: FAIL fast, 4216 of 12408 arcs off by more than 2.0 ps or unmatched, 0 estimates

Read that way, the model lies above the flat block on every output arc,
by 9.7 to 28.1 ps (latest) and 36.2 to 59.5 ps (earliest) at SS. It is
pessimistic for the die's setup and optimistic for its hold, and never
below the block's latest, which run A1's reading had suggested.

After the change, input setup and hold match to 0.00 ps in both
libraries at every corner, and the check gave these summaries::

    early    clock to output, earliest       2108      0.39          0  mac_rx_data[226] fall (library 808.42, block 808.03)
    late     clock to output, latest         2108      0.38          0  mac_rx_data[226] fall (library 842.46, block 842.08)
    abstract_check: PASS slow, 12408 arcs within 2.0 ps, worst 0.39 ps (early mac_rx_data[226] clock to output, earliest fall), 0 estimates
    early    clock to output, earliest       2108      0.21          0  xbar_eg_data[87] fall (library 608.51, block 608.29)
    late     clock to output, latest         2108      0.20          0  xbar_eg_data[350] fall (library 616.68, block 616.88)
    abstract_check: PASS typical, 12408 arcs within 2.0 ps, worst 0.21 ps (early xbar_eg_data[87] clock to output, earliest fall), 0 estimates
    early    clock to output, earliest       2108      0.16          0  xbar_eg_data[90] fall (library 505.83, block 505.68)
    late     clock to output, latest         2108      0.13          0  xbar_eg_data[132] fall (library 518.34, block 518.47)
    abstract_check: PASS fast, 12408 arcs within 2.0 ps, worst 0.16 ps (early xbar_eg_data[90] clock to output, earliest fall), 0 estimates

6 The libraries read by OpenSTA
===============================

A netlist of the die that holds only the block, with each port of the
block on a port of the die, was timed with ``sta`` at each corner, with
the loads of the constraints on the outputs and no external delay. Its
arrivals and input checks were held against the check's flat arcs. The
largest differences are listed below.

===============================================  ==========  ==========  ==========
Largest difference (ps)                          SS          TT          FF
===============================================  ==========  ==========  ==========
both libraries, input setup and hold             0.00        0.00        0.00
both libraries, latest clock to output           0.38        0.20        0.13
both libraries, earliest clock to output         0.39        0.21        0.16
late library alone, earliest clock to output     41.89       32.10       26.10
former model alone, latest clock to output       28.11       18.12       12.66
former model alone, earliest clock to output     59.49       41.12       32.42
===============================================  ==========  ==========  ==========

The last three rows lie above the flat block on every arc. These figures
equal the check's own, so its reading of the tables is OpenSTA's.

7 The check on altered inputs
=============================

Each altered file was written in a scratch folder from the libraries of
section 4, and the check run on it at SS. The early
library with the earliest rising clock to output of ``mac_rx_data[31]``
lowered by 10 ps at 2.88 and 5.76 fF fails on that arc::

    early    clock to output, earliest       2108     10.01          0  mac_rx_data[31] rise (library 762.97, block 772.98)
      early mac_rx_data[31] clock to output, earliest rise: library 762.97 ps, block 772.98 ps, off by -10.01 ps
    abstract_check: FAIL slow, 1 of 12408 arcs off by more than 2.0 ps or unmatched, 0 estimates

The late library with the model's pin capacitance of 7.58 fF put back on
``xbar_eg_data[3]`` fails on both of its edges::

      late xbar_eg_data[3] clock to output, latest rise: library 871.61 ps, block 850.27 ps, off by +21.34 ps
      late xbar_eg_data[3] clock to output, latest fall: library 856.14 ps, block 839.66 ps, off by +16.48 ps
    abstract_check: FAIL slow, 2 of 12408 arcs off by more than 2.0 ps or unmatched, 0 estimates

The two libraries given in each other's place fail on every output arc::

    abstract_check: FAIL slow, 4216 of 12408 arcs off by more than 2.0 ps or unmatched, 0 estimates

The late library without the timing group of ``xbar_eg_data[3]`` fails on
the unmatched arcs::

      late xbar_eg_data[3] clock to output, latest fall: 839.66 ps in the block, no arc in the library
      late xbar_eg_data[3] clock to output, latest rise: 850.27 ps in the block, no arc in the library
    abstract_check: FAIL slow, 2 of 12406 arcs off by more than 2.0 ps or unmatched, 0 estimates

A missing early library, a late library cut off after 500 kB and a late
library with a stray character on a pin line stop the check with exit 2::

    abstract_check: FAIL could not run: [Errno 2] No such file or directory: '/var/cache/rru/abs/scratch/altered/none_early.lib'
    abstract_check: FAIL could not run: /var/cache/rru/abs/scratch/altered/rru_slow_late_truncated.lib ends inside a group
    abstract_check: FAIL could not run: unexpected '!' after pin(...)

No port arc rests on an SRAM, so the marking of estimates was tried on a
copy of the flat arcs with the outputs ``mac_rx_data[31]`` and
``xbar_eg_data[3]`` marked as passing an SRAM. With the libraries of
section 4 the check passes and counts 8 estimates, and with the lowered
early library it names the miss as an estimate::

    abstract_check: PASS slow, 12408 arcs within 2.0 ps, worst 0.39 ps (early mac_rx_data[226] clock to output, earliest fall), 8 estimates
      early mac_rx_data[31] clock to output, earliest rise: library 762.97 ps, block 772.98 ps, off by -10.01 ps (estimate, SRAM view)
    abstract_check: FAIL slow, 1 of 12408 arcs off by more than 2.0 ps or unmatched, 8 estimates

``handoff_libraries.py`` stops with exit 2 when a flat figure is missing or
an earliest figure lies after the latest::

    handoff: FAIL mac_rx_data[31] rise is not timed on the flat block at 5.76 fF
    handoff: FAIL xbar_eg_data[3] fall at 11.52 fF: earliest 900.0 ps after latest 843.173 ps

8 Open
======

* The check compares each output table at the loads of the constraints
  (5 and 10 fF) only. The table points at 1.44 fF and from 23.04 to
  92.16 fF come from the same flat timing but are not compared.
* The output slew tables are the flat block's slews at the pin, earliest
  in the early library and latest in the late one. Neither the check nor
  the netlist of section 6 compares them.
* The libraries depend on ``read_spef`` dropping a net's reduced
  parasitics when it is read again. A tool version that changes this
  would change the tables, and the check, whose flat session sets every
  load before its first query, would then fail.
* No arc rests on an SRAM, so the marking of estimates has been seen to
  work on an altered copy of the flat arcs only. The libraries themselves
  do not mark such arcs.
* The figures are of P29's route before the ECO. The hand-off of the
  final database has not been run.
* The open items of the project still cite run A1's misses of the model,
  which the libraries of run A2 replace.
