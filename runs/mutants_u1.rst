..  ============================================================================
..  mutants_u1.rst : mutant runs on the first passing bench
..  ============================================================================

==============================
Runs U1 and U2: mutants
==============================

1 Runs
======

Both runs are ``signoff run signoff/rru.toml --only mutants -j 6``. U1 ran
on the first bench that passed all twelve runs; U2 ran on the bench with
the checks that U1's survivors called for, as part of ``make test``. Each
took about nine and a half minutes.

2 Results
=========

The caught shares of the two runs are listed below.

==========  =============  =============  ===========
Run         All modules    Control logic  Bars
==========  =============  =============  ===========
U1          21 of 30, 70 % 12 of 20, 60 % 85 %, 70 %
U2          25 of 30, 83 % 13 of 20, 65 % 85 %, 70 %
==========  =============  =============  ===========

3 Tests added after U1
======================

The bench now reads CONTEXT of spread sources in every run and checks its
release count and its reserved bits, checks the post-failure release
setting on its own with release windows derived from the sweep period,
releases a gap in every one of the 128 sources, and clears a plane whose
64 credits were all out at the core. These caught the context RAM's data
bit, the post-failure flag, two per-source release terms and the sweeper's
write phase.

4 Still surviving in U2
=======================

The survivors are listed below with what would catch them.

====================================  ========================================
Survivor                              Test that would catch it
====================================  ========================================
``rx_port`` buffer data bit 37,       output stalls that hold flits with
buffer store enable                   varied sequence numbers in the buffer
``drain_sched`` age code, increment   strict alternation of two sources that
and reset bits                        stay ready
``plane_monitor`` pending adder,      a clear waiting on exactly one credit,
credit timer restart                  and a timeout on every plane
``slot_alloc`` bank choice bit        a drain and an arrival that meet in
                                      one bank
``reorder_ctrl`` merge and same-      drain, release and arrival of one
cycle terms (three)                   source in one cycle, directed
====================================  ========================================

These are listed in ``signoff/pending``.
