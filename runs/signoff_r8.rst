..  ============================================================================
..  signoff_r8.rst : sign-off of run R8 and the route of run R9
..  ============================================================================

==========================================
Runs R8 and R9: the repaired RTL laid out
==========================================

1 Runs
======

Both runs are ``make signoff`` from a clean clone with an empty ``build/``,
``env -i``, an empty HOME and the Makefile's thread counts. Their RTL,
constraints and sign-off configuration are main's.

R8 is commit ``9fa1f73``'s flow, without the steering caps of run P36. A
stop ended it in its global route, and it was started again with the same
command in the same clone, whose content stamps kept synthesis to the
clock tree. The global route was done again and gave the same overflow.

R9 is commit ``16237c6``'s flow, with the steering caps, delay chains for
the shift paths that the shift repair leaves short (``flow/shift_hold.tcl``)
and leaf lifts only to a driver within 40 um (``flow/clock_trim.tcl``).
Its first start stopped at the new placement hook, which read
``MACRO_PLACE_HALO``, a variable that the placement stage does not see.
Its detailed route was killed once by the kernel for want of memory
(``Out of memory: Killed process 32257 (openroad.bin)``, 28.2 GB) while
R8's sign-off compiled its gate-level simulations, and was started again
from its stamps.

2 Flow figures
==============

The flow's own figures of both runs are listed below.

================================  ========================  ========================
Figure                            R8                        R9
================================  ========================  ========================
plane_hold in south band (um2)    721 of 4,863 (placed)     4,538 of 4,757 (global)
setup after placement repair      -20.6 ps                  -10.5 ps
SLVT cells after placement        36,723 of 171,733         31,544 of 167,026
clock arrivals at SS after trim   607.7 to 880.1 ps         524.3 to 688.6 ps
leaves lifted                     98                        0
hold endpoints short after the    3,081 func (84 left)      59 func, 2,773 shift
tree, before the chains                                     (none left)
utilisation after the tree        58.23 %                   57.13 %
global route overflow             689 (M6 532, M4 129)      91 (M5 50, M7 21)
global route stage                89 min                    38 min
setup at global route, SS         -748.1 ps before repair   -269.6 ps after repair
detailed route                    912 violations, 93 min    12 violations, 66 min
================================  ========================  ========================

R9's worst setup paths at global route are the drain pick
(``code_stored`` and ``restart`` to ``pick_position``, -269.6 ps) and the
sweeper's context write word (``fail_active`` to ``wdata_in[24]`` to
``[39]``, -246.5 ps).

3 Sign-off of R8
================

The checks that had ended when these records were written are listed
below (``signoff run`` at ``-j 8``). Lock, frozen, rebuilt and antenna
were not applicable; size, design, structure, bench (15 of 15), equiv,
coverage, crossings, gatesim (24 of 24), rtl, mutants, parasitics and
corners passed.

==============  ======  ===============================================
Check           Status  Figures (from its reports)
==============  ======  ===============================================
slack           OPEN    ``func`` setup -615.6 ps at SS, 4,632 of 61,648
                        endpoints, TNS -338.85 ns (TT -214.5 ps, FF
                        -123.3 ps); hold -250.0 ps at FF, 8,649
                        endpoints, TNS -737.92 ns (SS -243.1 ps, TT
                        -240.0 ps); ``shift`` setup met (3.75 ns at
                        SS), hold -250.0 ps at FF, 8,657 endpoints,
                        8 of them from ``scan_en``, 531 at scan inputs
electrical      FAIL    470 pins over 0.32 ns of slew at SS (205 at
                        TT, 208 at FF), worst 1.011 ns at the input of
                        clock leaf buffers; no capacitance or fanout
                        miss; 6 of 13 items pass
drc             FAIL    3 of 11 items pass; 192,309 markers, from the
                        router's 912 violations in the congested
                        channels
placement       PASS    4 of 4 items
lvs             OPEN    6 of 7 items pass; the shorts item stands
                        under its pending row
==============  ======  ===============================================

The worst setup path runs from the spray's header register to the
transmit port (``u_spray/t1_header[8]`` to ``u_tx_port/t1_mac``). Its
launch clock passes a repair buffer on a long wire (``wire56108``, 213.6
ps at SS). IR drop, power over the workload's sustained window, the
clock checks and the routing checks had not ended at the time of these records, so the
verdict line of R8 is not given here.

4 Open
======

R9's sign-off was stopped by the end of a session after its RTL checks.
Its timing, electrical, drc and routing groups were run on their own
afterwards (runs R9t and R9d, ``runs/clock_r9.rst``); its power and IR drop
over the sustained window, clock checks and LVS were not. The utilisation
of both runs lies above the own check's band of 45 to 55 %, because
``plane_hold`` (about 4,700 um2) came after the outline was fixed at RTL
freeze.
