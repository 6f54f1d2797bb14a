=====================================================
Run 11: the kit deck's extra rules at a patience of 8
=====================================================

Run 9 left the latch-up part of the kit deck's extra rules (LU.c, LU.c1)
unfinished after 180 minutes. ``signoff/hrc_decks.toml`` then set a patience
of 8, which gives each part eight hours. This run is ``make decks-extra`` at
that patience on release 1.0's layout, pinned to one core, in the background
of a session's other work. It was started twice, once on each of two machines.

First start
===========

``make decks-extra`` started at 04:41:40 UTC on 2026-12-22, on the 1.0 layout
rebuilt by that session (the DEF with run 8's SHA-256 ``dc7c54b7...``), with
``taskset -c 14``. The density rules had ended by 05:14; from then on one
single-threaded KLayout session ran the extra rules. It had not ended when
the machine stopped, at about 07:50, after 3 h 8 min in all and 2 h 36 min on
the extra rules. The machine was replaced and its logs were lost; the times
are from notes kept during that session. No marker count came out of it.
The second start's extra rules took 3 h 14 min, so the first stopped about
38 minutes short of that time.

Second start
============

On the next machine the 1.0 layout was rebuilt by the clean clone of commit
22e86a4 that ran ``make signoff`` (run 10, Release); its DEF has run 8's SHA-256
``dc7c54b7...``, byte for byte. ``make decks-extra`` started in that clone at
13:27:30 UTC on 2026-12-22 with ``taskset -c 14`` and an empty ``HOME``,
beside that clone's sign-off runs, a rebuild of the layouts on seven other
cores, the release sign-off of 1.2 and a CI run. It ended at 17:14:16 UTC, after 13,602 seconds (3 h 47 min) of
sign-off's DRC check, with SIGNOFF FAIL on the density rules alone. Every
part ended, the latch-up rules included. Times and counts are from the
logs and marker databases that each part wrote in
``build/signoff-decks/drc/``:

=================================  ===========  =======  ======================
Part                               Ended (UTC)  Markers  Note
=================================  ===========  =======  ======================
Density rules                      13:41:06     93       10 min 28 s
Wells                              13:46:20     0
Extra rules (the kit's maximal     17:00:19     0        11,636 s (3 h 14 min)
set, flat, one thread)                                   on one core
Main rules, back end               17:06:41     0
Main rules, front end              17:14:11     0
=================================  ===========  =======  ======================

The extra rules' log gives each latch-up rule with no error::

    Rule LU.a: 0 error(s)
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Rule LU.d: 0 error(s)
    Rule LU.d1: 0 error(s)
    Number of DRC errors for maximum rule set: 0

Lines from the sign-off report::

    FAIL  drc          3 of 17 items passed, 13602 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
            fail rule/M2Fil.h: 20 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
                 coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' ...
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    SIGNOFF FAIL hrc-decks (not signed off): 0 passed; failed: drc; ...

The three passing items are the GDS against the database (no missing shape,
no differing cell) and the deck itself (862 rules and the density rules
run). The 14 failing items are the minimum-density rules of run 9, with the
same 93 markers: global density of Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2, and the 800 x 800 um windows (5 on Activ; 8, 20, 20, 20 and 12 on
Metal1 to Metal5). The block carries no metal or active fill, which
``doc/integration.rst`` leaves to the chip's fill step, so the verdict of
``make decks-extra`` stays FAIL on this layout; that is not a sign-off
item of the block, whose whole sign-off leaves the density rules out.

What it settles
===============

The latch-up part, unfinished in run 9 and in the first start above, ends on
one core in a little over three hours at the patience of 8 and finds nothing.
Release 1.0's layout is clean under all of the kit deck's rules but the
minimum densities. Releases 1.1 and 1.2 were not run through the extra rules
here; run 12 ran them later, with the same outcome.
