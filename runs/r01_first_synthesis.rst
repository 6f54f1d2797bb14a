==================================
Run 1: first synthesis at 4 lanes
==================================

The RTL of commit 1283fc8 was synthesized at full size with ``LANES = 4``
(eight channels, 96 taps, nine macros), at the slow corner, with every
register kept as written.

=============  =======  ======  ===========  =======  =========  ====  =====  =========
Unit           Cells    Flops   Clock gates  Buffers  Inverters  Ties  Logic  Area um2
=============  =======  ======  ===========  =======  =========  ====  =====  =========
lane 0         12575    1147    16           68       1441       0     9903   165989
lane 1         12440    1157    16           42       1420       0     9805   165098
lane 2         12381    1157    16           51       1395       0     9762   164562
lane 3         12318    1109    15           51       1381       0     9762   161675
front end      6737     2646    43           151      552        0     3345   168530
subtractor     3836     997     18           38       278        0     2505   76610
registers      2056     403     17           81       145        0     1410   36060
input          591      329     8            37       17         0     200    19026
control        468      220     2            5        27         0     214    13273
APB bridge     319      94      0            16       55         0     154    6581
output         51       39      1            4        4          0     3      2047
other          22       6       0            12       0          2     2      432
total          63794    9304    152          556      6715       2     47065  979884
=============  =======  ======  ===========  =======  =========  ====  =====  =========

The total with the macros' nine instances is 63,803 cells. Synthesis's own
layout estimate met 6.221 ns with 0.05 ns to spare. With ideal wires it showed
-1.24 ns on the residual-power square (``u_subtractor.residual_q`` into
``u_registers``), which placement repaired (run 2).

Decision on ``LANES``
=====================

The specification plans about 103,000 cells and accepts 2 to 4 lanes. A lane
costs about 12,400 cells, so 4 lanes give 63,800, 3 lanes about 51,400 and 2
lanes about 39,000. Four lanes come nearest to 103,000, so the design keeps
``LANES = 4``. The function is neither padded nor cut to approach the
estimate. The standard-cell area, 0.98 mm2, is about half the plan's 1.85 mm2,
which sets the outline (run 2).

Not checked in this run: timing after placement, power.
