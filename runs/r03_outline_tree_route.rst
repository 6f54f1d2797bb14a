==================================================
Run 3: the 2500 x 1720 um L, planned tree, routing
==================================================

The netlist of run 1 on the outline derived in the plan (W 2500 um,
H 1720 um), with the grid, clock tree and ready reach of the plan, taken to a
routed and streamed layout. Several short trials on the way are summarised
first; each changed one thing.

Trials
======

Grid. Core ``Metal5`` stripes at a pitch join only the rails under them, and
the grid generator makes no via between parallel layers that are not rails,
so we made ``Metal5`` a 0.62 um rail over every ``Metal1`` rail with single
via stacks every 20.16 um. A full via array along each rail walled off
``Metal2`` to ``Metal4`` in every row. ``Metal5`` keeps 6 of its 9 tracks per
row, and global route still had no overflow.

Clock trunk. A root buffer at the ``clk`` pin and one branch buffer toward
the arms, held in place, with the tree builder balancing everything below:

=================================  ============  =========  ================
Tree                               Latency (ps)  Skew (ps)  Spread (ps)
=================================  ============  =========  ================
stock builder                      1818 - 2023   205        397
trunk, builder free to move it     2048 - 2155   107        317
trunk listed as the only nets      265 - 825     n/a        1292
trunk held in place (kept)         1734 - 1841   107        285
=================================  ============  =========  ================

Listing the trunk's nets for the builder left the gated branches unbalanced,
so the kept version holds the two trunk buffers and lets the builder do the
rest.

Macro clock advance (R9). The macros' clock pins are taken off the tree
before it is built and hung afterwards on a tap cell next to each macro, fed
from the ungated net that arrives nearest the lane's mean minus 0.3 ns. With
buffers alone the leads were 0.14 to 0.62 ns; with delay cells and a reach of
450 um they were 0.28 to 0.33 ns. ``pclk`` got three delay cells at its root,
so that in shift mode, where both clocks are one, it arrives with ``clk``
(1.885 ns against 1.890 ns); before that, paths between the two domains
failed hold by the difference.

Ready reach (R10). At global route the ready copies reached their farthest
gate or macro enable in 3.150 ns (bottom, lane 1 coefficient ``A_MEN``),
2.344 ns (corner) and 3.593 ns (upper, an input FIFO gate), because the
gating checks had slack and repair left the nets alone. A 2.9 ns bound on
those paths, given to the repair steps only and taken back before the SDC is
written, brought them to 2.263, 1.770 and 2.110 ns.

Routing. The first detailed route left 44 violations: 37 ``Metal3`` shorts of
the output pins with the notch edge and 7 ``Via4`` spacing errors on the notch
floor. The pins now sit 0.24 um inside the edge, vias keep 0.4 um from both
notch edges, and rows end 1.44 um short of the notch so that the grid keeps
its last via stacks. The route then had no violation.

Result
======

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Utilization over the L, routed             58.8% (1.210 mm2 of cells,
                                           0.866 mm2 of macros)
Density upper / bottom / corner            54.1% / 44.2% / 51.7%
Placed WNS / TNS (ideal clocks)            -0.031 / -0.245 ns
Global route                               WNS +0.206 ns, no overflow
Clock tree                                 latency 1769 - 1878 ps,
                                           skew 108.5 ps
Macro clock lead                           0.28 - 0.33 ns
Routed, flow's extraction                  WNS +0.150 ns, TNS 0,
                                           hold +0.022 ns
Router violations, antennas                0, 0
Wire                                       3.35 m, 549,594 vias
Sign-off slack and electrical              setup +0.089 ns,
                                           hold +0.020 ns, pass
Sign-off placement, grid, macros, routing  pass
Flow wall time from the netlist            about 5 minutes
=========================================  ==========================

The sign-off figures are from ``signoff run --only`` on this layout, not from
a whole sign-off.

Decision
========

At W/H 1.45 the routed cells take 58.8% of the L. The width is bound by the
upper arm, which must hold lane 0's two macros and their channel, and by the
bottom arm's three lane columns, so only the height can move. 62% needs
``H`` of about 1640 um (W/H 1.52), which the outline takes at RTL freeze
(run 4).
