R25: whole sign-off of rxdsp4 with the dfe_clamp run, recorded
===============================================================

Two runs: the first on the bench as R24 wrote it (commit a68f4a6), with SIGNOFF PASS, and a
second (R25b) after commit c79b2ec cut the size of the bench's simulation model, which had
slowed the first; R25b was stopped without a verdict.

First run (commit a68f4a6)
--------------------------

The derivative's bench gained the dfe_clamp run (R24), so the whole sign-off of rxdsp4 was run
again, in the project's folder with the locked limits beside it and ``--record``
(``signoff run signoff/rxdsp4.toml -j 8 --record``), on the sources of commit a68f4a6. The
layout was rebuilt from the checkout in an empty build folder and is R19's byte for byte
(routed DEF md5 270aca65919c..., placed DEF 9ce85dab...). The locked limits now carry the
outline as a goal on die_area_um2 (commit 92cd029), which this is the first run to compare::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 4196 s
    PASS  bench        16 of 16 items passed, 8878 s
    PASS  coverage     3 of 3 items passed, 9018 s
    PASS  mutants      2 of 2 items passed, 10149 s
    PASS  rtl          7 of 7 items passed, 10632 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxdsp4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals are the bench's throughput and latency and ``die_area_um2``: ``5.0831e+06 (at most
5.0831e+06)``. The 19 figures written are those of R19, value for value, so
``runs/signoff.csv`` did not change.

================================= ====================== ======================
figure                            R19                    R25
================================= ====================== ======================
setup, slow corner, func / shift  +0.153 / +4.962 ns     +0.153 / +4.962 ns
hold, fast corner, func / shift   +0.049 / +0.060 ns     +0.049 / +0.060 ns
power, workload, typical          45.36 mW               45.36 mW
static IR drop, VDD               0.169% (2.03 mV)       0.169% (2.03 mV)
DRC, LVS, router violations       pass, pass, 0          pass, pass, 0
gate-level simulation             24 of 24               24 of 24
coverage, lines                   99.69%                 100% (1,275 of 1,275)
coverage, branches                99.60%                 100% (495 of 495)
mutants                           28 of 30, 17 of 20     28 of 30, 17 of 20
bench                             12 of 12 entries       12 of 12 entries
================================= ====================== ======================

The lines and branches that R19 left uncovered were the DFE accumulators' saturation, which
the dfe_clamp run now takes. The mutant draw is the same, and so are its five survivors
(R23 takes them up).

The project's checks on this layout (each target run once, in turn, beside the sign-off)
all passed: scan shift (16 chains of 1,269 or 1,270 flops, 2,606 shifts), four-state outputs,
floorplan, derates, the trunk report, the SRAM clocks (9 pins at or up to 0.50 ns before the
median), the view checks of the rebuilt views, and ``make equiv-final-rxdsp4`` (both steps
equivalent).

Time of the first run
~~~~~~~~~~~~~~~~~~~~~

The run took 177 min 31 s, against 71 min for R19 on the same layout. Beside it ran the mutant
proofs of R23 (four threads) and the project's checks for part of the time, but most of the
difference seen in the process list lies in single-threaded compiles of the bench's
simulation model: those of power's activity run and of the mutant check's bench each ran in
the C++ compiler for about 50 minutes, side by side, while little else ran. The bench's test sequence is one coroutine in the generated model, and
the dfe_clamp run made it 20% larger (293,974 lines against 244,192 in the largest generated
function; 20.6 MB against 16.9 MB of C++ in its file). A compile of that file alone at the
sign-off's optimization level took 31 min for the bench without dfe_clamp; the same compile
with it was stopped unfinished after 37 min.

Second run, R25b (commit c79b2ec)
---------------------------------

Commit c79b2ec calls each of the dfe_clamp run's traffic tasks from one place and gives its
loops variable bounds, which takes the largest generated function to 270,564 lines (R24). The
same command ran again on its sources and R25's layout files (the RTL copy is unchanged, so
the layout was not rebuilt for it), from 10:45. Its compiles of the bench and of the mutant
check's bench each took about 36 minutes, side by side. It was stopped after 60 minutes, with
no verdict, while its DRC and coverage build were running, so that CI could be measured alone
on the same commit before the session's end (R26)::

    PASS  placement    3 of 3 items passed, 85 s
    PASS  structure    7 of 7 items passed, 161 s
    PASS  antenna      1 of 1 items passed, 246 s
    PASS  grid         7 of 7 items passed, 2219 s
    PASS  equiv        6 of 6 items passed, 2247 s
    PASS  lvs          10 of 10 items passed, 3592 s

R25b gives no sign-off verdict. CI on c79b2ec then showed its compiles still too slow, and
commit 6a958d9 moved the dfe_clamp run into a process of its own, which brings the main
function of the bench's model back to its size before the run (R24). The checks that these
changes touch (the sign-off's bench, coverage and mutant checks) run on 6a958d9 in CI (R26).
The whole sign-off of the final commit, with the recorded figures compared, is the 2.0 release
run, which has not been made.
The recorded figures are R19's and R25's; the change leaves every run's stimulus and checks
as they were, and the release run will compare the figures again.
