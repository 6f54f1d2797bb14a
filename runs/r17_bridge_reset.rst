=======================================================================
Runs 20 and 21: release 1.4 and hrc4 with the APB bridge's resets fixed
=======================================================================

Two faults sat in the APB half of the register bridge of every release and
of ``hrc4``. The core reset's view on ``pclk`` (``u_core_ready_sync``, cleared
at once by ``rst_n``) fed the start, refusal, abort and error decisions of
``owned``, ``pready_q``, ``pslverr_q`` and the 32 ``prdata_q`` flops through
separate cones, and cleared ``request_q`` and the acknowledge synchronizer
at once. A fall of ``rst_n`` inside a setup window could then let each flop
take its own view, so a read the core never answered could complete without
``pslverr``. And the start of an access was not gated by the bus side's own
reset, so an access whose access phase began while the ``presetn``
synchronizer still held the bus side was raised twice and carried out twice.
Neither shows in a zero-delay simulation at the ports, so no run had failed
on them. Run 18's record described the second one from a probe.

Fix
===

The bus side now reads the core reset only through a two-flop view on
``pclk`` (``u_core_ready_view``) and clears ``request_q`` with it. Because the
view lags the fall by two or three edges, the core's synchronizer reads a
copy of the request, ``request_line_q``, that the fast synchronizer holds
clear from the fall of ``rst_n`` until two edges after its release, so a
request raised on a stale view never reaches the core. A new access that
finds the view low waits up to three edges before it is refused, so an
access that begins after the release is still served. The access is taken
on one edge and raised on the next only if it is still owned, which needs the
bus side out of its own reset and leaves a capture torn by a falling
``presetn`` unraised. The view and acknowledge synchronizers have no reset
(``hrc_sync`` gained a ``RESET`` parameter), so at power-up ``rst_n`` must be
asserted no later than ``presetn``. ``doc/plan.rst`` (Bridge and resets)
describes it, and a review of that section with the requirements and the
plan alone found rows B1 to B8 of ``doc/design_review.rst``. B1, a torn
capture raised by a ``presetn`` at the taking edge, changed the RTL (the
take and raise edges); the others changed the documents.

The layouts of releases 1.0 to 1.3 were made as ECOs on each other. Rather
than a fourth ECO, release 1.4 is a new run of the whole design from the RTL,
which now holds the saturation flags and the adapt reset directly, with the
spare clusters placed by the flow after detailed placement, as ``hrc4``
already did. The earlier ECO rules stay in the tree and run at commit
86f3d6c. The repairs of ``hrc`` aim at the same setup margin as ``hrc4``'s,
0.03 ns.

Tests
=====

- ``make bridge-four-state``: the bridge in four states with ``rst_n`` unknown
  at a ``pclk`` edge, and a bench model of ``hrc_sync`` whose first stage
  resolves at random when its input changes near the edge. 100 seeds of 400
  faults pass: no ``pready``, ``pslverr`` or ``prdata`` unknown, ``pslverr``
  whenever the core had not answered, an answer whole on the first, second or
  third edge after the fall and ``pslverr`` by the fourth. On the pclk half of
  86f3d6c (``make check-bridge-four-state-case``)::

      FAIL at 941.700 ns: pready x, pslverr x, prdata 00000000

- The bridge's unit bench starts a ``STATUS`` write on the first ``pclk`` edge
  after ``presetn`` rises, at 24 phases of the rise against both clocks, and
  counts register accesses: one each. On the old pclk half (``make
  check-bridge-release-case``)::

      FAIL 2692000: STATUS write after presetn reached the register file 2 times, 0.50 ns after pclk and 0.26 ns after clk

- ``apb_release`` in the top bench does the same at the ports, 20 phases,
  each write completing without ``pslverr``. It runs with ``apb_reset`` in one
  bench run, because sign-off takes at most 12 runs, and it cannot count the
  core's accesses there, because the top bench may not reach inside the
  design.
- Measured in a scratch bench of the bridge with the register file, not
  committed: an ordinary access takes five wait states, the first after
  ``presetn`` five or six, and up to eight or nine after a handshake that
  ``presetn`` cut short. ``doc/interface.rst`` gives five, six with a late
  synchronizer, and at most eleven after ``presetn``, the last by reasoning
  with every synchronizer late.

Layout
======

``make flow-ci`` on 8 pinned threads took 10 min 22 s. Synthesis gave 64,048
cells (9,326 registers). The planner placed 76 spare clusters (1,724 cells,
448 tie nets) within 144.8 um of every register. Global route ended with an
overflow of 45 tracks on 42 gcell edges, which detailed routing resolved
with 0 violations. Before the timing ECO the flow read, on its own
extraction:

.. code-block:: text

      slow        setup  -0.064 ns   hold   0.152 ns
      fast        setup   2.366 ns   hold   0.046 ns
      shift_fast  setup  18.935 ns   hold  -0.017 ns
    1834 cells added, 81 resized, 0 removed

After it: slow setup 0.042 ns, hold 0.115 ns at the fast corner in both
modes. The routed netlist is proved equal to the RTL (``make final-equivalence``).
An earlier layout of run 20's sources, before the take and raise edges were
split, had given 0.187 ns of setup from the same flow.

``hrc4``'s run 21 (``make hrc4-final`` on 8 threads, 4 min 25 s): 35,766
cells at synthesis, 43 clusters (980 cells), global route overflow 12 tracks
on 12 edges, 0 router violations, 246 cells added by the timing ECO.

Sign-off
========

``signoff run signoff/hrc.toml --record`` on commit 7afbfe3 (the views it
compares are those committed in 32a3b94) took 25 min 32 s and ended::

    FAIL  mutants      1 of 2 items passed, 720 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL hrc (not signed off): 29 passed; failed: mutants; not applicable: frozen, levels, faults, record

Every other check passed, the gate simulations of the 12 runs on the
synthesized and routed netlists included. The survivors are 6
(``ready_upper_q`` without reset), 10 (holding registers loaded on every
edge but the taking one), 12 (``acknowledge_q`` inverted in its clearing
branch), 14 (the phase accumulator's capture enable inverted) and 17 (the
request synchronizer's first stage without reset). The bench's new check of
every APB access's wait states catches 12 when it is planted by hand as an
acknowledge that toggles while the request is low, but sign-off plants it in
another form, whose accesses stay within five and six wait states (2,138
ordinary accesses in one run). Planted by hand, 6, 10, 14 and 17 gave port
traces equal to the clean design's on all 12 runs at seeds 1 to 3, at four
and two lanes: the upper arm's first edge after a core reset only clears word
0 again, the core reads the holding registers within 18.7 ns of the raise,
before the next ``pclk`` edge, the accumulator's base is unchanged when the
update reads it, and the request copy is held low through every core reset.
These are probe runs, not a proof. The row stands in ``signoff/pending``, and
it was listed after run 20 had started, so run 20 ends FAIL rather than OPEN.

``signoff run signoff/hrc4.toml --record`` on commit f053be3 took 16 min
19 s and ended ``SIGNOFF OPEN hrc4 (not signed off): 28 passed; open:
mutants``, 25 of 30 caught, with the same five survivors as ``hrc`` (6, 9,
11, 13 and 17 in its numbering). Its control draw caught 19 of 20 (at least
14): the mutant on the ``presetn`` synchronizer's scan bypass, which run 18's
test caught, now survives; why was not traced. The row of ``signoff/pending`` names run 21.

=======================  ================  ================  ================
Figure                   Release 1.3       Release 1.4       hrc4 run 21
                         (run 13)          (run 20)
=======================  ================  ================  ================
Setup, func slow (ns)    +0.083            +0.114            +0.319
Hold, fast (ns)          +0.105            +0.114            +0.080
Cells at synthesis       64,126            64,039            35,761
Cell area (mm2)          1.252             1.263             0.703
Utilization over the L   63.1%             63.5%             62.0%
Power (mW)               112.1             115.5             58.3
Static drop              0.107%            0.129%            0.111%
Port skew, clk (ns)      0.112             0.335             0.065
Spare clusters           78                76                43
Mutants, all             26 of 30          25 of 30          25 of 30
frame_cycles             192               192               192
=======================  ================  ================  ================

The port skew of 0.335 ns is that of the last flop of a scan chain at
``scan_out``, inside the limit of 0.5 ns. The rise in power comes with the
new layout's longer wire (3.49 against 3.37 m) and the hold buffers of the
timing ECO.

Own checks
==========

On run 20's layout: floorplan and scan targets 46 passed, spare clusters
(mix, places, ties, reach 145.1 um on the routed DEF) passed; flow checks 8
passed; scan shift through 12 chains of 777 and 778 flops; four-state reset
on the RTL and the synthesized netlist; clock gating 94.82% of the functional
flops, 93.98% with the spares; the feed points equal to
``signoff/hrc_power.toml``; the views rebuilt and committed in ``handoff/``,
whose LEF equals release 1.3's in outline, pins and obstructions. On run 21's
layout: 42 passed, 12 chains, gating 94.00%, feed points equal.

CI
==

``.ci/run`` passed on a clean clone of commit f053be3 with an empty HOME in
34 min 14 s, and rebuilt both DEFs byte for byte (SHA-256 ``bd6af00f...``
for ``hrc``, ``ab4cba42...`` for ``hrc4``). Not run: the kit deck's extra
and density rules on either new layout, and ``make hrc4-slack-gap``.
