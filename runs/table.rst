Runs
====

One line for each run that decided something. WNS and TNS are setup at the slow corner on
dsp_clk, hold at the fast corner; "-" where the stage did not give the figure. The R09 trials
are layouts built outside the repository's history, timed by the sign-off's slack check
alone; their record describes each. From R15 on, rows at four banks are the derivative rxdsp4;
R15, R17A, R22 and R27A to R27C give the layout's own timing (R22 after the repair on global
routes, with the density limit at the flow's placer draw), the others the sign-off's.

===== =========== ====== ========== ======== ========= ========= ========== ===== =========================== =====================
run   commit      banks  stage      WNS ns   TNS ns    hold ns   overflow   DRC   area um2 (utilization)      record
===== =========== ====== ========== ======== ========= ========= ========== ===== =========================== =====================
R01   c2d0d40     2-5    synthesis  -        -         -         -          -     2,043,778 at 3 banks        R01-first-synthesis
R02A  138d10b     3      placement  -0.441   -19.133   -         -          -     2,391,242 (56%)             R02-placement
R02B  d9a179a     3      placement  +0.359   0.000     -         -          -     2,418,059 (56.4%)           R02-placement
R02C  b94d153     3      placement  +0.167   0.000     -         -          -     (56%)                       R02-placement
R03   d9a179a     3      checks     -        -         -         -          -     -                           R03-ci-checks
R04   -           2, 5   placement  -0.066   -0.293    -         -          -     1,832,864 (62%) at 2        R04-floorplan-2-and-5-banks
R05   03c49a9     3      routed     +0.122   0.000     +0.081    16 edges   0     2,477,468 (62%)             R05-first-routed-layout
R06A  03c49a9     3      sign-off   -0.0065  -0.0065   +0.0015   -          0     (62%)                       R06-whole-signoff
R06B  b989704     3      sign-off   +0.092   0.000     +0.025    30 edges   0     2,482,528 (62%)             R06-whole-signoff
R07   597ad06     3      sign-off   +0.037   0.000     +0.005    0 edges    0     2,484,825 (62%)             R07-whole-signoff
R08   d11a5e0     3      sign-off   +0.119   0.000     +0.058    1 edge     0     2,543,073 (63%)             R08-whole-signoff
R09C1 -           3      sign-off   -0.113   -1.286    +0.042    1 edge     -     (63%)                       R09-clock-structure
R09F  -           3      sign-off   +0.081   0.000     +0.060    -          -     (63%)                       R09-clock-structure
R09G  44d6e3b     3      sign-off   -0.005   -0.013    +0.045    -          -     (63%)                       R09-clock-structure
R10   f171b14     3      mutants    -        -         -         -          -     -                           R10-mutants-and-depth
R11   0d87c97     3      sign-off   +0.134   0.000     +0.058    1 edge     0     2,525,366 (62.8%)           R11-whole-signoff
R13   b19e030     3      sign-off   +0.134   0.000     +0.058    1 edge     0     ECO: +22 -16 cells (62.8%)   R13-release-1.1-eco
R14   ee9de01     3      sign-off   +0.134   0.000     +0.058    1 edge     0     ECO: +22 -16 cells (62.8%)   R14-release-1.1
R15   32dfa9d     4      placement  +0.063   0.000     -         -          -     2,987,138 (63%)             R15-rxdsp4-trial
R16   32dfa9d     4      sign-off   -0.201   -2.405    +0.041    3 edges    0     2,649,300 (66%)             R16-rxdsp4-first-full-pass
R17A  -           4      routed     +0.108   0.000     +0.104    1 edge     0     3,100,503 (62%)             R17-rxdsp4-outline-and-port-registers
R17B  -           4      slack      -0.099   -0.469    +0.059    4 edges    0     (63%)                       R17-rxdsp4-outline-and-port-registers
R18   8bd1ec5     4      slack      +0.110   0.000     +0.047    1 edge     0     (63%)                       R18-rxdsp4-early-clocks
R19   44c901b     4      sign-off   +0.153   0.000     +0.049    1 edge     0     2,665,930 (63%)             R19-rxdsp4-whole-signoff
R20   d083a10     2-4    CI         -        -         -         -          -     -                           R20-rxdsp4-ci-and-cross-runs
R21   01a3863     4      sign-off   +0.153   0.000     +0.049    1 edge     0     2,665,930 (63%)             R20-rxdsp4-ci-and-cross-runs
R22   -           4      global rt  +0.235   0.000     +0.069    26 edges   -     (63%)                       R22-rxdsp4-density-limit
R23   1a7845f     4      proofs     -        -         -         -          -     -                           R23-rxdsp4-mutant-proofs
R24   066982d     4      bench      -        -         -         -          -     -                           R24-dfe-clamp
R25   a68f4a6     4      sign-off   +0.153   0.000     +0.049    1 edge     0     2,665,930 (63%)             R25-rxdsp4-whole-signoff
R25b  c79b2ec     4      sign-off   -        -         -         -          -     (stopped, no verdict)       R25-rxdsp4-whole-signoff
R26   6a958d9     2-4    CI         -        -         -         -          -     48 min 30 s                 R26-rxdsp4-ci
R27A  -           3      routed     +0.007   0.000     +0.033    -          -     fresh layout, not kept      R27-readback-mend
R27B  -           4      routed     +0.010   0.000     +0.096    6 edges    0     fresh layout, not kept      R27-readback-mend
R27C  -           3      ECO        -1.705   -         +0.101    -          0     cone copy, not kept         R27-readback-mend
R27   278daed     3      sign-off   +0.134   0.000     +0.058    1 edge     0     ECO: +24 -16 cells (62.8%)   R27-readback-mend
R27   278daed     4      sign-off   +0.153   0.000     +0.049    1 edge     0     ECO: +2 -0 cells (62.6%)    R27-readback-mend
R28   23390a1     2-4    CI         -        -         -         -          -     38 min 7 s, not alone       R28-ci-readback-mend
R29   b0252c9     3      sign-off   +0.134   0.000     +0.058    1 edge     0     ECO: +24 -16 cells (62.8%)   R29-release-bars-1.1
===== =========== ====== ========== ======== ========= ========= ========== ===== =========================== =====================
