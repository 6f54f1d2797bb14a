=================
Integration notes
=================

``hrc`` is a flat hard block in IHP SG13G2 that takes the channelizer's
samples on its left edge and hands the residual stream to the OFDM
demodulator, which sits in the block's notch. These notes give what the chip
team needs to place, supply, clock, reset and test the block without reading
the RTL. The ports and registers are specified in ``doc/interface.rst``.

Outline
=======

The block is an L in a 2395 x 1710 um bounding box, with its origin at the
lower-left corner. Its upper-right corner is the notch for the demodulator.

============================  =============================================
Figure                        Value
============================  =============================================
Outline, counter-clockwise    (0, 0), (2395, 0), (2395, 940), (1435, 940),
                              (1435, 1710), (0, 1710) um
Notch                         x 1435 to 2395 um, y 940 to 1710 um
                              (960 x 770 um)
L area                        3,356,250 um2
Bounding box                  4,095,450 um2
============================  =============================================

The abstract's ``SIZE`` is the bounding box and its ``OVERLAP`` layer is the
L, so the demodulator can be placed in the notch. No obstruction of the
abstract enters the notch on any layer.

Keep-outs and neighbours
========================

The block's cells stay 0.96 um inside the left and right edges and 3.78 um
inside the bottom and top edges, and its rows end 1.44 um short of the notch's
inner vertical edge. No via lies within 0.4 um of either notch edge. The
signal pins on the left and bottom edges reach the edge and are 0.72 um deep.
Those on the notch's inner edge stand 0.24 um back from it, where the block's
router kept its spacing from the notch, and the abstract's ``Metal3``
obstruction leaves a slot from each of them to the edge, 0.68 um wide. The
block has no metal in those slots.

A neighbour may abut the outline with its own cells. Its wires on ``Metal1``
to ``Metal5`` must keep that layer's minimum spacing from the outline, except
where they land on a pin. We leave at least 5 um between the notch's edges
and the demodulator's cells, so that its wires to the stream pins can turn.

Signals use ``Metal2`` to ``Metal5`` inside the block, the supply stripes use
``TopMetal1``, and ``TopMetal2`` holds nothing, so chip power straps can run
over the whole block.

The block's GDS has filler cells but no metal or active fill. Its drawn
density over the bounding box is 27.4% on ``Activ``, 12.8% to 23.8% on
``Metal1`` to ``Metal5``, 10.7% on ``TopMetal1`` and none on ``TopMetal2``,
under the kit's minimum of 35% (25% on the top metals), and, counted layer
by layer, 85 windows of 800 x 800 um fall under 25% coverage (run 9 in
``runs/``). The chip's fill step has to fill over the block, outside the
notch, on every layer from ``Activ`` to ``TopMetal2``; the block's timing
views do not include the fill's coupling.

Pins
====

The pin order is ``flow/pin_order.cfg``, which the layout flow reads, so the
delivered LEF and the file agree. Pins are spread evenly along each stretch
in that order.

============  ================================  =====================  =====  =======
Stretch       Edge                              From, to (um)          Pins   Layer
============  ================================  =====================  =====  =======
``sample``    left                              y 1107.1 to 1558.7     36     Metal3
``stream``    notch's inner vertical edge       y 950.0 to 1094.0      37     Metal3
``bottom``    bottom                            x 1436.7 to 1681.0     111    Metal2
============  ================================  =====================  =====  =======

The sample stretch holds ``in_valid``, ``in_chan``, ``in_i`` and ``in_q``,
bottom to top. The stream stretch holds ``out_ready``, ``out_valid``,
``out_chan``, ``out_i`` and ``out_q``, bottom to top. The bottom stretch holds
``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``scan_mode``, ``scan_en``,
``scan_in`` and ``scan_out``, left to right.

Power
=====

The block's supply pins are vertical ``TopMetal1`` stripes over the whole
height of each arm, 5 um wide, each net at a pitch of 75.6 um, ``VSS``
centred at ``x = 19.86 + 75.6k`` um and ``VDD`` at ``x = 57.66 + 75.6k`` um.
The chip is expected to run horizontal ``TopMetal2`` straps over the block,
10 um wide, each net every 200 um, ``VDD`` centred at ``y = 100 + 200k`` um
and ``VSS`` at ``y = 200 + 200k`` um, with a via stack at every crossing of a
strap and a stripe of its own net. That gives 231 feed points for ``VDD`` and
204 for ``VSS``.

The block's static drop is judged with those crossings as its only feed
points and must stay within 3% of the supply on each rail. That limit is the
block's own share: the drop in the chip's grid down to the straps comes on
top of it, so the chip's grid must hold the rest of the supply's budget by
itself. The measured figures are those of sign-off's run 20
(``runs/r17_bridge_reset.rst``) on the sustained eight-channel workload.

============================  ==============================================
Figure                        Value
============================  ==============================================
Power at the workload         115.5 mW at the typical corner (1.2 V, 25 C)
Static drop                   1.50 mV (0.125%) on ``VDD``, 1.54 mV (0.129%)
                              on ``VSS``
============================  ==============================================

Clocks
======

``clk`` (6.221 ns) and ``pclk`` (20 ns) are asynchronous to each other. Both
trees start at their pins on the bottom edge. ``pclk`` is delayed at its root
so that it reaches its registers with ``clk``, because in scan shift both
clocks are one tester clock. The timing models carry these latencies from the
clock pins, as measured on the routed layout:

=========  ===================================  ===================================
Clock      Slow corner, latest arrival (ns)      Fast corner, earliest arrival (ns)
=========  ===================================  ===================================
``clk``    mean 1.763 (1.641 to 2.104)          mean 0.713 (0.680 to 0.818)
``pclk``   mean 1.879 (1.871 to 1.886)          mean 0.729 (0.726 to 0.730)
=========  ===================================  ===================================

Every port budget of the specification counts from the mean arrival at the
registers. Sign-off measured the spread of the port registers' arrivals at
most 0.335 ns from that mean for ``clk``, at the last flop of a scan chain,
and 0.006 ns for ``pclk`` (run 20, slow corner).

Resets and clearing
===================

``rst_n`` (core) and ``presetn`` (APB) are active low, asserted
asynchronously and released through a two-flop synchronizer in their own
domain. They are independent: ``presetn`` alone leaves all core state and the
traffic in flight intact. While ``rst_n`` is low samples are ignored,
``out_valid`` is low and APB accesses that start end with ``pslverr``. At
power-up ``rst_n`` must be asserted no later than ``presetn``, with both
clocks running. ``doc/interface.rst`` (Resets) gives what an access sees
when a reset meets it.

After ``rst_n`` is released the block clears all nine macros, one address
per cycle, 256 cycles in all, and only while the registered ready is high.
``STATUS`` bit 8 reads 1 until clearing has ended. During clearing samples are
dropped with the clearing flag (``STATUS`` bit 1) and register accesses are
served. The chip should start the channelizer's samples only once bit 8 reads
0, and must not hold ``out_ready`` low after the reset waiting for a word,
because that holds the block in clearing.

The output stream
=================

``out_ready`` is registered at the port and freezes the whole block on the
next edge. The demodulator must raise ``out_ready`` without waiting for
``out_valid``. A word offered with ``out_valid`` stays unchanged until it is
taken. With ready low for up to 16 cycles in any 216-cycle window nothing is
lost and the output stays bit-exact; longer stalls fill the input FIFO and
samples are dropped with the overflow flag.

Scan
====

Twelve chains of 777 or 778 flip-flops run from ``scan_in[k]`` to
``scan_out[k]``. Shift is at 25 MHz with ``scan_mode`` and ``scan_en`` at 1,
``clk`` and ``pclk`` driven as one clock, and both resets high. Chain 0
starts with the ``pclk`` flip-flops, followed by a lockup latch. In
``scan_mode`` the reset synchronizers are bypassed, so ``rst_n`` and
``presetn`` act directly, the clock gates take ``scan_en`` on their test
input, and both macro enables are held low while ``scan_en`` is high.
Capture is with ``scan_en`` at 0 and ``scan_mode`` at 1. In functional
operation both are held at 0.

Releases
========

Release 1.4 is a new layout of the whole design, built from the RTL with
every earlier change in it, and with the APB bridge's reset handling
corrected. Releases 1.1 to 1.3 were changes on the layout of release 1.0.
What each changed for the chip:

=======  ==================================================================
Release  Change for the chip
=======  ==================================================================
1.1      ``STATUS`` bits 31:24 hold a saturation flag for each channel. The
         firmware reads them to find a channel whose residual clips, lowers
         that channel's step or clears its adapt bit, and clears the flag by
         writing 1 to it.
1.2      Spare cells in the base layers, so that a later fix can be made in
         the metal and via layers alone (``doc/plan.rst``, Spare cells).
1.3      ``CTRL`` adapt resets to 0, so each channel leaves ``rst_n``
         bypassed. New masks for ``Metal1`` to ``Metal5`` and ``Via1`` to
         ``Via4`` only.
1.4      A new layout, so every mask changes. The outline, the pins, their
         order and the supply stripes are those of release 1.3, and the
         abstract equals the 1.3 one in outline, pins and obstructions; the
         antenna figures of 159 pins differ. An access now takes one wait
         state more (``doc/interface.rst``, Access), and the bridge handles
         a reset that meets an access as the interface's Resets gives,
         where earlier releases could complete it without ``pslverr`` or
         carry it out twice. The spare cells are placed anew (below).
=======  ==================================================================

After ``rst_n`` the firmware does, for each served channel:

#. Wait until ``STATUS`` bit 8 reads 0 (memory clearing has ended). A read of
   ``CTRL`` c then returns 0x0000000A: step 10, adapt 0, freeze 0.
#. Look for an analog host on the channel, for example from the tuner's
   FM demodulator or from ``POWER`` c, which with adapt at 0 follows the
   power of the composite itself.
#. Once a host is found, write ``CTRL`` c with adapt 1 and the step wanted
   (for example 0x0000010A for step 10). The first sample whose pass starts
   after the write is the first one adapted.
#. Where the host is lost, write adapt 0 again. The coefficients are cleared
   on the next sample, and the channel is bypassed.

A firmware written for releases 1.0 to 1.2 that never writes adapt leaves
every channel bypassed, with the output equal to the input delayed by 32
samples. It must add the write of step 3.

The spares stand in 76 clusters between the functional cells,
one within 150 um of every register. Their inputs are tied low, except the
flops' resets, which are tied high, and their outputs are open. They are not
on the scan chains. The figures below come from the cells' Liberty and
sign-off's run 20.

============================  ==============================================
Figure                        Release 1.4
============================  ==============================================
Spare cells                   1,276 logic cells and 448 tie cells
Mix                           84 scan flip-flops, 8 clock gates, 152
                              delay cells, 76 ``buf_4``, 152 inverters and
                              804 other gates
Area                          21,787 um2, 1.86% of the placed cell area
Leakage of the spares         0.29 uW at 1.2 V, 25 C and 1.21 uW at
                              1.08 V, 125 C, from the cells' Liberty
============================  ==============================================

``make handoff`` builds every view of release 1.4 into
``build/flow/handoff/`` from the database after the timing ECO, and checks
them against the layout. The LEF, both timing models and the four constraint
files are also committed in ``handoff/``, and sign-off holds them equal to
the rebuilt ones. The views of releases 1.1 to 1.3 are committed in
``handoff/1.1/`` to ``handoff/1.3/`` and are built at commit 86f3d6c, those
of release 1.0 at commit 1a03158.

=====================  ======================================================
View                   Contents
=====================  ======================================================
``hrc.gds``            the layout, SRAM macros merged
``hrc.lef``            abstract: L outline, obstructions, pins
``hrc_slow.lib``       timing model at 1.08 V, 125 C
``hrc_fast.lib``       timing model at 1.32 V, -40 C for the cells and
                       -55 C for the SRAM, whose only fast view that is
``hrc.v``              routed netlist without fill and other physical cells
``hrc_slow.spef``,     parasitics, the capacitance 12% above and below the
``hrc_fast.spef``      kit's nominal extraction rules, as sign-off's corners
``hrc_func_slow.sdc``  self-contained constraints of each mode at each corner
and three more         (``func`` and ``shift``, ``slow`` and ``fast``)
``pin_order.cfg``      the pin order
=====================  ======================================================

The constraints are written from the final database. They set the clocks as
propagated, hold ``scan_mode`` and ``scan_en`` as the mode needs, keep every
exception with its reason, and give each port delay as a plain number already
taken at that corner's mean clock arrival. That arrival differs by about
1 ns between the corners, so each mode has one file for each corner. Read back
into the final database in place of the project's constraints, each file
gives every path group of its mode and corner the same worst slack, setup and
hold, within 0.05 ps, the rounding of the written numbers.

The timing models count from the clock pins and take no driving cell, so the
top's own drivers apply. Read as a cell in a wrapper under the same
constraints, each model gives the worst input, output and ready slacks of the
flat layout on the same parasitics within 2.8 ps, and those of sign-off
within 24 ps, because the hand-off's own extraction differs a little from
sign-off's. ``make handoff`` fails at more than 5 ps and 30 ps. The model's
delay arcs carry no derate, so the top must apply its 5% itself.

Each model is written in a session that loads its own corner alone. With both
corners loaded, the fast model would take the slow corner's delays: read so at
the fast corner, the model of release 1.0 gave the stream's output hold as
1.627 ns where the flat layout has 0.240 ns, which would hide a hold miss at
the top. ``make handoff`` reads the slow model as the fast one and fails
unless all ten port groups then lie beyond 5 ps (``check-liberty-corner-case``).
