..  ============================================================================
..  route_r2.rst : full pass on the frozen RTL and the 50 % outline
..  ============================================================================

=============================================================
Run R2: the frozen RTL on its outline, tree, routes, sign-off
=============================================================

Sections 1 to 5 cover the run up to its stop in detailed routing;
sections 6 and 7 its detailed route again with reshaped pins (R2p), to
the GDS and the first full sign-off run.

1 Run
=====

R2 ran ``make signoff`` at 8 threads from commit ``4b58822`` on an empty
build folder: the RTL frozen at ``cf954c5`` on the outline of commit
``8446376`` (core 250.668 x 376.110 um). Synthesis gave the same netlist
as run P6 (111,537 cells). Its placement is the R2 row of section 1 of the
record of runs P8 to P10, -247.7 ps and -60.5 ns at SS with an ideal clock.

2 Clock tree and hold repair
============================

The tree stage trimmed the leaves with 3,270 delay cells, repaired hold at
both corners (5,835 failing endpoints, 7,392 buffers, -52.3 ps left on an
ingress data path in the flow's view) and then chained delay cells on 792
input port paths (2,957 buffers, all 792 fixed). The block then fills
49.99 % of the core (``scripts/outline.py``) with 14.59 % SLVT cells
(``scripts/slvt_share.py``). ``make clock-report`` on the tree database
(placement estimate, clock wires as M5) gives the figures below.

=====================================  ==============  ==============
Figure                                 SS              FF
=====================================  ==============  ==============
mean insertion                         610.0 ps        392.0 ps
spread over 22,795 registers           65.0 ps         63.5 ps
SRAM clock pins, spread                19.2 ps         25.9 ps
west port registers, worst             32.8 ps late    34.9 ps late
east port registers, worst             17.0 ps early   17.5 ps late
south port registers, worst            12.0 ps late    11.9 ps early
north port registers, worst            4.0 ps early    7.7 ps early
=====================================  ==============  ==============

The west edge misses the 30 ps bound by 2.8 and 4.9 ps.

3 Function timing after the tree
================================

Setup at SS and hold at FF were taken in sessions of one corner each with
``scan_en`` at 0, a propagated clock and the placement estimate with clock
wires as M5.

==========  ==========  ==========  ==============================================
Check       WNS (ps)    TNS (ns)    worst endpoint
==========  ==========  ==========  ==============================================
setup, SS   -553.2      -469.4      enable of a clock gate in ``u_bank_xbar``
hold, FF    -43.6       -12.3       ``u_rx_port`` output register, scan input
==========  ==========  ==========  ==============================================

Setup lost 300 ps of WNS and 400 ns of TNS against the placement, for
three causes.

* Clock gates. Of 343 gates, 265 miss their enable check. A gate's clock
  pin sees the clock 50 to 200 ps before its registers, since its own delay
  and the branch behind it come after it, and the enable logic of the
  per-source state in ``u_reorder_ctrl`` is deep. The worst gate hangs on a
  buffer next to the root and sees the clock at 298 ps.
* A restitched scan chain. One flop's inverted output drove 50.8 fF at
  632 ps of slew, with the next flop of the new chain order far away. No
  repair of slew and load ran after the restitch.
* Skew on the worst data path. The gated launch register sees the clock at
  654 ps and the capture register at 563 ps.

Setup repair after the tree was off (section 3 of the record of runs P8 to
P10).

4 Global route
==============

The first attempt ended after 78 minutes with no database.

.. code-block:: text

   Total         11132527       3828137           34.39%             8 /  6 / 433
   [INFO GRT-0303] Global routing runtime = 01:02:36
   Repair antennas...
   [INFO ANT-0002] Found 0 net violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The 15 passes left 433 tracks of overflow (P6: 724), 320 of them on M6.
The same stop came on the platform's gcd example with every layer at an
adjustment of 0.97 and ``-allow_congestion``. There, leaving out the empty
incremental route around power recovery did not help, and leaving out the
antenna repair did. The repair finds no violation on this platform, which
has no diode cell, so ``MAX_REPAIR_ANTENNAS_ITER_GRT`` is now empty, and
antennas are checked after detailed routing. The second attempt routed the
tree database again from the start with the same result and wrote its
database (pin access 13 minutes, the passes 52, the step 68).

.. code-block:: text

   M4             2108904        766554           36.35%             2 /  1 / 59
   M5             2391217        810647           33.90%             1 /  4 / 50
   M6             2057517        609545           29.63%             4 /  0 / 320
   Total         11132527       3828137           34.39%             8 /  6 / 433
   [INFO GRT-0014] Routed nets: 144966

The later stages of R2 ran the flow's steps straight from that database
at 12 threads, since the commits after ``4b58822`` change the inputs of
synthesis and the tree stage, and the stage stamps would have rebuilt
from synthesis. The settings of the routing, final and GDS steps are the
same as at ``5993650``.

5 Detailed route
================

The detailed router started from R2's global route at 12 threads with
``make``'s steps called directly (section 4). Pin access took 14 minutes
and the first iteration 32 minutes, with 21.5 GB of memory.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 66558.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    600      0   1213      0    477      0    108      0
   EOL                  0      0   2511      0    525      0    560      0    181      0     36      0      6
   Metal Spacing      199      0   1004      0   2436      0   1167      0    239      0    118      0     57
   Recheck             33      0   7286      0   5559      0   2497      0    786      0    177      0     13
   Rect Only            0      0      0      0      0      0      0      0    249      0   5991      0      0
   Short                0      1   2924    132   1066     45   1760     92   1587     50    829     15    144
   eolKeepOut           0      0  16680      0   1781      0   3437      0   1628      0    327      0     30

The second iteration took 43 minutes, with the machine shared with other
runs, and left 17,444 violations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17444.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    209      0    183      0     91      0     52      0
   EOL                  0    776      0    149      0    198      0     50      0     26      0      2
   Metal Spacing       59    173      0   1121      0    196      0     47      0     52      0      3
   Recheck             19    509      0    328      0     36      0      4      0      0      0      0
   Rect Only            0      0      0      0      0      0      0    249      0   5991      0      0
   Short                0    422     12    244      2    212      5     92      4    288      1      6
   eolKeepOut           0   3852      0    525      0    816      0    303      0    130      0      6

Every kind fell to a quarter or less except "Rect Only", which allows only
rectangles on a layer: its 5,991 on M6 and 249 on M5 are unchanged by the
iteration, which points at fixed shapes rather than the router's own
wires. Their cause has not been found. The run was stopped in the third
iteration, so R2 has no routed database, GDS or sign-off run.

6 Pins and the detailed route again (R2p)
=========================================

The "Rect Only" counts match the block's pins. Every signal pin was a
0.064 um square, twice the width of an M6 wire (0.032 um) and not a width
of the layer's width table, so each wire that reached one left a union
that is not a rectangle. The block has 83 pins on M5 (north and south)
and 2,068 on M6 (west and east), and the 249 on M5 are exactly three for
each M5 pin. Commit ``e3163e5`` makes each pin one wire wide and long
enough for the layer's minimum area (M6 0.072 x 0.032 um, M5 0.024 x
0.088 um), and ``scripts/reshape_pins.tcl`` gave R2's global-route
database the same shapes (2,151 pins).

R2p then ran the flow's detailed route, fill, final and GDS steps on that
database at 8 threads, with the settings of commit ``2c575c6``, on a
machine shared with runs R3, E4 and E5 (in the later iterations the
router had about two of its eight threads). No "Rect Only" violation was
left after the first iteration.

=========  ===========  ==========
Iteration  Violations   Elapsed
=========  ===========  ==========
0          60,292       38 min
1          11,280       40 min
2          9,028        25 min
3          1,182        15 min
4 to 11    824 to 422   3 to 15 min each
12         332          14 min
=========  ===========  ==========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 332.
   Viol/Layer          M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      1      0     14      0     26      0      3      0
   EOL                  0      0      3      0     10      0      6      0      1
   Metal Spacing        0      0     18      0     11      0     14      0      1
   Short                1      0      9      1     17      1     94      0      0
   eolKeepOut           0      0     20      0     45      0     33      0      3
   [INFO DRT-0267] cpu time = 18:57:28, elapsed time = 03:21:49, memory = 20194.69 (MB), peak = 23113.98 (MB)

The route took 3 hours 22 minutes with pin access (12 minutes). The 332
violations are left in the database: 121 shorts, 94 of them on M6, 101
end-of-line keep-outs, 44 metal spacings, 44 cut spacings, 20 end-of-line
spacings and 2 cut shorts. The antenna check found no violation. The
final report's own static drop (the flow's default supply points) was
6.37 % on VDD.

The flow's route ECO, one more round of the same router on the routed
database, was tried on a copy (run E6, 4 threads, shared machine). Its
pin access took 29 minutes and its first iteration 49 minutes, after
which the count stood at 332 again; it was stopped in its second
iteration, and no ECO stage was taken into the flow.

7 Sign-off (R2p)
================

The final step wrote the database, netlist and parasitics, and the GDS
step the GDS. The first sign-off run stopped in its netlist reader: the
leaf trim had named each clock delay cell's output net like the cell
(``clock_pad_1``), which Yosys refuses. ``scripts/rename_pad_nets.tcl``
renamed the 3,270 nets in the final database (names only), the netlist
was written again from it, and the flow now names the nets apart
(commit ``179190e``). ``signoff run signoff/rru.toml -j 8 --out
build/signoff/full`` then ran on the renamed database and the GDS, with
the configuration of ``2c575c6``; its structure check was run again with
the entry of commit ``8f6eb18`` for the 71 transmit header bits that the
block overwrites (``--only structure``, 7 of 7 items).

The checks that had reported when this record was written are below,
with the run's own lines for the misses.

============  =======  ===========================================================
Check         Result   Figure
============  =======  ===========================================================
lock          pass     2 of 2
size          pass     2 of 2
design        pass     14 of 14
structure     fail     71 unread inputs (the transmit header bits), pass with
                       the entry of ``8f6eb18``
bench         pass     15 of 15
placement     pass     4 of 4
coverage      pass     3 of 3
equiv         pass     6 of 6, with ``scan_en`` at 0
crossings     pass     2 of 2
gatesim       pass     24 of 24
lvs           fail     63 shorts
grid          pass     7 of 7
rtl           pass     7 of 7, 4 of 74,977 points on random cycles
parasitics    pass     3 of 3
electrical    fail     slew over 0.32 ns on 1,932 pins (worst 1.131 ns),
                       5 pins over 46.08 fF
slack         fail     setup -651.8 ps at SS (7,745 endpoints, -879.9 ns),
                       hold -208.6 ps at SS and -204.8 ps at FF, pulse width
                       -73.5 ps on 8 clock pins
corners       pass     11 of 11
power         pass     3 of 3
mutants       pass     2 of 2, survivors 20, 28 and 94 as before
drc           fail     M6.S.1 (2) and V5.S.1-2-3 (1) in 203 of 1,014 windows
============  =======  ===========================================================

.. code-block:: text

   FAIL  slack        24 of 36 items passed, 2972 s
           fail setup/func/SS: -0.65181 ns (at least 0), u_reorder_ctrl/gen_source[57].present[2]$_DFFE_PP_/QN to u_reorder_ctrl/read_expected[14]$_DFF_P_/D; 7745 of 50833 endpoints miss, by 879.9 ns in all
           fail hold/func/FF: -0.20475 ns (at least 0), u_slot_alloc/free_map[277]$_SDFF_PN1_/QN to u_bank_xbar/gen_channel[2].return_word[215]$_DFFE_PP_/SI; 5534 of 50833 endpoints miss, by 249.6 ns in all
   FAIL  lvs          6 of 7 items passed, 1332 s
           fail shorts: 63 shorts: VSS to clknet_0_u_reorder_ctrl/_44601_ to net41344 to return_data[298], ...
   FAIL  drc          3 of 5 items passed, 3972 s
           fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (94.83, 177.09) in rru, (94.83, 177.08) in rru; stock blocks have none
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (95.17, 178.13) in rru; stock blocks have none

The checks macros, routing, ir, clocks, sdc, constrained, exceptions,
levels, goals, faults and record had not reported when this record was
written, more than 75 minutes into the run, so neither their results nor
the run's verdict are given here. The run cannot pass: slack, electrical,
lvs and drc fail. The flow's own final report gave 6.37 % of static drop
on VDD with its default supply points; sign-off's IR drop from the bumps
of ``[power]`` is among the checks that had not reported.

The project's own checks ran on the same final database and netlist.

==================  =======  ==================================================
Check               Result   Figure
==================  =======  ==================================================
reset four-state    pass     no unknown control output in 400 cycles
head latency        pass     issue to RX at most 3 cycles (bound 6)
SLVT share          pass     14.59 % (20,545 of 140,862 cells)
outline             pass     49.99 % of the core, aspect 1.5004
M7 reservation      miss     1,323 of 3,984 tracks, five short of a third
scan shift          pass     16 of 16 chains, 1,489 random bits each, 22,795 flops
clock report        miss     port registers 46 to 62 ps (SS), 45 to 53 ps (FF)
==================  =======  ==================================================

The clock report on sign-off's parasitics shows why hold fails: the
registers' arrivals spread over 259 ps at SS (612.5 to 871.6 ps, mean
678.6) and 228 ps at FF, against 65 ps in the placement estimate after
the tree, and the SRAM clock pins spread over 184 ps. The tree has no
routing rule of its own and was routed with the signal nets through the
same congestion.


8 Complete sign-off run (R2p)
=============================

The first run had not ended when the pass landed, so ``signoff run
signoff/rru.toml -j 8 --record -v`` ran again on the same final database
and GDS, with the configuration and pending list of ``1312519`` (the
structure entry included). It took 2 hours 27 minutes, most of it in
the port audits of the timing check (one single-threaded session for
each mode at SS, about 1 port in 2.6 s) and in the routing rule check
(18 tiles). Its verdict line:

.. code-block:: text

   SIGNOFF FAIL rru (not signed off): 21 passed; failed: routing, ir, clocks; open: drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that the first run had not reached are below; the others gave
the figures of section 7 again (structure now passes, 7 of 7). The figures
went to ``runs/signoff.csv`` (``--record``).

============  =======  ===========================================================
Check         Result   Figure
============  =======  ===========================================================
exceptions    pass     3 of 3
constrained   pass     19 of 19
sdc           pass     20 of 20
macros        pass     15 of 15
goals         pass     5 of 5 (bench figures)
clocks        fail     port skew 62.1 ps at SS, 56.5 ps at TT, 53.0 ps at FF
                       (bound 47.05 ps; 853 of 2,077 port registers over at
                       SS); clock slew 489.6 ps at TT on 710 pins (bound 60 ps)
ir            fail     VSS 7.85 % (49.4 mV), VDD 3.88 % (24.4 mV), both at
                       ``u_reorder_ctrl/u_slotmap1`` (154.5, 19.8 um)
routing       fail     23 rule groups and 118 shorts from the 332 router
                       violations, all over the bank array and channel 1
============  =======  ===========================================================

.. code-block:: text

   FAIL  clocks       5 of 10 items passed, 6592 s
           fail port_skew/func/SS/clk: 0.062096 ns (at most 0.04705), u_egress_stamp/egress_data[270]$_DFFE_PP_/CLK at 0.6166, mean 0.6786; 853 of 2077 port registers over
           fail slew/func/TT: 489.57 ps (at most 60), u_reorder_ctrl/gen_source[100].present[2]$_DFFE_PP_/CLK; 710 of 22795 pins over
   FAIL  ir           0 of 2 items passed, 7209 s
           fail drop/VSS: 7.8478 % (at most 2), 49.4 mV at u_reorder_ctrl/u_slotmap1/u_macro (154.494, 19.824)
           fail drop/VDD: 3.8797 % (at most 2), 24.4 mV at u_reorder_ctrl/u_slotmap1/u_macro (154.494, 20.208)
   FAIL  routing      4 of 27 items passed, 8792 s
           fail rules/Short/M6: 94 in .../routing/violations.txt: clknet_0_u_bank_xbar/_4693_ and u_bank_xbar/net39450 at 94.128 170.320 um, ...
           fail shorts: 118 shorts: ...

Power at SS came to 104.3 mW. Every new miss stands in ``signoff/pending``
with its figure. The IR drop is analysed in the record of trial E9
(``route_r4.rst``).
