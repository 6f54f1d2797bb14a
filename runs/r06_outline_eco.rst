=================================================
Run 6: the 1.4:1 outline, the ECO stage, sign-off
=================================================

The RTL of commit b7ebaeb on the specification's outline, 2395 x 1710 um
(W/H 1.401, notch 960 x 770 um), with the timing ECO stage after detailed
routing. The arrangements below were judged at placement and global route
with 8 pinned threads; each run from the netlist to global route took about
3 minutes. The layout that was signed off is that of commit fd0da0c.

Arrangements at global route
============================

We took the outline from the routed area of run 4 and the specification's
W/H, then gave each macro pair its own gap (``doc/plan.rst``, Floorplan).
Lane 0's pair and the lane 1 and 2 coefficient pair, which face each other
with pinless short edges, stand two halos apart. The first three tries kept
the other channels of run 4 and showed where the wires go.

====  ==========================================  ========  ==========  ========  =========
Try   Arrangement                                 Placed    Global      Hold,     Overflow
                                                  WNS (ns)  route WNS   global    (tracks)
                                                            (ns)        route
====  ==========================================  ========  ==========  ========  =========
a     delay lines in one band, 80 um channel      -0.072    +0.240      +0.098    961
b     lane 2's delay line one channel lower       -0.220    +0.239      +0.097    412
c     b, with a soft blockage over the channel    -2.097    +0.192      +0.099    222
d     c, with the channel widened to 120 um       -0.367    +0.269      +0.099    1
====  ==========================================  ========  ==========  ========  =========

In try a the tightest gcell lay at (1454, 936) um, over the right end of lane
2's delay line, which now reaches 52 um under the notch's edge: the wires from
the upper arm to the corridor had no way round it. Lowering that macro by one
channel (try b) opened the corner, and the overflow moved into the channel
between lane 1's and lane 2's delay lines, 334 tracks on ``Metal2`` at its
pinch. The nets there were lane 0's filter products and hand-off, the front
end's outputs, the control's clear address and clock nets, the traffic that
the plan sends down that channel. Cells placed in the channel used its
tracks for their own pins, so try c kept them out with a soft blockage, and
try d widened the channel to 120 um, taking 40 um from the corridor beside
it, which is now 164 um wide. One track of overflow
remained, in lane 3's column, and detailed routing ended with no violation.

The placed slacks are with ideal clocks and before any repair after the tree.
Try c's -2.1 ns was one subtractor path with two long unbuffered nets (slews
of 1.8 and 1.9 ns); the repairs behind the clock tree cleared it, as they
cleared the others. Try d's placement (cells blue, macros green, the soft
blockage hatched):

.. image:: r06_placement.png

Global route of the layout that was signed off (try d with the tap fix below),
setup +0.146 ns overall, worst setup path by group at the slow corner: clock-gate enables +1.44 ns, macro enables from the ready
+0.27 ns, macro reads +0.15 ns, multiply-accumulate (lane 1's filter
product) +0.15 ns, output ports +2.36 ns. Hold after the tree was +0.099 ns
at the fast corner. Densities after routing: upper arm 57.8%, bottom arm
50.4%, corner 52.7% of the free area.

First sign-off on the new layout
================================

``signoff run signoff/hrc.toml`` on try d (commit 8e4f2c8) failed two
checks::

    FAIL  electrical   fanout/func/slow_1p08V_125C: 1 pins over;
                       worst clkbuf_leaf_20_clk_tree18460/X 9 (at most 8)
    FAIL  record       core_area_um2: 3.7355e+06, recorded as 4.0696e+06

The macro clock taps had hung a tap buffer on a clock leaf that already
drove eight registers. ``flow/clock_skew.tcl`` no longer offers a tree net
at the fanout limit as a tap (commit 80e128b). The record check failed
because the outline changed, and the next run was made with ``--record``.

ECO stage
=========

On the rebuilt layout, before the stage, the fast corner had a hold
violation in the shift mode and 4 ps of hold in the functional mode. The
stage repaired it and left setup as it was. From ``eco_changes.txt``:

==========  =========================  =========================
Scene       Before: setup / hold (ns)  After: setup / hold (ns)
==========  =========================  =========================
func slow   +0.045 / +0.066            +0.044 / +0.314
func fast   +2.418 / +0.004            +2.416 / +0.116
shift slow  +17.264 / +0.078           +17.268 / +0.371
shift fast  +18.910 / -0.032           +18.912 / +0.116
==========  =========================  =========================

The worst end was ``u_apb_bridge.u_pclk_half.prdata_q[20]`` in the shift
mode; 146 ends were below the 0.1 ns margin. The stage added 1,728 cells
(1,679 ``sg13g2_buf_1``, 42 delay cells, 7 ``sg13g2_buf_2``), resized 71,
and routed 3,206 nets again. The router ended with no violation, and one
round of antenna repair cleared the 9 violations of the new wires. Run a
second time on its own output, the stage found setup met and hold at least
0.1 ns in every scene and wrote nothing.

Whole sign-off
==============

``signoff run signoff/hrc.toml --record`` on commit fd0da0c took 34 minutes::

    SIGNOFF PASS hrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====  ======================  ===========  ==========
Mode   Corner                  Setup (ns)   Hold (ns)
=====  ======================  ===========  ==========
func   slow 1.08 V, 125 C      +0.084       +0.322
func   typical 1.2 V, 25 C     +2.132       +0.193
func   fast 1.32 V, -40 C      +2.397       +0.104
shift  slow                    +17.290      +0.364
shift  typical                 +18.363      +0.193
shift  fast                    +18.945      +0.104
=====  ======================  ===========  ==========

The worst setup path runs from lane 3's held error into its update product
(``g_lane[3].u_lane.u_update_multiply.product_ii[31]``). From the report::

    drop/VDD : 0.093167 % (at most 3), 1.12 mV at clk_trunk_root18460 (1443.6, 14.612)
    drop/VSS : 0.10717 % (at most 3), 1.29 mV at g_lane[0].u_lane.u_delay_ram.a_read_q[23]
    total : 111.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
    top/hrc : compared 396548 instances, 77908 nets and 186 ports
    all : 86.667 % (at least 85), 26 of 30 caught
    control : 95 % (at least 70), 19 of 20 caught

Before and after
================

=================================  ====================  ====================
Figure                             Run 5 (c037baa)       Run 6 (fd0da0c)
=================================  ====================  ====================
Outline                            2500 x 1640 um        2395 x 1710 um
W/H                                1.52                  1.40
Utilization over the L, routed     61.7%                 62.3%
Density upper / bottom / corner    56.9 / 48.5 / 52.5%   57.8 / 50.4 / 52.7%
Global-route overflow              0                     1 track
Setup WNS, slow corner             +0.139 ns             +0.084 ns
TNS                                0                     0
Hold, func, slow / fast            +0.108 / +0.011 ns    +0.322 / +0.104 ns
Hold, shift, fast                  +0.054 ns             +0.104 ns
Power at the workload              113.8 mW              111.9 mW
Static drop VDD / VSS              0.11 / 0.11%          0.093 / 0.107%
Cells, routed                      1.210 mm2             1.225 mm2
Wire                               3.40 m                3.37 m
=================================  ====================  ====================

Surviving mutants
=================

The bench gained ``+test=reset_edges`` and ``+test=capture`` for the five
survivors of run 5, each aimed at the case that the earlier reasoning pointed
to. Both stay in the bench. None of the five is killed; sign-off's scores are
the same. Each new check was seen to fail on a faulty copy of the RTL kept
outside the repository. The reasons below come from probe runs of the new
tests on copies of each mutant.

===  ====================================  =================  ===========================================
No.  Mutant                                Run                Why it still survives
===  ====================================  =================  ===========================================
7    ``u_output.ready_upper_q`` is never   ``reset_edges``    Ready was high at 89 of the 94 releases, so
     reset                                                    the upper region advanced one edge early.
                                                              At that edge only lane 0 and the front end
                                                              start clearing a cycle sooner, which writes
                                                              word 0 twice, and nothing else has work.
12   ``acknowledge_q`` inverted where the  ``reset_edges``    It toggles the acknowledge while the
     synchronized request falls            (``presetn``       request is high, which only moves wait
                                           part)              states: 116 accesses ended one pclk edge
                                                              later and 17 earlier, all with the right
                                                              data. The interface leaves the number of
                                                              wait states open.
14   the phase accumulator's capture       ``capture``        Over 1,329 updates the base was used at
     enable inverted                                          least 16 unstalled edges after its capture
                                                              with no other update of that channel
                                                              between, so the extra captures read the
                                                              same value.
17   the request synchronizer's first      ``reset_edges``    The request is cleared with ``rst_n``, so
     stage is never reset                                     the stage held 0 at all 94 releases; the
                                                              earliest request came 30.2 ns after one.
103  lane 3's hand-off valid is never      ``reset_edges``    Reached at 3 resets. The stray write into
     reset                                 (pass sweep)       the replica ring lands one edge before
                                                              clearing starts, which rewrites all 256
                                                              words.
===  ====================================  =================  ===========================================

Run 5's record described mutant 12 as an acknowledge that resets to 1;
sign-off's note places it at the line that clears the acknowledge, and the
table above gives that.

Left out
========

- The kit deck's extra DRC rules (``[decks] extra_rules = false``), and
  sign-off's density check, which it did not run.
- Glitch power: the workload's activity comes from a simulation without cell
  delays.
- The setup margin at the slow corner is 84 ps, on a multiply-accumulate
  path.
