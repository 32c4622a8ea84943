R24: a DFE tap driven into its clamp at four banks
==================================================

Each DFE tap keeps a 32-bit accumulator that saturates at 2^31-1 and -2^31, and no bench run
reached those branches: the saturation run counts 0 DFE clips on either side, and coverage
showed the four lines as never taken. The review asked for a directed run that drives a tap to
its limit and compares it with the reference, or a proof that the limit cannot be reached.

The limit can be reached, but not from the FFE alone. A tap settles where it cancels the part of
the slicer input that follows its decision, 128 short of it when the decision is not 0. The
FFE output saturates at 32767, so a tap fed by it settles at 32639 at most, below the
coefficient of 32767 that the limit gives. The saturation run's chaos, with every step size at
15, moves the DFE taps no further than about 6,000. A tap therefore needs a slicer input above
32,895 that only it can cancel, and the run builds one from the FFE and the head.

How the run gets there
----------------------

The new run ``dfe_clamp`` (``derivative/tb_dfe_clamp.patch``) builds its own case with the
bench's reference, on a pattern of 5 symbols, and runs it twice from a dsp reset: once for the
high limit and once, with every pattern changing sign from one 5-symbol period to the next,
for the low one. The tail is frozen throughout, as in the saturation run.

============== ============= ========= =================================================
stage          symbols       adapts    what happens
============== ============= ========= =================================================
FFE gain       0 to 799      FFE       sample pulses of 64, 34, 18 and 10 every 5 symbols
                                       take taps 2, 7 and 12 to a gain of 11.6 (47,559 of
                                       4096), each stage about doubling it; every other
                                       FFE tap stays exactly 0
head           800 to 2299   head      a symbol pulse every 5 symbols against samples of
                                       511 with signs (+, +, +, -, +) teaches the head a
                                       response of 5,805 to each symbol of the period
settle         2300 to 2339  AGC only  the matched symbol pattern starts; it sums the head's
                                       response to -29,026 at every fifth symbol and -5,805
                                       at the others, which the FFE cancels
climb          2340 to 4925  DFE       the decisions between the pulses are 0, so only tap 5
                                       sees a non-zero decision (the previous pulse's) and
                                       climbs by 63.5 on each of 517 updates, with a slicer
                                       input of at least 1,024 at the pulses
hold           4926 to 5428  DFE       the pulse's slicer input is held near 188, 60 past the
                                       level, so each of 101 updates pushes into the limit,
                                       and the error (56) shows the tap's coefficient
============== ============= ========= =================================================

Only the DFE adapts while it climbs, and its other taps stay within 1 of 0. The bench
compares every decision, slicer error and gain with the reference, reads tap 5 back halfway
up and again at the limit with the strobes stopped, and reads back all 572 coefficients at
the end of each pass. The low pass reaches -32768 at symbol 4915 in the same way. The case
stops with an error while it is built if the sum at a pulse is within 512 of what the limit
needs, or if tap 5 is not held at its limit for 100 updates.

From ``make bench-rxdsp4``::

    case dfe_clamp high: FFE gain 47559/4096, sum 34960 at each pulse, tap 5 at its limit from symbol 4925
    case dfe_clamp high: 101 updates at the limit, pulse errors 56 to 56 from symbol 4939
    coefficient readback: 572 of 572 match
    dfe_clamp high: tap 5 reads 0x00007fff, 0x0000403f before symbol 3636, 0x00007fff before symbol 5171
    case dfe_clamp low: FFE gain 47363/4096, sum 34810 at each pulse, tap 5 at its limit from symbol 4915
    case dfe_clamp low: 101 updates at the limit, pulse errors 64 to 64 from symbol 4929
    coefficient readback: 572 of 572 match
    dfe_clamp low: tap 5 reads 0xffff8000, 0xffffbfc1 before symbol 3631, 0xffff8000 before symbol 5161
    run tone,saturation,limits,dfe_clamp: 23896 decisions, 2999 register accesses
    BENCH PASS

The sign-off takes at most twelve bench entries, so the run joins tone, saturation and limits
in one entry of ``derivative/rxdsp4.json``, and ``make bench-rxdsp4`` runs the same chain. Its
two cases need 654 us of simulated time, so its watchdog is 1200 us.

Against the reference model
---------------------------

The bench builds the case with its own reference, so its comparison with the RTL is against
that reference. ``make model-check-dfe-clamp-rxdsp4`` runs the same two cases through the
reference model of the derivative's copy (``model/``, at four banks). A check-only copy of the
bench (``derivative/checks/tb_dump_cases.patch``, which the derivative's sources never take)
writes each case as the bench built it, in the vector files' format: samples, symbols,
expected decisions, errors and gains, the register writes, the two readbacks of tap 5 and the
572 words after the last symbol. ``derivative/dfe_clamp_model.py`` feeds the samples, symbols
and writes to the model, compares everything else, and requires the model's own accumulator of
tap 5 to end at the limit and to sit there for at least 100 symbols::

    dfe_clamp                 3.3 s  BENCH PASS
    dfe_clamp_high: 5429 symbols, 9 register writes, 572 readback words; the model's tap 5 accumulator at 2147483647 after 504 symbols
    dfe_clamp_high: every decision, error, gain and readback word matches the model
    dfe_clamp_low: 5419 symbols, 9 register writes, 572 readback words; the model's tap 5 accumulator at -2147483648 after 504 symbols
    dfe_clamp_low: every decision, error, gain and readback word matches the model
    dfe_clamp against the model: PASS

So the model clamps the accumulator where the bench's reference does, and the RTL, which
matches the bench's reference in every decision, error, gain and readback, matches the model
on these two cases. ``make model-check-dfe-clamp-rxdsp4-bad`` changes one bit of the slicer
error at symbol 4940 of the high case (a pulse with tap 5 at its limit) and must see the check
fail there, which it does (``symbol 4940: slicer error 57 from the bench, 56 from the model``);
it runs in CI's derivative lane. A missing case file or a case name without ``_high`` or
``_low`` fails the check as well (each run once from the command line).

A variant without the clamp
---------------------------

``derivative/variants/dfe_no_clamp.patch`` makes every DFE accumulator wrap around instead of
saturating. The copy never takes it. ``make bench-rxdsp4-dfe-clamp-variant`` runs dfe_clamp on
it and passes only if the run fails with an error of 127 where the reference expects the held
value. Tap 5 wraps to the far limit on its first update past the top, and the third pulse at
the limit shows it::

    dfe_clamp                 0.9 s  BENCH FAIL (50 errors, stopped early)
    cross 5 dfe_clamp: fails as expected
        ERROR: 90912.0 ns: symbol 4940: afe_slicer_error 127, expected 56
        ERROR: 90976.0 ns: symbol 4945: afe_slicer_error 127, expected 56
        ERROR: 91040.0 ns: symbol 4950: afe_slicer_error 127, expected 56
    CROSS 5 PASS: every run failed as expected

Pointed at the derivative's own copy (``ECO_CROSS5_RTL='$(D4_BENCH_RTL)'``) the run passes and
the target fails, as it must. The target takes 2 s, so it runs in CI's derivative lane after
the idle-bank run. The cross and idle-bank targets still pass with dfe_clamp in their chained
entry, which fails there in its tone run as before.

=================================== ======================= ==========================
figure                              before                  after
=================================== ======================= ==========================
DFE limits reached by the bench     never                   tap 5, high and low
tone, saturation, limits entry      2.6 s                   4.5 s with dfe_clamp
bench entries passing               12 of 12                12 of 12
sign-off's coverage of the clamp    not taken               taken (R25: 100% lines,
                                                            100% branches)
=================================== ======================= ==========================

The size of the simulation model
--------------------------------

The simulation model that the sign-off builds holds the bench's whole test sequence in one
generated function, with a copy of a task's code for every place that calls it and of a loop's
body for every turn of a loop with a constant bound. As first written (commit a68f4a6), the
run called the traffic tasks three times in each of two constant passes, and that function
grew from 244,192 to 293,974 lines; the whole sign-off R25 then spent about 50 minutes in each
single-threaded compile of it. Commit c79b2ec calls each task from one place, in loops over
the passes and the stretches of traffic whose bounds are variables, and gives the builder's
loops variable bounds too: 270,564 lines. CI's compiles of that function still ran for 28
minutes without ending (R26), where R20's whole derivative lanes took 25. Commit 6a958d9 runs
dfe_clamp in a process of its own, which the generator writes as a function of its own
(25,523 lines): the main process's function is back to 244,222 lines, against 244,192 without
the run. The stimulus, the checks and every figure above are unchanged (the bench, the
wrapping variant and the model check were run again on each of the two commits).

Left unchecked
--------------

Only tap 5 reaches a limit. Tap 1, which the slicer loop reads through its own rounded
register, shares the accumulator's code but is not driven there. A clamp to any value from
0x7FFE8000 up gives the same coefficient of 32767 and would pass, and so would one below
-2^31 + 2^15 at the low end, since neither the readback nor the slicer sees the
accumulator's low bits at the limit. The run was not simulated in four states, at gate level
or in the sign-off's mutant check, and releases 1.0 and 1.1 do not have it.
