==================================
Run 10: release 1.2, spare cells
==================================

Release 1.2 adds 78 clusters of spare cells to the routed database of release
1.1, after its timing ECO, so that a later fix can be made in the metal and
via layers alone. The plan is in ``doc/plan.rst`` (Spare cells) and its
review in ``doc/design_review.rst`` (rows P1 to P5). The 1.0 and 1.1 sources,
patch, scripts and sign-off configurations are unchanged, and this run's
build rebuilt both layouts byte for byte: the DEFs' SHA-256 equal those of
run 8 (``dc7c54b7...`` and ``7fc11c4c...``). The layout that was signed off
is that of commit f85b1ad, built with 8 pinned threads.

Plan and review
===============

``flow/spare_plan.py`` read the routed 1.1 DEF and chose cluster sites on a
20 um grid, wherever a cluster fits into the free sites of six rows by
48 um. A greedy cover of the 9,321 registers at a reach of 145 um needed 102
clusters, and the local search of 1,500 rounds 78. The plan repeats exactly:
two runs wrote the same file. A review of the plan then worked five
metal-only fixes through it on real signals and found five faults. The plan
took four fixes before the ECO script ran: the chain rule (P2), the reset
rule (P3), the reach at the cells (P4) and the cluster numbering (P5). A
pipeline stage on a 32-bit bus across the inner corner (P1) cannot be built
from the set, and the plan says so.

=============================  ===========================================
Figure                         Plan, ``build/spare/plan.txt``
=============================  ===========================================
Clusters                       78: 16 base, 53 lane, 9 control
By region                      26 upper, 45 bottom, 7 corner
Cells                          1,312 logic cells, 461 tie cells
Area                           22,457 um2, 1.83% of 1,229,690 um2
Worst register to a cluster    145.0 um, limit 150 um
Worst register to a cell       152.9 um (delay cell) to 172.1 um (NOR
                               gate), by kind of the base mix
=============================  ===========================================

The goals of ``signoff/hrc_spare.toml`` were set from these counts before
the first layout run: at most 1,800 cells added, none moved and 1,000 nets
routed again.

The ECO
=======

``flow/spare_eco.tcl`` removed the 6,394 fillers under the planned cells and
no others, placed the 1,773 spares at their planned sites with every start
cell locked, tied their inputs through the 461 tie cells of their clusters,
set each spare and tie net ``dont_touch`` and routed the 461 tie nets
incrementally. The router left no violation and no antenna, and the script
took about a minute. The timing ECO stage then found the layout clean and
left it as it was::

    before the ECO, extracted at each corner
      slow        setup   0.022 ns   hold   0.350 ns
      fast        setup   2.416 ns   hold   0.116 ns
      shift_slow  setup  17.268 ns   hold   0.350 ns
      shift_fast  setup  18.912 ns   hold   0.116 ns

    clean: setup met and hold at least 0.1 ns in every scene, the routed database stands

On the flow's own extraction the slow corner's setup went from 0.026 ns in
release 1.1 to 0.022 ns. Sign-off's extraction gives a change of less than
1 ps (below).

Three earlier attempts stopped in the script before it wrote a database: an
orientation given in the DEF's name (``FS``) where the database wants
``MX``, a ``dont_touch`` set before the ties were connected, and the lock
of every placed cell, which took in fillers that the script then destroyed.
The first sign-off of the layout failed ``frozen``: the 87 spare flops and
9 spare clock gates count as added cells of the clock tree, and the 87 flops
as added registers of the logic. The configuration now lists ``spare_c*``
under ``except`` with that reason, and ``frozen`` passes with 96 and 87
allowed changes.

Results against release 1.1
===========================

Figures of the whole sign-off with ``--record`` of the layout of commit f85b1ad
(its views and recorded figures are committed in 6060f86), and of run 8. The
first sign-off of the same layout, before the ``frozen`` exception, gave the
same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Sign-off
     - SIGNOFF PASS, run 8
     - SIGNOFF PASS, ``--record``, 31 checks passed
   * - Cells added, removed, resized, moved
     -
     - 1,773, 0, 0, 0 (goals: at most 1,800 added, none moved)
   * - Nets routed again
     -
     - 736: the 461 tie nets and 275 neighbouring nets whose wires the
       router moved (goal: at most 1,000)
   * - Frozen against 1.1: pins, pin order, outline, placement, clock tree,
       logic
     -
     - all kept; the spares' 96 clock-tree and 87 logic additions listed
       under ``spare_c*``
   * - Setup, ``func``, slow and fast corner
     - +0.0827 ns, +2.397 ns
     - +0.0825 ns, +2.397 ns
   * - Setup, ``shift``, slow and fast corner
     - +17.289 ns, +18.944 ns
     - +17.289 ns, +18.944 ns
   * - Hold, ``func``, slow and fast corner
     - +0.346 ns, +0.105 ns
     - +0.346 ns, +0.105 ns
   * - Hold, ``shift``, slow and fast corner
     - +0.346 ns, +0.105 ns
     - +0.346 ns, +0.105 ns
   * - Power at the workload, typical corner
     - 112.10 mW
     - 112.10 mW, of it 0.017 mW leakage
   * - Static drop, ``VDD`` and ``VSS``
     - 0.094%, 0.107%
     - 0.094%, 0.107% (1.29 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean (391,359 instances, 80,086 nets)
   * - Cell area, wire length
     - 1.230 mm2, 3.427 m
     - 1.252 mm2, 3.443 m
   * - Worst register to a complete cluster
     -
     - 145.0 um (limit 150 um)
   * - Scan chains, stall-gated share
     - 776 or 777 flops, 94.9%
     - 776 or 777 flops, 94.87% of functional registers, 94.00% with the
       spares

The worst setup slack moved by -0.2 ps and the worst hold slack by +0.3 ps
(``runs/signoff.csv``: 0.082705 to 0.08253 ns, 0.104888 to 0.105174 ns), far
inside the 5 ps that the release allows. No cell moved and no functional net
changed its connections, so the change comes from the wires that the router
moved beside the tie nets, whose coupling the extraction sees. The spares
add 22,457 um2 of cells and 16 mm of wire; their leakage is too small to move
the power figure at 0.01 mW.

Cells added by kind, all ``dont_touch``:

==========================  =====  ==========================  =====
Cell                        Count  Cell                        Count
==========================  =====  ==========================  =====
``sg13g2_sdfrbpq_1``        87     ``sg13g2_a22oi_1``          87
``sg13g2_slgcp_1``          9      ``sg13g2_mux2_1``           87
``sg13g2_inv_1``            156    ``sg13g2_xor2_1``           78
``sg13g2_nand2_1``          156    ``sg13g2_xnor2_1``          53
``sg13g2_nor2_1``           156    ``sg13g2_a21o_1``           53
``sg13g2_a21oi_1``          78     ``sg13g2_buf_4``            78
``sg13g2_o21ai_1``          78     ``sg13g2_dlygate4sd3_1``    156
``sg13g2_tielo``            383    ``sg13g2_tiehi``            78
==========================  =====  ==========================  =====

The project's own checks pass on the 1.2 layout (``make spare-checks``). The
scan check traces twelve chains of 776 or 777 flops, shifts through each,
and reports the 87 spare flops outside the chains with clock, scan enable
and scan data tied. The four-state reset check of the 1.2 netlist finds no
unknown control output. The clock-gating share is 94.87% over the 9,322
functional registers and 94.00% with the 87 spare flops counted as ungated,
both against 85%. The floorplan check passes its 45 items and the spare
items: 78 complete clusters, none over a macro, its halo, a blockage, the
soft blockage or the notch, every spare input on a tie of its own cluster,
and every register within 145.0 um of a complete cluster. With cluster 46
left out of the DEF the same check fails, the farthest register then
366.5 um from a cluster (``make check-spare-case``).

The 1.2 abstract equals the 1.1 one in outline, pins and obstructions. The
antenna figures of ``in_i[14]`` differ (Metal3 area ratio 62.9 to 64.7),
because the router moved part of that net's wire when it routed a tie net
of the cluster near the sample pins.

``.ci/run`` passed on a clean clone of commit f85b1ad with an empty ``HOME``
in 34 minutes 49 seconds, beside the second sign-off run and a DRC run on one
core. It builds the 1.2 layout and runs its own checks and sign-off's lock
and design checks of ``signoff/hrc_spare.toml``; the bench of release 1.2 is
release 1.1's, which CI runs once. Its 1.0, 1.1 and 1.2 DEFs equal those of
this run byte for byte.

The SHA-256 of the 1.2 DEF, for the next rebuild to compare against::

    679d6f5bf2ee1637e66b66b9dcfb0f6088691fa01b85661e31cc0b916f2e9db2  build/spare/final/hrc.def

.. image:: ../doc/layout_1_2.png

The routed layout of release 1.2 with the 1,773 spare cells in red, drawn
4 um larger (``make spare-final``, commit f85b1ad).

Release
=======

On commit b7e67c8, whose layout code is f85b1ad's (the commits since changed
only records, the committed views and the hand-off checks), ``signoff run signoff/hrc_spare.toml
--release`` gave SIGNOFF PASS with nothing open, on the layout that the same
session rebuilt in the working copy with 8 pinned threads (its 1.1 and 1.2
DEFs have the SHA-256 sums above and run 8's). The run started at 14:18:36
and ended at 14:33:12 UTC on 2026-12-22. Lines from its report::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 312 s
            note: clock_tree: frozen.except allows 96 changes
            note: logic: frozen.except allows 87 changes
    PASS  slack        42 of 42 items passed, 158 s
    PASS  lvs          10 of 10 items passed, 773 s
    PASS  drc          3 of 3 items passed, 791 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=1.2522e+06 wire_length_um=3.443e+06 power_mw=112.1
             period_ns=6.221 setup_slack_ns=0.08253 hold_slack_ns=0.10517 ...
    SIGNOFF PASS hrc-spare: 32 passed; not applicable: levels, faults

``make spare-handoff-checks`` then passed against that report: the
self-contained constraints within 1 ps of the project's, the abstract's
outline, pins and obstructions equal to 1.1's, the timing models within 5 ps
of the flat layout and 30 ps of sign-off, and each case failing on its bad
input.

A clean clone of commit 22e86a4 with an empty ``HOME`` ran ``make signoff``
from 13:24:51 to 14:18:06 UTC on 2026-12-22 (53 minutes) and exited 0:

=======  ==============================================================
Release  Result in the clone
=======  ==============================================================
1.0      SIGNOFF PASS, 30 passed (``lock`` and ``frozen`` not applicable)
1.1      SIGNOFF PASS, 31 passed (``lock`` not applicable in a clone)
1.2      SIGNOFF PASS, 31 passed (``lock`` not applicable in a clone)
=======  ==============================================================

Each release's own checks and view checks passed there, and each case failed
on its bad input as it must. The three DEFs that the clone built have the
SHA-256 sums of runs 8 and 10 (``dc7c54b7...``, ``7fc11c4c...``,
``679d6f5b...``), byte for byte. The clone was then brought to b7e67c8 and
ran ``make handoff-checks``, ``make sat-handoff-checks`` and ``make
spare-handoff-checks`` again, which passed with the new case: read as the
fast model, each release's slow model put the stream's output hold at
1.627, 1.628 and 1.635 ns where the flat layout has 0.240 ns, and all ten
port groups failed, as the case requires.

CI (``.ci/run``) passed on commit 22e86a4 in 1,845 seconds (30 min 45 s),
with the 1.2 layout built, and on a clean clone of b8aa644 with an empty
``HOME`` in 14 minutes 9 seconds (14:48:58 to 15:03:07 UTC), beside run 11's
DRC on one core.

Not run or open
===============

- No fix has been made with the spares, so the metal-only path of
  ``doc/plan.rst`` (Using a spare) has been worked through by the review but
  not run through the router with ``base_layers`` frozen.
- A bus-wide pipeline stage across the inner corner cannot be built from the
  set (review row P1).
- The repetition check of the tree pairs the 1.2 make rules
  (``tools/spare.mk``) with those of 1.1 (``tools/sat.mk``), and the tie nets'
  routing loop of ``flow/spare_eco.tcl`` with the one of
  ``flow/functional_eco.tcl``, alike in shape. They are left apart, because
  merging them would change the 1.1 scripts, which stay as they were built.
- What stays open from releases 1.0 and 1.1 stays open (README, Status).
