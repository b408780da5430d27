..  ============================================================================
..  tree_e4.rst : clock gate split and gate threshold, runs R3, E4 and E5
..  ============================================================================

================================================================
Runs R3, E4 and E5: clock gate split and the gate size threshold
================================================================

1 Cause
=======

After the tree of run R2, 265 of 343 clock gates missed their enable
check. The tree builder put the gates on a tree of their own and held the
register tree back behind ten delay buffers (about 250 ps) to match the
deepest gated branch, that of one gate in ``u_bank_xbar`` with 1,024
registers. Every gate therefore saw the clock well before the registers
that launch its enable. Two remedies were tried on the placement of run
R3, each up to the end of the tree stage's repair of slew and load, just
before its setup repair.

* E4 split every gate with more than 32 registers by halving its registers
  along the longer side of their box, with a copy of the gate for each
  part (29 gates into 290).
* E5 raised the smallest register group that synthesis gates from 8 to 64
  (``clockgate -min_net_size``), so that the per-source state of
  ``u_reorder_ctrl`` (groups of 15 and 32 registers) takes its enable in a
  multiplexer at the register instead.

2 Runs
======

R3 is ``make grt`` at 4 threads from commit ``e3163e5`` on an empty build
folder, the flow of section 3 of the record of runs P8 to P11 with the
pin shapes of the record of run R2. Its placement gave -212.2 ps and
-264 ns in the flow's view (``scan_en`` free, its setup check dropped).
E4 and E5 ran the tree stage on copies of that placement (E5 from its own
synthesis and placement), at 4 threads, with a database saved before the
setup repair. The figures below are setup at SS with ``scan_en`` at 0, a
propagated clock and the placement estimate, each in a session of its own.

============  ============  ==========  ==========  ============  ==============  =============
Run           Gates         Failing     Gate slack  Trim target   WNS (ps)        TNS (ns)
                            gates       sum (ns)    (ps)
============  ============  ==========  ==========  ============  ==============  =============
R3 (base)     343           187         -14.6       662.0         -258.4          -605.2
E4 (split)    604           281         -24.0       579.5         not reached     not reached
E5 (min 64)   55            9           -1.0        598.1         -316.8          -1,042.7
============  ============  ==========  ==========  ============  ==============  =============

E4's figures are from before the repair of slew and load, since that
repair stopped in every attempt (section 3). E5 synthesised to 119,726
cells (R3: 111,537) and placed at -258.1 ps and -680 ns.

3 Findings
==========

The split brought the register tree 80 ps earlier, but the gates did not
gain: the enables of the copies are the same deep nets, now with 32 loads
each, and the gate clock still came 160 ps before the launching register
of the worst one. The tree stage's repair of slew and load then stopped
each time, twice with an error from the resizer (ORD-2018, ORD-2033) and
once with a segmentation fault in its repair of a driver, both when the
split ran in the tree stage and when it was made on the placement
database beforehand. The database saved just before that repair repaired
without a fault in a new session. The split was taken out again (commit
``edf44ba``).

With the threshold at 64, almost every gate check passes, but the enable
logic now ends at 8,000 more register inputs through a multiplexer, and
setup is worse by 58 ps of WNS and 437 ns of TNS. The enables themselves
are too deep for the cycle, and moving them from the gate to the register
does not shorten them. The threshold stays at 8.

4 Setup repair in run R3
========================

The tree stage of R3 repairs setup on the worst 1 % of failing endpoints
(68 of 6,863). It went from -258.4 to -136.3 ps in 340 iterations and to
-116.4 ps in 590, over two hours and twenty minutes on a shared machine,
and was then stopped without a tree database.

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -258.441 |  -298575.2 |  -605236.1 |   6863
         340* |       2 |     289 |       31 |      2 |    20 |    +0.0% | -136.330 |  -180538.6 |  -432229.5 |   6863
         590* |       8 |     484 |       71 |      4 |    35 |    +0.0% | -116.392 |  -164511.2 |  -355828.4 |   6863
