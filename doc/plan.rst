================================
hrc: host-regeneration canceller
================================

The ``hrc`` block removes the analog FM host from eight hybrid FM IBOC
channels, so that the OFDM demodulator behind it sees only the digital
sidebands. For every channel we demodulate the host from the composite
itself, remodulate a clean unit-amplitude copy of it (the replica), and let an
adaptive filter of 96 complex taps match the replica to the composite. The
filter output is subtracted from the delayed composite. The difference, the
residual, is both the block's output and the error that trains the filter.

The block runs on one core clock of 6.221 ns (160.7445 MHz), which is exactly
216 cycles per OFDM sample (744.1875 kS/s). It is one flat hard block in IHP
SG13G2 with nine two-port 256x32 SRAM macros on an L-shaped outline.

The bit-exact reference is ``model/hrc_model.py``. This document and the model
say the same thing; where the text gives a formula, the model function of the
same name is its executable form.

Parameters
==========

``LANES`` sets the size. The block serves ``2*LANES`` channels, and each lane
carries ``T = 96/LANES`` taps of every channel.

======  ========  =====  ====================  =============================
LANES   Channels  T      Replica ring (words)  Coefficient address
======  ========  =====  ====================  =============================
4       0 to 7    24     32, ``n mod 32``      ``c*32 + k``
3       0 to 5    32     40, ``n mod 40``      ``c*32 + k``
2       0 to 3    48     64, ``n mod 64``      ``c*64 + k``
======  ========  =====  ====================  =============================

The design is built with ``LANES = 4``. The choice and the cell count behind it
are recorded in ``runs/``.

Data path
=========

Follow one sample of channel ``c``. Its index ``n`` counts the channel's
samples since reset, starting at 0.

Input
-----

``in_valid``, ``in_chan``, ``in_i`` and ``in_q`` are registered at the port
with no logic in front of the registers. The sample then enters an
eight-entry FIFO in flip-flops. The input has no backpressure, so the FIFO's
write side never stalls. A registered sample is dropped, and raises one sticky
status flag, in this order of priority:

#. memory clearing is in progress (clearing drop),
#. its tag is ``2*LANES`` or more (unserved-tag drop),
#. the FIFO holds eight samples (overflow drop).

While ``rst_n`` is low the input register is held in reset, so samples are
ignored and no flag is set.

Host demodulator
----------------

One vectoring CORDIC, shared by all channels, gives the phase of the
composite ``d[n] = (i, q)``. Phases are binary angles of 16 bits, in units of
``2^-16`` turn. The CORDIC (``cordic_vector``) works on 20-bit signed
``x``, ``y`` and a 16-bit ``z``:

* start: if ``i < 0`` then ``x = -4i``, ``y = -4q``, ``z = 32768``;
  otherwise ``x = 4i``, ``y = 4q``, ``z = 0``;
* 14 steps, ``s = 0`` to 13: if ``y >= 0`` then ``x += y >>> s``,
  ``y -= x >>> s``, ``z += A[s]``, else the opposite signs. Both updates use
  the values from before the step. ``>>>`` is an arithmetic shift (floor);
* the phase is ``z mod 2^16``.

``A`` is arctan(2^-s) in units of ``2^-16`` turn:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

The instantaneous frequency is ``f[n] = phase[n] - phase[n-1]``, wrapped to
16-bit signed, with ``phase[-1] = 0``. A fixed 15-tap symmetric low-pass keeps
the sideband energy out of the replica::

    h = -3, -7, -10, 4, 54, 135, 214, 250, 214, 135, 54, 4, -10, -7, -3   (sum 1024)
    g[n] = round(sum(h[j] * f[n-j], j = 0..14) / 4)

with ``f[n-j] = 0`` before the first sample. ``g`` carries 8 bits below the
16-bit phase unit, so the remodulator integrates the frequency without
losing its fraction. Its cut-off is near 0.12 of the sample rate (about
89 kHz), which keeps the FM baseband and rejects the sidebands, which start
near 129 kHz.

Per-channel state here is the previous phase and 14 earlier frequency
samples, in flip-flops.

Remodulator
-----------

A 24-bit phase accumulator per channel integrates the filtered frequency:
``phi[n] = (phi[n-1] + g[n]) mod 2^24``, with ``phi[-1] = 0``. A rotation
CORDIC (``cordic_rotate``), shared by all channels, turns ``p = phi[n] >> 8``
(16 bits) into the replica ``x[n]``:

* quadrant ``q = ((p + 8192) >> 14) mod 4`` and remainder
  ``z = ((p + 8192) mod 16384) - 8192``;
* start vector ``x = 79580``, ``y = 0``;
* 14 steps: if ``z >= 0`` then ``x -= y >>> s``, ``y += x >>> s``,
  ``z -= A[s]``, else the opposite signs;
* quadrant 1 gives ``(-y, x)``, 2 gives ``(-x, -y)``, 3 gives ``(y, -x)``;
* ``x[n] = (round(x / 4), round(y / 4))``.

The start value 79580 sets the amplitude to about 32761, so that no component
ever exceeds 32767 and the replica is never saturated. ``+1.0`` is not a Q1.15
value, and a start vector of full scale would round cosine 0 to 32768, which
wraps to -1.0. The model's tests run every one of the 65536 phases (largest
component 32763).

Sideband buffer
---------------

The composite is delayed by ``D = 32`` samples in one two-port macro, 32 words
per channel, word ``c*32 + (n mod 32)``, I in bits 31:16 and Q in 15:0. When a
sample enters the front end, that word is read, which gives ``d[n-32]`` (zero
for the first 32 samples after reset). ``d[n]`` is written into the same word
in a later cycle. The old value travels with the sample, so the order holds
even when one channel arrives twice in quick succession.

Canceller
---------

The filter has 96 complex taps ``w[k]`` per channel. For sample ``n``:

* Filter: ``y[n] = sum(w[k] * x[n-k], k = 0..95)``, complex, at full width.
  Each real product is Q2.30, each component of a complex product 33 bits, a
  lane sum of 24 taps 38 bits and the sum of four lanes 40 bits.
* Residual: ``e[n] = sat(round(((d[n-32] << 15) - y[n]) / 2^15))`` for I and Q
  (``subtract``). The difference is taken at full width and rounded once, then
  saturated once to 16 bits.
* Update: the filter uses ``w[k]`` as read, before this sample's update, and
  the update uses the previous residual (delayed LMS with a one-sample delay)::

      P = e[n-1] * conj(x[n-1-k])          (I: ei*xi + eq*xq, Q: eq*xi - ei*xq)
      w[k] <= sat(round(((w[k] << (15+s)) + P) / 2^(15+s)))

  This is ``w + P * 2^-s`` rounded once to Q1.15 and saturated once
  (``update_tap``). Because ``w << (15+s)`` has no bits below the rounding
  point, the sum can be formed as ``w + ((P + 2^(14+s) - neg) >>> (15+s))``,
  where ``neg`` is 1 when ``w + (P >>> (15+s))`` is negative. The step ``s``
  is a power of two, so lanes take ``e`` in Q1.15 and shift the product.

``e[-1]``, ``x[m]`` for ``m < 0`` and all ``w[k]`` start at zero after reset.

Per-channel settings act on the whole update of one sample, as taken at the
start of that sample's pass:

=========  ======  =====================================================
adapt      freeze  Update written back
=========  ======  =====================================================
1          0       the LMS update above
1          1       ``w[k]`` unchanged (the canceller keeps working)
0          either  zero (the canceller is cleared and bypassed)
=========  ======  =====================================================

With adapt at 0 the filter still uses the coefficients as read for that
sample, so the output is ``d[n-32]`` from the second such sample on.

Residual power
--------------

Each channel has a 32-bit residual power ``P`` that follows the residual
energy ``E = ei^2 + eq^2`` with a time constant of 64 samples::

    P <= P + round((E - P) / 64)            (power_update)

Rounding is to nearest with ties away from zero, so on a constant ``E`` the
power settles within 31 of it. ``P`` stays within 0 to 2^31 and resets to 0.
It is updated once per residual.

Rounding and saturation
-----------------------

``round(v / 2^m)`` is to nearest, ties away from zero: for ``v >= 0`` it is
``(v + 2^(m-1)) >> m``, for ``v < 0`` it is ``-((-v + 2^(m-1)) >> m)``.
Only three places round a signal: the residual, the coefficient write and the
replica. Only the residual and the coefficient write saturate.

Two cases show why the order matters. With ``d = 0.5`` and ``y = 1.25`` the
residual must be -0.75; rounding or saturating ``y`` to Q1.15 first would give
-0.5. With ``d`` = 4 LSB and ``y`` = 2.5 LSB, ``round(d - y)`` is 2, while
``d - round(y)`` is 1.

Schedule
========

A pass is the work of one sample in the canceller. A pass of channel ``c``
runs in all lanes at once, one tap per lane per cycle, for ``T`` cycles. In
pass cycle ``j`` lane ``l`` reads coefficient ``w[Tl + j]`` and replica
``x[n - Tl - j]``, which is the filter operand of tap ``Tl + j`` and the
update operand of tap ``Tl + j - 1``. The update of the lane's last tap needs
one more replica, ``x[n - Tl - T]``, which the lane reads on the delay line's
second port. So a lane makes ``T + 1`` replica reads and ``T`` coefficient
reads and writes in a pass, and a new pass can start every ``T`` cycles.

At the start of every pass the control sends the pass word
``(c, n mod R, e[n-1], s, adapt, freeze, x[n])`` to all lanes. ``e[n-1]`` is
the channel's stored error and ``x[n]`` is written into lane 0's ring. A pass
of channel ``c`` starts only when:

* the front end has the channel's sample ready with its replica and
  ``d[n-32]``,
* the previous pass has issued its last tap, and
* no earlier pass of channel ``c`` is still in the pipeline, which is the
  interlock: its error must be stored before the next pass reads it.

Passes are started in arrival order. The interlock only bites on a malformed
input stream in which one channel arrives twice in quick succession; the pass
then waits for the first residual and the output stays bit-exact.

Replica hand-off
----------------

Lane ``l`` holds taps ``Tl`` to ``Tl + T - 1`` and needs ``x[n - Tl]`` to
``x[n - Tl - T]``. Lane 0 receives ``x[n]`` in the pass word. Lane ``l+1``
needs ``x[n+1 - T(l+1)]`` for the channel's next pass, which lane ``l`` reads
in this pass as the filter operand of its oldest tap (pass cycle ``T - 1``).
Lane ``l`` hands that value to lane ``l+1`` together with the channel and
its index. The hand-off is one whole pass of that channel ahead of need, so
pipeline registers across the inner corner cost nothing. Because the next
sample can be written while the current pass still reads its oldest one, each
channel's ring holds at least ``T + 2`` words (see Parameters).

The two ports of a macro never address the same word in one cycle. In the
delay line, port A reads and port B does one read (the oldest replica) and
one write (the new or handed-on sample) per pass. In the coefficient macro,
port A reads and port B writes the updated tap a fixed number of cycles
later. A coefficient written in one pass is read again only in the channel's
next pass, after the interlock.

Reduction and subtraction
-------------------------

Each lane sends its 38-bit lane sums (I and Q) to the corner. The corner adds
the lane sums at full width, subtracts the sum from ``d[n-32] << 15``, rounds
once and saturates once. The residual goes to the output register with tag
``c``, to the channel's residual power, and into the error store, where the
channel's next pass picks it up.

Throughput
----------

With eight channels a frame of eight samples needs eight passes of ``T = 24``
cycles, 192 cycles of the 216. The remaining 24 cover the pipeline's start and
the stall budget of 16 cycles. At ``LANES`` = 2 or 3 the frame is four passes
of 48 or six of 32 cycles, again 192.

The bench figure ``frame_cycles`` is ``2*LANES`` times the largest number of
non-stalled cycles between two consecutive outputs of one frame, in the
workload where each frame's eight samples arrive in consecutive cycles. It must
be at most 200. With back-to-back passes it is ``2*LANES*T = 192``.

Stall and the output stream
===========================

The output is a valid and ready stream. A word is transferred in a cycle in
which ``out_valid`` and ``out_ready`` are both high. ``out_valid`` comes
straight from a flip-flop and stays high, with the same word, until the word is
taken. The sink must not wait for ``out_valid`` before raising ``out_ready``,
because a low ready stalls the whole block.

``out_ready`` is registered at the port, in three copies, one for each
floorplan region (upper, bottom, corner). A registered ready that is low
freezes every pipeline register, clock-gate enable and macro enable of its
region on the next edge. Between ready falling and the freeze there is one
cycle in which the pipeline still advances. Residuals are at least ``T``
non-stalled cycles apart, so the output register is never asked to take a
second word while it holds one, and there is no skid buffer. A bench assertion
checks that.

The flag behind ``out_valid`` is cleared by the transfer itself, also in a
cycle in which the rest of the block is frozen. A word that waits during a
stall is therefore transferred exactly once when ready returns, although the
registered ready still reads low in that cycle.

The stall does not freeze the input register and the FIFO's write side, the
ready registers, the output flag, the APB domain, the core half of the APB
bridge and the register file. The residual power takes each residual on its
first non-stalled edge only, so a residual that waits through a stall is
counted once.

FIFO depth
----------

The worst input pattern is a whole frame in eight consecutive cycles, with
ready held low for 16 cycles in the 216-cycle window. A frame needs 192
non-stalled pass cycles, so even with the full stall budget the lanes finish a
frame 8 cycles before the next one arrives. Samples of the previous frame
that have not started their pass by then wait inside the front end, which
holds one sample in each of its stages (vectoring CORDIC, low-pass,
rotation CORDIC and the ready replica), not in the FIFO. The FIFO therefore
is empty when a frame starts and holds at most eight samples, when the burst
arrives during a stall and nothing is popped. Eight entries are enough, with
no margin for a ninth sample in a window. The stall bench runs this pattern
and checks the overflow flag.

Memory clearing
===============

After ``rst_n`` is released, a clearing sequence writes zero into every word
of every macro, through port B, one address per non-stalled cycle (256
cycles). During clearing the block drops input samples (clearing drop) and
keeps ``out_valid`` low. Clearing advances only while the registered ready is
high, like every other macro access. Register accesses are served normally
during clearing, and the status register shows it.

Resets
======

``rst_n`` resets the core domain: the pipeline, the FIFO, the output, the
registers and the core half of the APB bridge. It is asserted asynchronously
and released through a two-flop synchronizer on ``clk``. Clearing starts
when it ends. Samples on ``in_*`` are ignored while it is asserted, and after
the release the registers hold their reset values.

``presetn`` resets the APB half of the bridge only, through its own
synchronizer on ``pclk``. The core's settings stay as they are.

Bridge and resets
-----------------

An access is taken on the first ``pclk`` edge of its access phase: the bus
side owns it, and its address, direction and write data go into the holding
registers. The request is raised on the next edge, if the access is still
owned then. The core half synchronizes the request, carries out the access
on its rising edge and raises the acknowledge. The core's answer (read data
and error) is held in registers that have no reset and load only on that
edge, so they stay whole until the bus side has taken them, whatever resets
come in between. Once the synchronized acknowledge is high, the bus side
completes the access on the bus and lowers the request, and the core lowers
the acknowledge. A new access is taken only when the request is low and the
synchronized acknowledge reads low.

The APB half sees the core reset through a second reset synchronizer on
``pclk``, ``u_core_ready_sync``. It catches any ``rst_n`` pulse, even one
shorter than a ``pclk`` cycle, but its output falls at any moment relative to
``pclk``. The bus-side flops (``owned``, ``pready_q``, ``pslverr_q``,
``prdata_q`` and the wait count) and the handshake flop ``request_q`` must
therefore never read it directly, or each of them could take its own view of a
fall that lands in a setup window, and an access could complete without
``pslverr`` that the core never answered. They read a view of it,
``core_ready``, that passes a two-flop synchronizer on ``pclk`` and so changes
only on ``pclk`` edges. Every decision of the bus side (take, raise, answer,
refusal, abort, error) is taken from that view, the synchronized acknowledge
and the bus side's own flops. ``request_q`` is cleared on any edge on which
the view shows the core in reset (a synchronous clear), not by ``rst_n``.

Counted from ``F``, the first ``pclk`` edge after ``rst_n`` falls, the
decisions at ``F`` and ``F+1`` still see the core as ready, and so does the
decision at ``F+2`` when the fall lands in the setup window of ``F``. In
those edges the bus side can still raise a request, while the core has
already been reset and may even have left a short reset. That request must
never reach the core. The core's synchronizer therefore reads a copy of the
request, ``request_line_q``, which takes the same next state as ``request_q``
but is held clear by ``u_core_ready_sync`` from the fall of ``rst_n`` until
two edges after its release. A fall in the setup window of ``F`` implies a
release after ``F``, because ``rst_n`` stays low for a ``clk`` cycle at
least, so in every case the view has shown the reset and cleared the request
by the time the copy is free again. The bus side aborts such an access with
``pslverr`` on ``F+2`` or ``F+3``, and the core never sees it.

An owned access whose answer has not arrived is aborted with ``pslverr`` on
the first edge on which the view shows the reset. An answer that arrived
before that completes the access normally, with the answer that the core
gave before the fall, on ``F+2`` at the latest. If the answer and the fall
are seen on the same edge, the abort wins.

Counted from ``R``, the first ``pclk`` edge after ``rst_n`` rises, the view
shows the core out of reset from the decision at ``R+4`` on (``R+5`` when the
release lands in a recovery window). A new access that finds the view low
therefore waits: it is refused with ``pslverr`` on the fourth edge of its
access phase if the view is still low then, with no effect, and served
otherwise. An access whose setup phase begins on ``R+1`` or later is served,
one whose setup phase begins on ``R`` is served unless a synchronizer resolves
late, and one whose setup phase begins before ``R`` is refused. The wait
states that follow from these edges are given in ``doc/interface.rst``
(Access).

The bus side takes and raises an access only while it is out of its own
reset, so an access whose access phase begins while the ``presetn``
synchronizer still holds the bus side waits and is carried out once. An
access that begins while ``presetn`` holds the bus side is handled as one
that begins on the first edge after the bus side leaves reset. After
``presetn`` the bridge takes no new access until the request from before the
reset is low and the synchronized acknowledge reads low, so a half-finished
handshake neither repeats nor invents an access. A ``presetn`` that falls in
the setup window of the edge that takes an access can tear the holding
registers, but it also clears ``owned`` before the next edge, so that access
is never raised. The master must end an access that ``presetn`` meets. One
that it still holds after ``presetn`` is taken as a new access.

The synchronizers of the view and of the acknowledge, and ``request_q``,
have no reset. Three ``pclk`` edges after ``rst_n`` falls they are defined
(the view low, the acknowledge low, ``request_q`` cleared), which is before
the bus side can leave a ``presetn`` that began no later. At power-up
``rst_n`` must therefore be asserted no later than ``presetn``.

In ``scan_mode`` the reset synchronizers are bypassed.

Registers
=========

The registers sit in the core domain behind a four-phase request and
acknowledge bridge from ``pclk``. Addresses are byte addresses on
``paddr[11:0]``, one 32-bit word each, ``paddr[1:0]`` = 0.

==============  ==========  =========================================  ==============  =========
Address         Name        Fields                                     Reset           Access
==============  ==========  =========================================  ==============  =========
0x000 + 4c      CTRL c      [3:0] step ``s``, [8] adapt, [9] freeze    s 10, adapt 0   RW
0x040 + 4c      POWER c     [31:0] residual power ``P``                0               RO
0x080           STATUS      [0] overflow drop, [1] clearing drop,      see below       W1C, RO
                            [2] unserved-tag drop, [8] clearing,
                            [18:16] ``LANES``, [31:24] saturation
                            flags
==============  ==========  =========================================  ==============  =========

Adapt resets to 0 (see Adapt reset below). After ``rst_n`` the flags of
``STATUS`` read 0, bit 8 reads 1 until memory clearing ends, and bits 18:16
read ``LANES``. A write of CTRL with ``s`` outside 6 to 14 is rejected with
``pslverr`` and changes nothing. CTRL and POWER of an unserved channel (``c >= 2*LANES``), a
write to POWER, and any other address give ``pslverr`` with read data 0. The
three drop flags are sticky and each is cleared by writing 1 to it; a drop in
the same cycle as the clearing write leaves the flag set.

Pipeline
========

Each unit below is written for 6.221 ns at the slow corner: a 16x16 multiply
fills a stage, and macro read data is registered on arrival and spends a
whole stage in that register before any arithmetic.

Front end
---------

The front end pops a sample as soon as its first stage is free, so a backlog
waits in its stages and not in the FIFO. It sustains one sample every 18
cycles.

======================  ======  ==================================================
Stage                   Cycles  Work
======================  ======  ==================================================
Vectoring CORDIC        15      start vector, 14 steps; the sideband word is read
                                in the first cycle and ``d[n]`` written back in
                                the second
Low-pass                18      frequency, 15 taps over the channel's history,
                                rounding; the channel's accumulator is read
                                meanwhile
Rotation CORDIC         15      accumulator update, 14 steps, quadrant, rounding
Offer                   open    ``x[n]`` and ``d[n-32]`` wait for the pass
======================  ======  ==================================================

From pop to offer is 48 cycles.

Lane
----

Cycle ``j`` is when tap ``j``'s addresses are at the macro pins.

=====  ===============================================================
Cycle  Registered
=====  ===============================================================
-1     pass word, on arrival
j      coefficient and replica addresses at port A
j+1    macro read data (inside the SRAM wrapper)
j+2    operands ``w`` and ``x``; at the last tap, the hand-off
j+3    four filter products; the update operand; ``w`` delayed
j+4    filter sums of products (33 bits); four update products
j+5    lane sum (38 bits); update product (33 bits)
j+6    shift, round and saturate of the new coefficient
j+7    coefficient written on port B
=====  ===============================================================

Per pass the coefficient macro reads ``c*32 + j`` (``c*64 + j`` at two lanes)
on port A in cycles 0 to ``T-1`` and writes tap ``j`` on port B at ``j+7``.
The replica ring of lanes 1 to 3 reads ``x[n-Tl-j]`` on port A in cycles 0 to
``T-1``, the oldest replica on port B at ``T`` and writes the handed-on sample
on port B at ``T+4``. Lane 0 writes ``x[n]`` on port B in cycle 1, takes tap
0's operand from the pass word, and reads the oldest replica at ``T``. Passes
of other channels use other words, and a same-channel pass waits for the
interlock, so the two ports never meet on one word.

Control and subtractor
----------------------

Counted from the cycle in which a pass is decided:

======  =========================================================
Cycle   Work
======  =========================================================
0       start decided from registered inputs
1       pass word and the front end's take registered
2 - 3   lanes register the pass word; tap 0 at the macro pins
T+8     lane sums leave the lanes
T+9     corner registers the lane sums' valid bits
T+10    corner registers the sums
T+11    two pair sums (39 bits)
T+12    total (40 bits)
T+13    difference from ``d[n-32] << 15`` (41 bits)
T+14    residual rounded and saturated; error store written
======  =========================================================

A pass's residual is ready ``T + 14`` cycles after its start, 38 cycles at four
lanes. A repeated channel's second pass starts ``T + 15`` cycles after its
first.

Sizes
=====

The specification's 103,000 cells is an estimate. The first synthesis
(``runs/r01_first_synthesis.rst``) gave 63,803 cells at four lanes, the most
the specification accepts, 9,304 of them flip-flops, and 0.98 mm2 of standard
cells. A lane is about 12,400 cells, so the design keeps ``LANES = 4`` and
takes run 1 as its own planned size:

=========================  ==============================================
Figure                     Planned, from run 1
=========================  ==============================================
Synthesized cells          63,800 (sign-off's size limit is twice that)
Standard-cell area         0.98 mm2 synthesized, about 1.2 mm2 placed
                           with scan, clock tree and repair
Macros                     nine, 702.83 x 136.97 um each, 0.866 mm2
Placed in total            about 2.1 mm2
=========================  ==============================================

RTL freeze
==========

The RTL is frozen as of commit b7ebaeb, the last change to ``rtl/``. The
outline above was fixed from the routed database of that RTL. From here on an
RTL change needs a reason from a report, a review or a failing test, given in
its commit message.

Clock gating
============

Every pipeline flip-flop is clocked through ``hrc_clock_gate``, a wrapper of
``sg13g2_slgcp_1`` whose enable is the region's not-stalled signal and the
unit's own activity, and whose test input is ``scan_en``. The flops outside
the gates are the input register, the FIFO storage (gated by its write alone),
the ready copies, the output flag, the synchronizers and the APB domain.

Floorplan
=========

The outline is an L: a rectangle of width ``W`` and height ``H`` that loses its
upper-right corner, ``0.4 W`` wide and ``0.45 H`` tall, to the OFDM
demodulator. The macros set the arrangement. Each is 703 um long with its
signal pins on one long edge. The upper arm holds lane 0's two macros side by
side on the top edge (pins down) and the sideband buffer at its bottom-left
(pins up). The bottom arm holds lanes 1 to 3 as columns, each between its
coefficient macro on the bottom edge (pins up) and its delay-line macro near
the top of the arm (pins down).

The size follows the placed area. The routed database at RTL freeze
(``runs/r04_rtl_freeze.rst``) holds 1.210 mm2 of cells, fill excluded, and
0.866 mm2 of macros, 2.076 mm2 together. At 62% utilization the L is then
3.348 mm2. With ``L = W H - 0.4 W x 0.45 H = 0.82 W H`` and ``W/H = 1.4`` that
gives ``W`` = 2391 um and ``H`` = 1708 um, which we round up to 2395 x 1710 um.
The notch is rounded to the nearest 5 um.

=============================  =======================================
Figure                         Value
=============================  =======================================
Bounding box                   2395 x 1710 um (W/H 1.401), 4,095,450 um2
L area                         3,356,250 um2
Notch                          960 x 770 um (40.1% of W, 45.0% of H)
Upper arm                      1435 um wide, 770 um tall
Bottom arm                     2395 um wide, 940 um tall
Utilization over the L         62.3% at the routed database (run 6)
=============================  =======================================

Each pair of macros side by side gets the gap that the wires between them
need. Lane 0's pair sits on the top edge, and lane 1 and 2's coefficient
macros on the bottom edge. Their facing short edges carry no pins and no wire
has to pass between them, so two halos are enough: ``2 x 702.83 + 20`` =
1426 um, which fits the 1435 um upper arm. Lane 1 and 2's delay lines are the
other case. The hand-off from lane 1 to lane 2 and the broadcasts from the
upper arm to lanes 1 and 2 run down between them. At 80 um that channel's
pinch overflowed ``Metal2`` by 334 tracks in global route, and at 120 um, kept
free of cells by a soft placement blockage, it overflowed by none
(``runs/r06_outline_eco.rst``).

The bottom arm is wider than the upper arm, so lane 2's delay line reaches
92 um under the notch's edge (52 um with the 80 um channel) and would close
the inner corner. It therefore stands 83 um (22 rows) lower than the other
delay lines. The channel above it, 88 um tall, joins the upper arm to the
corridor between lane 2's and lane 3's delay lines, which runs down to the
bottom edge. The corridor is 164 um wide, 144 um between the halos; the
channel and the corridor share the 287 um that the three delay lines leave in
the bottom arm. Together they
form the corner, where the lane sums are reduced and the error and replica
are broadcast.

=========  ===========================================================
Region     Contents
=========  ===========================================================
Upper      front end at the left edge by the input pins, lane 0 to its
           right below its two macros, sideband buffer macro at the
           arm's bottom-left
Bottom     lanes 1, 2 and 3, left to right, each a column between its
           two macros
Corner     the corridor, the channel above lane 2's delay line and the
           strip of the upper arm beside the inner corner: lane-sum
           reduction, subtractor, error store, output register and
           ready copies, control, APB bridge and registers
=========  ===========================================================

The replica enters lane 0 from the front end and is handed on lane by lane,
down into lane 1 and along the bottom arm. The lane sums and the pass word
meet in the corner, which is the shortest reach to every lane and sits next to
the output pins. Every signal that crosses between regions is registered on
both sides, except the stall, which has a whole cycle. The floorplan script
finds the macros by query and derives every position from ``W`` and ``H``.

Pins are placed along three stretches, derived from the macro positions in
``flow/outline.tcl``, in the order of ``flow/pin_order.cfg``. Signals use
``Metal2`` to ``Metal5``.

==========  ===========================  ======================  =====  =======
Stretch     Edge                         From, to (um)           Pins   Layer
==========  ===========================  ======================  =====  =======
sample      left, between the sideband   y 1107.1 to 1558.7      36     Metal3
            buffer and lane 0's macros
stream      notch's inner edge, lowest   y 950.0 to 1094.0       37     Metal3
            fifth
bottom      bottom, between lane 2's     x 1436.7 to 1681.0      111    Metal2
            and lane 3's coefficient
            macros
==========  ===========================  ======================  =====  =======

The bottom stretch carries the clocks, resets, APB and scan, at an average
pitch of 2.2 um, each pin snapped to the ``Metal2`` track grid (0.48 um), so
neighbours stand four or five tracks apart. The left and notch pins are
snapped to the ``Metal3`` grid (0.42 um). The clock trunk rises from the ``clk`` pin up the middle of the
corridor to 40 um below the inner corner.

Clocks
======

``clk`` enters at the bottom edge. Its tree is built by the flow's own script,
with the trunk toward the lane regions. Each macro's clock pin is tapped about
0.3 ns ahead of its lane's registers. The macro read path has only about 0.13 ns with
balanced clocks (5.59 ns of derated clock-to-output, 0.31 ns of scan-flop
setup and 0.19 ns of uncertainty against 6.221 ns), and the advance gives it
about 0.43 ns. The macros' address and data inputs need a hold time of 0.34
to 0.37 ns at the fast corner. The advance, which is 0.09 to 0.16 ns there,
covers part of it; the registers' clock-to-output, the wire and the hold
buffers of the clock-tree stage and of the timing ECO cover the rest.

The registered ready reaches every clock-gate enable and macro enable within
3.0 ns through a buffer tree for each region. That leaves room for the gate's
setup (0.29 ns), its early clock and the macro enable's setup (about 0.6 ns).

The script holds two trunk buffers, one at the ``clk`` pin and one toward the
arms, and the tree builder balances everything below them. It takes the
macros' clock pins off the tree before it is built and then hangs each on a
tap fed from the tree net that arrives nearest its lane's mean minus 0.3 ns.
No tap is taken from a tree net that already drives eight loads, the
library's fanout limit. On the routed layout the leads are 0.30 to 0.40 ns at
the slow corner and 0.09 to 0.16 ns at the fast corner, and the ready copies
reach their last enable within 2.3 ns (``runs/r06_outline_eco.rst``).

``pclk`` is a small tree of its own, delayed at its root so that it reaches
its registers with ``clk``, because in ``shift`` mode both are one 25 MHz
tester clock and the paths between the domains must meet hold.

Scan
====

Flip-flops are swapped for scan flip-flops after the floorplan, and twelve
chains, balanced within one flop, are stitched by location after the first
global placement. The ``pclk`` flops open chain 0, followed by a lockup latch.
``scan_mode`` bypasses the reset synchronizers, clock gates take ``scan_en`` on
their test input, and both macro enables are held low while ``scan_en`` is
high. No chain ends on a synchronizer's first stage.

Power grid
==========

``Metal1`` rails, horizontal ``Metal5`` rails and vertical ``TopMetal1``
stripes, which carry the block's supply pins. ``TopMetal2`` is left empty for
the chip's power straps.

The ``Metal5`` rails, 0.62 um wide, lie over every ``Metal1`` rail and join it
by single via stacks every 20.16 um. Stripes of ``Metal5`` at a wider pitch
would join only the rails under them, and a full via array along each rail
walled off ``Metal2`` to ``Metal4``. ``Metal5`` keeps 6 of its 9 tracks in a
row for signals. The ``TopMetal1`` stripes are 5 um wide at a pitch of 75.6 um
for each net and join the ``Metal5`` rails; no stack runs from ``Metal1``
straight to ``TopMetal1``. Each macro gets its own ``Metal5`` stripes, 2 um
wide at a 12 um pitch, across the full height of its ``Metal4`` supply pins.

Static drop must stay within 3% on each rail under the sustained eight-channel
workload. It is computed with feed points only where the chip's ``TopMetal2``
straps cross the block's ``TopMetal1`` stripes, at the pitch given in
``doc/integration.rst`` (each net every 200 um), 231 points for ``VDD`` and
204 for ``VSS``. ``flow/power_sources.py`` writes them from the routed DEF
into ``signoff/hrc_power.toml``, and the flow fails if the committed file no
longer matches the layout. At the workload's 111.9 mW the drop is 0.093% on
``VDD`` and 0.107% on ``VSS`` (``runs/r06_outline_eco.rst``).

Timing ECO
==========

After detailed routing the flow extracts the layout and times it in both
modes at both corners. The kit has one set of extraction rules, so the slow
scenes take the extracted capacitance 12% higher and the fast ones 12% lower,
as sign-off's corners do. The stage then repairs setup to zero slack and hold
to 0.1 ns, the margin that the clock-tree stage already aims at, and the hold
repair may not take setup below zero. Only the new and resized cells are
placed, every other cell is locked, and only the nets of those cells are
routed again, followed by antenna repair, fill and the supply connections. A
layout that already meets setup and has 0.1 ns of hold in every scene is left
untouched. The stage writes each added and resized cell and the slacks before
and after into ``eco_changes.txt`` beside its database. ``flow/eco.tcl`` is the
script; sign-off, the flow's checks and the hand-off views read its database.

Saturation flags
================

``STATUS`` bits 31:24 hold one sticky flag for each channel, set when a
residual of the channel is clipped at the subtractor. The firmware reads it
to lower the channel's step or to clear its adapt bit. The bits are
specified in ``doc/interface.rst``.

The subtractor registers one more bit beside the residual, behind the same
clock gate: the OR of the I and Q clipping, taken from the rounded value that
is also saturated (``rounded > 32767`` or ``rounded < -32768``). The register
file sets flag c on the edge on which it takes the residual for ``POWER``
(``residual_valid`` and not stalled), which is the edge on which the output
register loads it when the residual's tag is c and the bit
is 1. A W1C write clears the flag unless it is set in the same cycle, as for
the drop flags. The flags are plain flip-flops on ``clk`` with ``rst_n``,
like the drop flags, because the register file is never stalled. The read
path ORs them into bits 31:24 of ``STATUS``, which the core half of the bridge
already holds for ``POWER``. The pipeline's latency and clock gating are
the same with and without the flags.

Spare cells
===========

Without spare cells a fault found after the base layers are made would cost
a full-layer respin. The block therefore carries a set of spare cells, so
that a later fix can be made by metal and via edits alone. The spares change
no function: their inputs are tied and their outputs are open.

Mix
---

The mix follows the fixes that this block can need. The ECO that added the
saturation flags to the first layout is the one measured case: its 275
copied gates were mostly AND-OR gates for the read
multiplexer (``a22oi``, ``a221oi``, ``and3``), two-input NAND and NOR gates,
inverters, XOR gates for the clipping test, and 17 scan flops. A cluster
therefore holds inverters and two-input gates for polarity and missing-term
fixes, a multiplexer and AND-OR gates for selection, a scan flop of the kind
that the chains use (``sg13g2_sdfrbpq_1``), a strong buffer for a long ECO
wire, and two of the delay cells that the hold repair uses most (486 of the
976 delay cells of the first layout are ``sg13g2_dlygate4sd3_1``). Two are needed
because a hold fix on a scan path behind a distant spare flop can take 0.3 to
0.4 ns at the fast corner, and one delay cell gives about 0.2 ns.

Two regions get more. Around the lanes' multiply-accumulate arrays a fix is
most likely arithmetic (a sign, a rounding constant, a carry), so those
clusters add an XNOR and an AND-OR gate that also serves as a carry. Around
the subtractor at the inner corner, the control, the APB bridge, the register
file and the output, fixes are most likely new or changed registers and
enables, so those clusters add a second scan flop, a clock gate, a
multiplexer and an AND-OR gate for the read path. A register's clock is
normally taken from a leaf of the gated clock net that its pipeline stage
already uses, but a register with an enable of its own needs its own gate,
and the clock gate is the design's ``sg13g2_slgcp_1``, so that it can also
carry the stall and the scan enable.

========================  ====  ====  =======  ============================================
Cell                      Base  Lane  Control  Use
========================  ====  ====  =======  ============================================
``sg13g2_sdfrbpq_1``      1     1     2        new register, reset value, pipeline register
``sg13g2_inv_1``          2     2     2        polarity, inverter pairs
``sg13g2_nand2_1``        2     2     2        missing term
``sg13g2_nor2_1``         2     2     2        missing term
``sg13g2_a21oi_1``        1     1     1        term added to an AND-OR
``sg13g2_o21ai_1``        1     1     1        term added to an OR-AND
``sg13g2_a22oi_1``        1     1     2        selection, read multiplexer
``sg13g2_xor2_1``         1     1     1        polarity under control, compare
``sg13g2_mux2_1``         1     1     2        selection
``sg13g2_buf_4``          1     1     1        long ECO wire, setup repair
``sg13g2_dlygate4sd3_1``  2     2     2        hold repair
``sg13g2_xnor2_1``              1              arithmetic
``sg13g2_a21o_1``               1              arithmetic, carry
``sg13g2_slgcp_1``                    1        register with an enable of its own
``sg13g2_tielo``          4     5     6        ties of every input but the resets
``sg13g2_tiehi``          1     1     1        ties of the flops' ``RESET_B``
========================  ====  ====  =======  ============================================

Every input is tied through a tie cell of its own cluster, never to a supply
rail or a functional net: every input low, except the flops' active-low
``RESET_B``, which is tied high. A spare flop's clock, scan enable, scan data
and data are then low, and a spare clock gate's enable, test enable and
clock are low. A tie cell drives at most 8 inputs, the kit's fanout limit, so
a base cluster's 32 low inputs take 4 ``sg13g2_tielo`` cells. The few unused
slots of a tie can give a constant to a fix. Outputs are left open. Every
spare and tie cell is ``dont_touch``, so that no later repair or buffer
removal takes it.

Count and places
----------------

The rule is that every functional register has a complete cluster within
150 um, measured along x plus along y between the register's centre and the
centre of the cluster's bounding box, since an ECO wire runs that way. A
complete cluster holds at least the base mix. The plan aims at 145 um, which
leaves 5 um. A cluster's cells lie within a box of at most 48 by 23 um, so
the nearest cell of a given kind can be up to about 35 um farther than the
centre. The planner therefore also reports, for each kind of cell, the worst
distance from a register to the nearest cell of that kind, and a fix is
planned with those figures.

A cluster may only take free sites of the detailed placement in the
standard-cell rows, never a site under a macro, within its 10 um halo, under
the soft blockage between lane 1 and lane 2's delay lines, or in the notch. At
about 1.2 mm2 of cells the rows are about half full, but the detailed placer
spreads the gaps thinly: inside the lanes' arrays the nearest free run that
can take a scan flop (35 sites, 16.8 um) can lie 80 um from a register. A
regular grid is therefore not kept. A diamond lattice with a covering radius
of 145 um would need about 55 clusters over the 2.31 mm2 of rows outside the
keep-outs, but moved to the nearest free room and completed it needed 91. The
clusters are chosen instead from candidate sites on a 20 um grid, wherever a
cluster of the kind that the registers within 75 um ask for fits in a window
of six rows by 48 um. A greedy cover takes the site that serves the most
registers not yet served, and a local search then clears the sites within 200
to 400 um of one site and covers that area again, keeping the result when it
needs no more clusters. The seed and the 1,500 rounds are fixed, so the plan
repeats exactly. ``flow/spare_plan.py`` does this on the detailed placement
and writes every spare's name, cell, place and tie.

On the placement of release 1.4 (run 20) the greedy cover needed 102
clusters and the local search 76. The worst distance is 144.8 um, from
``g_lane[2].u_lane.u_delay_ram.a_read_q[6]`` to cluster 35, for 9,326
registers, and 145.1 um on the routed layout. The clusters are denser where
the registers are: 27 in the upper arm, 42 in the bottom arm and 7 in the
corner corridor, and the cluster kind makes the spare cells denser again
around the multiply-accumulate arrays and the control logic.

=========================  ===================================================
Figure                     Planned on the placement of run 20
=========================  ===================================================
Clusters                   76: 16 base, 52 lane, 8 control
Spare cells                1,276 logic cells and 448 tie cells, 1,724 in all
Scan flops, clock gates    84, 8
Area                       21,787 um2, 1.86% of the 1.171 mm2 of placed cells
Tie nets                   448
Worst register distance    144.8 um (limit 150 um)
=========================  ===================================================

The spare flops serve fixes of a few bits in one place. A new pipeline stage
on a bus that crosses the inner corner, such as the 32-bit error broadcast to
lane 1, would need some 32 flops within a few hundred microns of the path and
as many free leaves of the lane's gated clock. On the first layout with
spares the set held 7 spare flops on the shortest paths of that crossing and
27 within a detour of 300 um. A bank
of about 40 flops at each of the four crossings would add about 10,000 um2,
0.8% of the cell area, and take the set past 2%, so no bank is added, and a
bus-wide stage needs a base-layer change.

Names
-----

Every spare is named ``spare_cNN_KIND_I``: cluster number ``NN``, counted by
the bottom row of the cluster's box from the bottom of the die upward, and
then by its left edge from left to right, the cell's
kind as in the table (``flop``, ``inv``, ``nand2``, ``nor2``, ``a21oi``,
``o21ai``, ``a22oi``, ``xor2``, ``xnor2``, ``a21o``, ``mux2``, ``buf4``,
``delay``, ``gate``, ``tielo``, ``tiehi``) and its number within the
cluster. ``spare_c17_nand2_1`` is the second NAND gate of cluster 17, and
``spare_c17_*`` selects the whole cluster, so an ECO script finds spares by a
name query. The planner's report lists each cluster's kind and centre.

Placement
---------

The spares are placed in the flow, right after detailed placement
(``flow/spares_place.tcl``): the planner runs on the placed design, the cells
and their ties go in at the planned sites with a locked place, and the tie
nets are made then. Every spare and tie cell and every tie net is
``dont_touch``, except the spare flops and clock gates, which the clock tree
builder must be free to pass over. The clock tree, the repairs and the router
then work around the clusters like around any locked cell, and the tie nets
are routed with the design.

Using a spare
-------------

A later fix may change ``Metal1`` to ``Metal5`` and ``Via1`` to ``Via4``
only. The base layers (active, poly, implants and contacts) stay, and so do
``TopMetal1`` and ``TopMetal2`` with the supply grid. Such a change keeps
``base_layers`` in its ``[frozen]`` table.

- A gate is taken by cutting its inputs off the tie net, that is, removing
  the tie net's branch on ``Metal2`` and the ``Via1`` on each pin, and
  routing the functional nets to those pins and its output to the load. The
  tie keeps its other loads, and an input that the fix leaves unused stays
  tied.
- A spare flop takes ``D`` from the fix and ``SCE`` from a leaf of the
  ``scan_en`` tree. ``RESET_B`` takes a leaf of the reset tree of its domain
  only if the new register has a reset in the patched RTL, and stays on the
  cluster's ``sg13g2_tiehi`` otherwise, as it is for the 6,246 flops without
  a reset. Its clock comes from a leaf of the gated clock net of the
  registers around it that share its enable, or from the cluster's spare
  clock gate, whose ``CLK`` then takes a leaf of the ``clk`` tree, ``GATE``
  the enable with the stall, and ``SCE`` the scan enable.
- A ``clk`` flop joins a chain between the two consecutive ``clk`` flops of
  any chain that give the least added scan wire, never in chain 0's ``pclk``
  head or across its lockup latch: the earlier flop's ``Q`` net goes to the
  spare's ``SCD``, and the spare's ``Q`` to the later flop's ``SCD``. On an
  earlier layout of the block that added a median of 26 um and at most 97 um
  of scan wire for the first flop of each cluster, where the end of the
  nearest shortest chain would have added a median of 676 um. If the chain is
  then two flops longer than the shortest, one flop moves to another chain
  where the two pass each other, so the chains stay within one flop. A ``pclk`` flop joins
  the head of chain 0 ahead of its lockup latch.
- Unused spares stay tied, and the scan and four-state checks treat any flop
  named ``spare_*`` whose clock is tied as a spare outside the chains.

Adapt reset
===========

A channel whose adapt bit resets to 1 starts adapting as soon as samples
arrive. A channel that carries no analog
host (an all-digital station, or a background slot that nothing is tuned to
yet) then builds its replica from the phase of its own sidebands and noise,
and the filter learns to cancel the digital signal that the demodulator
needs. Adapt therefore resets to 0 in every channel. The firmware
sets it once it has found a host on the channel. Step (10) and freeze (0)
keep their reset values.

Why
---

``model/no_host.py`` feeds the model a channel with the host removed (the
six sideband tones of the bench vectors at 3,000 LSB rms) for the first 4,096
samples after reset, once adapting at step 2^-10 and once bypassed. The
figures below are residual power against composite power, and the power of
what the canceller took out (residual minus ``d[n-32]``) against composite
power.

============================  ===============  ================  =========
Input, samples 0 to 4095      Residual, adapt  Taken out, adapt  Residual,
                              at 2^-10         at 2^-10          bypassed
============================  ===============  ================  =========
Sidebands only                -9.8 dB          -0.6 dB           0 dB
Sidebands, noise 10 dB below  -6.9 dB          -1.0 dB           0 dB
Noise only                    -0.9 dB          -6.6 dB           0 dB
============================  ===============  ================  =========

Adapting with no host removes about 10 dB of the sidebands, 7 dB of it in
the first 512 samples, and what it takes out is nearly as strong as the
signal itself. Bypassed, the output is ``d[n-32]`` bit for bit. The tones
stand in for OFDM, with one seed and one level, so the figure shows the
effect, not its exact size on air.

Sign-off
========

The block is signed off by the sign-off command with ``signoff/hrc.toml``, at
both modes and the slow, typical and fast corners. The project's own checks
cover what it does not measure: utilization over the L, the outline's shape,
macro sites and orientation, the macro halos, the free notch and corridor,
pin edges and order, routing layers in the settings and the layout, the
scan chains, the spare clusters' mix, places, ties and reach
(``flow/check_floorplan.py``), the share of
flip-flops behind stall clock gates, a scan shift through every chain, and a
four-state simulation after reset. The block is one flat level, so flat
timing across a hierarchy does not apply.

``hrc4`` is signed off on its own with ``signoff/hrc4.toml``, which
includes its locked limits and its own feed points, with the same modes and
corners. The same own checks run on it (``hrc4/checks.mk``), with its outline
in ``hrc4/outline.tcl``.

Four-channel derivative (hrc4)
==============================

Why
---

A lower-cost head unit carries one listened station on two antennas and two
background stations for data services: four channels, not eight. ``hrc4`` is
the block for it, a second hard block built from the same design at
``LANES = 2``. It carries ``hrc``'s function, so that both head units run
the same firmware against the same registers, and it is its own
level: sign-off configuration ``signoff/hrc4.toml``, locked limits
``signoff/hrc4.limits.toml``, and top cell ``hrc4`` in the netlist, GDS, LEF
and Liberty, so that both blocks can sit in one chip library. Ports, clocks,
modes, port prefixes, pin edges, the twelve scan chains and every target are
those of ``hrc``.

Sources
-------

The sources are ``hrc``'s. Make copies them to ``build/hrc4`` and applies
``hrc4/top.patch``, which turns ``hrc.sv`` into ``hrc4.sv``: the module is
named ``hrc4`` and ``LANES`` defaults to 2. Nothing else in the RTL changes,
so instance names inside the block are those of ``hrc`` and every script that
finds cells by name works on both. At two lanes the block serves tags 0 to 3
with 48 taps a lane, drops tags 4 to 7 with the unserved-tag flag, and
``STATUS`` bits 18:16 read 2. It has five macros: the coefficient and
delay-line macros of lanes 0 and 1, and the sideband buffer.

The bench is ``hrc``'s with ``hrc4/bench.patch``, which makes ``hrc4``
at two lanes its device under test and checks every output's tag. At two
lanes the unserved-tag drop is the product's normal case, so its new test
``unserved`` drops every tag from 4 to 7 before, between and after the
samples of a frame and while passes run, checks that the served channels
stay bit-exact, and clears and sets the flag again.

Size
----

The estimate was ``hrc``'s first synthesis, 63,800 cells at four lanes, less
two lanes of about 12,400, so about 39,000 cells. The locked limits allow
twice that, 78,000. The first synthesis of ``hrc4`` (run 15) gave 35,470
cells, 5,378 of them flip-flops, and 0.551 mm2 of standard cells. The lanes
came out as in ``hrc``, but the front end, the subtractor and the register
file hold state for each channel (phases, frequency history, phase
accumulators, error store, residual power, settings), and with four channels
that state halves.

=============  ======  ======  ======  =======================================
Unit           hrc     hrc4    Ratio   Why
=============  ======  ======  ======  =======================================
Lane (each)    12,430  12,410  1.00    same taps a cycle, longer address
Front end      6,737   5,223   0.78    per-channel phase and low-pass history
Subtractor     3,836   2,466   0.64    error store and residual power
Registers      2,056   1,643   0.80    settings and power of four channels
Rest           1,460   1,316   0.90    input, control, bridge, output, macros
Total          63,803  35,470  0.56
=============  ======  ======  ======  =======================================

The cell counts of ``hrc`` are its run 1, of ``hrc4`` its run 15, each with
the macros' instances.

Outline
-------

The outline follows from the synthesized area in the way that ``hrc``'s did
from its routed one. From its first synthesis to its routed database,
``hrc``'s standard-cell area grew by a factor of 1.235 (0.980 to 1.210 mm2)
with scan flops, the clock tree and the repairs, and its spare cells added
2.2% (0.027 mm2). For ``hrc4`` that gives 0.551 x 1.235 = 0.680 mm2, and
0.696 mm2 with spares. The five macros add 5 x 0.0963 = 0.481 mm2, 1.177 mm2
together, so at 62% the L must be 1.899 mm2. With ``L = 0.82 W H`` and
``W/H = 1.4``, ``W`` = 1801 um and ``H`` = 1286 um, which we round up to
1805 x 1290 um. The notch is rounded to the nearest 5 um.

=============================  ==================================  =====================
Figure                         hrc4                                hrc
=============================  ==================================  =====================
Bounding box (die area)        1805 x 1290 um (W/H 1.399),         2395 x 1710 um,
                               2,328,450 um2                       4,095,450 um2
Notch                          720 x 580 um (39.9% of W,           960 x 770 um
                               45.0% of H)
L area                         1,910,850 um2                       3,356,250 um2
Upper arm                      1085 um wide, 580 um tall           1435 x 770 um
Bottom arm                     1805 um wide, 710 um tall           2395 x 940 um
Planned utilization over L     61.4% (1.174 mm2)                   62.3% routed
=============================  ==================================  =====================

The first routed database measures the utilization. It must come out within
about two points of 62%, or the outline is set again from the routed area
before the next pass, as in ``hrc``'s run 6.

Floorplan
---------

A macro is 703 um long with its signal pins on one long edge, so the upper
arm, 1085 um wide, takes one macro across and the bottom arm, 1805 um wide,
takes two. A lane is a column of logic between its two macros with their pin
edges facing each other, as lanes 1 to 3 are in ``hrc``: the coefficient
macro on the bottom edge (pins up) and the delay line above (pins down). The
upper arm is too short for a second column, so both lanes stand on the
bottom edge, lane 0 at the left and lane 1 at the right, under the notch.

The bottom arm is 710 um tall, which leaves 404 um of rows between a lane's
two macros. That is 0.284 mm2, and a lane of about 0.20 mm2 after scan and
repair would fill it to 70%. Lane 1 cannot grow under the notch, but lane 0
can grow into the upper arm: its delay line stands 110 um higher than lane
1's, across the foot of the upper arm, and lane 0 gets 515 um of rows (0.362
mm2). Lane 1 takes the side of the corridor next to it for what does not fit.

The 397 um between the two columns is the corridor. It runs the full height
of the bottom arm and continues up to the sideband buffer, beside the inner
corner, the output pins and the foot of lane 0's delay line. The error
broadcast and the lane sums run between the corridor and the two lanes, the
replica hand-off from lane 0 to lane 1 crosses it, and the replica reaches
lane 0 from the front end round the right end of lane 0's delay line.

The upper arm holds the front end at its left edge, beside the sample pins,
above lane 0's delay line. The front end reads the sideband buffer into its
sample register, and ``d[n-32]`` then travels with the sample through the
front end's stages to the control and on to the subtractor. The buffer
stands on the top edge, right-aligned against the notch's inner edge, with
its pins down between the front end and the corner, which is the way that
value takes to the subtractor. The left edge below it stays free for the
sample pins.

=============================  ===========  =========================
Macro                          Orientation  Lower-left corner (um)
=============================  ===========  =========================
Lane 0 coefficients            MX, pins up  (0.96, 3.78)
Lane 0 delay line              R0, down     (0.96, 676.62)
Lane 1 coefficients            MX, pins up  (1101.12, 3.78)
Lane 1 delay line              R0, down     (1101.12, 567.00)
Sideband buffer                R0, down     (380.64, 1149.12)
=============================  ===========  =========================

=========  ==========================================  ===========  ======
Region     Contents                                    Rows (mm2)   Planned
=========  ==========================================  ===========  ======
Upper      the upper arm above lane 0's delay line,    0.278        58%
           left of the corner: input register, FIFO
           and front end by the sample pins
Bottom     lane 0 (x 0 to 704 um, up to its delay      0.362,       56%,
           line) and lane 1 (x 1101 to 1805 um), each  0.284        70%
           between its two macros
Corner     the corridor (x 704 to 1101 um, the bottom  0.43         34%
           arm's height) and the upper arm right of
           lane 0's delay line up to the sideband
           buffer: subtractor, error store, lane-sum
           reduction, output register and ready
           copies, control, APB bridge and registers
=========  ==========================================  ===========  ======

The planned densities take each unit's synthesized area times 1.235, as in
the outline, against the rows outside the macro halos. Lane 1's 70% is above
the placer's target of 66%, so some of lane 1 goes into the corridor beside
it, which the corner's 34% leaves room for. The first placement measures
each region, and global route shows whether the corridor holds both.

The RTL's three ready copies keep their names. The upper copy freezes the
input side, the front end and lane 0, so in ``hrc4`` its tree runs from the
port into the upper arm and round lane 0's delay line into lane 0. The
bottom copy serves lane 1 alone and the corner copy the control and the
subtractor. The farthest enable of the upper copy is about 1,650 um from the
port, against about 2,000 um in ``hrc``, which reached it in 2.3 ns.

Every signal that crosses between regions is registered on both sides, with
two exceptions. The stall has one cycle, as in ``hrc``. The control's
``clearing`` flag goes unregistered into the input's push logic, which
enables the FIFO entries' clock gates, over 700 to 1,100 um from the corner
to the sample pins. It has the whole 6.221 ns, and the placed timing of
that path is recorded with the first pass.

Every macro touches the edge of the L or stands over 80 um from it, and the
macros' gaps are over 160 um, so the halos and the edge strips of
``hrc``'s floorplan script are the only keep-outs. No channel needs a soft
blockage.

==========  ===========================  =========================  =====  =======
Stretch     Edge                         From, to (um)              Pins   Layer
==========  ===========================  =========================  =====  =======
sample      left, upper arm above lane   y 823.6 to 1280.0          36     Metal3
            0's delay line
stream      notch's inner edge, lowest   y 720.0 to 826.0           37     Metal3
            fifth
bottom      bottom, the corridor         x 713.8 to 1091.1          111    Metal2
==========  ===========================  =========================  =====  =======

The bottom stretch gives the 111 clock, reset, APB and scan pins an average
pitch of 3.4 um, and the stream stretch gives its 37 pins 2.9 um, about 7
``Metal3`` tracks. ``hrc4/outline.tcl`` holds these places, derived from
``W`` and ``H``, and ``hrc``'s floorplan, pin and trunk scripts read it in
place of ``hrc``'s outline.

Grid, clock tree, scan and spares
---------------------------------

The grid is ``hrc``'s: ``Metal1`` rails, ``Metal5`` rails over them,
``TopMetal1`` stripes at a 75.6 um pitch as the supply pins, and ``Metal5``
stripes over each macro's ``Metal4`` supply pins. The drop is computed with
feed points where the chip's ``TopMetal2`` straps, every 200 um a net,
cross the ``TopMetal1`` stripes, 124 points for ``VDD`` and 117 for
``VSS``, under the sustained four-channel workload.

The ``clk`` trunk rises from the bottom stretch up the middle of the
corridor to 40 um below the inner corner, which is the middle between the
two lanes, and the tree builder balances everything below it. The macros are
tapped about 0.3 ns ahead of their lane, and the ready copies must reach
every clock-gate and macro enable within 3.0 ns, by the same scripts as in
``hrc``.

Twelve chains of about 450 flops are stitched by location after global
placement, with the ``pclk`` flops and the lockup latch at the head of chain
0, as in ``hrc``.

The spare cells follow the rules of "Spare cells": the same mix and kinds, a
complete cluster within 150 um of every register (145 um planned), and only
free sites. In ``hrc4`` they are part of the placement. The planner runs on
the detailed placement, before the clock tree, and the clusters are placed
there and locked, so that the tree, the repairs and the router work around
them. ``hrc``'s 78 clusters served 2.31 mm2 of rows, so about 45 are expected
over the 1.34 mm2 of ``hrc4``'s rows. Run 16 placed 46.

The two blocks side by side:

=========================  ====================  ====================
Figure                     hrc4                  hrc
=========================  ====================  ====================
Lanes, taps a lane         2, 48                 4, 24
Channels                   4 (tags 0 to 3)       8
Macros                     5                     9
Synthesized cells          35,470                63,803
Flip-flops                 5,378                 9,304
Synthesized cell area      0.551 mm2             0.980 mm2
Scan chain length          about 450             about 780
Die area                   2.33 mm2              4.10 mm2
Frame                      4 passes of 48        8 passes of 24
                           cycles, 192           cycles, 192
=========================  ====================  ====================

Closure margins
---------------

The repairs of the clock-tree stage, global route and the timing ECO aim at
a setup margin of 0.03 ns and a hold margin of 0.06 ns in ``hrc4``
(``hrc``: 0 and 0.1 ns). They come from the first routed layouts (runs 16
and 17), timed endpoint by endpoint on the flow's extraction and on
sign-off's parasitics: sign-off read setup at the slow corner up to 22 ps
worse than the flow at some endpoints, and hold at the fast corner up to
42 ps worse, while the worst figures agreed within 2 ps. ``make
hrc4-slack-gap`` repeats that comparison after each sign-off
(``runs/r15_hrc4_first_pass.rst``, ``runs/r16_hrc4_margin.rst``).
