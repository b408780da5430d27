..  ============================================================================
..  tests_u36.rst : mutant proofs on the repaired RTL
..  ============================================================================

=====================================
Run U36: mutant proofs on main's RTL
=====================================

1 Cause
=======

Sign-off's mutant draw on the repaired RTL (run U33) leaves mutants 25
(``changed_next`` in the reorder control), 92 (``synced`` of source 109
stuck at 0 in ``skip_later``) and 95 (``first_found`` of the allocator
stuck at 1). They match the properties of ``formal/prove.sh`` that run
U30 proved on an older RTL.

Run again unchanged on commit ``13f934a``, two of the three failed at once::

    prove: changed_next: FAIL   (assertion at step 3)
    prove: first_found: FAIL    (alloc_env.sv:137, free map against held slots, step 2)

The environments were older than the reset copies of run S4. The
allocator's ``bank_rst_n`` and the reorder control's ``group_rst_n`` were
left unconnected, so the solver drove them freely and reset single banks
and groups at will. The same ``first_found`` proof on commit ``5edf5c5``
still passes (k-induction, 86 s on this machine), so the solver had not
changed.

2 Fix
=====

Both environments tie every reset copy to ``rst_n``, as the reset
pipeline does, and the reorder environment takes ``visit_kept_out`` of
``plane_hold`` as a free input, so the proofs hold for any verdict of
that unit (commit ``2847fd7``).

3 Result
========

The proofs were run on commit ``2847fd7``, one solver each, three at a
time.

====================  =======  ===========================  ===============
Property              Mutant   Result                       Time
====================  =======  ===========================  ===============
``skip_later``        92       PASS (PDR)                   330 s
``changed_next``      25       PASS (PDR)                   2,524 s
``first_found``       95       PASS (k-induction)           86 s
``first_found_low``   none     FAIL at step 3, as intended  under a minute
====================  =======  ===========================  ===============

``first_found_low`` drops allocations in the copy, and the port
comparison (``mutant_valid == unit_valid``) fails on it, so the
environment still sees a change at the ports. The proofs cover the units
named in each environment only: ``plane_hold``'s verdict is free, and the
allocator proof assumes the bound of 384 held slots from the ingress
credits, which follows by reasoning and is not proved here.
