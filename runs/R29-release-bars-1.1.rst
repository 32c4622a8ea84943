R29: release bars on release 1.1 with the readback mend
========================================================

``signoff run signoff/rxdsp_eco1.toml -j 8 --release`` in the project's folder, alone, with the
locked limits beside the project, on the ECO layout of R27 (commit 278daed, routed DEF md5
5f5ad64f8135; the checkout was at b0252c9, whose later commits change documents alone). Under
the release bars nothing may be open, and the figures are compared with those that R27
recorded in ``runs/signoff.csv``. It took 65 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 500 s
    PASS  slack        36 of 36 items passed, 2682 s
    PASS  bench        16 of 16 items passed, 3246 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rxdsp_eco1: 31 passed; not applicable: rebuilt, levels, faults

This is the first run that applies the release bars to release 1.1; R12 and R14 ran without
them. It is not a release run: the layout was not rebuilt from a fresh clone, and releases 1.0
and 2.0 were not in it.
