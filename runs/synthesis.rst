..  ============================================================================
..  synthesis.rst : first syntheses and the bank count
..  ============================================================================

===============================
Runs S1 to S3: bank count
===============================

1 Cause
=======

The specification plans about 50,000 cells and lets the bank count move
between four and eight after the first synthesis. The three syntheses ran
the flow's synthesis step (``make synth``) on the full RTL with all 23
macros. S1 took the first complete RTL. S2 took the RTL on which every
testbench run first passed, and S3 the same RTL with ``BANKS`` set to 4.
The flow maps with ``-noabc``, which gives more and smaller cells than
ABC's mapping.

2 Results
=========

The cell counts by unit are listed below, from ``synth_stat.txt``.

==================  =========  =========  =========
Unit                S1         S2         S3
==================  =========  =========  =========
``reorder_ctrl``    58,754     47,718     44,639
``plane_monitor``   12,333     12,476     12,476
``drain_sched``     11,984     11,556     11,556
``rx_port``         9,794      9,596      9,596
``slot_alloc``      9,158      7,486      6,800
``tx_port``         5,737      6,265      6,271
``bank_xbar``       9,400      5,093      5,093
``egress_stamp``    3,171      3,171      3,171
``spray``           3,538      2,898      2,850
``rx_capture``      2,193      2,193      2,193
``mgmt``            1,865      1,865      1,865
other units         2,754      1,326      1,315
total               130,681    111,643    107,825
==================  =========  =========  =========

3 Decision
==========

Four banks save 3,818 cells, 3.4 % of the total, of which 3,079 fall in
``reorder_ctrl``, whose logic the bank count barely touches, so most of the
difference is the spread between two mappings. Four banks also leave the
allocator one spare slot. With 384 ingress credits, a free slot in a bank
other than the drain's read bank is certain only while the slots minus the
credits are at least the slots of one bank minus one. Eight banks meet that
with 65 to spare (128 free slots against 63), four banks with exactly 1
(128 against 127). Eight banks also keep the planned floorplan of two channels.
``BANKS`` stays 8.

Neither count is near 50,000. The gap lies in ``reorder_ctrl``, whose
per-source update of 128 expected sequences, maps and epochs is written as
128 copies of the same next-state logic, and in ``plane_monitor``'s 64-bit
latency sums. The count is above the limits' ceiling of 100,000 cells,
though within sign-off's size bar of 1.5 times that, and is an open item.

4 Not checked
=============

The counts are from synthesis only; SLVT share, timing and the placed
instance count of S2 and S3 were not taken.
