..  ============================================================================
..  integration.rst : notes for chip integration
..  ============================================================================

===============================
Rewarewa-RRU integration notes
===============================

1 Block
=======

The block ``rru`` is one flat ASAP7 level with 23 SRAM macros of the kit. It
is clocked by ``clk`` from the die centre and has no other clock. Each port
group is registered next to its pins, so a neighbour sees a pin, a short wire
and one flip-flop at every port.

2 Pin order
===========

Pins are placed by edge and group, as listed below, so that both neighbours
can build to the same order.

=========  =======================================  ==========================
Edge       Group                                    Placement
=========  =======================================  ==========================
west       ``mac_tx_*``                             upper part, beside the
                                                    north band
west       ``mac_rx_*``                             lower part, beside the
                                                    bank array
east       ``xbar_eg_*``                            upper part
east       ``xbar_in_*``                            lower part
north      ``clk``, ``die_*``                       centre
south      ``scan_*``                               centre
=========  =======================================  ==========================

Bits of a bus are placed in index order along their edge. The exact
coordinates are in the block's LEF, which the hand-off target of the Makefile
writes.

3 Routing over the block
========================

Signals use M1 to M7. An evenly spread third of M7's tracks is left free for
the die's port buses passing over, and M8 and M9 carry the block's power
grid, with its supply pins on M9 at the bump pitch of 50 um.

4 Requirements on the neighbours
================================

The fabric, the endpoints and the management agent must keep the
requirements of the interface document, section 2.7. The core crossbar's
credit state toward the block is cleared by the block's reset.
