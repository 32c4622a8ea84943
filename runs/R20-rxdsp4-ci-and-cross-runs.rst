R20: CI with the derivative, cross runs and release 1.0's and 1.1's checksums
=============================================================================

Cross runs
----------

From CI's run of commit b7af76f (``make bench-rxdsp4-cross`` and
``make bench-rxdsp4-idle-bank`` in the derivative's lane). The four-bank bench and vectors on
release 1.1's three-bank RTL stop in every run that loads the case files, and the code_map run
on the ID::

    cross 3 workload: fails as expected
        ERROR: 633.7 ns: case workload: coef.hex does not hold 444 words for 3 tail banks
    cross 3 code_map: fails as expected
        ERROR: 633.7 ns: ID at byte offset 0: 0x000 reads 0x52440302, expected 0x52440402
    CROSS 3 PASS: every run failed as expected

On the copy whose bank 3 adapts and reads back but adds nothing to the echo estimate, every
run that loads the case files fails at the slicer from symbol 576 or 577 on::

    cross 4 workload: fails as expected
        ERROR: 12672.0 ns: symbol 576: afe_slicer_error -11, expected -13
    cross 4 dsp_reset: fails as expected
        ERROR: 18444.8 ns: symbol 577: afe_slicer_error -9, expected -10
    CROSS 4 PASS: every run failed as expected

Both targets were seen to fail when pointed at the derivative's own copy, where every run
passes. The depth, code_map (for cross 4), saturation and limits runs freeze the tail and
pass on either build, so they are left out of the lists.

Releases 1.0 and 1.1 byte for byte
----------------------------------

Each flow script that the derivative changed (``flow/place.tcl``, ``flow/cts.tcl``,
``flow/trunk_pins.tcl``, ``flow/settings.tcl``) takes the new steps only from settings that
release 1.0 leaves empty or at its old values. After each change the project's build of
releases 1.0 and 1.1 ran those stages again, and the routed DEF and GDS came out as in run R14.
The last rebuild was on commit 44c901b::

    a8aebf9ee1df...  build/pnr/6_final.def      (release 1.0)
    a0c1c4c608a7...  build/pnr/6_final.gds
    6c9128ef1580...  build/eco1/pnr/6_final.def (release 1.1)
    8c92051a06c4...  build/eco1/pnr/6_final.gds

CI
--

``.ci/run`` from a fresh clone of d083a10 with an empty HOME, alone on the machine, passed
every step in 1,490 s (24 min 50 s), within the 30 minutes that it aims at. It runs five lanes
side by side once both patched copies exist:

================ ======================================================== =========
lane             what runs                                                ended at
================ ======================================================== =========
SIM_D4           the derivative's cross and idle-bank runs, then the      19.4 min
                 sign-off's lock, design, bench and coverage checks
LAYOUT_D4        the derivative's flow through routing, its floorplan,    19.7 min
                 early and layout checks and its equivalence proof
LAYOUT           release 1.0's flow, checks and proof, then the ECO of    23.9 min
                 release 1.1 and its three-step proof
SIM              release 1.0's model, vectors, bench, and the sign-off's  24.8 min
                 lock, design, bench, coverage and mutant checks
MUTANTS_D4       the derivative's mutant check                            24.9 min
================ ======================================================== =========

The clone's own build gave release 1.0's routed DEF and GDS and release 1.1's routed DEF with
the md5 sums above, and the derivative's routed DEF equal to that of run R19 (270aca65919c...).
The run before, with four lanes (commit b7af76f, the derivative's bench, coverage and mutants
in one lane), took 42 min 43 s while the whole sign-off R19 ran beside it; its derivative
lane spent 21.6 min to the end of coverage and 20.9 min in mutants.

Release bars on rxdsp4 (R21)
----------------------------

A release-bar run of rxdsp4 alone was first started beside a second CI run and stopped with
it, after its first checks, when the session's shell was restarted; the machine had been
loaded to about 27 on 15 cores by the two together. It then ran alone on the layout of R19
(``signoff run signoff/rxdsp4.toml --release``, commit 01a3863, the same layout and
sources)::

    SIGNOFF PASS rxdsp4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared its 21 figures with those that run R19 wrote and found them within
bounds, and the lock check compared the locked files. The run took 70 minutes. The release
bars hold for rxdsp4; ``make signoff`` over all three designs, which passes the same option,
was not run.
