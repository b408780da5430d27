..  ============================================================================
..  tests_u30.rst : test run U30, proofs of the four surviving mutants
..  ============================================================================

==============================================
Run U30: proofs of the four surviving mutants
==============================================

1 Runs
======

Run U30 took the four survivors of the mutant check on commit ``141259d``
and proved with SymbiYosys that none of them can change the block's ports
under the input assumptions given below. No bench case was added, since
each mutant acts only in states that no input sequence reaches within
those assumptions. The proofs are ``formal/prove.sh`` with two
environments, ``formal/reorder_env.v`` for the reorder control and
``formal/alloc_env.sv`` for the slot allocator, and each proof runs one
solver. They were committed in ``5edf5c5``, and this record and its row
in the table of runs after it.

The survivors are those of the mutant draw of sign-off 1.6d, the same as
in run U27. Their changes, as sign-off reports them, are listed below.

======  =================  ====================================================
Mutant  Draw               Change
======  =================  ====================================================
22      all modules        ``check_sequence[7]`` inverted in the carry into
                           bit 9 of ``plus_one``, in ``changed_next`` of
                           ``rtl/reorder_ctrl.v``
91      control logic      ``synced`` of source 109 stuck at 0 in
                           ``skip_later``
94      control logic      ``first_found`` of ``rtl/slot_alloc.v`` stuck at 1
109     control logic      ``second_found`` of ``rtl/slot_alloc.v`` stuck at 1
======  =================  ====================================================

2 Reorder control, mutants 91 and 22
====================================

Both proofs run the reorder control of the RTL with the drain pick and
the gap sweeper, also from the RTL, and check a property that the script
adds to a copy of the unit. The inputs of the three units are free in
every cycle, with the assumptions listed below. The units that drive them
in the block (receive capture, slot allocator, receive port, management)
are not in the proof, so any behaviour of theirs is covered. The slot map
and context register files are cut, and their read data is free. The
property is checked from the edge after the first reset on.

==========================  ===================================================
Input                       Assumption
==========================  ===================================================
``rst_n``                   low on the first edge, free afterwards
``arrival_select``          the one-hot decode of ``arrival_source`` in every
                            cycle, as the receive capture registers both
every other input           free
==========================  ===================================================

Mutant 91 turns ``skip_later`` of source 109 into a constant 0. The proof
shows that ``skip_later`` of source 109 is 0 in every reachable state, so
the mutant gives the same values as the RTL in every cycle. The same
proof on a copy whose release at once sets the release flag on a present
head again (``window_release`` equal to ``window_start``, the rule before
run U27) finds a counterexample of 9 steps.

Mutant 22 changes ``changed_next``, the E plus one of an outcome that sets
E, for sequence numbers whose bits 8 to 0 are 17F or 1FF. That value
reaches the per-source state only as ``final_next_expected``, which the
write of the judged state takes when E moves in the write cycle
(``write_moves``), and it is selected only for an outcome that sets E
(``final_changed``). The proof shows that ``final_valid``,
``final_changed`` and ``write_moves`` are never high together, so the
changed value is never written. This is the argument of run U17, section
4, now proved with the drain pick and sweeper in place. On a copy whose
write-cycle drain is no longer held off a new epoch (``~final_open``
removed from ``write_hit``), the proof finds a counterexample of 5 steps.

3 Slot allocator, mutants 94 and 109
====================================

The allocator of the RTL runs beside a copy that carries the mutation,
both on the same inputs, and their ports (``alloc_valid`` and
``alloc_slot``) must agree from the third edge on. The environment keeps
its own map of the slots held, from the ports: a slot is held from the
edge that loads the allocation register until the edge of its free. The
assumptions on the inputs are listed below.

==========================================  ===================================
Assumption                                  Source
==========================================  ===================================
reset on the first two edges, and no free   reset pipeline
or drain read while reset is low
each free names a held slot, and the two    reorder control and drain, by their
frees of one edge differ                    design
a drain read names a pair that holds a      drain, which frees that slot on the
held slot                                   next edge
at most 384 slots held, the allocation      48 ingress credits on each of eight
register's included                         planes (interface document,
                                            section 2.5)
==========================================  ===================================

The proof is a k-induction of depth 4. The induction also asserts that
the allocator's free map is the inverse of the held map and that both
copies hold the same registers. Mutant 94 acts only when no bank other
than the last one written has a free slot, which takes 448 held slots.
Mutant 109 acts only when exactly one such bank has a free slot and the
drain reads that bank, which takes six full banks and a held slot in the
seventh, 385 in all. Both proofs pass, and with ``first_found`` held at 0
instead the comparison fails on ``alloc_slot`` at step 3. PDR on the same
comparison, with the held slots counted in one chain, had not converged
after ten minutes and was stopped, so the allocator proofs use
k-induction and count the held slots bank by bank.

The bound of 384 is where the credit rule enters. That it holds in the
block is reasoned as in run U8, not proved: a slot is freed on the edge
at which its credit is owed back, and a dropped flit's credit is owed one
edge before its slot is freed, but the credit is granted one edge later
still and the flit that the core sends on it reaches the allocator some
edges after that. The receive capture, the credit counters and the fabric
are not part of the proof.

4 Proof results
===============

Every proof below was run with the script of commit ``5edf5c5`` and its
default limit of 7200 s, each into its own folder under ``build/formal``.
The reorder proofs use PDR (``abc pdr``), and the allocator proofs
k-induction with Yices. The times are sby's wall clock on the shared
machine. A draft of the script with the same properties and environments
gave the same results before the commit. The results are listed below.

==================================  ====================  =======  ==========
Command                             RTL                   Result   Time
==================================  ====================  =======  ==========
``prove.sh skip_later``             ``rtl/``              PASS     352 s
``prove.sh changed_next``           ``rtl/``              PASS     2,713 s
``prove.sh first_found``            ``rtl/``              PASS     97 s
``prove.sh second_found``           ``rtl/``              PASS     105 s
``prove.sh skip_later``             release flag copy     FAIL     663 s
``prove.sh changed_next``           open drain copy       FAIL     266 s
``prove.sh first_found_low``        ``rtl/``              FAIL     20 s
==================================  ====================  =======  ==========

The lines of the passing reorder proofs are::

    engine_0: Property proved.  Time =   318.62 sec
    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)

and of the allocator proofs::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The two copies of the reorder control and the allocator with
``first_found`` at 0 were also built with the bench (Verilator, one job,
no C++ optimisation) to show that they change the ports. The copies stay
in ``build/copies`` and are not committed.

=======================  ======================================================
Copy                     Bench
=======================  ======================================================
release flag             ``single_flit`` fails: ``source 0 skipped from 10843
                         to 10844 with no release due (E unmoved 4 cycles)``,
                         edge 7521, as the RTL before run U27
open drain               ``window`` fails: ``new-epoch restart flit of source
                         115 judged -2 cycles after the pick of e was not
                         delivered``, edge 25073; ``single_flit`` and
                         ``workload`` pass
``first_found`` at 0     ``workload`` fails: ``source 30 sequence 2 delivered
                         before held sequence 1``, edge 2321; ``incast``
                         fails: ``bench: 65 flits of the bank fill not sent
                         in time``
=======================  ======================================================

An unchanged copy of ``rtl/`` passed ``single_flit`` and ``window`` with the
same build.

5 Sign-off checks
=================

Sign-off's bench check ran on commit ``5edf5c5``, whose RTL and bench
are those of ``141259d``, as ``signoff run signoff/rru.toml --only
lock,design,bench -j 2`` (folder ``bench_u30``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 118 s

Its mutant check on the same commit, ``--only mutants -j 2`` (folder
``mutants_u30``), drew the same mutants as the check on ``141259d`` at
the start of the run (folder ``mutants_base``) and gave the same verdicts::

    PASS  mutants      2 of 2 items passed, 686 s
    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The four survivors before and after the run are listed below. Sign-off
counts all four as survivors in both checks.

======  ===================================  ==================================
Mutant  Before, run U27                      After, run U30
======  ===================================  ==================================
22      survivor, argued (run U17)           survivor in sign-off; proved
                                             never written (section 2)
91      survivor, reasoned and model-        survivor in sign-off; proved
        checked unreachable (run U27)        unreachable (section 2)
94      survivor, argued under the credit    survivor in sign-off; proved
        rule (run U8)                        equivalent under the bound of
                                             384 held slots (section 3)
109     survivor, argued under the credit    as mutant 94
        rule (run U8)
======  ===================================  ==================================

6 Open
======

* The allocator proofs rest on the bound of 384 held slots. Its step
  from the credit rule of the interface document is reasoned (section 3),
  not proved.
* The reorder proofs leave the units that feed the reorder control free,
  which covers more than the block can do, and cut the register files.
  They say nothing about the slot map contents.
* Sign-off still counts the four mutants as survivors, and its caught
  shares are unchanged. The project's proofs are not part of ``make
  test`` or CI, and each takes from a minute to about 50 minutes of one
  core.
