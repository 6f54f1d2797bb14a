=====================================================
Runs 15 to 17: hrc4, first synthesis and first passes
=====================================================

``hrc4`` is release 1.3's function at two lanes on its own outline
(``doc/plan.rst``, "Four-channel derivative"). Run 15 is its first synthesis,
run 16 the first full pass from synthesis to sign-off, and run 17 the same
pass with closure margins taken from run 16's gap between the flow's timing
and sign-off's. The block is not signed off: every run ends on the mutants
check (``signoff/pending``).

Run 15: first synthesis
=======================

The sources of commit ae851c1 (release 1.3's patched copy, top ``hrc4``,
``LANES = 2``) were synthesized by ``make hrc4-synth`` with ``hrc``'s script.

=============  ==============  ======  ======  ===========  =========
Unit           Estimate        Cells   Flops   Clock gates  Area um2
=============  ==============  ======  ======  ===========  =========
lane 0         12,400          12,500  1,145   16           164,541
lane 1         12,400          12,322  1,107   15           161,439
front end      6,737 (hrc)     5,223   1,570   27           111,405
subtractor     3,836 (hrc)     2,466   638     12           48,954
registers      2,056 (hrc)     1,643   255     9            25,971
rest, macros   1,460 (hrc)     1,316   163     11           38,762
total          39,000          35,470  5,378   90           551,072
=============  ==============  ======  ======  ===========  =========

The estimate took ``hrc``'s four lanes less two. The lanes came out at their
estimate, and the rest at 0.56 to 0.80 of ``hrc``'s, because the front end,
the subtractor and the register file hold state for each channel. Synthesis's
own estimate, with wires by fan-out, showed -0.84 ns on the rotation CORDIC's
phase register and the residual-power square, as ``hrc``'s run 1 did on the
square; placement met both. The outline in the plan follows from this area.

Run 16: first full pass
=======================

Commit 10ed4e4, after the review rows D1 to D4 were in the plan, on 8
threads: synthesis, floorplan, placement with the spare clusters, the clock
tree, global and detailed routing, the timing ECO, GDS, and ``signoff run
signoff/hrc4.toml`` on DEF ``fa1cb990``. The flow took 1 min 31 s and the
sign-off 9 min 7 s.

Placement
---------

Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty and ideal clocks, is +0.066 ns (TNS 0), within 5% of the period.
The regions are balanced, against the plan's 58%, 56 to 70% and 34%
because lane 1 spreads into the corridor beside it:

=========  ===================================  =====================
Region     Placed (run 16)                      Routed (run 16)
=========  ===================================  =====================
upper      49.4% (0.136 mm2 in 0.274 mm2)       51.8%
bottom     50.8% (0.325 mm2 in 0.639 mm2)       53.1%
corner     48.4% (0.213 mm2 in 0.440 mm2)       51.8%
=========  ===================================  =====================

The planner placed 46 spare clusters (13 base, 24 lane, 9 control; 10 in
the upper region, 23 in the bottom and 13 in the corner), 1,046 cells with
272 ties, 13,503 um2. The worst register is 145.0 um from a complete cluster
at placement and 145.8 um on the routed layout (limit 150 um). Thirteen
clusters have no free slot left on a low tie.

Routing
-------

Global route started with 2,112 tracks of overflow on 1,513 gcell edges and
ended with none in its final congestion report. The tightest area, 95% of
what detailed routing can fill, is in lane 1 at (1642, 360). Detailed
routing ended with 0 violations and 0 antenna violations. The timing ECO
added 693 cells, nearly all hold buffers for the 0.1 ns margin, and resized
41.

Sign-off
--------

``SIGNOFF FAIL``, 27 checks passed, failed: mutants, structure, record.

- structure: ``pwdata[31:28]`` are unread at two lanes, because the
  saturation flags of channels 4 to 7 are not built. They were added to the
  configuration's list with that reason.
- record: ``runs/signoff.csv`` had no ``hrc4`` rows yet.
- mutants: 25 of 30 caught (at least 26), survivors 7, 11, 13, 17 and 30,
  and 106 of the control draw.

Run 17: closure margins
=======================

Gap to sign-off
---------------

``make hrc4-slack-gap`` times the routed layout endpoint by endpoint, once as
the flow does (its extraction with the ECO's corner scaling, on its own
timer) and once as sign-off does (sign-off's parasitics, on sign-off's
timer). Over the 500 worst endpoints of each scene, run 16 gave:

==========  =====  ======  ========  =======  ======  =====
Scene       Check  Flow    Sign-off  Gap min  Median  Max
==========  =====  ======  ========  =======  ======  =====
func slow   setup  0.073   0.161     -0.019   0.059   0.104
func slow   hold   0.339   0.347     -0.022   0.000   0.050
func fast   setup  2.455   2.452     -0.056   0.013   0.082
func fast   hold   0.115   0.113     -0.040   -0.002  0.012
shift slow  setup  17.962  18.002    -0.001   0.055   0.074
shift fast  hold   0.115   0.113     -0.041   -0.002  0.011
==========  =====  ======  ========  =======  ======  =====

The gap is sign-off less flow, in ns. On setup at the slow corner sign-off is
59 ps more optimistic at the median, but reads 19 ps less at some endpoints.
On hold at the fast corner the worst figures agree within 2 ps, while single
endpoints read up to 41 ps less at sign-off, about the 34 to 35 ps that
release 1.3 saw on one path. The margins of ``hrc4`` were set from the worst
of each side: setup 0.02 ns and hold 0.06 ns (``hrc4/config.mk``), in the
clock-tree repair, the global-route repairs and the ECO. The hold margin
replaces ``hrc``'s 0.1 ns, which had the ECO add 693 cells.

Pass
----

Commit 997b97d, on a clean clone with an empty HOME, on 8 threads: the flow,
its checks and ``signoff run signoff/hrc4.toml --record`` took 12 min. The
DEF (``9e1cfbef``) is the same as the working tree's.

=======================  ================  ================
Figure                   Run 16            Run 17
=======================  ================  ================
Setup, func slow (ns)    0.161             0.194
Hold, func fast (ns)     0.113             0.080
Setup, shift slow (ns)   18.002            17.981
Hold, shift fast (ns)    0.113             0.080
Flow's setup, hold       0.073, 0.115      0.118, 0.086
Cells added by the ECO   693               161
Placed cells             44,163            42,940
Cell area (mm2)          0.709             0.699
Utilization over the L   62.3%             61.8%
Power (mW)               57.2              57.1
Static drop              0.109%            0.111%
Clock skew (ns)          0.181             0.169
Port skew (ns)           0.093             0.090
frame_cycles             192               192
Sign-off                 FAIL (3 checks)   FAIL (mutants)
=======================  ================  ================

The end of the sign-off report of run 17 (``--record``, so the record
check did not apply):

.. code-block:: text

    PASS  slack        42 of 42 items passed, 143 s
    PASS  corners      12 of 12 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  gatesim      24 of 24 items passed, 260 s
    FAIL  mutants      1 of 2 items passed, 335 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  ir           2 of 2 items passed, 428 s
            note: static, with ideal supplies: VDD at the 124 points of power.sources; VSS at the 117 points of power.sources
    PASS  lvs          10 of 10 items passed, 434 s
    PASS  drc          3 of 3 items passed, 454 s
    SIGNOFF FAIL hrc4 (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Global route ended without overflow again. Its tightest area moved to the
corridor's strip beside lane 1, at (1066, 360), 98% of what detailed routing
can fill, which is where the review expected lane 1 to spread. On run 17's
parasitics the gap is the same: hold at the fast corner -0.042 to +0.026 ns
(median -0.004), setup at the slow corner -0.022 to +0.106 ns. The setup
margin is 2 ps short of the worst setup gap, which this layout's 0.118 ns
covers.

The paths of review rows D2 and D3 (``make hrc4-paths``, the flow's
estimate at the slow corner):

=====================================================  ======  ======
Path                                                   Placed  Routed
=====================================================  ======  ======
sideband buffer to its read register                   0.164   0.392
into the front end's sample register                   1.237   1.390
``u_control.clearing`` to the input's gate enables     1.850   2.434
=====================================================  ======  ======

Own checks on run 17's layout: floorplan and scan targets 42 passed; flow
checks 8 passed (no unconstrained endpoint, every constraint matched, five
legal macros, supplies, no unrouted net, 0 router violations, setup and
hold met); scan shift through 12 chains of 448 and 449 flops with the 55
spare flops outside; four-state reset on the RTL and the routed netlist;
clock gating 94.09% of functional flops (93.14% with the spares); the
routed netlist equal to the RTL; the feed points, 124 for ``VDD`` and 117
for ``VSS``, equal to ``signoff/hrc4_power.toml``.

CI
==

``.ci/run`` on a clean clone of commit 54f546b with an empty HOME passed in
32 min 52 s, beside a four-core bench job and a sign-off run of the bench
checks. It now also builds the ``hrc4`` flow at full size to the routed
layout after the ECO and runs ``hrc4``'s checks, its equivalence proof,
sign-off's early run on its placement and ``--only lock,design,bench``.
About 8 minutes of it are ``hrc4``'s.
On commit 3987561, with the bench check of the APB half's reset, it passed
in 28 min 36 s on an otherwise idle machine.

``make signoff`` on a clean clone of commit 4612795 with an empty HOME took
95 min: SIGNOFF PASS for ``hrc``, ``hrc-sat``, ``hrc-spare`` and
``hrc-adapt`` with the DEFs of runs 8, 10 and 13 (``dc7c54b7``,
``7fc11c4c``, ``679d6f5b``, ``d87aebba``), every hand-off check passing, and
``SIGNOFF OPEN hrc4 (not signed off): 28 passed; open: mutants`` on run 17's
DEF (``9e1cfbef``), with the same slack gap as run 17.

Open
====

- mutants: 25 of 30 caught, which stands in ``signoff/pending`` with the
  survivors. Each survivor was planted by hand in a copy of the RTL and run
  through the 12 runs with the outputs traced on every edge. For 7
  (``ready_upper_q`` without reset), 13 (the phase accumulator's capture
  enable inverted), 17 (the request synchronizer's first stage without
  reset) and 30 (``held_write`` loaded without ``start``) the port traces
  equal the clean design's, and 11 (``acknowledge_q``) moves only the
  number of APB wait states, which the specification leaves open. These are
  probe runs, not a proof. The same work gave the bench a check that
  ``pready`` and ``pslverr`` stay low for the three ``pclk`` edges of the
  APB half's reset synchronizer, which catches survivor 106 of the control
  draw (that draw already passed, 19 of 20).
- ``duplicates --change`` against the start of this work lists seven pairs.
  The spare placement repeats release 1.2's cell and tie creation, the
  slack-table script repeats the layout loading of release 1.3's
  changed-paths script and of the hand-off scripts, ``tools/hrc4.mk``'s ECO
  rule has the shape of ``hrc``'s, ``hrc4/outline.tcl``'s regions have the
  shape of ``hrc``'s, and the hrc4 source rule that of release 1.3. The
  ``hrc`` side of each belongs to a release whose scripts stay as they are,
  so they are kept apart.
- No hand-off views of ``hrc4`` are built yet, and the die-area goal is not
  in its locked limits yet.
- The kit deck's extra and density rules were not run on ``hrc4``.
- Thirteen spare clusters have no free low tie slot, so a fix there takes a
  tie from a neighbouring cluster.
