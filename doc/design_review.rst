=================
hrc design review
=================

Before any design work, the plan was reviewed apart from its writing, with
the requirements and the plan as the only input. Concrete cases were worked
through it step by step and its budgets were recomputed, in three readings
(normal operation, limits and mode changes, and budgets). A fault was kept
only when it could be shown with a failing case. Rows R1 to R11 come from that
review. Rows S1 to S4 come from a second review of the corrected plan. Rows L1 to
L4 were found by the layout runs of the 1.4:1 outline (``runs/r06_outline_eco.rst``),
not by a review. Rows V1 to V6 come from a review of the changed plan (the
1.4:1 outline and the timing ECO), again with the requirements and the plan
as the only input. Rows E1 to E4 come from a review of the plan of release
1.1, the saturation flags, before its RTL was written, with the requirements,
the plan and the 1.0 sources as input; it worked thirteen further cases
through the plan and found them correct. Rows P1 to P5 come from a review of
the spare cells of release 1.2 before the ECO script ran, with the
requirements, the plan, the routed 1.1 layout and the planner's output as
input. It worked five metal-only fixes through the plan on real signals and
places: a missing term in a clock-gate enable, an inverted polarity of the
``CTRL`` freeze bit, a pipeline stage on the error broadcast across the inner
corner, a hold fix on the scan path into ``u_control.pass_index[2]`` and a
changed reset value of the step fields. It recomputed the plan's counts and
found the fixes other than the pipeline stage workable. Rows A1 to A5 come
from a review of the plan of release 1.3, the adapt reset as a metal-only
change, before its ECO script ran, with the requirements, the plan's spare
cell and adapt reset sections, the new register file RTL and the routed 1.2
layout as input. It traced the cone in the 1.2 netlist, timed the changed
paths on the 1.2 database with the edit applied in memory, and found the
logic of the change correct and no spare gate needed. Rows D1 to D4 come
from a review of the plan of ``hrc4``, the four-channel derivative, before
its floorplan script ran, with the requirements, the plan and its new
section, the ``hrc4`` RTL and its first synthesis as input. It worked the
macro places and pin counts against the new outline, the broadcasts and the
lane-sum reduction at 48 taps a lane, the memory maps at two lanes, the
unserved-tag drop, the drop and the gating share, and found all but the rows
below correct. Row D2 was found by reading the front end's RTL against the
plan's first cut. Rows B1 to B8 come from a review of the APB bridge's reset
handling of release 1.4, with the requirements, the plan's Resets, Registers
and Memory clearing sections and the interface's Access, Resets and requests
that meet as the only input. It worked eight cases of resets that meet
accesses through the plan edge by edge, recomputed every lag and wait it
gives, and found rows B1 to B8. Row B9 was found afterwards by reading the
interface's Access against the plan's Bridge and resets, not by a review. The
plan in ``doc/plan.rst`` carries the fixes below, and later changes to the
architecture get the same treatment.

Bench runs are named by their plusarg (``+test=stall``). ``make bench-lanes``
runs the same bench built with ``LANES`` = 2 and 3. The model tests are
the classes of ``model/test_hrc_model.py``. Layout items are covered by runs
recorded in ``runs/``. The status column says what has run so far.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 24 22 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The memory maps aliased below four lanes. With two lanes and
       address ``c*32 + k``, channel 0 tap 40 and channel 1 tap 8 share
       coefficient word 40. With three lanes a lane needs 33 replica samples
       of a channel, and a ring of 32 words overwrites ``x[n-32l-32]``
       before the lane's last update has read it.
     - serious
     - Coefficients at ``c*64 + k`` with two lanes. A replica ring of at
       least ``T + 2`` words a channel (32, 40 with a modulo pointer, 64).
     - Model class ``MemoryMaps``. ``make bench-lanes``, bit-exact over
       enough samples for each tap to have been updated, next to the
       ``LANES`` = 4 bench.
     - Model tests and ``make bench-lanes`` pass at commit b7ebaeb.
   * - R2
     - Ready falls while word W is offered. The registered ready still reads
       high, so a valid that follows it falls in the next cycle and W is
       not offered again. A sink that waits for valid before raising ready
       deadlocks.
     - serious
     - An ordinary handshake. A word moves when valid and ready are both
       high, ``out_valid`` holds the word until it is taken, the registered
       ready freezes the rest on the next edge, and the sink must not wait
       for valid.
     - ``+test=stall``, with ready falling in the same cycle as a valid word
       at each phase of a pass. The assertion that the output register is
       not overwritten while it holds an untaken word.
     - Passes at commit b7ebaeb.
   * - R3
     - Rounding before the subtraction loses range and moves ties. For
       ``d`` = 0.5 and ``y`` = 1.25 the residual is -0.75, but clipping
       ``y`` to Q1.15 first gives -0.5. For ``d`` = 4 LSB and ``y`` =
       2.5 LSB, ``d - round(y)`` is 1 where ``round(d - y)`` is 2. The
       coefficient write had the same tie fault.
     - serious
     - Subtract at full width, then round once and saturate once. The
       coefficient write rounds only the full-width sum of ``w`` and the
       shifted product.
     - Model classes ``Rounding``, ``Subtractor`` and ``CoefficientWrite``.
       ``+test=vectors`` with ties and with ``|y|`` over 1.0 at the
       subtractor and the coefficient write. ``+test=saturate``, where a
       step of 2^-6 drives the loop into saturation.
     - Model tests and both bench runs pass at commit b7ebaeb.
   * - R4
     - The sideband ring was one word short. With ``D`` = 32, ``d[n]``
       written on entry overwrites the word that still holds ``d[n-32]``,
       so each residual uses ``d[n]``. A channel that arrives twice in quick
       succession breaks ``D`` = 31 as well.
     - moderate
     - Read ``d[n-32]`` when the sample enters, write ``d[n]`` into the same
       word later, and carry the old value along with the sample.
     - Model test ``Loop.test_delay_line_order``. ``+test=repeat``, one
       channel back to back with its residuals checked bit for bit.
     - Passes at commit b7ebaeb.
   * - R5
     - With a full-scale start vector the cosine near phase 0 rounds to
       32768, which wraps to -1.0, and the replica may not saturate.
     - minor
     - A rotation start value of 79580, so that no component goes over
       32767 (the largest is 32763).
     - Model class ``Cordic`` over all 65536 phases. ``+test=phase``, an
       unmodulated host at phase 0 and pi/2.
     - Model tests and the bench run pass at commit b7ebaeb.
   * - R6
     - The stall froze the APB bridge, so a write under a long low ready
       was not acknowledged. A ``presetn`` pulse while the stalled core
       held the last acknowledge let the next write complete on that stale
       acknowledge and be lost. Address and data taken straight from the
       ports could tear on ``presetn``.
     - serious
     - The core half of the bridge and the registers run outside the stall.
       The access is held in ``pclk`` registers for the whole handshake.
       After ``presetn`` no request is raised until the synchronized
       acknowledge reads low.
     - ``+test=stall`` with register accesses while ready is low.
       ``+test=apb_reset``, ``presetn`` alone in mid-handshake with the
       core stalled, then an access in the first cycle after it.
       ``+test=core_reset``, ``rst_n`` alone in mid-traffic, then an access
       in the first cycle after it.
     - The three bench runs pass at commit 430d122.
   * - R7
     - One sticky drop flag is always set. Samples during clearing set it,
       and with two lanes so does each tag from 4 to 7, so it can't show a
       FIFO overflow.
     - minor
     - Three sticky flags (overflow, clearing, unserved tag), each cleared by
       writing 1.
     - ``+test=drops``, which provokes each drop alone and reads the three
       flags.
     - Passes at commit b7ebaeb; the unserved-tag drop only at two and three lanes.
   * - R8
     - The regions could not be drawn. The arm under the notch is 1094 um
       wide and two 703 um macros need 1446 um. A sideband macro at the
       corner left a 20 um slot for about 230 signals.
     - serious
     - Lane 0 and the front end in the upper arm, lanes 1 to 3 as columns in
       the bottom arm, the sideband buffer in the upper arm, a corridor free
       of macros at the inner corner, fixed macro coordinates, and density
       checked by region.
     - First placement and global route of the designed floorplan in
       ``runs/``, with density by region and overflow in the corridor and
       the channels.
     - Runs 2 and 3: no global-route overflow, densities recorded.
   * - R9
     - The macro read path has 0.08 ns, not 0.25 ns (6.221 - 0.19 -
       5.32 x 1.05 - 0.31 for the scan flop setup - 0.055 for the derate on
       the gated clock). Hold into the macro address and data pins at the
       fast corner needs 0.34 to 0.37 ns against 0.13 ns from a scan flop.
     - serious
     - The clock script taps each macro clock about 0.3 ns ahead of its
       lane's registers and writes the skew down.
     - Placed and routed timing by path group in ``runs/``, for the read
       registers at the slow corner and the macro input hold checks at the
       fast corner.
     - Run 3: macro reads +0.26 ns at the slow corner, macro input hold +0.04 ns at the fast corner.
   * - R10
     - The ready fan-out failed on its figures. 0.39 + 4.5 x 1.05 + 0.21
       is 5.32 ns, later than a gate enable is due (4.8 to 5.3 ns) and
       0.47 ns after the macro enable (``MEN``) is due.
     - moderate
     - 3.0 ns from the ready copies to the farthest gate enable and macro
       enable, through one buffer tree for each region.
     - Placed timing in ``runs/``, with the worst clock-gating check and the
       worst ``MEN`` setup from the ready registers.
     - Run 3: ready reach 2.34, 1.81 and 2.13 ns; worst gating check +1.36 ns.
   * - R11
     - An IR check fed at each ``TopMetal1`` pin shows under 1% and hides a
       real drop of about 3% on a stripe fed from one end. A uniform
       ``Metal5`` pitch can miss a macro's supply pins.
     - moderate
     - Feed points only where the chip's ``TopMetal2`` straps cross, at the
       pitch in the integration notes. ``Metal5`` stripes placed for each
       macro.
     - The ir check of ``signoff`` with ``power.sources`` at the
       ``TopMetal2`` strap crossings, and the grid check that each macro
       supply pin is reached.
     - Not run yet: the sign-off drop check waits for the whole sign-off run.
   * - S1
     - A word held through a stall is transferred twice. When ready returns,
       the registered ready still reads low in the cycle of the transfer, so
       a frozen output register offers the same word again in the next
       cycle.
     - serious
     - The flag behind ``out_valid`` is cleared by the transfer itself and
       is not frozen by the stall. ``out_valid`` comes straight from that
       flag.
     - ``+test=stall``, which counts outputs against inputs and expects
       each word once, and the output register assertion.
     - Passes at commit b7ebaeb.
   * - S2
     - ``presetn`` during a write can corrupt the core's settings. The
       holding registers on the APB side clear bit by bit while the core is
       sampling them.
     - serious
     - The address, direction and write data holding registers have no reset
       and load only while the handshake is idle. The core's read data and
       error registers are built the same way.
     - ``+test=apb_reset``. A zero-delay simulation can't show the tear, so
       the structure is checked by the crossing check of ``signoff`` as a
       qualified crossing.
     - Passes at commit b7ebaeb; the crossing check passes on the placed design.
   * - S3
     - After reset the registers are out of reach while the demodulator holds
       ready low. Clearing is frozen by the stall, and accesses during
       clearing were to be refused, so software can't get in.
     - serious
     - Accesses during clearing are served normally, and ``pslverr`` is
       given only while the core is in reset. Clearing advances only while
       ready is high, as ``doc/interface.rst`` states.
     - ``+test=core_reset`` with ready held low after the reset.
     - Passes at commit 430d122.
   * - S4
     - A stall can add the same residual to the power register many times,
       and the formula for the power was not given.
     - moderate
     - ``P <= P + round((E - P) / 64)`` on 32 bits, ties away from zero,
       updated only on the non-stalled edge.
     - Model class ``Power``. ``+test=registers``, and ``+test=stall`` with
       ``POWER`` read against the model after stalls.
     - Both runs pass at commit b7ebaeb.
   * - L1
     - On the 1.4:1 outline the upper arm is 1435 um wide, but lane 1's and
       lane 2's delay lines with their channel take 1486 um of the bottom
       arm, so lane 2's delay line reaches 52 um under the notch and closes
       the inner corner. Global route overflowed by 961 tracks, the
       tightest gcell over that macro's right end.
     - serious
     - Lane 2's delay line stands one channel (83 um) lower; the channel
       above it joins the upper arm to the corridor.
     - Global route of run 6, try b.
     - Fixed at commit 8e4f2c8.
   * - L2
     - With the corner open, the 80 um channel between lane 1's and lane 2's
       delay lines carried the rest of the traffic from the upper arm and
       overflowed by 334 tracks of ``Metal2`` at its pinch.
     - serious
     - The channel is 120 um wide and a soft placement blockage keeps the
       placer's cells out of it.
     - Global route of run 6, try d: 1 track of overflow, no router
       violation.
     - Fixed at commit 8e4f2c8.
   * - L3
     - A macro clock tap was hung on a clock leaf that already drove eight
       registers, which gave it a fanout of 9 against the library's limit
       of 8.
     - moderate
     - Tree nets at the fanout limit are no longer offered as taps.
     - Sign-off's electrical check.
     - Passes at commit fd0da0c.
   * - L4
     - The routed layout missed hold by 32 ps in the shift mode at the fast
       corner with sign-off's corner capacitance, which the flow's own
       timing at nominal capacitance did not show.
     - serious
     - A timing ECO stage after detailed routing repairs setup and hold
       against the parasitics of both corners.
     - Run 6's ECO table; sign-off hold +0.104 ns at the fast corner.
     - Fixed at commit fd0da0c.
   * - V1
     - The plan gave the corridor as 204 um and lane 2's delay line as
       reaching 52 um under the notch, figures of the 80 um channel. With
       the 120 um channel the three delay lines, channel and corridor need
       2432 um of a 2395 um arm, so the corridor is 164 um and the reach
       92 um, and the corner is 20% narrower than stated.
     - moderate
     - The plan gives 164 um (144 um between halos) and 92 um, and that the
       channel and corridor share 287 um.
     - Run 6: corner density 52.7% after routing, no overflow in the
       corridor, no router violation.
     - Plan corrected; layout unchanged.
   * - V2
     - The plan said the macro clock advance gives the macro inputs their
       fast-corner hold of 0.34 to 0.37 ns, but the routed advance there is
       0.09 to 0.16 ns.
     - moderate
     - The plan states that the registers' clock-to-output, the wire and
       the hold buffers of the clock-tree stage and the ECO cover the rest.
     - Sign-off hold at the fast corner, +0.104 ns over all ends, macro
       inputs included.
     - Plan corrected; passes at commit fd0da0c.
   * - V3
     - The read-path budget was given as 0.08 ns, where its own terms give
       6.221 - 5.59 - 0.31 - 0.19 = 0.13 ns.
     - minor
     - Corrected to 0.13 ns, and 0.43 ns with the advance.
     - Sign-off setup at the slow corner.
     - Plan corrected.
   * - V4
     - The ECO repairs setup to zero slack and then routes, repairs antennas
       and fills. It extracts and reports the slacks after that, but does
       not stop on a negative one, so a path slowed by its own routing would
       reach sign-off failing.
     - moderate
     - ``flow/eco_check.py`` reads the stage's report and fails the stage
       on a negative setup or hold slack in any scene after its routing, or
       before it where the layout was left as it was. No database changes,
       so release 1.0 rebuilds byte-identical.
     - ``make check-eco-case``: a copy of the report with the slow scene's
       hold at -0.010 ns fails the check.
     - Fixed after release 1.0; the case fails as it should.
   * - V5
     - The plan's list of the floorplan check left out keep-outs and routing
       layers, so a lost halo or a signal on ``TopMetal1`` would have looked
       unchecked.
     - moderate
     - The plan lists what ``flow/check_floorplan.py`` checks: halos, the
       free notch and corridor, routing layers in the settings and the
       layout. After release 1.0 the check also finds every channel of 80 to
       160 um between macros side by side and wants a soft placement
       blockage over it, one planned. The routed DEF holds no soft
       blockages, so that item is judged on the placed DEF.
     - ``make place-check`` and ``route-check``; ``make check-channel-case``
       (the placed DEF without the blockage fails).
     - Plan corrected; the blockage is checked since release 1.0.
   * - V6
     - The bottom pin pitch of 2.2 um is 4.58 ``Metal2`` tracks; a whole
       5-track pitch would need 264 um of a 244 um stretch.
     - minor
     - Pins are snapped to the track grid, four or five tracks apart; the
       plan says so.
     - Router violations 0 in run 6.
     - Plan corrected.
   * - E1
     - The plan of release 1.1 changed no model, reference or bench. On the
       1.1 RTL the 1.0 bench's ``+test=saturate`` reads ``STATUS`` as
       0x0304_0000 where it expects 0x0004_0000, and the model cannot tell a
       residual clipped to 0x8000 from an exact -32768.
     - serious
     - The patch ``eco/sat_flags.patch`` holds the model's clip result and
       flags, the bench reference's clip result, ``STATUS`` expected from
       the reference in every run, the directed run ``satflags`` and the
       register file's unit bench, besides the RTL.
     - ``+test=saturate,satflags`` and every run that reads ``STATUS``, on
       the 1.1 RTL and netlists; the model's clip tests.
     - Fixed; the patched bench passes in sign-off's bench and gatesim
       (run 8) and fails on the 1.0 RTL.
   * - E2
     - The flag's edge was named by an internal event, and the row for a
       W1C during a stall said that the residual sets the flag again. A
       clipped word loaded before a stall and cleared while it waits at the
       output does not set it again.
     - minor
     - The edge is the one on which the output register loads the residual,
       seen at the ports. The row is split into a word offered at the output
       (the flag stays clear) and a residual held in the subtractor (it sets
       the flag when loaded).
     - ``+test=satflags``, W1C during a stall in both positions.
     - Interface corrected; the run passes on the RTL and the ECO netlist.
   * - E3
     - The ECO as planned placed new cells into a filled database, and a
       clean timing ECO would have handed on the 1.0 database, so the 1.1
       GDS could silently be the 1.0 layout. The plan also spoke of cells
       that the timing repair removes, which its stage does not allow.
     - serious
     - The functional ECO removes the fillers, fills again after routing
       and always writes its own database, which the timing ECO takes or
       passes on. The plan says "resizes", and names the removed cells of
       the old read-data cones.
     - Sign-off's ``equiv`` and ``frozen`` checks of ``signoff/hrc_sat.toml``
       on the ECO layout.
     - Fixed; both pass in run 8.
   * - E4
     - The plan did not say where a new scan flop joins a chain. Next to a
       flag flop lies the request synchronizer, and a flop inserted behind a
       first stage would give that stage a second load; one at the head of
       chain 0 would shift from ``clk`` into ``pclk`` flops without the
       lockup latch.
     - minor
     - Each new ``clk`` flop goes into one of the shortest chains just
       ahead of that chain's last flop, past every latch and synchronizer,
       so the last flop keeps its place at ``scan_out`` and the clock
       arrival that the port budgets count from. Behind a synchronizer's
       second stage the flop would go at the end instead. The 8 new
       ``pclk`` flops, which the review did not foresee, go to the head of
       chain 0 ahead of its lockup latch, and chain 0's last 8 ``clk`` flops
       move into other chains in the same way. A first layout with the
       ``pclk`` flops at chain ends failed ``make scan-check`` for the clock
       changes without a latch, and one with the flags appended at chain
       ends made a flag flop a ``scan_out`` port register, 0.502 ns from the
       port registers' mean clock arrival against sign-off's 0.5 ns.
     - ``make scan-check`` and the floorplan check's scan balance on the ECO
       netlist and DEF.
     - Fixed; chains of 776 or 777 flops shift in run 8.
   * - P1
     - A pipeline stage on the 32-bit error broadcast from ``u_control`` to
       lane 1, 1,188 um across the inner corner, needs 32 flops near the
       path. The set has 7 spare flops on the shortest paths and 27 within a
       detour of 300 um, and lane 1's gated clock has 7 free leaves under the
       fanout limit. The crossings to lane 3 and lane 3's 76-bit lane sum
       fare worse.
     - serious
     - None in the set: a bank of about 40 flops at each of the four
       crossings would add about 10,000 um2 and take the set past 2% of the
       cell area. The plan states that spare flops serve fixes of a few bits
       and that a bus-wide stage needs a base-layer change.
     - The review's count on the 1.1 layout and the planned spares, given in
       the plan.
     - Open by design; plan states the limit.
   * - P2
     - The plan put a used spare flop just ahead of the last flop of the
       nearest shortest chain. For ``spare_c50_flop_0`` that adds 718 um of
       scan wire, a median of 676 um over the clusters and over 1 mm for 26
       of them.
     - moderate
     - A spare flop joins between the two consecutive ``clk`` flops of any
       chain that give the least added wire (a median of 26 um, at most
       97 um), outside chain 0's ``pclk`` head and latch. A chain that ends up
       two flops longer than the shortest gives one flop to a chain it
       passes, so the spread stays at one flop.
     - ``make scan-check`` on the netlist of the release that uses the
       spares (chain spread and lockup latch).
     - Plan corrected; no spare is used in release 1.2.
   * - P3
     - The plan took a used spare flop's ``RESET_B`` from the reset tree.
       The flops around the stage of P1 have no reset (6,246 of 9,321 flops
       do not), so the ECO netlist would reset a register that the patched
       RTL does not.
     - minor
     - ``RESET_B`` takes a reset leaf only where the patched RTL resets the
       register, and stays on the cluster's tie otherwise.
     - Sign-off's ``equiv`` and ``rtl`` checks of the netlist of the release
       that uses the spares.
     - Plan corrected.
   * - P4
     - The 150 um rule holds at cluster centres (worst 145.0 um), but a
       fix takes a cell: the two delay cells of cluster 50 lie 162 and
       166 um from ``u_control.pass_index[2]``, and the nearest scan flop is
       beyond 150 um for 59 registers.
     - minor
     - The plan keeps the rule at the cluster's centre, says that a cell can
       lie about 35 um farther, and the planner reports the worst distance to
       the nearest cell of each kind.
     - The planner's report on the 1.2 layout (run 10).
     - Plan corrected.
   * - P5
     - The plan numbered clusters by bottom row and then from left to right,
       while the planner sorted by box centre, so 18 of 78 clusters were out
       of the stated order.
     - minor
     - The planner sorts by the bottom row of the box and then by its left
       edge, as the plan says.
     - The names in the 1.2 DEF against the planner's report (run 10).
     - Fixed in the planner before the layout run.
   * - A1
     - The plan tied the nine inverters that release 1.3 leaves without a
       use to spare ties, but the tie nets are ``dont_touch``, and the
       database refuses a new branch on such a net, so the step fails on
       ``_055205_/A`` and ``spare_c29_tiehi_0_net``. Nothing kept a later
       repair from removing or resizing the nine inverters either.
     - moderate
     - The ECO script lifts ``dont_touch`` from the one tie net for each
       connection and sets it again, and makes the nine inverters
       ``dont_touch``.
     - The ECO run of release 1.3 (run 13) and sign-off's ``frozen`` and
       ``goals`` checks (no cell removed or resized).
     - Fixed in the script before its first run.
   * - A2
     - The plan's checks of release 1.3 named only the four-state, scan,
       floorplan and mask checks. The bench still expected adapt 1 after
       every reset, the interface document still gave reset value 1, and the
       proof of the 16 moved gate inputs and the moved ``D`` pins, an
       equivalence check of the 1.3 netlist against the patched RTL, was not
       named.
     - moderate
     - The plan lists the patch's contents (RTL, model, bench with
       ``+test=adapt_reset``, unit bench, reset check) and names sign-off's
       bench on the 1.3 netlist and its equivalence check against a synthesis
       of the patched RTL. ``doc/interface.rst`` gives the new reset value.
     - ``signoff run signoff/hrc_adapt.toml`` (``bench``, ``gatesim``,
       ``equiv``, ``rtl``), run 13.
     - Plan corrected.
   * - A3
     - The plan said each adapt flop's ``Q`` goes straight to the next
       flop's ``SCD``. In channels 2 and 5 it passes ``hold21507`` (a
       ``dlygate4sd3_1`` followed by ``hold22892``) and ``hold24818`` first,
       and a script that expects a bare ``SCD`` load would take those for
       functional loads.
     - minor
     - The plan lists both hold cells, and the script accepts a load of
       ``Q`` other than the inverter only where buffers and hold cells lead
       to scan data pins alone.
     - The ECO run (its cone check stops on any other load) and ``make
       scan-check`` on the 1.3 netlist.
     - Plan and script corrected.
   * - A4
     - The ceiling on ``nets_rerouted`` counted the nine removed nets as
       routed (21 times 1.75). Twelve nets are routed, and two tie branches
       and the write data net are three to four times longer than the 1.2
       tie nets the ratio came from.
     - minor
     - The plan restates the basis: 12 routed nets, 21 at the ratio of
       release 1.1, and a ceiling of 50 for the longer wires in the dense
       register file.
     - Sign-off's ``goals`` check of run 13.
     - Plan corrected; ceiling unchanged.
   * - A5
     - ``spare_c29_tiehi_0`` goes from 2 to 8 loads, so cluster 29 keeps no
       constant 1. The nearest free ``sg13g2_tiehi`` slots for the register
       file are then in clusters 21 and 39, 165 to 200 um away, beyond the
       150 um rule. No other assignment of the nine ties is shorter.
     - minor
     - The plan states it, and the floorplan check lists the clusters whose
       ties are full.
     - ``make adapt-checks`` (the floorplan check's note on full ties).
     - Open by design; listed.
   * - D1
     - ``hrc4``'s first cut put both lanes in the bottom arm between macros
       404 um apart: 0.284 mm2 of rows a lane, which a lane of about 0.20 mm2
       after scan and repair fills to 70 to 72%, above the placer's target
       of 66%, while the upper arm and the corner stood at about 42% and 29%.
     - moderate
     - Lane 0's delay line stands 110 um higher, in the upper arm, for 515
       um of rows (0.362 mm2, 56%); lane 1 takes the side of the corridor
       next to it; the sideband buffer moves to the top edge. The plan gives
       each region's planned density.
     - Run 15: the floorplan check's density by region at the first
       placement, and global-route overflow.
     - Run.
   * - D2
     - The first cut placed the sideband buffer over the corner so that
       ``d[n-32]`` would be read out next to the subtractor. The front end
       reads the buffer into its own sample register and carries the value
       through its stages (``filter_delayed``, ``rotation_delayed``,
       ``offer_delayed``) to the control, so a buffer away from the front end
       stretches its address, write and read wires instead.
     - minor
     - The buffer stands on the top edge, right-aligned, with its pins down
       between the front end and the corner; the plan states the data flow.
     - Run 15: placed and routed timing of the front end's sample register
       and the global route.
     - Run.
   * - D3
     - The control's ``clearing`` flag reaches the input's push logic, which
       enables the eight FIFO entries' clock gates, with no register on
       arrival: a one-cycle path of 700 to 1,100 um from the corner to the
       sample pins, against the plan's rule that crossings are registered on
       both sides. ``hrc`` has the same path.
     - minor
     - The release 1.3 RTL stays, so the plan lists the path as the second
       exception beside the stall, and its timing is recorded.
     - Run 15: slow-corner setup of ``u_control.clearing`` into the input's
       gate enables, placed and routed.
     - Run.
   * - D4
     - The outline derivation took ``hrc``'s spare cells as 2.2% (0.027
       mm2) of area. That figure holds release 1.1's growth as well; the
       spares themselves were 0.022 mm2 (1.8%).
     - minor
     - 1.8%. The L becomes 1.894 mm2 and still rounds to 1805 x 1290 um.
     - The plan's outline arithmetic.
     - Fixed.
   * - B1
     - A ``presetn`` that falls in the setup window of the edge that raises
       a request makes every holding register and both request flops decide
       on their own: a write of ``CTRL`` 0 followed by a read of ``STATUS``
       could be raised as a write of ``CTRL`` 0's data to ``STATUS``, a W1C
       that no master asked for.
     - serious
     - The access is taken (owned, holding registers loaded) on one edge and
       raised on the next only if it is still owned. A ``presetn`` at the
       taking edge clears ``owned`` before the raise, so a torn capture is
       never raised, and the raise itself is one decision on flops that
       already hold the access.
     - ``apb_reset,apb_release`` and the bridge's unit bench (``presetn``
       pulses at every phase, one register access per write); run 20.
     - Fixed in the plan and RTL.
   * - B2
     - The plan said that after ``presetn`` no request is raised until the
       synchronized acknowledge reads low. With the old request still up and
       its acknowledge not yet back, a new access would be taken and then
       completed with the old answer.
     - serious
     - A new access is taken only when ``request_q`` is low and the
       synchronized acknowledge reads low, as the RTL does. The plan now says
       so.
     - The bridge's unit bench, ``presetn`` cutting 94 accesses before and
       after the core took them.
     - Fixed in the plan.
   * - B3
     - The plan did not say that the core's answer registers keep their value
       through ``rst_n``. Reset with the core, a read answered just before the
       fall would complete with torn or zero data and no ``pslverr``.
     - serious
     - The answer registers have no reset and load only when the core
       carries out an access; the plan states it.
     - ``make bridge-four-state`` (an answer arriving at the edge where
       ``rst_n`` falls, 100 seeds, prdata whole or 0).
     - Fixed in the plan.
   * - B4
     - The plan claimed that every access that begins after the ``rst_n``
       release is served. One whose setup phase begins on the first edge after
       the release is refused when the release lands in a recovery window.
     - moderate
     - The plan and the interface give the edges: setup on the first edge
       after the release is order free, later ones are served.
     - The bridge's unit bench and ``make bridge-four-state``.
     - Fixed in the documents.
   * - B5
     - With both resets low, ``rst_n`` released first and ``presetn`` later, an
       access that began while ``rst_n`` was low is served, against the rule
       that an access that starts in a core reset ends with ``pslverr``.
     - moderate
     - An access that begins while ``presetn`` holds the APB half is handled
       as one that begins on the first edge after the APB half leaves reset.
       The interface says so.
     - ``apb_reset,apb_release``.
     - Fixed in the documents.
   * - B6
     - The lags were one edge short: the view shows a fall from the second or
       third edge after it, and an answer can complete on the third.
     - minor
     - The plan counts from the first edge after the fall, and the interface
       gives the third edge as the bound.
     - ``make bridge-four-state`` (pready with an answer on edges 1 to 3,
       with ``pslverr`` by edge 4).
     - Fixed in the documents.
   * - B7
     - The wait states of the interface left out the ``rst_n`` release and
       the handshake after ``presetn``.
     - minor
     - The interface gives the bounds at the release and after ``presetn``
       (Access).
     - Simulation of the bridge with the register file at the rated clocks,
       outside the committed tests: five measured, up to nine after a cut
       handshake. Eleven is the bound with every synchronizer late, by
       reasoning only.
     - Fixed in the documents.
   * - B8
     - The plan's register table gave ``STATUS`` a reset value of 0, while bit
       8 reads 1 until clearing ends and bits 18:16 read ``LANES``.
     - minor
     - The table points to the text, which gives each field after reset.
     - None needed.
     - Fixed in the plan.
   * - B9
     - The interface gave five wait states at least for every access. The
       plan refuses an access that finds the core in reset on the fourth
       edge of its access phase (four wait states), and aborts an access
       that ``rst_n`` cuts short on the first edge on which the view shows
       the reset (two wait states when ``rst_n`` falls just before the
       access's setup edge).
     - minor
     - The interface's Access gives the shorter end, two wait states at
       least, and the plan points there for the figures.
     - None needed. The top bench checks four wait states for an access in
       the core reset and leaves the wait states of an access that ``rst_n``
       cuts short unchecked.
     - Fixed in the documents.
