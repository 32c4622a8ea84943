R26: CI from a fresh clone with the dfe_clamp run
=================================================

CI (``.ci/run``, which runs ``make ci``) from a fresh clone with an empty HOME, after the
derivative's bench gained the dfe_clamp run, its model check and its wrapping variant in the
SIM_D4 lane.

Three runs, each from a fresh clone in ``/var/cache`` with an empty HOME, alone on the machine:

============ ========= ============================================================================
commit       started   outcome
============ ========= ============================================================================
1a7845f      10:36     stopped after about eight minutes, no verdict: R25 had shown the bench's
                       model compiling slowly, and c79b2ec was to shrink it
a0ccb4a      11:45     stopped after 31 minutes, no verdict: the derivative's three compiles of the
             (c79b2ec  bench's model (bench, coverage, mutants) had run for 28 minutes and had not
             bench)    ended, and CI was past its 30-minute aim; release 1.0's lane had passed the
                       sign-off's coverage check and both layout lanes their slack checks
6a958d9      12:16     every step passed in 2,910 s (48 min 30 s), over the 30-minute aim
============ ========= ============================================================================

The last run printed ``ci: every step passed``. Its clone built release 1.0's and release
1.1's routed DEF (md5 a8aebf9ee1df... and 6c9128ef1580..., as in R14) and the derivative's
(270aca65919c..., as in R19 and R25). In the derivative's lanes the bench under the
sign-off's simulator passed all 16 items with the dfe_clamp run in its own process, the
wrapping variant failed as it must (``CROSS 5 PASS``), the model check passed and its -bad
target saw it fail at symbol 4940, and coverage and the mutant check passed.

Why it missed its aim
---------------------

Five single-threaded compiles of the bench's simulation model run side by side, beside the two
layout lanes: release 1.0's bench, coverage and mutant builds took about 19 minutes each, and
the derivative's bench, coverage and mutant builds about 30 minutes each (process list). The
derivative's mutant check passed 2,418 s into its sign-off run and its coverage 2,157 s into
its own; the two layout lanes, slowed beside the compiles, were the last to end, in their
equivalence proofs (release 1.1's and the derivative's), at 48.5 minutes. The derivative's main
generated function is now the size it was in R20 (244,222 lines against 244,192), and the
dfe_clamp process adds a separate function of 25,523 lines; R20 ran the same lanes in 24 min
50 s from a clone of d083a10. This machine compiled the same function more slowly in this
session (a lone compile of the file without dfe_clamp took 31 minutes, beside other work), and
no run here separated the machine's speed from the change; that stays open. The CI aim of 30
minutes is missed at 48 min 30 s and listed as open in the README.
