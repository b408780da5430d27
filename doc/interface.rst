..  ============================================================================
..  interface.rst : ports, flit format, registers and ordering rules
..  ============================================================================

=============================
Rewarewa-RRU interface
=============================

The reroute unit (RRU) connects one 400G accelerator port MAC on its west edge
with the core crossbar on its east edge. It carries one 512-bit flit each way
in every cycle of ``clk``. This document gives everything that is seen at the
ports and through the management registers, so that a testbench can be
written from it alone.

1 Clock and reset
=================

1.1 Clock
---------

All ports are synchronous to the rising edge of ``clk`` (1.0625 GHz, period
0.941 ns in functional mode; 10 ns in scan shift). There is no other clock.

1.2 Reset
---------

``die_rst_n`` is synchronous and active low. It must be held low for at least
four cycles. The block sees it three edges late (one port register and a
two-stage distribution pipeline), and the port handshakes see it one edge
earlier than the logic behind them. Counted from the first edge at which
``die_rst_n`` is sampled low as edge A, the internal reset is active in the
cycle that ends at edge A + 3. From that cycle until initialisation ends,
the block

* holds ``mac_tx_ready``, ``mac_rx_valid`` and ``xbar_eg_valid`` low and grants
  no ingress credit on ``xbar_in_credit``;
* ignores ``xbar_in_valid``, ``die_credit`` and ``mac_rx_ready``;
* loses every flit that it held. Reset is the only event that loses a flit
  inside the block.

After initialisation the sequence RAM is zero, both spray tables hold
"all planes live, weight 1" for every destination, every source is
unsynchronised and every counter is zero. There is one clock domain, so this
reset is the only reset of the block.

The first transfers after reset happen in this order:

1. Initialisation ends 128 cycles after the internal reset is released.
2. In each of the next 48 cycles ``xbar_in_credit`` is 8'hFF, which grants
   48 ingress credits to every plane.
3. ``mac_tx_ready`` may rise only after the ENDPOINT register has been
   written (section 4.2). Until then the port accepts no flit from the MAC,
   because the block has no source number to put into it. Management
   requests are served from the end of initialisation.

Counted from the first edge at which ``die_rst_n`` is sampled high as edge 0,
the reset epoch (section 3.3) is ``die_time`` sampled at edge 3, and
``xbar_in_credit`` is 8'hFF at edges 132 to 179.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by edge. Input and output budgets are given in
the timing section of the specification.

=========================  =====  =====  ==================================
Port                       Dir    Width  Function
=========================  =====  =====  ==================================
``clk``                    in     1      clock, north edge
``die_rst_n``              in     1      synchronous reset, active low
``die_credit``             in     8      one egress credit returned per
                                         plane and cycle
``die_link_down``          in     8      link of plane p is down (level)
``die_time``               in     32     die time base, in cycles
``mac_tx_valid``           in     1      transmit flit valid
``mac_tx_data``            in     512    transmit flit
``mac_tx_ready``           out    1      block accepts a transmit flit
``mac_rx_valid``           out    1      receive flit valid
``mac_rx_data``            out    512    receive flit
``mac_rx_ready``           in     1      MAC can take receive flits
``xbar_eg_valid``          out    1      egress flit valid
``xbar_eg_plane``          out    3      spine plane of the egress flit
``xbar_eg_data``           out    512    egress flit
``xbar_in_valid``          in     1      ingress flit valid
``xbar_in_plane``          in     3      plane that delivered the flit
``xbar_in_data``           in     512    ingress flit
``xbar_in_credit``         out    8      one ingress credit granted per
                                         plane and cycle
``scan_en``                in     1      scan shift enable, 0 in function
``scan_in``                in     16     scan chain inputs
``scan_out``               out    16     scan chain outputs
=========================  =====  =====  ==================================

Every port is registered next to its pins. Scan ports are functional only
after scan insertion. In the RTL ``scan_out`` is driven low.

2.2 Transmit, west edge
-----------------------

A flit is transferred from the MAC at every rising edge at which both
``mac_tx_valid`` and ``mac_tx_ready`` are high. ``mac_tx_ready`` comes from a
register and may fall at any edge. The MAC keeps ``mac_tx_data`` stable while
``mac_tx_valid`` is high and ``mac_tx_ready`` low. The MAC writes the
destination, type and payload fields (section 3.1); the block fills in the
rest.

2.3 Receive, west edge
----------------------

``mac_rx_ready`` is registered at the edge, so it acts with a latency of two
cycles. A flit is transferred at every edge at which ``mac_rx_valid`` is high.
If ``mac_rx_ready`` is low at edge n, then ``mac_rx_valid`` is low at edge
n + 2. The MAC must therefore keep room for two flits beyond the point where
it lowers ``mac_rx_ready``. The flit leaves exactly as it arrived from the
crossbar, header included.

2.4 Egress, east edge
---------------------

A flit is transferred to the core at every edge at which ``xbar_eg_valid`` is
high; ``xbar_eg_plane`` names its plane. Each plane p has an egress credit
count. The block sends on p only while it holds a credit of p, and each edge
at which ``die_credit[p]`` is high returns one credit of p. The pool per plane
is EG_CREDITS (64 after reset). The core returns a credit when it forwards the
flit into the spine. While ``xbar_eg_valid`` is low, ``xbar_eg_plane`` and
``xbar_eg_data`` hold the values of the last flit, and ``xbar_eg_plane`` is 0
from reset until the first flit after it.

2.5 Ingress, east edge
----------------------

A flit is transferred from the core at every edge at which ``xbar_in_valid``
is high; ``xbar_in_plane`` names the plane that delivered it. Each edge at
which ``xbar_in_credit[p]`` is high grants the core one credit of plane p.
The core sends on plane p only with a credit of p. After initialisation the
block grants 48 credits per plane. A credit comes back when the flit's slot
is freed: when it has been read out to the MAC, when it is dropped, or, for a
management request, in the cycle after it is decoded.

2.6 Link state and time, north edge
-----------------------------------

``die_link_down[p]`` is a level. Its rising edge fails plane p
(section 5). ``die_time`` counts cycles and is the same in every RRU of the
die.

2.7 Requirements on the fabric and the endpoints
------------------------------------------------

The block relies on the properties below. It recovers without management
when they are broken (section 6), but then flits may be dropped. These are
the flits that the rules of section 6.2 drop and the late flits of the
positions that a release steps over (section 6.4).

1. Each plane delivers the flits bound to one destination port in the order
   in which they entered the core, whatever their source. This order holds
   across all sources together, not only per source: a per-source order alone
   lets heads of two sources wait behind each other's later flits on two
   planes until every ingress credit is held.
2. The endpoints' transport keeps at most 16 data flits of one source and
   destination pair outstanding. A source sends sequence q only after the
   destination RRU has delivered q - 16 to its MAC.
3. Flits are lost only on a failed plane or across a reset of an RRU.
4. The management agent keeps at most one request outstanding per RRU and
   sends the next only after the response to the last has arrived.
5. The core's credit state toward this RRU and its buffers for this port are
   cleared by the same reset as the block.
6. After a reset of this RRU the management agent writes ENDPOINT only once
   every flit that the RRU sent before the reset has been delivered or lost,
   so that no flit of an older epoch arrives anywhere after a flit of the new
   one. The bound is the fabric's flit lifetime.
7. Every RRU that sends to this port counts ``die_time`` on the same time
   base as this block, so a flit's time stamp is the cycle in which it
   entered the core by this block's count. The ingress latency
   (section 4.2) and the release order (section 6.4) rest on it.

3 Flit format
=============

3.1 Header
----------

The first 80 bits of every flit are its header. Bits 511:80 are payload and
pass unchanged.

=======  ============================================  ==================
Bits     Field                                         Written by
=======  ============================================  ==================
6:0      destination endpoint (0 to 127)               MAC or RRU
13:7     source endpoint                               RRU (ENDPOINT)
15:14    type: 0 data, 1 management request,           MAC or RRU
         2 management response, 3 reserved
16       restart: one of the first 16 data flits to     RRU
         this destination since reset
31:17    reset epoch of the source                      RRU
47:32    sequence number (data only, else 0)            RRU
79:48    time stamp, ``die_time`` at egress             RRU
=======  ============================================  ==================

On transmit the block overwrites bits 79:7 of every flit, leaving the
destination, the type and the payload as the MAC gave them. A flit of type 3
from the MAC is dropped and counted in TX_DROP.

3.2 Sequence numbers
--------------------

Every data flit to destination d gets the next 16-bit sequence number of d,
starting at 0 after reset and wrapping at 2^16. Management flits take no
number (the field is 0) and leave the state of d unchanged. The restart bit is
set on numbers 0 to 15 of the first pass after reset and clear after that,
also after the number wraps.

3.3 Reset epoch
---------------

The epoch is ``die_time[14:0]`` in the first cycle of initialisation. It is
written into every flit that the block sends. Two resets of one RRU that are a
multiple of 32,768 cycles apart give the same epoch. The receivers then
judge the new flits by the old epoch's window, and a pair recovers only by a
resynchronisation or a release (section 6).

4 Management
============

4.1 Packets
-----------

The management agent reaches the block with flits of type 1 on the ingress.
The request fields sit in the payload:

========  =============================================
Bits      Request field
========  =============================================
87:80     tag, returned in the response
88        1 write, 0 read
111:96    register address
175:112   write data
========  =============================================

The block answers each request with a flit of type 2 to the request's source
endpoint (bits 13:7 of the request). The response carries the same tag,
write bit and address, bit 89 set for an address that does not exist (no
write then takes place), and in bits 175:112 the data read (zero for a
write). Its sequence field is 0 and its time stamp the egress time. The
response is sent only after a write has taken effect. It goes on the
lowest-numbered plane that is live in the destination's active spray entry,
not failed, and has a credit, and waits while there is none. If the entry has
no live plane left, the response is dropped and counted in TX_DROP.

A request that arrives while another is still held is dropped and counted in
RX_MGMT_DROP. So are ingress flits of type 2 and 3, which the block does not
use. Management flits from the MAC (types 1 and 2) are sent like responses:
on the lowest eligible plane, without a sequence number. A response from the
block and a flit from the MAC that are ready in the same cycle go response
first, and the MAC's flit follows in the next cycle.

4.2 Registers
-------------

Registers are 64 bits wide. The map is given below; unlisted bits read 0 and
are ignored on writes. Counters are 32 bits, wrap, and are cleared only by
reset.

=========  ===============  ======  ========  ==================================
Address    Name             Access  Reset     Content
=========  ===============  ======  ========  ==================================
0x0000     ENDPOINT         RW      0         [6:0] source endpoint; [8] read
                                              only, set by the first write
0x0001     STATUS           RO      --        [0] initialisation done;
                                              [1] reroute pass running;
                                              [15:8] failed mask;
                                              [23:16] link-down inputs;
                                              [31:24] clears waiting for old
                                              credits
0x0002     FAILED           RW      0         read: [7:0] failed mask;
                                              write: [7:0] planes to clear,
                                              [15:8] planes whose old credits
                                              the core has discarded
0x0003     EG_CREDITS       RW      64        [6:0] egress credit pool per
                                              plane, 1 to 64
0x0004     CREDIT_TIMEOUT   RW      1024      [15:0] cycles without a credit
                                              return while credits are out;
                                              0 disables
0x0005     RELEASE          RW      0x0104    [7:0] release when the visit
                                              count of a gap reaches this
                                              (0 disables); [15:8] the same
                                              for RELEASE[15:8] + 1 sweeps
                                              after a local plane failure
0x0006     TX_DROP          RO      0         transmit flits dropped: no
                                              surviving plane, or type 3
0x0007     RX_DUPLICATE     RO      0         duplicates dropped
0x0008     RX_STALE         RO      0         stale flits dropped, and
                                              new-epoch flits that met a
                                              running discard
0x0009     RX_WINDOW        RO      0         flits ahead of the window
                                              dropped
0x000A     RX_MGMT_DROP     RO      0         management flits dropped
0x000B     RX_LOST          RO      0         sequence numbers skipped by a
                                              resynchronisation or a release
0x000C     RELEASES         RO      0         releases, by sweeper and at
                                              once
0x000D     REROUTES         RO      0         table swaps by ``reroute``
0x000E     SWAP_TIME        RO      0         ``die_time`` at the last swap
0x000F     FAIL_TIME        RO      0         ``die_time`` when a plane last
                                              failed
0x0010+p   EG_CREDIT[p]     RO      64        credits of plane p held now
0x0020+4p  LAT_SUM[p]       RO      0         [63:0] sum of ingress latencies
                                              on p
0x0021+4p  LAT_COUNT[p]     RO      0         data flits received on p
0x0022+4p  LAT_MAX[p]       RO      0         [31:0] largest latency on p
0x0023+4p  TIMEOUTS[p]      RO      0         credit timeouts of p
0x0100+d   SPRAY[d]         RW      see 5.1   spray entry of destination d
0x0200+s   CONTEXT[s]       RO      0         [15:0] expected sequence at the
                                              sweeper's last visit;
                                              [23:16] visit count of the
                                              gap; [39:24] releases of s;
                                              [40] gap found at the last
                                              visit
=========  ===============  ======  ========  ==================================

An ingress latency is ``die_time`` at ingress capture minus the time stamp
of the flit, modulo 2^32, for data flits.

A write to SPRAY[d] goes to both spray tables. A read of SPRAY[d] returns
the active table. Both take one transmit cycle from the spray unit, so a
flit from the MAC may wait one cycle. A table write that arrives while a
reroute pass is running waits until both tables agree again, and its
response follows the write.

5 Spraying and plane failure
============================

5.1 Spray entry
---------------

Each destination has one 64-bit spray entry:

=======  ==============================================
Bits     Field
=======  ==============================================
7:0      live mask, bit p for plane p
8+7p+6   weight of plane p, 7 bits, at bits
:8+7p    8+7p+6 down to 8+7p
=======  ==============================================

After reset every entry is 0x0204_0810_2040_81FF (all live, each weight 1).

5.2 Plane choice
----------------

A plane p is eligible for a flit to d when it is live in the active entry of
d, not failed, its weight is not 0 and the block holds a credit of p. The
sequence RAM keeps for d a current plane c and a count k. A data flit goes to
c if c is eligible and k is below the weight of c, and k then grows by one.
Otherwise it goes to the first eligible plane in the order c+1, c+2, ...,
c+7, c (modulo 8), which becomes the current plane with k = 1. With no
eligible plane the flit waits. With no plane that is live and not failed it
is dropped and counted in TX_DROP, so that such a destination never holds the
port. Management flits do not change c or k.

Two data flits to one destination on consecutive cycles get consecutive
sequence numbers with no cycle lost between them.

The plane is picked in the cycle that ends four edges before the flit's
egress edge, and a credit returned at edge r can be used by a pick from the
cycle that ends at edge r + 2.

5.3 Failure
-----------

Plane p fails at the rising edge of ``die_link_down[p]`` or when credits of p
are out and none has returned for CREDIT_TIMEOUT cycles. Counted from the
edge at which ``die_link_down[p]`` is first high as cycle 0:

=========  =================================================================
Cycle      Action
=========  =================================================================
1          link-down registered
2          failed mask set; no later flit picks p; the credits of p that were
           out are written off, so EG_CREDIT[p] is the full pool again
2 to 300   the last flits already past the plane choice leave on p (by
           cycle 6); ``reroute`` rewrites the shadow table without p (its
           live bit cleared, its weight kept) and swaps it in between two
           flits; SWAP_TIME records the swap
after      the new shadow table is rewritten the same way
=========  =================================================================

The block sends no flit on p from cycle 7 on. A failure while a pass runs
restarts it from the first entry with every failed plane removed. The swap
then comes within 300 cycles of the later failure, and a failure after the
swap gives a second swap. A pass runs until the new shadow table has been
rewritten, about 520 cycles. Credits of p that come back while p is failed
are matched against the ones written off and do not add to the pool. A failed
plane returns only when management clears it in FAILED. The clear takes
effect once every written-off credit has come back, or at once for a plane
named in the second field of the same write. The spray entries keep p removed
until management rewrites them.

6 Receive ordering
==================

6.1 Per-source state
--------------------

For each source s the block keeps an expected sequence E[s], a 16-bit
presence map of the positions E[s] to E[s]+15, the epoch of s and whether s
is synchronised. After reset no source is synchronised.

6.2 Arrival of a data flit
--------------------------

A data flit with sequence q, restart bit r and epoch x from source s is
judged in the order of the rows below, the first that matches deciding. Here
d = q - E[s] modulo 2^16, computed from the state left by every update that
was decided before it (drain, release, earlier arrivals).

=====================================  =======================================
Condition                              Outcome
=====================================  =======================================
s not synchronised                     synchronised, epoch x; E[s] = 0 if r,
                                       else q; accepted
x differs from the epoch of s          new epoch: flits of s present are
                                       discarded (slots freed, credits
                                       returned, never delivered); epoch x,
                                       E[s] = 0 if r, else q; accepted
d < 16, position clear                 accepted
d < 16, position set                   duplicate, dropped, RX_DUPLICATE
16 <= d < 2^15, no flit of s present   E[s] = q, accepted, d counted in
                                       RX_LOST
16 <= d < 2^15, flits of s present     dropped, RX_WINDOW; s released at once
d >= 2^15                              stale, dropped, RX_STALE
=====================================  =======================================

Every dropped flit returns its credit at once. Only one discard of a new
epoch runs at a time. A discard of n flits refuses a new-epoch flit of another
source captured up to n + 3 edges after the flit that started it. A new-epoch
flit that would start a second while one runs is dropped and counted in
RX_STALE, and the next flit of that epoch opens it. A new-epoch flit of a
source with no flit present needs no discard and is accepted at once.

Because of requirement 6 of section 2.7, a flit whose epoch differs from the
stored one is always from a newer epoch. Where the requirement is broken, an
old flit reopens the old epoch, the next new flit opens the new one again,
and the release recovers the window; flits are then dropped, or delivered
out of order across the epochs.

6.3 Drain
---------

A source is ready while the flit at E[s] is present, from the cycle after
its presence bit is set. A head that a release step moves E[s] onto, or
that stays in place when an arrival of another epoch is refused, becomes
ready one cycle later than that. In every cycle in which
the receive buffer has room, one ready source is picked and the flit at its
E[s] is sent to the MAC, after which E[s] grows by one. Flits of one source
leave in sequence order. The order among sources is free, within the rule
below.

The pick is by age. The age is 0 in the first cycle in which a source is
ready and in the cycle after each of its picks, and grows by one in every
later cycle. The priority of a ready source is the temperature code of its
age, and its class is the number of the thresholds 1, 2, 4, ..., 128 that the
age has reached. The OR of the codes of all ready sources gives the top
class, and a round-robin pointer picks among the sources of that class
(Claver et al., "A New Hardware Efficient Link Scheduling Algorithm to
Guarantee QoS on Clusters", section 4.1). The pointer names the last picked
source, and the pick takes the first source of the top class numbered above
it, in ascending order, or else the lowest-numbered source of the class.
After reset the pointer is below source 0. The picked source's age restarts,
so a long backlog of one source does not hold the port against older heads.

A flit is on ``mac_rx_data`` five cycles after its pick, for every bank.

6.4 Release
-----------

The sweeper visits one source every fourth cycle, in the order 0, 1, ...,
127, so each source once in 512 cycles. Source s is visited in the cycle that
ends at edge I + 4s + 512k, where I is the first edge after reset at which
``xbar_in_credit`` is 8'hFF and k counts the sweeps from 0. A visit finds a
gap when the head of s is missing and a later flit of s is present. The
first visit that finds a gap sets the count to 0. A later visit that finds
the gap again, with E[s] unmoved since the last visit, adds one to the
count, unless the block may be keeping the head out (below). Any other visit
clears the count. An arrival that sets E[s] (section 6.2) moves it, even to
the value that it had at the last visit. When the count reaches the release
setting N, s is released: E[s] moves to the next present position, and the
numbers skipped are counted in RX_LOST. A gap is therefore released at the
earliest N sweeps after the first visit that found it. For RELEASE[15:8] + 1
sweeps after a local plane failure the post-failure setting applies, so a
gap that the first of them finds can still be released under it. A flit
that arrives after its gap was released is stale and is dropped.

A plane is full while the core holds none of its ingress credits and none
is about to be granted, so no flit can arrive on it. Each plane delivers in
order (section 2.7), so the head of s can wait behind a full plane only if s
holds no flit in the window that came on that plane. A visit that finds the
same gap keeps the count as it is when some plane that has not failed was
full in any cycle since the start of the last sweep and s holds none of its
flits. A flit counts as held from the cycle after the one in which it is
judged, so a flit judged in the visit's cycle counts only from the next
visit. This covers heads that wait behind flits held for the MAC, and heads
that wait behind flits whose own heads were lost on a failed plane, which
the sweeper releases first.

A plane stalls when it has stayed full through more than RELEASE[7:0] + 1
whole sweeps while no source that holds one of its flits was ready
(section 6.3). A sweep in which the receive buffer was full in every cycle
is not counted. Any cycle in which the plane is not full, or in which a
source that holds one of its flits is ready, ends a stall and starts the
count again. For this rule a flit counts as held from the third cycle
after the one in which it is judged. Sweeps end at the write of source 127's context, one cycle
after its visit.

Each plane keeps the time stamp of the last data flit captured on it since
reset, from the second edge after the one at which the flit is captured. A
stamp is ancient once it lies 2^30 cycles or more before ``die_time``. A
flit whose ingress latency is 2^30 or more brings an ancient stamp, and a
kept stamp becomes ancient at most eight cycles after it reaches that age.
The order between two planes p and q that have both brought a data flit is
fixed when the later of their last flits is captured, as follows.

* Neither stamp ancient: p is older than q when (stamp of q - stamp of p)
  modulo 2^32 is below 2^31. Two planes whose last flits carry the same
  stamp are each older than the other.
* One stamp ancient: that plane is the older.
* Both ancient: neither is older.

A stalled plane does not keep the count of a source that holds a flit of an
older stalled plane. Every other plane keeps it as above. An RRU sends at
most one flit a cycle and stamps it with ``die_time`` at egress
(section 3.1) on the time base of this block (section 2.7), so the head of
such a source entered the core before its flit on the older plane, and
thus before the stalled plane's own last flit. By per-plane order it cannot
wait behind the stalled plane. The sources whose flits fill the stalled
plane with the earliest last stamp therefore age and are released, which
frees that plane, while the sources that hold flits only of planes with
later stamps keep their counts as long as a full plane may hold their
heads.

A release at once moves E[s] to the first position present in the state
that its flit was judged against, so it skips nothing when the head is
present there. A drain of that head whose pick comes in the cycle of the
arrival or later takes effect after the arrival and moves E[s] by one as
usual, and a gap behind the head is then released only by the visits that
see it.

The release is decided on the state that the visit saw, and it takes effect
only while s is still in that state. It is dropped when, after the visit, an
arrival judged has moved E[s] or made the head present, or a release step has
moved E[s]. The step comes from a release at once for a flit ahead of the
window (section 6.2) that the visit did not see. The release of a visit takes
effect in the third cycle after the visit, so such an arrival judged in the
visit's cycle or in either of the two after it drops the request. A dropped
release is still counted in RELEASES and in CONTEXT[39:24]. It skips no
number and drops no flit, so RX_LOST does not grow for it and the flits of s
from the present E[s] on are delivered in sequence as they arrive. A later
missing head is released only by the visits that see it, by the count above.

6.5 Requests that meet on one resource
--------------------------------------

An ingress flit captured at edge n is judged in the cycle that ends at edge
n + 3, and a flit picked in the cycle that ends at edge m is taken by the MAC
at edge m + 6 unless ``mac_rx_ready`` holds it back. The outcome is fixed
wherever two requests meet, as listed below.

========================================  ====================================
Requests                                  Outcome
========================================  ====================================
arrival, drain and release of one source  applied as drain, then release,
in one cycle                              then arrival; the arrival is judged
                                          against E[s] and the map after the
                                          other two; a drain takes effect in
                                          the cycle after its pick
new-epoch arrival and a pick of the old   the picked head is delivered and
head in one cycle                         left out of the discard
bank write against bank read              never in one bank in one cycle: the
                                          arrival's slot is taken in a bank
                                          that the drain does not read then
slot map write against read, one source   the write lands one edge after
                                          the position becomes present; a
                                          drain that reads the row before it
                                          lands takes the entry from a
                                          forward register
management write against the spray read   the write takes the cycle, the
of the active table                       transmit flit reads one cycle later
                                          and sees the new entry
management write during a reroute pass    waits until both tables agree, then
                                          goes to both
plane failure while a pass runs           the pass restarts from the first
                                          entry with every failed plane
                                          removed; the swap comes within 300
                                          cycles of the later failure, and a
                                          failure after the swap gives a
                                          second swap (section 5.3)
transfer in the first cycle after reset   not accepted: ready and credits are
                                          low until initialisation ends
sweeper's release request and a move of   the request is dropped, counted in
its source since the visit (an arrival    RELEASES and CONTEXT[39:24], and no
that moves E[s] or fills the head, or a   number is skipped for it
release step)
two management requests outstanding       the second is dropped, RX_MGMT_DROP
response and MAC flit in one cycle        response first
========================================  ====================================

7 Further rules
===============

The rules below complete the sections above where the implementation had
to choose.

* The time stamp is ``die_time`` of the cycle in which the flit is on
  ``xbar_eg_data``. The reset epoch is taken in the first cycle after the
  internal reset is released.
* FAIL_TIME is ``die_time`` of the cycle in which ``die_link_down[p]`` was
  first high, or of the timeout. For a link that is already down when
  initialisation ends, FAIL_TIME is ``die_time`` of the last cycle of
  initialisation. SWAP_TIME is ``die_time`` of the first cycle in which the
  new table is active.
* ``die_link_down`` and ``die_credit`` are ignored until initialisation
  ends. A link that is already down then fails its plane at once.
* A rising link-down on a plane that is already failed cancels a clear that
  waits for credits. A bit of FAILED[15:8] zeroes that plane's written-off
  count even without the clear bit.
* EG_CREDITS takes effect in the next cycle; a write of 0 stores 1, and a
  write above 64 stores 64. EG_CREDIT[p] then reads the new pool less the
  credits out, or 0 while more than the new pool are out.
* A credit timeout fails its plane one cycle after the count is reached.
  With one credit of p out, a return sampled CREDIT_TIMEOUT - 3 or more edges
  after the flit's egress edge comes too late, and the plane fails.
* A write to a read-only address is ignored and answered without the error
  bit. SPRAY reads wait, like writes, while a reroute pass runs.
* A data flit dropped for want of a surviving plane takes no sequence
  number. A live plane whose weight is 0 does not count as surviving for
  data flits; management flits ignore the weights.
* A release treats a flit that has been accepted but whose presence bit is
  not yet set as present.
* A release steps E one position per cycle until the head is present, and
  each step adds one to RX_LOST. An arrival during the steps is judged
  after the step of its cycle. The first step of a release at once comes two
  cycles after its flit is judged, so a flit of the same source judged in the
  cycle between sees E unmoved.
* RELEASES counts every release request of the sweeper and every release at
  once; CONTEXT[39:24] counts only the sweeper's. The sweeper's visit count
  saturates at 255, and the post-failure setting lasts 128 x
  (RELEASE[15:8] + 1) visits and restarts on a new failure. The length is
  that of the value RELEASE holds at each visit, so a write that lowers
  RELEASE[15:8] below the visits already made ends the window at the next
  visit.
* The receive output buffer holds five flits; the drain picks only while
  fewer than five picked flits are unsent. Ages saturate at 128 cycles, and
  one round-robin pointer serves every class.
* A restart flag on a number of 16 or more is ignored. Latency is sampled
  for every captured data flit, dropped ones included.
* BANKS must be 4 or 8, so that the 16 flit macros divide evenly.
