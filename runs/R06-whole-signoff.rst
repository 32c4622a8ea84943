R06: whole sign-off run on the routed layout
============================================

Run A is ``make signoff`` (``signoff run signoff/rxdsp.toml``, every check, both modes, slow,
typical and fast corners, the workload's power and the static IR drop) on the routed layout of
run R05, the flow of commit 03c49a9. Run B repeats the checks that the fix touches on the
layout of commit b989704.

Run A
-----

The verdict was SIGNOFF FAIL, with 26 checks passed and four failed::

    PASS  lock, design, size, placement, structure, antenna, grid, equiv, bench, macros,
          coverage, parasitics, electrical, corners, routing, gatesim, power, exceptions,
          constrained, clocks, sdc, mutants, lvs, drc, ir, goals
    FAIL  crossings    11 of 12 items passed
            fail other/dsp_rst_n: dsp_rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.006534 ns (at least 0), u_ffe.second_half[6]$_DFF_PP0_/Q
                 to u_ffe.first_sum[1][26]$_DFFE_PP0P_/D; 1 of 33439 endpoints miss, by 0.006534 ns in all
    FAIL  rtl          5 of 6 items passed, 7131 s
            fail registers: 2185 of 6220 registers' next states differ from the RTL: g_bank[0].u_bank.gradient_high[0], ...
            note: 10268 registers of the RTL have no partner: g_bank[2].u_bank.sum_shift[326], ...
            note: 10110 registers of the final netlist have no partner: g_bank[0].u_bank.coef_copy[0][0], ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for rxdsp: run once with --record, and commit it
    SIGNOFF FAIL rxdsp (not signed off): 26 passed; failed: rtl, crossings, slack, record

The pending list at run A was empty, so every failure stood unlisted:

========================================= ========================================================
item                                      figure and cause
========================================= ========================================================
slack: setup/func/slow_1p08V_125C         -0.0065 ns on one FFE partial sum. The layout's own
                                          timing read +0.122 ns, so its extraction reads about
                                          0.13 ns kinder than the sign-off's on this path.
                                          Fixed in b989704 (run B).
crossings: other/dsp_rst_n                The shift-mode entry for the reset pins matched
                                          nothing, because the shift constraints hold both resets
                                          and the check does not search a mode that only shifts.
                                          Fixed in b989704 (run B).
rtl: registers                            2,185 of the 6,220 paired registers differ in their next
                                          state, and about 10,000 registers on each side have no
                                          partner, nearly all in the banks' lanes and copies. The
                                          check pairs registers by name and could not follow how
                                          synthesis merged and renamed them. Our own equivalence
                                          check proves the same routed netlist equal to the RTL
                                          (``make equiv-final``, R05). Open: keep every register
                                          and its name in synthesis, or list the units whose
                                          registers synthesis moves. Now in signoff/pending.
record                                    runs/signoff.csv has no row yet; a whole run with
                                          ``--record`` writes it. Now in signoff/pending.
========================================= ========================================================

Other notes of run A, as the check printed them:

- The multicycle paths of the SRAM reads need the project's proof or assertion. The
  constraints cite the wrapper's assertion no_back_to_back_read, which every bench run checks,
  and a write without A_REN leaves A_DOUT unchanged in the kit's model.
- The static drop is with the supplies fed over the block's 16 VDD and 17 VSS pin shapes on
  TopMetal2, which is how the chip's grid will feed it.
- The kit's extra rules and the density rules were not run, as the configuration says.
- Power comes from a run without cell delays, so glitch power is left out.
- Mutant survivors: 14, 25, 26, 30, 93, 94 and 105, as in run R03.

Main figures of run A::

    power_mw=41.044 (clock 8.82, macros 1.47, leakage 0.027)  ir_drop_pct=0.106 (1.27 mV)
    setup_slack_ns=-0.006534  hold_slack_ns=0.001531 (shift, typical)  clock_skew_ns=0.212
    port_skew_ns=0.104  clock_slew_ps=112.4  utilisation_pct=61.6  router_violations=0
    coverage: lines 99.684 %, branches 99.593 %  mutants: 86.7 %, control 85.0 %

Fix and run B
-------------

Commit b989704 removes the shift-mode crossing entry and raises the setup margins that the
tree stage (0.05 to 0.15 ns) and the routed repair (0.10 to 0.20 ns) aim for. The layout's
own timing then reads +0.216 ns setup and +0.095 ns hold. Run B
(``--only slack,crossings,clocks,electrical`` on that layout) passes all four::

    PASS  crossings    11 of 11 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=6.4 setup_slack_ns=0.092 hold_slack_ns=0.025434

=============================== =========== ===========
figure                          run A       run B
=============================== =========== ===========
setup WNS, slow, func (ns)      -0.0065     +0.092
hold WNS, worst corner (ns)     +0.0015     +0.025
clock skew (ns)                 0.212       0.220
port skew (ns)                  0.104       0.099
clock slew at registers (ps)    112.4       113.5
=============================== =========== ===========

The layout of run B was made at 6 threads; the committed flow at its default of 8 threads
gives the same DEF and netlist, byte for byte. Run B checked only those four groups. The
other checks of run A were not repeated on the layout of b989704, whose netlist differs from
run A's by the repair's buffers and sizes. On it, ``make equiv-final`` proves the routed
netlist equal to the RTL, ``make scan-shift`` (all 16 chains) and ``make xcheck`` pass, and
its global routing ends with 30 gcell edges over the capacity held back for detailed routing (all with free
tracks; 16 in run A), at the same place as in R05.
