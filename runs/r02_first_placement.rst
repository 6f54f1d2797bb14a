=========================================
Run 2: first placement on the first-cut L
=========================================

The netlist of run 1, with scan flops swapped in and twelve chains stitched,
was placed on the plan's first-cut L (W 2740 um, H 1960 um) with the macros at
the plan's coordinates, then taken through the clock tree and global route.
Flow scripts of commit dfb4ece.

Channel between the macro pairs
===============================

With the plan's 40 um slot between lane 0's two macros and between the
bottom arm's two delay-line macros, the lane 0 to lane 1 hand-off wires
crowded into the slot, and placement and global route suffered. We moved the
second macro of each pair by 40 um so that every pair leaves an 80 um channel,
and changed nothing else.

==========================  =============  ================
Figure                      40 um slot     80 um channel
==========================  =============  ================
Placed WNS / TNS (ns)       -0.54 / -8.85  -0.10 / -0.10
Global-route overflow       110 gcells     0
==========================  =============  ================

Result with the 80 um channels
==============================

================================  ===============================
Figure                            Value
================================  ===============================
Placed cells                      1.169 mm2 (scan flops included)
Utilization over the L            46.2% (target 62%)
Density upper / bottom / corner   45.5% / 29.0% / 33.2%
Placed WNS / TNS                  -0.096 / -0.099 ns
Worst placed path                 ``u_subtractor.difference_i[38]``
After tree and global route       WNS +0.047 ns, TNS 0, hold +0.100 ns
Macro read registers              +0.06 ns after the tree
Global-route overflow             0
Clock tree (stock builder)        latency 1.88 to 2.07 ns, skew 190 ps
================================  ===============================

Both the synthesized and the globally routed netlist (scan stitched, with
``scan_en`` held at 0) were proved equal to the RTL.

Diagnosis and decision
======================

Placed timing is within the 5% target (no worse than -0.31 ns), so no RTL path
needs work before the freeze. The floorplan check fails only utilization: the
cells take about half the area the plan estimated. The first-cut width is set
by the bottom row of coefficient macros and the two pin stretches, so at
W/H 1.4 the L cannot shrink. The next outline is W 2500 um by H 1720 um
(W/H 1.45), whose upper arm (1500 um) still holds lane 0's two macros with the
80 um channel between them, and which should give about 60% once the tree and
repair have added their cells.

Not run: the plan's own clock tree (macro clock advance and the ready buffer
trees), detailed routing, shift-mode timing.
