==========================================================
Run 12: the kit deck's extra rules on releases 1.1 and 1.2
==========================================================

Run 11 ran the kit deck's extra and density rules on release 1.0's layout
only. This run gives the layouts of releases 1.1 and 1.2 the same rules:
``make decks-extra-sat`` and ``make decks-extra-spare`` run
``signoff/hrc_decks_eco.toml`` with ``--only drc`` at a patience of 8, as
run 11 did for 1.0.

Both ran in the clean clone that had rebuilt and signed off the three
releases in run 10, brought to commit c3b61c7, which adds the configuration
and the two make targets and changes no layout. Its DEFs have the SHA-256 of
runs 8 and 10 (``7fc11c4c...`` for 1.1, ``679d6f5b...`` for 1.2). Both
started at 18:17:56 UTC on 2026-12-22 with an empty ``HOME``, side by side,
each pinned to one core (``taskset -c 13`` and ``-c 14``), and both ended at
22:20 UTC. A clean clone's CI run used other cores for 15 minutes of that time.

Results
=======

Times and counts are from the logs and marker databases of each part in
``build/signoff-decks-sat/drc/`` and ``build/signoff-decks-spare/drc/``.

=================================  ===================  ===================
Part                               Release 1.1          Release 1.2
=================================  ===================  ===================
Density rules                      92 markers, 13 min   92 markers, 12 min
Wells                              0                    0
Extra rules (the kit's maximal     0, 12,327 s          0, 12,456 s
set, flat, one thread)             (3 h 25 min)         (3 h 28 min)
Main rules, back end               0                    0
Main rules, front end              0                    0
Sign-off's DRC check               14,537 s, FAIL       14,536 s, FAIL
=================================  ===================  ===================

Every latch-up rule gives no error on both layouts, as on 1.0::

    Rule LU.a: 0 error(s)
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Rule LU.d: 0 error(s)
    Rule LU.d1: 0 error(s)
    Number of DRC errors for maximum rule set: 0

Lines from the sign-off report of release 1.2 (1.1's are the same but for
the name and one second)::

    FAIL  drc          3 of 17 items passed, 14536 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
            fail rule/M5Fil.h: 11 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler
                 coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' ...
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    SIGNOFF FAIL hrc-decks-spare (not signed off): 0 passed; failed: drc; ...

The 14 failing items are the minimum-density rules of runs 9 and 11. The
92 markers are the eight global rules and the 800 x 800 um windows under 25%
(5 on ``Activ``; 8, 20, 20, 20 and 11 on ``Metal1`` to ``Metal5``). Release
1.0 had 12 ``Metal5`` windows: the one whose corner is at (1200, 800) um is
no longer under 25% in 1.1 and 1.2. The 1.1 ECO's wires near the control
logic are the only change of ``Metal5`` between the two layouts, so they
lifted it; its density figure was not read out. The global densities
change by at most 0.2 points from 1.0's:

==========  ============  ============  ============  =======
Layer       Release 1.0   Release 1.1   Release 1.2   Minimum
==========  ============  ============  ============  =======
Activ       27.4%         27.45%        27.56%        35%
Metal1      23.8%         23.84%        24.00%        35%
Metal2      12.8%         12.84%        12.87%        35%
Metal3      14.8%         14.88%        14.93%        35%
Metal4      13.6%         13.68%        13.68%        35%
Metal5      20.7%         20.78%        20.78%        35%
TopMetal1   10.7%         10.75%        10.75%        25%
TopMetal2   0%            0.00%         0.00%         25%
==========  ============  ============  ============  =======

Release 1.0's figures are those of run 9 (one decimal).

What it settles
===============

All three releases are clean under every rule of the kit's deck but the
minimum densities, latch-up included. The density markers stay, because the
block carries no metal or active fill and ``doc/integration.rst`` leaves
fill to the chip's fill step; the verdict of these runs therefore stays
FAIL, as in run 11. The spares of release 1.2 raise ``Activ`` by 0.11 points
and ``Metal1`` by 0.16 points and add no marker. The extra rules took about
11 to 12 minutes longer on each ECO layout than run 11 did on 1.0; this run
had two of them side by side, and run 11 one.
