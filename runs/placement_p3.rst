..  ============================================================================
..  placement_p3.rst : placement of the restructured receive path
..  ============================================================================

=====================================
Run P3: placement with scan and ports
=====================================

1 Run
=====

``make place NUM_CORES=8`` took the RTL of commit ``37f491c`` (drain loop
inside the scheduler, two-stage arrival check,
per-channel crossbar, faster bank choice, trimmed plane monitor) through
synthesis, floorplan with the scan swap, global placement with the chain
stitch, repair and detailed placement. Synthesis ran with the port-path
search of commit ``cea01cb``, which also kept about 1,400 registers behind
the SRAM macros off clock gates. Commit ``52c4372`` narrows the search for
later runs.

2 Results
=========

The figures of the synthesis and placement reports are listed below, with
P2 for comparison.

==============================  ==============  ==============
Figure                          P2              P3
==============================  ==============  ==============
cells after synthesis           111,643         113,430
flops swapped to scan           none            22,624
scan chains                     none            16 of 1,414
setup WNS, global placement     not taken       -623 ps
setup WNS, detailed placement   -1,148 ps       -580 ps
setup TNS, detailed placement   -5,573 ns       -2,581 ns
==============================  ==============  ==============

The cells by unit after synthesis are listed below.

==================  =========
Unit                Cells
==================  =========
``reorder_ctrl``    45,822
``drain_sched``     14,987
``rx_port``         10,429
``bank_xbar``       9,532
``plane_monitor``   7,893
``slot_alloc``      7,062
``tx_port``         5,845
``egress_stamp``    3,289
``spray``           3,032
``rx_capture``      2,193
``mgmt``            1,945
other units         1,165
==================  =========

3 Paths
=======

The flow times ``scan_en`` at the functional period, because it leaves the
enable free for hold repair of the shift paths. Of the 26,288 failing
endpoints, 18,096 are scan enable pins, which sign-off does not time in
``func``. The other 8,192 are listed below by end and start.

=============================================  ==========  =========
End, start                                     Endpoints   Worst
=============================================  ==========  =========
E and release flops of every source, from      5,306       -346 ps
the arrival check's bypass flag
scheduler age and code, from the ready flops   2,170       -108 ps
(the drain loop)
allocator candidates, from the discard mask    634         -580 ps
ingress credits, from the discard mask         56          -140 ps
context RAM write data, from its read data     23          -104 ps
=============================================  ==========  =========

The drain loop, the worst path of P1 and P2, now misses by 108 ps and stays
inside ``drain_sched``. The discard's free of a slot reaches the
allocator's free map and candidate search in the same cycle, and the
arrival check's result is written to all 128 sources from a judge that
takes most of the period.

4 Next
======

The pick is to be written as parallel searches per class, the discard's
free and credit registered, the arrival's write moved to a registered write
bus, and the context RAM's read data registered before the write. These
are RTL changes from this run's report.

5 Run P4
========

P4 is the global placement of CI on commit ``0286cb3`` (RTL of
``f4785d8``: pick with per-class group search, discard free and credit
registered, context read data registered, plane timer at its own width,
and the narrowed port-path search). Its figures are listed below against
P3 at the same stage.

==============================  ==============  ==============
Figure                          P3              P4
==============================  ==============  ==============
cells after synthesis           113,430         110,256
registers kept off clock gates  2,886           1,469
setup WNS, global placement     -623 ps         -494 ps
setup TNS, global placement     -2,570 ns       -5,134 ns
==============================  ==============  ==============

The allocator and context RAM paths no longer lead. The worst endpoints are
now the E and release flops of the sources, written from the arrival
check's judge (-494 ps). TNS at this stage also counts the scan enable
pins, which the flow times at the functional period, and more of them are
behind clock gates since the port-path search was narrowed. Detailed
placement of P4 was not run.
