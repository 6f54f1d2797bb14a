==============================
Run 4: outline at RTL freeze
==============================

The RTL of commit b7ebaeb, frozen, on two outlines that differ only in
height, both through routing with the same scripts. The 1720 um L was run 3's;
the 1640 um L is the height that 62% over the L gives with the routed area of
run 3 (1.210 mm2 of cells and 0.866 mm2 of macros).

================================  ==================  ==================
Figure                            2500 x 1720 um      2500 x 1640 um
================================  ==================  ==================
W/H                               1.45                1.52
L area (um2)                      3,530,000           3,365,000
Utilization over the L, routed    58.8%               61.7%
Density upper / bottom / corner   54.1 / 44.2 / 51.8  56.9 / 48.5 / 52.5
Routed setup WNS (flow)           +0.137 ns           +0.175 ns
Routed hold (flow)                +0.021 ns           +0.029 ns
Router violations                 0                   0
================================  ==================  ==================

The first placement on the 1640 um L, before the floorplan check's bound on
W/H was moved to 1.55, showed -0.50 ns on a lane 3 update product with ideal
clocks, where the 1720 um L had -0.03 ns; the clock-tree repair cleared it and
the routed slack ended better than on the taller L. A run pinned to 6
threads and one pinned to 8 gave the same figures.

Decision: the outline is fixed at 2500 x 1640 um. It meets 62% within 0.3
points; its W/H of 1.52 is the cost, because the upper arm's macros set the
width. The placement, floorplan and scan checks pass on the routed DEF (40 of
40).

.. image:: r04_placement.png

The placed design on the 2500 x 1640 um L (``make place-picture`` at commit
498d35a): cells in blue, macros in green, ``TopMetal1`` stripes in black.
