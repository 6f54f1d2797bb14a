================================================================
Runs 18 and 19: hrc4 with a setup margin above the sign-off gap
================================================================

Run 17 set ``hrc4``'s closure margins from run 16's gap between the flow's
timing and sign-off's, but on run 17's own parasitics sign-off read setup at
the slow corner up to 22 ps worse than the flow at single endpoints, 2 ps
more than the setup margin of 0.02 ns. A flow that just meets its margin
could then still miss at sign-off. Run 18 raises the setup margin to 0.03 ns
(``hrc4/config.mk``) and changes nothing else.

Flow and sign-off
=================

``make hrc4-final`` on 8 threads took 1 min 56 s, and ``signoff run
signoff/hrc4.toml --record`` on DEF ``8a690eef`` took 10 min 42 s. Global
route ended without overflow and detailed routing with 0 violations. Before
the timing ECO the flow read, on its own extraction:

.. code-block:: text

      slow        setup   0.163 ns   hold   0.145 ns
      fast        setup   2.482 ns   hold   0.032 ns
      shift_fast  setup  19.110 ns   hold  -0.008 ns
    169 cells added, 24 resized, 0 removed

=======================  ================  ================
Figure                   Run 17            Run 18
=======================  ================  ================
Setup margin (ns)        0.02              0.03
Setup, func slow (ns)    0.194             0.226
Hold, func fast (ns)     0.080             0.078
Setup, shift slow (ns)   17.981            17.918
Hold, shift fast (ns)    0.080             0.078
Cells added by the ECO   161               169
Placed cells             42,940            43,050
Cell area (mm2)          0.699             0.699
Utilization over the L   61.8%             61.8%
Power (mW)               57.1              57.1
Static drop              0.111%            0.110%
Clock skew (ns)          0.169             0.168
Port skew (ns)           0.090             0.092
frame_cycles             192               192
Sign-off                 FAIL (mutants)    OPEN (mutants)
=======================  ================  ================

Run 17 was recorded with ``--record`` before the mutants row stood in
``signoff/pending``, so it ended FAIL; run 18 ends ``SIGNOFF OPEN hrc4 (not
signed off): 28 passed; open: mutants``, with every other check passing.

Gap to sign-off
===============

``make hrc4-slack-gap`` on run 18, over the 500 worst endpoints of each
scene (sign-off less flow, in ns):

==========  =====  ======  ========  =======  ======  =====
Scene       Check  Flow    Sign-off  Gap min  Median  Max
==========  =====  ======  ========  =======  ======  =====
func slow   setup  0.163   0.226     -0.012   0.054   0.102
func slow   hold   0.256   0.248     -0.050   -0.002  0.050
func fast   setup  2.479   2.473     -0.057   0.013   0.085
func fast   hold   0.085   0.078     -0.044   -0.005  0.025
shift slow  setup  17.881  17.918    -0.009   0.022   0.042
shift fast  hold   0.085   0.078     -0.044   -0.006  0.013
==========  =====  ======  ========  =======  ======  =====

The worst setup gap at the slow corner is now 12 ps and the worst hold gap
at the fast corner 44 ps, both inside the margins of 0.03 and 0.06 ns. The
hold margin is 16 ps above the worst hold gap, so it stays.

Own checks
==========

On run 18's layout: floorplan and scan targets 42 passed; flow checks 8
passed; scan shift through 12 chains of 448 and 449 flops; four-state reset
on the RTL and the routed netlist; clock gating 93.14% of all registers with
the 55 spare flops counted as ungated; the routed netlist equal to the RTL;
the feed points equal to ``signoff/hrc4_power.toml``. The 46 spare clusters
(1,046 cells) reach every functional register within 146.7 um (limit
150 um), and the same 13 clusters have no free low tie slot. The paths of
review rows D2 and D3 on the routed layout: sideband read 0.378 ns, sample
register 1.505 ns, clearing to the input's gate enables 2.452 ns.

Surviving mutants
=================

The five survivors of the whole draw stay (25 of 30 caught, 26 needed). Each
was planted again in the form that sign-off plants it, read from its mutated
netlist, which differs from the first probe's for three of them: for 7 and
17 the flop keeps clocking while its reset is held, and 11 makes the core
half's acknowledge toggle while the request stays high. With the 12 bench
runs passing on all five, a lockstep bench (not in the repository) drove the
clean RTL and each mutant with the same random stimulus and compared every
output at every ``clk`` and ``pclk`` edge. It covered ``rst_n`` pulses from
0.2 ns to 500 cycles with ``out_ready`` high, low or toggling, ``presetn``
pulses into accesses in flight, accesses back to back and in the first cycle
after each reset at every phase between the clocks, full frames, one channel
twice in quick succession, and unserved tags. As a control it caught a
mutant of the same kind on ``ready_corner_q``, which the bench also catches.

=========  ========================================================  ==========================
Mutant     Why the ports cannot tell it apart                        Probe
=========  ========================================================  ==========================
7          the upper arm can clock while in reset, but what it       32 runs, about 22 million
           updates is held, gated or cleared before use               cycles, no difference
11         the acknowledge is seen one or two ``pclk`` samples        8 seeds of 150,000
           early, so an access takes 2 to 9 wait states (4 to 10      cycles, only wait states
           clean), and the answer is still its own                    differ
13         ``base`` is read at the filter's last edge, at least 17    32 runs, no difference
           edges after the capture, when both designs hold the
           same value
17         the request stays low for at least 40 ns after the         32 runs, no difference
           release and the synchronizer settles within 25 ns
30         ``pwrite`` is stable from the setup phase to ``pready``,   32 runs, no difference
           and the core takes the direction within 18.7 ns
=========  ========================================================  ==========================

The specification leaves the number of wait states open, so no test was
added. These are probe runs, not a proof; the row in ``signoff/pending``
says so.

A fault in the APB bridge
-------------------------

The same probe found that an access whose access phase begins within the
two ``pclk`` edges of the ``presetn`` synchronizer is carried out twice in
the core. The handshake's start is not gated by the bus side's reset, so the
request is raised while ``owned`` is still held low, and once the bus side
leaves reset the same access starts again. A bridge-only bench of the
``hrc4`` sources confirmed it: one write, two register requests, ``pready``
once and ``pslverr`` low. Reads have no side effect, and a repeated write
lands within the same access, so no port shows it, and the bench cannot
catch it. The plan's statement that no access is repeated does not hold in
that window. The bridge is the same in every release, whose RTL stays as it
is; the README lists it under Status.

CI
==

The CI run of commit 3efc974 failed after 24 min 38 s with ``No space left
on device`` in ``hrc4``'s timing ECO, after every earlier step had passed.
The machine's disk was then nearly full of earlier clean clones, and a CI
build takes about 14 GB. ``.ci/run`` now stops at the start with less than
20 GB free in ``build/``, which was seen to fail on a 200 MB file system.
With the disk cleared, ``.ci/run`` on a clean clone of commit 2d02e4a with
an empty HOME passed in 35 min 31 s, beside the deck run below and the
mutant probe, and on commit a2ce91c in 27 min 40 s beside the deck run
alone. That clone rebuilt run 18's DEF (``8a690eef``) and release 1.0's
(``dc7c54b7``).

Run 19: the kit deck's extra and density rules
==============================================

The whole sign-off of ``hrc4`` leaves out the kit deck's extra rules and its
density rules, as ``hrc``'s does. ``make hrc4-decks-extra`` runs them on run
18's GDS (``signoff/hrc4_decks.toml``, ``--only drc``), on one core beside
the other jobs. It took 5,614 s:

=================================  ==========================
Part                               ``hrc4``, run 18's layout
=================================  ==========================
Density rules                      63 markers, 368 s
Wells                              0, 187 s
Extra rules (the kit's maximal     0, 4,529 s
set)
Main rules, back end and front     0, 189 s and 221 s
end
Sign-off's DRC check               5,614 s, FAIL
=================================  ==========================

Every latch-up rule gives no error::

    Rule LU.a: 0 error(s)
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Rule LU.d: 0 error(s)
    Rule LU.d1: 0 error(s)
    Number of DRC errors for maximum rule set: 0

The 14 failing items are the minimum-density rules, global and per
800 x 800 um window, on ``Activ`` and ``Metal1`` to ``Metal5``, as on
releases 1.0 to 1.3, because fill is left to the chip::

    FAIL  drc          3 of 17 items passed, 5614 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (902.50, 645.00) in hrc4
            fail rule/M2Fil.h: 12 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...
    SIGNOFF FAIL hrc4-decks (not signed off): 0 passed; failed: drc; ...

Open
====

- mutants: 25 of 30 caught, in ``signoff/pending`` with the probe's reasons.
- The APB bridge's double execution after ``presetn`` (above), in every
  release and in ``hrc4``.
- No hand-off views of ``hrc4`` are built yet, and the die-area goal is not
  in its locked limits yet.
- The same 13 spare clusters have no free low tie slot.
- The density markers wait for the chip's fill.
