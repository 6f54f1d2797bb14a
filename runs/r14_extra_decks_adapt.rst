==================================================
Run 14: the kit deck's extra rules on release 1.3
==================================================

Runs 11 and 12 ran the kit deck's extra and density rules on the layouts of
releases 1.0 to 1.2. This run gives release 1.3's layout the same rules:
``make decks-extra-adapt`` runs ``signoff/hrc_decks_eco.toml`` with
``--only drc`` at a patience of 8, with the 1.3 layout and the 1.3 sources
(``-D layout=adapt -D sources=adapt``).

It ran in the clean clone of cc32dce whose CI run had just rebuilt the four
releases (``runs/r13_adapt_reset.rst``, Release), with the two files of
commit bc6dd55 that add the target and the ``sources`` variable checked out
into it; nothing else changed and no layout was rebuilt. Its 1.3 DEF has the
SHA-256 of run 13 (``d87aebba...``). It started at 03:02:53 UTC on
2026-12-23 with an empty ``HOME``, not pinned, beside the third clean-clone
``make signoff`` of run 13 and later one CI run, and ended at 04:34:30 UTC
(91 minutes 36 seconds). Sign-off ran the extra rules in six parts, up to
four at a time (the start and end times in their logs), so this run took well
under the three and a half hours of runs 11 and 12, whose reports give one
part of 12,300 s or more.

Results
=======

Times and counts are from the logs and marker databases of each part in
``build/signoff-decks-adapt/drc/``.

=================================  =======================
Part                               Release 1.3
=================================  =======================
Density rules                      92 markers, 752 s
Wells                              0, 362 s
Extra rules (the kit's maximal     0 in each part; 431, 659,
set, in six parts)                 756, 789, 5,040 and
                                   5,293 s
Main rules, back end               0, 341 s
Main rules, front end              0, 357 s
Sign-off's DRC check               5,492 s, FAIL
=================================  =======================

Every latch-up rule gives no error, as on releases 1.0 to 1.2::

    Rule LU.a: 0 error(s)
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Rule LU.d: 0 error(s)
    Rule LU.d1: 0 error(s)
    Number of DRC errors for maximum rule set: 0

Lines from the sign-off report::

    FAIL  drc          3 of 17 items passed, 5492 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
            fail rule/M5Fil.h: 11 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler
                 coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' ...
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    SIGNOFF FAIL hrc-decks-adapt (not signed off): 0 passed; failed: drc; ...

The 14 failing items are the minimum-density rules of runs 9, 11 and 12,
with the same 92 markers as release 1.2: the eight global rules and the
800 x 800 um windows under 25% (5 on ``Activ``; 8, 20, 20, 20 and 11 on
``Metal1`` to ``Metal5``). The global densities read as release 1.2's to
the hundredth of a point (``Activ`` 27.56%, ``Metal1`` 24.00%, ``Metal2``
12.87%, ``Metal3`` 14.93%, ``Metal4`` 13.68%, ``Metal5`` 20.78%,
``TopMetal1`` 10.75%, ``TopMetal2`` 0%); the 300 um of new wire do not move
them.

What it settles
===============

Release 1.3 is clean under every rule of the kit's deck but the minimum
densities, latch-up included, as releases 1.0 to 1.2 are. The density
markers stay for the reason given in run 12: the block carries no fill, and
``doc/integration.rst`` leaves fill to the chip's fill step. The verdict of
this run therefore stays FAIL, as in runs 11 and 12.
