=============
hrc interface
=============

The ``hrc`` block takes composite samples of up to eight FM IBOC channels on a
tagged input with no backpressure. For each accepted sample it returns one
residual, in the same format and with the same tag, on a valid and ready
stream to the OFDM demodulator. Settings and status are reached over APB on a
separate clock. The function itself is specified in ``doc/plan.rst``, and
``model/hrc_model.py`` is its bit-exact form. Here we describe what a
testbench or a neighboring block can see at the ports.

Ports
=====

The sample input is on the left edge. The output stream is on the notch's
inner vertical edge, near the inner corner, facing the demodulator. APB,
clocks, resets and scan are on the bottom edge.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - bottom
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - bottom
     - Core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - left
     - A sample is present
   * - ``in_chan``
     - in
     - 3
     - ``clk``
     - left
     - Channel tag of the sample
   * - ``in_i``, ``in_q``
     - in
     - 16 each
     - ``clk``
     - left
     - Composite I and Q, Q1.15
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - notch
     - A residual is offered
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - notch
     - The sink takes the offered residual. Low stalls the block.
   * - ``out_chan``
     - out
     - 3
     - ``clk``
     - notch
     - Channel tag of the residual
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - ``clk``
     - notch
     - Residual I and Q, Q1.15
   * - ``pclk``
     - in
     - 1
     -
     - bottom
     - APB clock
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - bottom
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - bottom
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - bottom
     - Byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - bottom
     - Write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - bottom
     - Read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - bottom
     - Access complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - bottom
     - Access rejected
   * - ``scan_en``
     - in
     - 1
     - static
     - bottom
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - bottom
     - Test mode, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - ``clk``
     - bottom
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - ``clk``
     - bottom
     - Scan chain outputs

Clocks and port timing
======================

The block has two modes, ``func`` and ``shift``. In ``shift`` the tester
holds ``scan_mode`` and ``scan_en`` at 1 and drives both clocks from one
source.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty, setup and hold
   * - ``clk``
     - 6.221 ns (160.7445 MHz)
     - 40 ns (25 MHz)
     - 0.19 ns and 0.05 ns
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns, same source and phase as ``clk``
     - 0.6 ns and 0.05 ns in ``func``, as ``clk`` in ``shift``

Timing holds at the slow corner (1.08 V, 125 C) with 5% on-chip variation,
and hold also at the fast corner. The external delays below count from the
mean clock arrival at the block's registers. The minimum external delay is
0 ns on all ports. Inputs are driven by ``sg13g2_buf_4`` and outputs drive a
load of 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``in_valid``, ``in_chan``, ``in_i``, ``in_q``
     - ``clk``
     - 3.1 ns input delay
     - Registered at the port with no logic in front
   * - ``out_valid``, ``out_chan``, ``out_i``, ``out_q``
     - ``clk``
     - 2.5 ns output delay
     - Straight from flip-flops at the port
   * - ``out_ready``
     - ``clk``
     - 2.5 ns input delay
     - Registered at the port
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - 9 ns input delay
     -
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 9 ns output delay
     - Straight from flip-flops
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - A fifth of the period
     -

``out_ready`` is registered at the port in three copies, one for each
floorplan region, and it is the registered ready that stalls the block.
Besides those registers, ``out_ready`` only feeds the next state of the flag
behind ``out_valid``, because a transfer clears that flag in the cycle in
which it happens.

Sample input
============

A sample is presented for one cycle with ``in_valid`` high, and ``in_chan``,
``in_i`` and ``in_q`` are taken on the same rising edge of ``clk``. The other
inputs are ignored while ``in_valid`` is low. There is no backpressure, so a
sample is either accepted or dropped, and the source doesn't wait.

In normal use each channel delivers one sample every 216 cycles
(744.1875 kS/s), and a frame is any 216-cycle window, which holds one sample
of each channel. The channels can arrive at any phase within the frame. The
worst case for the FIFO is all eight samples of a frame in consecutive
cycles.

``in_chan`` names the channel. A build with ``LANES`` lanes serves tags 0 to
``2*LANES - 1``. The block is built with ``LANES = 4``, so all eight tags
are served. ``STATUS`` bits 18:16 read back ``LANES``.

With ``out_ready`` high, the block finishes one sample of each of its channels
within 200 cycles (the bench figure ``frame_cycles``, defined in
``doc/plan.rst``). The rest of the frame leaves room for the stall budget
given under Stall.

A registered sample is dropped for the first of these reasons that applies.
It then sets one sticky flag in ``STATUS``.

.. list-table::
   :header-rows: 1

   * - Priority
     - Reason
     - Flag
   * - 1
     - Memory clearing is in progress
     - clearing drop, bit 1
   * - 2
     - The tag is ``2*LANES`` or more
     - unserved-tag drop, bit 2
   * - 3
     - The FIFO already holds eight samples
     - overflow drop, bit 0

A dropped sample gives no output and changes nothing in its channel, so the
channel goes on as if the sample had not arrived. While ``rst_n`` holds the
core in reset, the input register is held too, and samples are ignored
without a flag.

Output stream
=============

Each accepted sample gives one residual on ``out_i`` and ``out_q``, with its
tag on ``out_chan``. The residual equals the model's bit for bit. To check
it, we run the model over the accepted samples in arrival order, each with the
channel settings that its pass used (see Registers).

Handshake
---------

A word is transferred on a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. ``out_valid`` comes straight from a flip-flop.
Once raised, it stays high and ``out_chan``, ``out_i`` and ``out_q`` keep the
same word until that word is transferred. The sink must not wait for
``out_valid`` before it raises ``out_ready``, because a low ready stalls the
whole block, whether or not a word is offered. A sink that waits for valid
deadlocks the block.

Stall
-----

A low ``out_ready`` is registered on the next edge, and the edge after that is
the first one at which the block is frozen. The frozen parts are all pipeline
registers, clock-gate enables and macro enables. Each cycle with ready low
therefore freezes one edge, one cycle later. The input register and the FIFO
write side, the ready registers, the flag behind ``out_valid``, the APB
bridge and the register file keep running, so samples are still accepted and
register accesses still complete during a stall.

The flag behind ``out_valid`` is cleared by the transfer itself, also while
the rest of the block is frozen. A word that waits through a stall is
therefore transferred exactly once when ready returns, although the
registered ready still reads low in that cycle. The example below shows a
word W that the sink refuses for two cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``out_ready``
     - Registered ready
     - ``out_valid``
     - At the end of the cycle
   * - 1
     - 1
     - 1
     - 0
     - W is loaded into the output register
   * - 2
     - 0
     - 1
     - 1 (W)
     - W is not taken. The pipeline still advances.
   * - 3
     - 0
     - 0
     - 1 (W)
     - W is not taken. The pipeline is frozen.
   * - 4
     - 1
     - 0
     - 1 (W)
     - W is transferred. The pipeline is frozen.
   * - 5
     - 1
     - 1
     - 0
     - The pipeline advances

With ``out_ready`` low for up to 16 cycles in any 216-cycle window, every
output stays bit-exact and the FIFO never overflows, even with a whole frame
arriving back to back during the stall. A longer stall still keeps the
outputs of accepted samples bit-exact, but samples can then be dropped with
the overflow flag.

Order and latency
-----------------

Residuals of one channel leave in the order in which its samples arrived.
Across channels they leave in the order of their passes, which start in
arrival order, so the output order is the arrival order of the accepted
samples.

The latency from ``in_valid`` to ``out_valid`` of a sample that finds the
block idle, with ready high, is fixed by the pipeline and measured by the
bench. In normal traffic a sample also waits for the passes of the samples
ahead of it.

Registers
=========

Access
------

The APB port follows APB3 with wait states. An access crosses into the
``clk`` domain through a four-phase request and acknowledge bridge and back.
At the rated clocks ``pready`` rises after five wait states, or six where a
synchronizer resolves late. The first access after ``presetn`` takes at most
eleven, and an access that meets the ``rst_n`` release up to three more than
usual. An access that ``rst_n`` refuses or cuts short can end sooner, after
two wait states at least. ``pslverr`` is valid with ``pready``. On a read
without error ``prdata`` carries the register, and otherwise it is 0.

Addresses are byte addresses, one 32-bit word each. In the table ``c`` is the
channel, 0 to ``2*LANES - 1``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 36 18 12

   * - Address
     - Register
     - Bits
     - Field
     - Reset
     - Access
   * - 0x000 + 4c
     - ``CTRL`` c
     - 3:0
     - Step ``s``, 6 to 14
     - 10
     - RW
   * -
     -
     - 8
     - Adapt
     - 0
     - RW
   * -
     -
     - 9
     - Freeze
     - 0
     - RW
   * - 0x040 + 4c
     - ``POWER`` c
     - 31:0
     - Residual power ``P``, 0 to 2^31
     - 0
     - RO
   * - 0x080
     - ``STATUS``
     - 0
     - Overflow drop
     - 0
     - W1C
   * -
     -
     - 1
     - Clearing drop
     - 0
     - W1C
   * -
     -
     - 2
     - Unserved-tag drop
     - 0
     - W1C
   * -
     -
     - 8
     - Memory clearing in progress
     - 1 until clearing ends
     - RO
   * -
     -
     - 18:16
     - ``LANES``
     - ``LANES`` (4)
     - RO
   * -
     -
     - 31:24
     - Residual saturated, channel c at bit 24 + c
     - 0
     - W1C

Bits that the table doesn't list read as 0, and writes to them are ignored.

The step scales the coefficient update by ``2^-s``. At step 6 the delayed
update is unstable on a narrowband host such as an FM carrier (96 taps at
``2^-6`` give a loop gain of 1.5, above the limit of 1 for a one-sample
delay), and the residual then clips. Steps 7 to 14 stay below that limit.
With adapt at 1 and
freeze at 1, the coefficients are held and the canceller keeps working. With
adapt at 0, the coefficients are cleared and the canceller is bypassed, so
the output is ``d[n-32]`` from the second such sample on. A channel's settings
are taken once, at the start of each pass, and act on the whole update of that
sample.

Adapt resets to 0 in every channel, so each channel leaves ``rst_n``
bypassed. Its coefficients are zero after memory clearing, so its
output is ``d[n-32]`` bit for bit from its first sample (zero for the first 32
samples, as the sideband buffer is cleared too), until the firmware writes
``CTRL`` with adapt at 1. The first sample whose pass starts after that write
is the first one adapted, and from then on the channel follows the model. A
read of ``CTRL`` in the first cycle in which the core accepts an access after
``rst_n`` returns 0x0000000A (step 10, adapt 0, freeze 0).

``POWER`` follows the residual energy ``E = ei^2 + eq^2`` of its channel as
``P <= P + round((E - P) / 64)``, with rounding to nearest and ties away from
zero (``power_update`` in the model). It is updated once for each residual, on
the residual's first non-stalled edge, so a residual that waits through a
stall is counted once.

The three drop flags are sticky. Writing 1 to a flag clears it, and writing 0
leaves it as it is. A write to ``STATUS`` gives no error.

``STATUS`` also holds one saturation flag for each channel.
Bit 24 + c is set when a residual of channel c is clipped at the subtractor,
in I, in Q or in both. A residual is clipped when its rounded value lies above
32767 or below -32768 and leaves as 0x7fff or 0x8000. A residual that comes
out as exactly 32767 or -32768 without clipping sets nothing. The flag is set
on the edge on which the residual is loaded into the output register, after
which ``out_valid`` and ``out_i``, ``out_q`` show it. That is also the edge on
which ``POWER`` takes the residual, and ``POWER`` shows it one edge later. A
residual held in the subtractor by a stall therefore sets the flag once, when
it is loaded, and a word that waits at the output has already set it. A read
sees the flag from the next cycle on. Clipping in both I and Q sets the one
bit.

The saturation flags are sticky like the drop flags. They reset to 0 with
``rst_n`` and keep their value through ``presetn`` alone. Writing 1 to a bit
clears it, writing 0 leaves it, and a saturation in the cycle of the clearing
write leaves the flag set. Bits of tags that the build does not serve read 0
and ignore writes. With adapt at 0 the residual is ``d[n-32]``, which always
fits, so a bypassed channel sets its flag at most for the first sample after
the change, whose pass may still use the old coefficients.

The accesses below end with ``pslverr`` and change nothing. Reads among them
return 0.

* A write of ``CTRL`` with ``s`` outside 6 to 14. The whole write is
  rejected, adapt and freeze included.
* ``CTRL`` or ``POWER`` of a channel ``c`` of ``2*LANES`` or more.
* A write to ``POWER``.
* Any address not in the table, including one with ``paddr[1:0]`` not 0.
* Any access that starts while the core domain is in reset.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer on the clock of its domain. In ``scan_mode`` the synchronizers
are bypassed. No port accepts a transfer while the logic behind it is in
reset. Each reset must stay low for at least one cycle of its own clock. At
power-up ``rst_n`` must be asserted no later than ``presetn``, with both
clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Leaves intact
     - While it is asserted
   * - ``rst_n`` alone
     - Pipeline, FIFO, output, registers and the core half of the APB bridge
     - The APB half of the bridge
     - Samples are ignored without a flag, ``out_valid`` is low, APB accesses
       that start end with ``pslverr`` and have no effect
   * - ``presetn`` alone
     - The APB half of the bridge
     - All core state, including settings, ``POWER``, the drop flags and the
       traffic in flight, which stays bit-exact
     - ``pready`` and ``pslverr`` are low

After ``rst_n`` is released, the registers hold their reset values, memory
clearing starts, and each channel begins from the model's initial state
(sample index 0, with zero coefficients, error, replica history, phase and
power), bypassed with adapt at 0.

After ``presetn`` is released, the bridge takes no new access until its
request from before the reset is low and the synchronized acknowledge reads
low, so a handshake that the reset cut short is finished first. An access
that starts while ``presetn`` or its synchronizer holds the APB half waits
and is then handled as one that starts on the first ``pclk`` edge after the
APB half leaves reset. The master must end an access that ``presetn`` meets.
One that it still holds after ``presetn`` is taken as a new access.

An access that ``rst_n`` meets ends with ``pslverr`` and has no effect. One
that the core had already answered may instead complete with that answer,
with its ``pready`` already high or rising by the third ``pclk`` edge after
the fall.

Memory clearing
===============

When ``rst_n`` is released, the block writes zero into each word of all nine
macros, one address per non-stalled cycle, 256 cycles in all. Clearing
advances only while the registered ready is high, like any other macro
access. Clearing counts the non-stalled ``clk`` edges from the fourth edge
after ``rst_n`` rises and ends on the 256th. A sample registered on that edge
or later is accepted, and ``STATUS`` bit 8 reads 0 from then on. A sink that holds ``out_ready`` low after reset therefore holds the
block in clearing, and it must raise ready even though no word is offered.

During clearing ``STATUS`` bit 8 reads 1, samples are dropped with the
clearing flag, ``out_valid`` stays low, and register accesses are served
normally.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, either outcome is correct and a
testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB access while the core domain is in reset
     - Ends with ``pslverr`` and has no effect. Reads return 0.
   * - APB access whose setup phase begins on the first ``pclk`` edge after
       the ``rst_n`` release
     - Order free. It either ends with ``pslverr`` and no effect, or is
       served normally, depending on when the release crosses the
       synchronizers. A later access is served normally.
   * - Sample in the first cycles after the ``rst_n`` release
     - Order free. It is either ignored without a flag or dropped with the
       clearing flag. It is not processed.
   * - APB access during memory clearing
     - Served normally. ``STATUS`` shows clearing.
   * - APB access while the output is stalled
     - Completes normally, because the bridge and the register file are not
       stalled.
   * - ``out_ready`` low during memory clearing
     - Clearing pauses and resumes when ready returns.
   * - Sample during memory clearing
     - Dropped, clearing flag set.
   * - Sample during a stall
     - Accepted into the FIFO, because its write side doesn't stall, unless
       the FIFO is full.
   * - Sample that finds the FIFO full
     - Dropped, overflow flag set. The FIFO counts as full only if it holds
       eight samples and its head is not taken in the same cycle; a sample
       that arrives while the head leaves is accepted.
   * - Sample with an unserved tag
     - Dropped, unserved-tag flag set. This can only happen in a build with
       fewer than four lanes, because ``in_chan`` has 3 bits.
   * - One channel twice in quick succession
     - The second pass waits until the first residual is stored. Both
       residuals are bit-exact.
   * - ``out_ready`` falls while a word is offered
     - The word stays offered with the same value until it is taken. No word
       is lost or doubled.
   * - ``out_ready`` returns while a word waits through a stall
     - The word is transferred once, in the first cycle with ready high.
   * - ``rst_n`` while a word is offered
     - ``out_valid`` falls with the reset and the word is discarded.
   * - ``CTRL`` write with ``s`` out of range
     - ``pslverr``, no effect.
   * - ``CTRL`` write while that channel has samples in flight
     - A pass uses the settings at its start. A sample whose pass starts after
       the write has completed uses the new value. Which of the samples
       already in flight get it depends on timing, so software changes the
       settings between samples or accepts either result.
   * - A drop and a W1C write of the same flag in one cycle
     - The flag stays set.
   * - ``STATUS`` read in the cycle a drop sets a flag
     - Order free. The read returns the flag as it was before or after.
   * - A saturation and a W1C write of its flag in one cycle
     - The flag stays set.
   * - A W1C write of a saturation flag while its clipped word is offered
       and waits through a stall
     - The write clears the flag, which stays clear, because the word set it
       when it was loaded.
   * - A W1C write of a saturation flag while a clipped residual is held in
       the subtractor by a stall
     - The write clears the flag, and the residual sets it when it is loaded
       into the output register.
   * - ``STATUS`` read in the cycle a saturation sets a flag
     - Order free. The read returns the flag as it was before or after.
   * - Saturation of two channels in one read
     - Each flag is set by its own residuals. Residuals leave the subtractor
       at least two cycles apart, so no two flags set on one edge.
   * - ``rst_n`` while a clipped residual waits through a stall
     - The residual is discarded and its flag stays 0 after the reset.
   * - ``presetn`` alone
     - The saturation flags keep their values.
   * - ``POWER`` read in the cycle its channel updates
     - Order free. The read returns the old or the new value, not a mix of
       the two.
   * - ``rst_n`` while an APB access is in flight
     - The access ends with ``pslverr`` and has no effect. One that the core
       had already answered may instead complete with that answer, with its
       ``pready`` already high or rising by the third ``pclk`` edge after the
       fall.
   * - ``presetn`` while an APB access is in flight
     - The access is abandoned on the bus. Its handshake with the core runs to
       its end, so a write takes effect once or not at all, depending on how
       far it had come. No access is repeated or invented, and no register
       has a read side effect.
   * - The two ports of one macro
     - They never address the same word in one cycle, by construction of the
       schedule and the clearing sequence.

Integration notes
=================

The sink of the output stream must raise ``out_ready`` without waiting for
``out_valid``, also after reset, and keep it low only within the stall budget
given under Stall.

Signals are routed on ``Metal1`` to ``Metal5``. The block's supply pins are
vertical ``TopMetal1`` stripes, and ``TopMetal2`` is left empty for chip
power. The static drop limit of 3% on each rail holds within the block, with
the supply fed only where the chip's ``TopMetal2`` straps cross the block's
``TopMetal1`` stripes, at the strap pitch stated in the integration notes
(``doc/integration.rst``).
The chip's drop adds to it and must be budgeted at chip level.

In ``shift`` mode ``clk`` and ``pclk`` come from one tester source with the
same phase, and the twelve scan chains are balanced within one flop.
