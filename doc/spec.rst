..  ============================================================================
..  spec.rst : Rewarewa-RRU block specification
..  ============================================================================

==============================
Rewarewa-RRU specification
==============================

1 Design
========

The reroute unit (RRU) sits between one 400G accelerator port MAC and the
core crossbar of the scale-up switch die, which holds 64 of them. On transmit
it sprays the port's flits over eight spine planes by weighted round-robin,
gives each data flit the next 16-bit sequence number of its destination and
stamps it with the die time. On receive it restores per-source order in a
512-slot reorder buffer and drains it to the port. A telemetry unit watches
every plane, and a failed plane is taken out of the spray tables while
traffic runs. One 512-bit flit moves each way in every cycle of the
1.0625 GHz clock, which is 544 Gb/s.

The block is one flat level named ``rru`` in ASAP7. Its RTL is Verilog, one
module per file, and every SRAM, clock gate and the reset pipeline sit
behind wrappers. Ports, flit format, registers and ordering rules are given
in the interface document (Rewarewa-RRU interface), which is part of this
specification.

2 Units
=======

The units and their functions are listed below. Cell counts are those of
the first synthesis and are given in the run records.

==================  ==========================================================
Unit                Function
==================  ==========================================================
``tx_port``         port register and two-entry skid buffer, response arbiter
``spray``           table and sequence reads, weighted pick, sequence bypass,
                    egress credit check
``egress_stamp``    header rewrite, time stamp, egress port register
``plane_monitor``   credit counters and timeout, link-down, failed mask,
                    latency telemetry
``reroute``         shadow table rewrite, swap, second pass
``rx_capture``      ingress port register, decode, management split,
                    latency sample
``reorder_ctrl``    expected sequence and presence map of 128 sources,
                    window check, epochs, release, slot map write
``slot_alloc``      free bitmaps of 512 slots, bank choice
``drain_sched``     temperature-coded age pick, one per cycle
``bank_xbar``       write fanout and read return mux
``bank``            macro control of one bank
``rx_port``         read return, elastic output buffer, ingress credits
``plane_hold``      held flits per source and plane, full planes that
                    may keep a head out
``gap_sweeper``     context RAM, release of gaps that will never fill
``mgmt``            register access, table writes, initialisation
==================  ==========================================================

3 Pipelines
===========

3.1 Transmit
------------

The transmit path has five register stages from ``mac_tx_data`` to
``xbar_eg_data``. T0 is the skid buffer at the west edge, whose destination
field addresses the active spray table and the sequence RAM. In T1 the RAMs
return their words and the plane is picked. The T1 result register holds the
new sequence number and round-robin state and drives the sequence RAM's write
port. A flit to the same destination in the next cycle takes its state from
that register rather than from the RAM, and a second compare covers the flit
two behind, whose read is sampled on the edge of the write. This loop (mux,
16-bit increment, 8-way rotating pick, credit decrement) closes in one cycle.
T2 rewrites the header, T3 carries the flit east and T4 is the egress
register. The TX latency target is six cycles.

3.2 Receive
-----------

The receive side has an arrival pipeline and a drain pipeline that meet in
the reorder state. I0 captures the ingress flit at the east edge and I1
decodes it and reads the window state of its source. I2 corrects that state
for the flit judged in the cycle of the read and for the drain and release
step of its own cycle, judges the flit against the window and sets the
presence bit. The judged state of the source is held in the outcome
register and written into the per-source flip-flops on the next edge,
together with the slot map, so that the judge does not fan out to all 128
sources. In that cycle the arrival read, the sweeper visit and the ready
candidates take the source's state from the outcome register. The flit
goes into a bank that the drain does not read in the cycle of its write.

The drain picks one ready source per cycle by age (interface document,
section 6.3). The ready bits are flip-flops in the drain scheduler. The
reorder control offers two candidates for each bit, the head with and
without a drain of the source, and the grant selects one. The pick and the
picked source's new ready bit therefore close in one cycle inside the
scheduler, so the picker hands over to a new source, or to the next flit of
the same source, in every cycle. Each of the nine age classes runs its own
round-robin search in parallel with the OR that finds the top class, which
then only selects one of nine results. A granted source's age and code
restart one cycle later, from a register of the grant, so the grant loads
one flip-flop per source. The receive port offers its room with and without
the registered pick, and the scheduler selects between them locally. The
reorder control applies the pick to E
and the presence map in the next cycle, from the registered pick, and a flit
becomes ready one cycle after its presence bit is set. The drained flit
reads the slot map at its source, which gives the head slot, and is read
from its bank, carried to the west edge and sent on ``mac_rx_data`` five
cycles after its pick, for every bank. The slot is freed on the read edge
and its ingress credit returned to the plane that brought it. The target is
six cycles.

4 Memories
==========

The block uses 23 macros of the kit through wrappers, listed below. The
fakeram macros ship no simulation model and the fakeregfile model has other
ports, so the project writes its own models, which take every wrapper's
behaviour from the Liberty pin list.

==========================  ======================  =====  ==================
Instance                    Macro                   Count  Use
==========================  ======================  =====  ==================
``u_spray_active``,         fakeram7_128x64         2      spray tables
``u_spray_shadow``
``u_seq``                   fakeregfile_128x64      1      sequence state
``u_context``               fakeregfile_128x64      1      sweeper context
``u_slotmap0..2``           fakeregfile_128x64      3      slot map
``u_flit_b<k>_lo/_hi``      fakeram7_64x256         16     flit data
==========================  ======================  =====  ==================

After a swap the instance ``u_spray_shadow`` holds the active table; one
select bit says which instance is active. The expected sequence and the
presence map (128 x 32 bits) are flip-flops, because both the arrival and the
drain read and change them in every cycle.

5 Requirements on the fabric
============================

The block relies on the five interface requirements of the interface
document, section 2.7. Two of them carry the deadlock argument. With the
end-to-end window of 16, a source never runs outside its window. With order
per plane across all sources to one destination, the oldest missing head is
always ahead of every flit that waits on it on its own plane, so the ingress
credits cannot all be held by flits that wait for heads. Order per source
alone is not enough: two groups of sources whose heads sit on different
planes behind each other's later flits can hold all credits of both planes.
When a requirement is broken, the age-based release recovers the window and
the credits, at the price of dropped flits.

A head can also be held out by the block itself, while it holds every
ingress credit of the head's plane. That happens when the MAC stops taking
flits, and when flits wait for heads that were lost on a failed plane,
which requirement 3 allows. Ageing such a gap by time would release a head
that is still coming and drop it as stale. ``plane_hold`` therefore counts,
per source and plane, the flits that each source holds in the window, and
the sweeper keeps the count of a gap unchanged while a plane that has not
failed has been full since the last sweep began and the source holds none
of its flits, since by per-plane order its head can only wait behind such
a plane. The sources whose flits fill the plane still age, so heads lost on
a failed plane are released and free it. Two planes can still be filled by
flits that wait for heads lost on a third, each plane's sources kept out by
the other. A plane that stays full through more sweeps than the release
setting plus one, not counting sweeps in which the MAC held the receive
buffer full throughout, therefore stalls, provided that no source that
holds one of its flits is ready. A plane that holds a flit of a ready
source waits for the drain, however slowly the MAC takes flits, and
never stalls. Among stalled planes, the one whose last data flit entered
the core first is freed first: a source that holds a flit of it is not kept
out by a stalled plane whose last data flit entered later, and every other
source keeps its count while a full plane may hold its head (interface
document, section 6.4).

The order rests on per-plane order and on the time stamps that the sending
RRU writes at egress. Each plane keeps the stamp of the last data flit that
it brought. A source's flit on a plane entered the core no later than that
plane's last flit, and its head, sent in an earlier cycle, entered before
it. If that plane's last flit is no later than another plane's, the head
entered before the other plane's last flit as well, and had it been sent
on the other plane it would have arrived ahead of that flit. The stall of
the other plane cannot hold such a head, whatever the two planes' transit
times, so a stalled plane passes over no source whose head it may hold.
A 32-bit compare orders two stamps only while they lie less than 2^31
cycles (2.02 s) apart, so a stamp that is 2^30 cycles old or more counts as
older than any other, and of two such stamps neither is older. The order
needs every sender to count ``die_time`` on this block's time base
(interface document, section 2.7), as the ingress latency does.

6 Clock, reset and test
=======================

6.1 Clock
---------

There is one clock, ``clk``, shared with the port MAC, at 0.941 ns in mode
``func`` and 10 ns in mode ``shift``. Nothing in the block is asynchronous.
Setup uncertainty is 28 ps and hold uncertainty 8 ps. The port MAC's lane
rate is 106.25 Gb/s, a hundred times the clock.

The tree is built from the ``clk`` pin in the middle of the north edge.
The tree builder buffers it with BUFx12f cells under a BUFx16f root,
sized against the resistance of M5, and global routing gives the clock
M4 to M7. Each clock gate is moved to the centroid of its registers before
the tree, so that its own subtree stays short, and the gates of the SRAM
clocks sit at their macro's clock pin. The SRAM clock pins are kept off
the builder's macro tree and join the register tree at the nearest leaf
input after it is built.

After the tree every leaf net, gated or free, is timed at SS and padded
with BUFx2 delay cells in front of its driver up to a common target, the
arrival that nine tenths of the clock pins reach. The leaves of the
registers that capture input ports get a target 25 ps earlier, because
the input budgets count from the mean arrival with a minimum delay of 0,
so a port register clocked later than the mean needs delay cells on every
bit. Output port registers stay at the target. Both stay inside the port
skew bound of 5 % of the period. Delay cells shared by every leaf under a
gate are moved in front of the gate.

The common target then gives way where a leaf's registers sit on a failing
path. A leaf whose registers capture failing paths and launch with slack
gets delay cells, and one whose registers launch them loses trim cells, by
up to two cells in each of two passes, so that the leaf moves toward the
middle of its capture and launch slack. This runs before the setup and
hold repair of the tree stage. Port register leaves are left at their
target. After the route the ECO stage gives the delay cells and the buffer
of such a leaf a faster or a slower twin, within a hold guard of 10 ps at
FF.

With the tree of run P27 the leaves arrived between 699 and 863 ps at SS
after the trim (target 741 ps), which took 3,724 delay cells. The
remaining spread is the late tail of leaves that the trim cannot move
earlier, and it cost 9,580 hold buffers in the functional repair, 1,017
in the shift repair and 8,546 delay cells in chains on port and other
paths. A tree that closes that tail is open work.

The placement estimate understates the tree. On P29's tree the register
clock pins arrive between 605 and 719 ps at SS on that estimate, and
between 678 and 896 ps on the global routes (98 % of them between 698 and
888 ps), where the clock nets run up to two and a half times their half
perimeter. The flit macros of banks 4 and 5 are clocked 100 to 125 ps
after the mean there. That spread, not the estimate's, is what hold repair
must meet after routing (4,298 failing endpoints at FF on P29's global
routes, worst -136.3 ps).

6.2 Reset
---------

``die_rst_n`` is synchronous and active low. It is registered at the north
edge and distributed by a two-stage pipeline to control state only. Datapath
registers have no reset.

The last stage of the pipeline is a set of equal registers, each driving
one group of reset loads. Every unit has its own copy for its shared
state, and ``reorder_ctrl``, ``slot_alloc`` and ``plane_monitor`` have one
more for each group of 16 sources, each bank's slots and each plane. The
38 copies are loaded from the same stage, so the whole block leaves reset
in the same cycle, three edges after the pin. The port handshake registers
(``mac_tx_ready``, ``mac_rx_valid``, ``xbar_in_credit`` and
``xbar_eg_valid``, and the egress plane and data loads) also take the
stage itself, so they are quiet from the first cycle of the internal reset.
The copies are ordinary scan
flops, and the keep attribute stops synthesis from merging them. In the
synthesis of run S4 the largest copy drives 258 reset loads
(``drain_sched``) and each group copy 45 to 65, where the single last
stage of the RTL before drove 2,319. In run R6 that stage reached its
loads through seven buffer levels across the die, and its paths failed
setup by up to 170.3 ps at SS.

After the reset `mgmt` initialises the sequence RAM, both spray tables and
the context RAM in 128 cycles. Until that ends no port accepts a transfer.
The reset is the block's only reset, so there is no reset of one part
alone. Its effect at the ports is given in the interface document, section
1.2.

6.3 Test
--------

Every flip-flop is a scan flop in one of 16 chains stitched by location, with
``scan_en`` held at 0 in ``func`` and 1 in ``shift``. Clock gates are the
kit's ICG cells with their test enable on ``scan_en``. They are inferred in
synthesis on the wide enabled registers and placed in the SRAM wrappers,
whose clocks run only in cycles that access them. Port registers are never
gated and hold by a feedback mux, so that every port register hangs on one
balanced leaf level of the tree.

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` times it as an input
with the tester's budget of 2 ns, so its paths to every scan enable pin and
to the test enable of every clock gate (23,394 pins in run P29) are checked
for setup and hold, and the clock gates' enable check covers it. The
design repair after the clock tree builds its buffer tree, and the shift
hold repair runs under these constraints. Delay chains at the failing
loads, sized from the shortfall at the fast corner, then finish the paths
that the repair leaves short, those from ``scan_en`` among them.

7 Floorplan
===========

The core is a rectangle 1.5 times as tall as wide, with the flit buses on the
long west and east edges. The outline is fixed at RTL freeze from a
utilisation of 50 %, counting cells, taps and macros over the core after
scan, the clock tree and hold repair. On the frozen RTL this gives a core
of 250.668 x 376.110 um (94,279 um2) and a die of 254.988 x 382.590 um
(97,556 um2), with 2.16 um west and east and 3.24 um north and south for
the pins (run P6).

The bank array holds the 16 flit macros in four columns A, B, C and D from
west to east. Columns A and C are mirrored, so that their pins face east,
and B and D face west. Channel 1 between A and B serves banks 0 to 3 and
channel 2 between C and D serves banks 4 to 7, each with the low half of a
bank in the west column and the high half in the east one. Each channel
holds its banks' write registers, macro control and read return mux. The
transmit pipeline runs west to east in the north band with the spray tables
and ``u_seq``. The reorder state, the allocator, the drain, ``plane_hold``
and the context and slot map RAMs sit in the south band. The seven small RAMs are spread so
that no two share a 50 um bump cell, because each one clocked in every cycle
draws about 6 mW of Liberty clock power beside the specification's figure.

Transmit pins sit on the upper part of the west and east edges next to the
north band, and receive pins on the lower part beside the bank array. Clock
and die signals enter on the north edge and scan on the south edge. Signals
route on M1 to M7. An evenly spread third of M7 is kept free for port buses
passing over, as routing blockages in stripes, and M8 and M9 carry only
power.

The regions are listed below. The south band is 125 um tall, because the
reorder state, the drain and the allocator (about 10,000 um2 of cells) did
not fit the earlier band of 95 um at the placement density and spilled into
the channels (run C1), where they took the tracks of the crossbar.

==============  ================  ==================  ==============================
Region          x (um)            y (um)              Contents
==============  ================  ==================  ==============================
South band      2.2 to 252.8      3.2 to 128.2        reorder, drain, allocator, sweeper, ``plane_hold``, context and slot map RAMs, ingress header capture
West strip      2.2 to 22.2       128.2 to 315.4      receive port output registers
Column A        22.2 to 55.4      128.2 to 315.4      low halves of banks 0 to 3, mirrored
Channel 1       55.4 to 94.2      128.2 to 315.4      write and return registers, read select and macro control of banks 0 to 3, receive port
Columns B, C    94.2 to 160.7     128.2 to 315.4      high halves of banks 0 to 3, low halves of banks 4 to 7 (mirrored)
Channel 2       160.7 to 199.6    128.2 to 315.4      write and return registers, read select and macro control of banks 4 to 7
Column D        199.6 to 232.8    128.2 to 315.4      high halves of banks 4 to 7
East strip      232.8 to 252.8    128.2 to 315.4      ingress data capture, allocator
North band      2.2 to 252.8      315.4 to 379.4      transmit pipeline, spray, egress stamp, plane monitor, reroute, management, spray tables, ``u_seq``
==============  ================  ==================  ==============================

``plane_hold`` (about 4,700 um2) has only about 80 nets to other units, all
of them in the south band, so the global placer alone does not keep it
there. During global placement, partial blockages cap the cell density at
30 % in both channels and at 40 % in the west and east strips and the north
band. The placer counts the blocked share as fixed area and raises its
target density from 0.42 to about 0.57 (run P36), which fills the south band first.
The blockages are removed before legalisation, so repair and clock cells
place freely.

7.1 Track budget
----------------

Over a flit macro the cells' layers M1 to M4 are blocked, so the words that
cross the array from east to west have M6 alone, and within a channel the
write and read words of four stacked banks run north and south on M3, M5
and M7. The budget below counts, for each region, the free signal tracks
that cross its middle line (after the supply straps, the macro blockages
and the M7 reservation, and less the global router's reserve of 50 % on M2,
35 % on M3 and 10 % above), against the nets whose pins lie on both sides
of that line, each counted by the share of its extent that falls in the
region. It is the output of ``scripts/track_budget.tcl`` on the placement of
run P25. Horizontal tracks (H) cross a vertical line and carry east-west
traffic, vertical tracks (V) the reverse.

===========  ===  =====  ======  =====  ======  =====  ====  =====  ====
Region       Dir  Lower  Middle  Upper  Supply  Write  Read  Other  Use
===========  ===  =====  ======  =====  ======  =====  ====  =====  ====
Column A     H    0      0       2,512  2,261   0      48    499    24 %
Channel 1    V    1,078  759     339    1,689   292    519   733    91 %
Column B     H    0      0       2,512  2,261   0      0     1,167  52 %
Column C     H    0      0       2,512  2,261   0      0     1,113  49 %
Channel 2    V    1,078  761     322    1,675   284    446   771    90 %
Column D     H    0      0       2,512  2,261   105    0     383    22 %
South band   V    6,963  4,895   2,173  10,887  18     0     3,704  34 %
North band   H    688    632     856    1,683   20     0     825    50 %
===========  ===  =====  ======  =====  ======  =====  ====  =====  ====

Lower, middle and upper are the free tracks of M2, M4 and M6 in a
horizontal row and of M3, M5 and M7 in a vertical one. Supply is their sum
less the reserve. Other counts addresses and every remaining net, among
them the repair buffers' nets, whose names no longer tell their word. A
channel's middle line must be crossed by every write bit, which reaches the
same pin of four stacked macros, and by every read bit, which gathers from
them. That sets a floor of 1,024 crossings, and the rest of the channel's
demand is the crossbar's buffered nets and the receive port's output
buffer, which the placer puts in channel 1. Over the columns M6 carries
about half of its free tracks. Global routing of that placement, before the
tree, ended without overflow (run G25). With the 95 um band, global routing
after the tree had ended with 2,875 overflows (run C1).

8 Power
=======

The grid has M1 followpins, M5 straps over the macros' M4 supply pins, M6
straps, M7 straps in the two thirds of M7 that the block may use, and M8
and M9 straps with the block's supply pins on M9. Static IR drop must stay
within 2 % of 0.63 V (12.6 mV) per rail at SS. Sign-off feeds the grid at
the die's bump sites, taken as a 50 um grid for each rail, each bump on a
16 um pad over the M9 straps of its rail, and counts each 64x256 macro at 1.6 mW and each 128x64 at 0.9 mW beyond its
Liberty power.

9 Timing
========

Every target is met at SS, 0.63 V, 100 C with 5 % OCV, and hold also at FF.
The SRAMs have only a typical Liberty view, so their arcs carry a 10 %
derate. Each port group is registered next to its pins, so a port path is a
pin, a short wire and one flip-flop. The port budgets are listed below.

==================  ===========  ============  ===============================
Group               Edge         Budget (ps)   Ports
==================  ===========  ============  ===============================
port MAC            west         380           ``mac_tx_*``, ``mac_rx_*``
core crossbar       east         470           ``xbar_eg_*``, ``xbar_in_*``
die centre          north        510           ``die_*``
==================  ===========  ============  ===============================

The internal paths expected to bind are the one-cycle drain pick, the
sequence bypass loop, the allocator's bank choice against the drain's read
bank, and the flit data transport across the bank array. SLVT cells are
kept to at most 35 % of all cells.

The flow and sign-off read the same constraint files. Mode ``func`` holds
``scan_en`` at 0 by case analysis, and mode ``shift`` runs at a period of
10 ns with ``scan_en`` timed as an input. There is no false or multicycle path. The flow repairs
setup and hold in ``func`` and then hold again under the ``shift``
constraints, at the tree and on the global routes.

10 Targets
==========

The targets of the block are listed below.

=============================================  ==============================
Target                                         Bound
=============================================  ==============================
SLVT share of cells                            at most 35 %
head-slot issue to flit on RX, farthest bank   at most 6 cycles
TX in to egress out                            at most 6 cycles
same destination on consecutive cycles         1 cycle between numbers
failed plane idle and credits back             300 cycles after link-down
static IR drop per rail                        at most 2 %
throughput each way                            544 Gb/s
=============================================  ==============================

11 Protocol models
==================

The receive ordering protocol is checked in two Murphi models, which
``make model`` builds with rumur and runs, each configuration within five
minutes. The figures of the last run are in the run records (run U27).

The message model has two sources and two planes, one or two ingress
credits per plane, and a window of two to four with a sequence space four
times the window. It covers loss on a failed plane, release, the discard of
an old epoch, resets at both ends and the end-to-end window, and an
unexpected arrival is an error. It checks that credits balance, that data
and order hold at the MAC, that a pair can always resynchronise, and that
some flit can always move while a release is allowed only for a head that
can no longer arrive. Without per-plane order, and with order per source
only, it finds the credit hang.

The pipeline model steps the receive pipeline of section 3.2 cycle by
cycle with the registers of the RTL. I0 takes a slot outside the bank that
the drain reads next and I1 writes the bank. I1 reads the arriving source
and applies the drain and release step of its own cycle. I2 takes the state
that the arrival judged before it left when both are of one source, applies
the drain and release step of its cycle, judges and loads the outcome
register. In I3 the outcome register is written into the source's flops,
with the drain and release step of that cycle applied once before the
write, and in that cycle the I1 read, the sweeper visit and the ready
candidates of the source take the outcome register. I3 also writes the slot
map, gives back the slot of a dropped flit and starts a release or a
discard. A pick is applied to E and the map in the next cycle, where a new
epoch opened in I2 holds it off. The ready flops are loaded through the
grant from the two candidates and cleared by an arrival of another epoch.
The slot map write waits in one of two entries while its row is read or
protected, and the drain takes a waiting position from them. The discard of
an old epoch copies the waiting entry, reads the row, fills the list and
frees one slot per cycle.

The sweeper visits a source whose head is missing while a later flit is
present, with the pending drain applied, and its release request follows
two cycles later. Any such visit may lead to a request, because the visit
count is left out. One visit and its request are in flight at a time, and a
source is not visited again while the release of its last request runs,
which the visit interval of 512 cycles guarantees. The request is dropped
when an arrival judged since the visit has moved E or filled the head, or
a release step has moved E in the visit cycle or the one after it, which
the reorder control watches from its registered step bits.

Sources send within the end-to-end window and reset into a new epoch once
their older flits have arrived. Planes reorder, lose and copy flits, and a
source may be let run one flit past the window, so that q = E + W meets the
drain of E. The model checks that each slot has one owner and is freed
once, that each bank read returns the flit picked, that no bank is written
and read in one cycle, that the judge sees the state that the source holds,
that E moves only forward within an epoch, that a ready flop never names an
absent head, that a head present in the cycle before is ready, that a
release request which is let through meets the epoch, E and missing head
that its visit saw, that no release goes on behind a drained head, and
that some flit can always move. Cover points must
show each new meeting: an arrival judged while a drain of its source takes
effect and in the cycle of its head's pick, q = E + W and a copy of the
head at that drain, a new-epoch arrival at the pick of the old head and at
its drain, a refused new epoch, a release step of a visited source before
its request, a dropped release request, a slot map write held by a read
and a pick served from a waiting write. A visited source steps only in a
release of an arrival ahead of the window, so only the configuration with
the early send is held to that point. An I1 read without the
pending drain, an I1 read that ignores the outcome register in its write
cycle, a request that is let through after its source moved on, a request
watched for arrivals alone with the early send, ready flops loaded without
the grant, a pick of the old head applied to the new window and, with the
early send, a release at once that sets its flag on a present head each
fail it.

Every rule reads the window only through the comparisons d < W and d below
half the sequence space and through the first three positions of the map,
so windows of two and three together reach every row of the arrival table
and every meeting of release, drain and arrival. The
hangs need the waiting flits to hold a plane's credits, and the message
model keeps that ratio, as 128 sources with 15 waiting flits each do
against 48 credits per plane at full size.

The models leave out management flits, the spray, release timing, epoch
aliasing and the counters. The pipeline model also leaves out the visit
count, the post-failure setting and the visits of sources without a gap.
It leaves out resets of the block, per-plane credits, the receive output
buffer beyond its room, the slot choice within a bank and the age classes
above the first. Credits come back in the cycle of the free. With two
sources it loses no flit and with one source it loses one.

While only arrivals were watched (run M4), a release request also went
through when a release of an arrival ahead of the window had stepped E
since the visit, and the configuration pipeline-early-send found it. With
a window of 16 the request could then start while the new head was
drained, and the release went on over the next gap, which no visit had
aged (review row V3). The interface document now drops such a request, the
reorder control watches the release steps, and the configuration passes
(run M5). The configuration request-arrivals-only keeps the old watch and
must find the case. The model's windows of two and three cannot hold the
flit that the loss needs, so that step was traced on the RTL at a window
of 16 with a bench outside the project's (run M5) and not in the model.

A release at once judged with its head present also set the release flag,
and a drain of that head then let the release go on over the gap behind
it. The interface document now leaves that gap to the sweeper, the
pipeline model sets no flag for such a release and fails a release that
goes on behind a drained head, and the configuration release-on-present
keeps the old start and must find it (run U27).

The ready flops rise one cycle after a release step has brought a present
flit to the head, and one cycle after an arrival of another epoch was
refused, although the head was present before. Section 6.3 of the
interface document states this lag of one cycle, and every pipeline
configuration accepts it. The configuration ready-strict holds the ready
flops to the stricter rule without the lag and must find the difference.

The models settled three rules of the interface. A release treats a flit
that has been accepted but whose presence bit is not yet set as present.
In the two-stage check the step and the acceptance are decided in I2, the
step first, so no such flit remains. Any flit of another epoch opens
that epoch, which needs the reset quiet time of interface requirement 6.
The end-to-end window is read as "q - 16 has been delivered or released".

12 RTL freeze
=============

The RTL is frozen at commit ``cf954c5``. After it, an RTL change needs a
reason from a report, a review or a failing test, and is recorded with that
reason.

13 Testbench
============

The self-checking testbench drives the block through its ports only. It
models the port MAC, the core with its egress credits, the fabric with the
remote sources and the management agent, and it checks every output
against the interface document. Each of its twelve runs is named by its
``+test=`` argument and ends with ``BENCH PASS`` or at the first ``BENCH
FAIL``. The figures that the runs print as ``FIGURE`` lines are listed
below. A figure with a bound fails its run when the bound is missed, and
the others are printed for the records.

==================================  ============  ===================================  ==========================
Figure                              Run           Content                              Bound
==================================  ============  ===================================  ==========================
``cycles``                          every run     edges simulated                      none
``egress_gbps``, ``rx_gbps``        workload      throughput over a 2,048-cycle        none
                                                  window
``power_from_ns``, ``power_to_ns``  workload      start and end of that window in      none
                                                  simulated time, from which
                                                  sign-off takes the activity for
                                                  power and IR drop
``tx_to_egress_cycles``             workload      longest MAC to egress delay          none
``same_dest_gap_cycles``            same_dest     largest egress gap between           none
                                                  consecutive numbers of one
                                                  destination
``reroute_cycles``                  plane_fail    largest of the three delays from     idle from cycle 7, swap
                                                  link-down: to the last flit on the   and full pool each within
                                                  failed plane, to SWAP_TIME, and to   300 cycles
                                                  the response of an EG_CREDIT read
                                                  that returns the full pool
``plane_latency_before_p<N>_*``     plane_fail    LAT_SUM, LAT_COUNT and LAT_MAX of    counters equal to the
                                                  plane N before the link-down, as     arrivals, with one offset
                                                  ``_sum``, ``_count`` and ``_max``    of up to 3 cycles per flit
``plane_latency_after_p<N>_*``      plane_fail    the same, 1,300 cycles after the     as above
                                                  reroute pass
``tx_to_egress_reroute_cycles``     plane_fail    longest MAC to egress delay from     none
                                                  link-down to the end of the pass
``rx_single_gbps``                  single_flit   receive throughput at 128            none
                                                  single-flit sources
==================================  ============  ===================================  ==========================

The latency registers are read while no data flit is in the fabric, so
the three counters of a plane belong to one set of arrivals. The testbench
stamps a flit when it enters the fabric, so each latency includes the
plane's fabric delay of 3 + 2p to 9 + 2p cycles and any wait for an
ingress credit. The failed plane carries no data after its link-down, and
its counters keep their values.
