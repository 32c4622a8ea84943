R10: mutant survivors and the FIFO depth run
============================================

Run R08 left seven mutants of the sign-off's mutation check alive (14, 25, 26, 30, 93, 94 and
104) and no directed run of the transmit FIFO's depth bounds. Commit f171b14 adds two bench
tests, ``limits`` and ``depth``. The sign-off takes at most twelve runs, so tone, saturation
and limits share one entry (``+test=tone,saturation,limits``); the bench applies both resets
between chained tests, so each starts from the power-up state.

Each mutant was applied to a scratch copy of the RTL and the bench's twelve entries
were run on it. The real RTL passes all twelve; mutants 25 and 30 fail
``tone,saturation,limits`` and pass the rest; mutants 14, 26, 93, 94 and 104 pass all twelve.
A lockstep run of the real RTL beside each mutant copy on the bench's stimulus, comparing
every output in every cycle, gave 0 differences for real against real, 2 for mutant 25,
27,819 for mutant 30 and 0 for the other five.

``signoff run signoff/rxdsp.toml --only mutants`` with the new runs (1,021 s)::

    PASS  mutants      2 of 2 items passed
      all:     93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
      control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Killed
------

- 25, notch tap 1's gradient bit 2 stuck at 1. ``limits`` parks tap 1's accumulator one step
  (2^12) below its rounding point 2^19 with two pairs of small samples, keeps it there for
  about 8,000 updates with negative impulses that give the notch no gradient, and lands it
  exactly on the rounding point with a last pair. The mutant adds 4 on each update and shows
  as ``symbol 1043: afe_slicer_error 1, expected 0``.
- 30, the AGC's ``gain != 0`` stuck at 1. With the AGC target at 0 the gain steps down once a
  256-sample block, reaches 0 after block 32 and must stay there after block 33. The mutant
  shows as ``afe_pga_gain 63, expected 0``.

Survivors argued equivalent
---------------------------

These rest on the reasoning below and the lockstep comparison over the bench's stimulus, not
on a formal proof.

- 14, the LMS warm-up compares with 4 in place of 5. It adds one update, one step early, from
  ring entry 7, which still holds its reset value of 0: error 7 is written only after symbol
  7 has passed the slicer, long after step 4. An update with an error of 0 changes no
  accumulator, and from step 5 on both read the same entries.
- 26, bank 0's ``error_collect`` not reset. Its stale entries reach ``error_period`` only at
  the first load after reset, in the slots of errors of period -1. These are multiplied by
  symbols at negative indices, which are 0 because the history SRAM is cleared and the rings
  are reset after every dsp reset, so no gradient changes.
- 93, bank 2's ``gradient_low`` loaded every cycle. ``partial`` changes only at the edges
  that end cycles B and C of a step, and strobes are at least two cycles apart, so in cycle
  B ``partial`` still holds its cycle-D value and the mutant's ``gradient_low`` equals the
  design's whenever ``scaled_low`` samples it in cycle C.
- 94, the DFE's ``valid_c6`` not reset. Its only input ``valid_c5`` is 0 throughout reset,
  and the interface asks for a reset of at least 160 ns with dsp_clk running (about 25
  edges), so ``valid_c6`` is 0 before the release. Its consumers are held in reset until then.
- 104 (numbered 105 in this run), the history SRAM's write enable stuck at 1. The extra
  writes put the partly filled pack buffer into the word being filled, and the read schedule
  never reads that word: filter and gradient reads are at least two words older and at most
  about 24 words back, far from the 64-word wrap. A write leaves A_DOUT as it is, so reads in
  flight are not disturbed.

Depth run
---------

``depth`` places a 4-tap echo (24, -16, 10, 6) at a delay of 5 symbol periods, with strobes
up to 2 symbols ahead of the pushes and up to 3 behind, so 3 <= depth <= 5 (4 at the full
rate, see the interface document). For each depth it writes FIFO.depth, applies a dsp reset,
primes, runs 1,200 symbols, compares every output and all 444 coefficients with the bench's
reference, and measures how much echo of the newest symbol is left in the last 400 slicer
errors.

===== ============ ================== ==================
depth expected     mean square error  newest echo left
===== ============ ================== ==================
5     cancelled    0.57               0.00 of 24
4     cancelled    0.59               0.04 of 24
8     left         368.29             23.73 of 24
===== ============ ================== ==================

The run fails when it expects cancellation at depth 8 or the echo left at depth 5, and on an
RTL copy that ignores FIFO.depth (``STATUS.primed set with 4 of 5 symbols``). The cases the
bench builds itself match the Python model exactly (0 differing words, 0 of 444 differing
coefficients). It takes 1.1 s; ``tone,saturation,limits`` takes 1.7 s.

Left unchecked: the full sign-off bench, coverage and gate-level checks were not run with
these tests until run R11.
