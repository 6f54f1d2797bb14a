=============================================================
Run 9: the kit deck's extra and density rules on release 1.0
=============================================================

The whole sign-off leaves out the kit deck's extra DRC rules, as a release of
over 10,000 cells does, and does not run the density rules unless asked.
``make decks-extra`` asks for both on release 1.0's layout
(``signoff/hrc_decks.toml``, ``--only drc``). It ran on the clean clone of
commit f562610 that had just run ``make signoff`` (run 8's record), pinned to
seven cores beside that clone's sign-off and a CI run, from 00:49 to 03:58
UTC, at the default patience of 3.

Verdict and what it read
========================

Sign-off ended SIGNOFF FAIL with the ``drc`` check in error::

    ERROR drc          2 of 3 items passed, 11317 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff-decks/drc/extra4.log

The GDS matched the database (no missing shape, no differing cell). The deck
ran in parts; the marker counts below are read from the reports that each
part wrote in ``build/signoff-decks/drc/``, which sign-off did not get to
judge because one part timed out:

=================================  ========  =================================
Part                               Markers   Note
=================================  ========  =================================
Main rules, front end              0         as in the whole sign-off
Main rules, back end               0
Wells                              0
Extra rules, parts 0 to 3 and 5    0         part 0 took 2 h 55 min on one core
Extra rules, part 4 (LU.c, LU.c1)  none      latch-up; not finished after 180 min
Density rules                      93        all minimum-density rules; no fill
=================================  ========  =================================

The latch-up part is the one extra check with no result. ``signoff/hrc_decks.toml``
now sets a patience of 8, eight hours a part; run 11 made that run, and
every part ended, the latch-up part with no marker.

Density
=======

The block carries filler cells but no metal or active fill, and every one of
the 93 density markers is a minimum-density rule. The deck takes the global
density over the bounding box, 2395 x 1710 um = 4,095,450 um2, so the notch
(739,200 um2), which belongs to the demodulator, counts as empty area:

============  ===============  =======  ========
Layer         Drawn area, um2  Global   Minimum
============  ===============  =======  ========
Activ         1,123,129        27.4%    35%
Metal1        975,122          23.8%    35%
Metal2        524,617          12.8%    35%
Metal3        606,639          14.8%    35%
Metal4        555,688          13.6%    35%
Metal5        847,645          20.7%    35%
TopMetal1     440,175          10.7%    25%
TopMetal2     0                0%       25%
============  ===============  =======  ========

Besides the eight global rules, 80 windows of 800 x 800 um fall under the
25% coverage minimum on Metal1 to Metal5 (8, 20, 20, 20 and 12) and 5 on
Activ. TopMetal2 is left empty for the chip's straps by the specification,
so its rule can only be met at the chip level. Metal and active fill is not
inserted by the block's flow; it is left to the chip's fill step, which
``doc/integration.rst`` (Keep-outs and neighbours) now says, with the
figures above. Fill inside the block would change the layouts of both
releases and their parasitics, and belongs to a new release.
