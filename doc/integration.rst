=================
Integration notes
=================

``hrc`` is delivered as a flat hard block with its GDS, an abstract LEF,
Liberty timing views at the slow and fast corners, the routed netlist, SPEF at
both corners, the constraints of both modes and the pin order. ``make handoff``
builds all of them from this repository into ``build/flow/handoff/``.

Outline and keep-outs
=====================

The block is an L, 2500 um wide and 1640 um tall. The upper-right corner,
1000 um wide and 735 um tall, is left for the OFDM demodulator, which faces
the output stream pins on the notch's inner vertical edge. The block has no
cells, pins or wires in the notch. Signals use ``Metal1`` to ``Metal5`` and
the block's supply stripes use ``TopMetal1``. ``TopMetal2`` is free over the
whole block for the chip's power straps.

Pins
====

The pin order is ``flow/pin_order.cfg``, which the layout flow reads, so the
delivered LEF and the file always agree.

============================  ============================================
Edge                          Pins
============================  ============================================
Left                          ``in_valid``, ``in_chan``, ``in_i``, ``in_q``
Notch, inner vertical edge    ``out_valid``, ``out_ready``, ``out_chan``,
                              ``out_i``, ``out_q``
Bottom, below the corner      APB, ``clk``, ``rst_n``, ``pclk``,
                              ``presetn``, ``scan_en``, ``scan_mode``,
                              ``scan_in``, ``scan_out``
============================  ============================================

Power
=====

The block's supply pins are vertical ``TopMetal1`` stripes, 5 um wide at a
pitch of 75.6 um, alternating ``VDD`` and ``VSS``. The chip is expected to run
horizontal ``TopMetal2`` straps over the block, 10 um wide, in pairs: each
net repeats every 200 um, ``VDD`` centred at ``y = 100 + 200k`` um and ``VSS``
at ``y = 200 + 200k`` um in the block's coordinates, with a via stack at every
crossing of a strap and a stripe of its own net. The block's static drop is
judged with those crossings as its only feed points, and must stay within 3%
on each rail at the sustained eight-channel workload. That budget is the
block's own share: the chip's drop to the straps adds to it, so the chip's
grid must hold its part of the supply's total budget by itself.

Clocks and resets
=================

``clk`` (6.221 ns) and ``pclk`` (20 ns) are asynchronous to each other. Both
trees start at their bottom-edge pins. The core registers see ``clk`` about
1.9 ns after the pin, and ``pclk`` is delayed at its root to arrive at the
same time, because in scan shift both clocks are one tester clock. The Liberty
views carry these latencies.

``rst_n`` and ``presetn`` are asynchronous, active low, and released
through synchronizers inside the block. A reset pulse needs no minimum width
beyond what the synchronizers see, but the OFDM demodulator must not be
released expecting data until memory clearing has ended, which ``STATUS``
shows.

The output stream's sink must raise ``out_ready`` without waiting for
``out_valid``. Ready held low stalls the whole block; within the stall budget
(16 cycles in any 216-cycle window) nothing is lost.

Scan
====

Twelve chains of 775 or 776 flip-flops run from ``scan_in[k]`` to
``scan_out[k]``. Shift is at 25 MHz with ``scan_mode`` and ``scan_en`` at 1
and ``clk`` and ``pclk`` driven as one clock. Chain 0 starts with the 61
``pclk`` flip-flops, followed by a lockup latch. In ``scan_mode`` the reset
synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly.
