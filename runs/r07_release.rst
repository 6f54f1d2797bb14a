===============================
Run 7: release 1.0, clean clone
===============================

The release checks ran from clean clones of commit 1a03158, each with an
empty ``HOME`` and an empty ``build/``. That commit holds the code, flow,
constraints, sign-off configuration and committed views of release 1.0; the
commits after it up to the tag change only documents and run records.

``make signoff`` rebuilt synthesis, the layout, the ECO stage and the hand-off
views, and ran the whole sign-off and then the checks of the views. It took
46 minutes. The routed DEF it built is byte for byte the one that run 6
signed off, so every figure of run 6 stands::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hrc: 30 passed; not applicable: lock, frozen, levels, faults

The ``lock`` check does not apply in a clone, which has no locked limits
beside it; it passed in run 6. After the sign-off, ``make handoff-checks``
passed on the same layout: the self-contained constraints gave every path
group of both modes at both corners the project's worst slacks within
0.05 ps, the abstract passed all its checks, and both timing models held
the flat layout's port slacks within 2.8 ps and sign-off's within 24 ps.
Each check failed on its bad input, as it must.

``signoff run signoff/hrc.toml --release`` then ran on the same clone in
30 minutes and applied the release bars, with nothing open::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS hrc: 30 passed; not applicable: lock, frozen, levels, faults

``.ci/run`` passed in 20 minutes on a third clone, beside the sign-off run.

Later commits leave release 1.0's sources, constraints and layout scripts as
they are, and add checks beside them and the release 1.1 ECO. Every later
``make signoff`` therefore rebuilds release 1.0 first. From a clean clone of
af9d532 it rebuilt the routed DEF byte for byte and gave SIGNOFF PASS with
``rebuilt`` and ``record`` passing, and the view checks passed. From a clean
clone of f562610 on a fresh machine it gave SIGNOFF PASS (30 passed,
``rebuilt`` 7 of 7, ``record`` 16 of 16) and the view checks passed. That
machine held no earlier DEF to compare with. Run 8 records both clones.

Not run
=======

- The kit deck's extra DRC rules and sign-off's density check, as in run 6.
