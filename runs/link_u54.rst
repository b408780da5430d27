..  ============================================================================
..  link_u54.rst : links down through reset, bench case, run U54
..  ============================================================================

===========================================================================
Run U54: a link that is down when initialisation ends
===========================================================================

1 Case
======

The interface's further rules say that ``die_link_down`` and
``die_credit`` are ignored until initialisation ends, that a link already
down then fails its plane at once, and that FAIL_TIME is then
``die_time`` of the last cycle of initialisation. No bench run held a link
down across a reset, so an RTL copy of the plane monitor that takes the
link's previous level only while initialisation runs (line 176 of
``rtl/plane_monitor.v`` with its condition inverted) passed every run. On
that copy a link down at the end of initialisation never fails its plane,
and for a link that was up then, every cycle in which it is down counts
as a rising edge, which keeps a clear of its plane from taking effect.

Run ``all_planes`` now opens with links down through reset. Plane 0 is down
through reset and initialisation, plane 6 through reset up to edge 60 after
the reset release, and plane 7 falls at edge 60, while ``die_credit`` is
8'hFF up to edge 110. The checks are listed below.

========================================  =====================================
Check                                     Expected
========================================  =====================================
first ingress credit                      edge 132 after the reset release
STATUS at once                            done, a pass running, failed 0x81,
                                          link-down 0x81, no clear waiting
FAILED, FAIL_TIME                         0x81, ``die_time`` of edge 130
EG_CREDIT[0] and [7], TIMEOUTS[0]         64, 64 and 0
REROUTES, SWAP_TIME                       1 pass for both planes, swap 2 to
                                          300 cycles after FAIL_TIME
flits on planes 0 and 7                   none until the clear
clear after the links rise                at once, since nothing was written
                                          off; both planes carry data within
                                          150 cycles of new spray entries
plane 0 falls again                       failed 0x01, FAIL_TIME of that edge,
                                          EG_CREDIT[0] 64, REROUTES 2, no flit
                                          on plane 0 after 6 cycles
========================================  =====================================

The two passes of the case raise the run's later REROUTES figures from 1
and 2 to 3 and 4. The bench's failure model counts a link's level before
the end of initialisation as up, so a link still down then shows its edge
at the first credit.

2 Results
=========

Run U54 built the bench with Verilator outside sign-off on an RTL copy with
line 176 inverted, and then ran sign-off's bench on main's RTL. On the copy:

::

   BENCH FAIL egress flit on failed plane 0 [test all_planes, edge 172,
   die_time 153161377]

With ``+keep_going`` the same copy also fails the STATUS read (0x810001,
no plane failed and no pass), FAILED, FAIL_TIME and both EG_CREDIT reads.
On main every run passes, and ``all_planes`` takes 5,648 cycles (3,972
before).

======================  ================  =================
Run ``all_planes``      RTL copy          main
======================  ================  =================
verdict                 BENCH FAIL        BENCH PASS
first failure           edge 172          none
cycles                  (stopped)         5,648
======================  ================  =================

3 Not checked
=============

The checks after plane 0 falls again were not seen to fail on this copy,
since the run stops at edge 172. They failed on a second copy, not kept,
in which the link's previous level never falls again once it has been
high. The first credit edge, plane 6 staying live and the effect of the
credit pulses during initialisation were not seen to fail on any copy.
Plane 7 does not fall a second time. The swap time is checked against the
bound of 300 cycles, not an exact edge. The case runs with the default
seed only.
