R23: the derivative's mutant survivors against their units
==========================================================

The sign-off's mutant check of rxdsp4 (run R19) leaves the five survivors of release 1.0's
draw alive at four banks: 14, 27, 93, 94 and 104 (27 is release 1.0's 26, renumbered by the
four-bank draw). Run R10 argued each equivalent from the RTL and a lockstep comparison over
the bench's stimulus. The review asked for each to be proved equal to its unmutated unit by
the equivalence checker or killed by a better test, and for an undecided proof to leave the
survivor listed as argued.

=== ============================= ===============================================================
id  unit (sources)                mutation
=== ============================= ===============================================================
14  lms_engine                    the warm-up ends at 4 steps in place of LMS_DELAY (5)
27  echo_bank, BANK = 0           ``error_collect[22]`` has no reset
93  echo_bank, BANK = 2           ``gradient_low`` takes ``gradient_next`` in every cycle, not
                                  only in cycle D
94  dfe                           ``valid_c6`` has no reset
104 tx_history (with the SRAM)    the history SRAM writes the pack buffer to ``flush_word`` in
                                  every cycle without a clear or a read
=== ============================= ===============================================================

How they are proved
-------------------

``make proofs-rxdsp4-mutants`` (rules and script in ``tools/``, the surroundings and the
mutations in ``derivative/mutants/``) takes each survivor's unit from the derivative's copy,
writes the mutation into a scratch copy of its source, and synthesizes both. The unit sits in
surroundings (``derivative/mutants/units.sv``) that give it what the block gives it and leave
every other input free:

- the dsp reset, which once requested stays asserted for 25 clock edges, as the interface
  asks of dsp_rst_n (160 ns with dsp_clk running);
- the step, which follows the transmit FIFO's rule and never comes in two cycles in a row;
- scan_en and scan_mode held at 0 (mission mode).

Each proof then runs from the reset, with the registers of both sides free (not paired by
name), in three jobs: the unit's netlist against the mutant's netlist, and, only if that
passes, each netlist against its own RTL with the synthesis stages as hints. Only all three
passing counts as proved; a refutation counts as different and a job that runs out of budget
as undecided. An SRAM is a box compared at its pins, except for mutant 104, whose mutation is
a write enable: there the unit reads the kit's functional model of the macro, since a box would
show every extra write at its pins whatever the reads return.
``make proofs-rxdsp4-mutants-caught`` runs the same machinery on mutant 90 (the history SRAM's
write enable stuck at 0, which the bench kills) and passes only if its proof ends as different.

First attempt: each job at 900 s
--------------------------------

Commit 92cd029's sources (the derivative's RTL is the same in every later commit), four
threads a job, one mutant at a time, beside the whole sign-off R25; 2,085 s in all::

    94   dfe_unit                 proved     proved
    14   lms_engine_unit          different  not proved, stays argued equivalent
    27   echo_bank_unit BANK=0    undecided  not proved, stays argued equivalent
    93   echo_bank_unit BANK=2    undecided  not proved, stays argued equivalent
    104  tx_history_unit          undecided  not proved, stays argued equivalent
    mutant proofs: pass, 1 of 1 proved (94)

- **94 is proved**: netlist against netlist in 39 s, each netlist against its RTL in 7 and 4 s.
- **14 is different at its unit**, at once: with the warm-up one step shorter,
  ``dfe_lms_enable`` (and the other units' enables) rises one step earlier. This is the
  difference that R10's argument already names. The extra update reads ring entry 7, which
  still holds its reset value, so its error and step are 0, and an update with a step of 0
  changes no accumulator in the FFE, DFE, notch or head. That last part lies outside the unit
  and is not proved; 14 stays argued equivalent, and no bench run can kill it, since the
  block's outputs do not change.
- **27, 93 and 104 are undecided**: the search for a relation between the registers ran out of
  its share of the budget (666, 731 and 607 s of 900).
- **Mutant 90**, which the bench kills, ends as different in 17 s, and
  ``make proofs-rxdsp4-mutants-caught`` passes on that (run on commit 1a7845f).

Second attempts
---------------

The checker's search for a relation ends on its own share of the budget, not on the wall
budget, so the second attempt at 27 and 93 raised both: each job's wall budget to 1,800 s and
the search's share to 1,700 s (``make mutant-proof-27`` and ``mutant-proof-93`` with
``MUTANT_WALL=1800`` and the share set in the environment; ``MUTANT_SEARCH`` now sets it), two
at a time, four threads each. Both ended undecided again, at 1,675 and 1,676 s, on the same
pairing guesses as before (``error_period`` of bank 0 and ``gradient_low`` of bank 2).

For 104 the checker reported that no relation was found and that the reset leaves registers
unset: the SRAM's cells, which no reset sets and which the block fills by its clear after each
dsp reset. The second attempt ran the first attempt's job on the same netlists with those
cells taken to power up equal in both designs (``MUTANT_UNSET=coupled`` gives the same job
from make), at 600 s. It ended undecided at 567 s, with no relation found.

A third attempt at 104 took the checker's own suggestion, the weaker claim in which the
registers that no reset sets are chosen after the reset (a pass there would have had to be
listed as a proof under that assumption). Same netlists, 600 s: undecided at 553 s, no
relation found.

What stands
-----------

=== ================ ================================== ==========================================
id  first attempt    further attempts                   stands as
=== ================ ================================== ==========================================
94  proved           -                                  proved equivalent (unit from the dsp reset)
14  different        -                                  argued equivalent (R10); the unit's
                                                        enables differ, the block's outputs do not
27  undecided        undecided (search 1,700 s)         argued equivalent (R10)
93  undecided        undecided (search 1,700 s)         argued equivalent (R10)
104 undecided        undecided (SRAM cells equal at     argued equivalent (R10)
                     power-up; chosen after reset)
=== ================ ================================== ==========================================

One survivor of five is proved; four stay argued equivalent, as the review allows for an
undecided proof. None of them was killed by a new test: 14 cannot be, since its one extra
update has a step of 0, and for 27, 93 and 104 R10's arguments show no stimulus that changes
an output. ``MUTANT_OPEN`` in the proofs' rules lists the four, so
``make proofs-rxdsp4-mutants`` passes with 94 proved and fails if 94 is not.

For 27 the argument is simpler at four banks than R10 gives it: the unreset entry takes its
neighbour's value on every edge of its gated clock, and that gate is open during reset, so the
entry is 0 before the reset ends. Mutant 94's proof holds with the control rule as a
best-effort guard and without a clock-crossing sign-off, as the unit has one clock.

The proofs are not part of CI or of ``make signoff`` (about 35 minutes at one mutant at a
time); the record above is their evidence. Release 1.0's bench and its sign-off draw are
unchanged.
