====
Runs
====

Every layout run of the full ``hrc`` block that decided something, newest
last. Slacks are in ns at the slow corner with 5% derates and the
specification's uncertainty; placement slack is with ideal clocks. Area is
standard cells without fill, in mm2. Each run has a record beside this file.

====  ======================  =======  =============  ======  =====  ======  ========  ====  =====
Run   Record                  Commit   Stage reached  WNS     TNS    Hold    Overflow  DRC   Area
====  ======================  =======  =============  ======  =====  ======  ========  ====  =====
1     r01_first_synthesis     1283fc8  synthesis      n/a     n/a    n/a     n/a       n/a   0.980
2     r02_first_placement     dfb4ece  global route   +0.047  0.000  +0.100  0         n/a   1.169
3     r03_outline_tree_route  b6996ea  routed, GDS    +0.137  0.000  +0.021  0         0     1.210
4     r04_rtl_freeze          498d35a  routed, GDS    +0.175  0.000  +0.029  0         0     1.210
5     r05_signoff             c037baa  sign-off       +0.139  0.000  +0.011  0         0     1.210
6a    r06_outline_eco         8e4f2c8  global route   +0.240  0.000  +0.098  961       n/a   n/a
6b    r06_outline_eco         8e4f2c8  global route   +0.239  0.000  +0.097  412       n/a   n/a
6c    r06_outline_eco         8e4f2c8  global route   +0.192  0.000  +0.099  222       n/a   n/a
6d    r06_outline_eco         8e4f2c8  sign-off fail  +0.220  0.000  +0.099  1         0     1.224
6     r06_outline_eco         fd0da0c  sign-off       +0.084  0.000  +0.104  1         0     1.225
7     r07_release             1a03158  sign-off       +0.084  0.000  +0.104  1         0     1.225
8     r08_saturation_eco      41c899e  sign-off       +0.083  0.000  +0.105  n/a       0     1.230
9     r09_extra_decks         f562610  extra DRC      n/a     n/a    n/a     n/a       93    1.225
10    r10_spare_cells         f85b1ad  sign-off       +0.083  0.000  +0.105  n/a       0     1.252
11    r11_latch_up            22e86a4  extra DRC      n/a     n/a    n/a     n/a       93    1.225
12    r12_extra_decks_eco     c3b61c7  extra DRC      n/a     n/a    n/a     n/a       92    1.252
13    r13_adapt_reset         74ebe1b  sign-off       +0.083  0.000  +0.105  n/a       0     1.252
14    r14_extra_decks_adapt   bc6dd55  extra DRC      n/a     n/a    n/a     n/a       92    1.252
20    r17_bridge_reset        7afbfe3  sign-off fail  +0.114  0.000  +0.114  45        0     1.263
====  ======================  =======  =============  ======  =====  ======  ========  ====  =====

Run 2 placed at -0.096 ns (TNS -0.099) before the clock tree; its figures are
after the tree and global route. Runs 3 and 4 give the flow's own timing of
the routed database with its extraction; the whole sign-off's figures are in
``signoff.csv`` and the README. Runs 6a to 6c are tries of the 2395 x 1710 um
outline that were not committed; each differs from commit 8e4f2c8 only in the
macro arrangement that its record names. Runs 5, 6d, 6 and 7 give the whole
sign-off's figures, 6 and 7 after the ECO stage; run 7 rebuilt run 6's layout
from a clean clone.
Run 8 is release 1.1, a functional ECO on run 7's routed database; it had no
global route of its own, only the incremental routing of its changed nets.
Run 9 built no layout: it ran the kit deck's extra and density rules on
release 1.0's layout, rebuilt from a clean clone; its DRC figure counts the
density markers, and the latch-up part did not finish.
Run 10 is release 1.2, the spare cells placed on run 8's routed database
with only the tie nets routed incrementally; its area includes the spares.
Its ``--release`` run was on commit b7e67c8, and a clean clone of 22e86a4
rebuilt and signed off all three releases.
Run 11 built no layout: it ran the kit deck's extra and density rules on
release 1.0's layout again at a patience of 8, and every part ended; the
extra rules, latch-up included, gave no marker, and its DRC figure counts
the density markers of run 9.
Run 12 built no layout: it ran the same rules on the layouts of releases 1.1
and 1.2 from run 10's clean clone, one core each; the extra rules gave no
marker on either, and its DRC figure counts the 92 density markers of each,
with 1.2's area.
Run 13 is release 1.3, the adapt reset built in the metal and via layers of
run 10's routed database, with no cell added, removed, resized or moved and
only the 12 changed nets routed incrementally.
Run 20 is release 1.4, a new layout of the whole design from the RTL with the
APB bridge's reset handling fixed and the spare clusters placed by the flow.
Its overflow is that of global route, which detailed routing resolved with
no violation.

hrc4
====

The four-channel derivative ``hrc4`` (``doc/plan.rst``, "Four-channel
derivative") has runs of its own, with the same columns. Area is standard
cells without fill, spares included.

====  ======================  =======  =============  ======  =====  ======  ========  ====  =====
Run   Record                  Commit   Stage reached  WNS     TNS    Hold    Overflow  DRC   Area
====  ======================  =======  =============  ======  =====  ======  ========  ====  =====
15    r15_hrc4_first_pass     ae851c1  synthesis      n/a     n/a    n/a     n/a       n/a   0.551
16    r15_hrc4_first_pass     10ed4e4  sign-off fail  +0.161  0.000  +0.113  0         0     0.709
17    r15_hrc4_first_pass     997b97d  sign-off fail  +0.194  0.000  +0.080  0         0     0.699
18    r16_hrc4_margin         ca690c4  sign-off open  +0.226  0.000  +0.078  0         0     0.699
19    r16_hrc4_margin         ca690c4  extra DRC      n/a     n/a    n/a     n/a       63    0.699
21    r17_bridge_reset        f053be3  sign-off open  +0.319  0.000  +0.080  12        0     0.703
====  ======================  =======  =============  ======  =====  ======  ========  ====  =====

Runs 16 to 18 give the whole sign-off's figures. Runs 16 and 17 failed on
the mutants check, and run 16 also on the structure and record checks, which
run 17 no longer fails. Run 17 differs from run 16 only in the closure
margins, and run 18 from run 17 only in the setup margin; it ends open on the
mutants row of ``signoff/pending``.
Run 19 built no layout: it ran the kit deck's extra and density rules on run
18's layout (``make hrc4-decks-extra``). The extra rules, latch-up included,
gave no marker, and its DRC figure counts the density markers.
Run 21 is ``hrc4`` rebuilt from the sources of release 1.4, with the fixed
bridge and the bench's wait-state checks.
