R07: whole sign-off run on the layout of 597ad06
================================================

``signoff run signoff/rxdsp.toml --record`` (every check, both modes, slow, typical and fast
corners, the workload's power and the static IR drop) on the routed layout of commit 597ad06:
synthesis names array bits as the RTL comparison reads them, routability-driven placement,
two columns of cuts in the rail via stacks. The run took 28 minutes.

Verdict
-------

SIGNOFF FAIL, with 28 checks passed, and two failed only because their pending rows were
stale: ``rtl`` and ``record`` each printed ``nothing fails under the pending row ...: remove
the row``. Every item of both checks passed. The rows are removed with this record, and
``runs/signoff.csv`` holds the figures that this run wrote. frozen, rebuilt, levels and faults
were not applicable (no frozen start, no rebuilt view, no hardened block, no fault listed).

Excerpts of the report::

    PASS  slack        36 of 36 items passed
            setup/func/slow_1p08V_125C: 0.036824 ns, u_ffe.second_half[6]$_DFF_PP0_/Q to u_ffe.first_sum[18]$_DFFE_PP0P_/D
            hold/func/fast_1p32V_m40C: 0.02606 ns, u_lms_engine.dfe_lms_step[6]$_DFF_PP0_/Q to u_ffe.first_sum[31]$_DFFE_PP0P_/SCD
            hold/shift/fast_1p32V_m40C: 0.005384 ns, scan_in[1] to u_lms_engine.notch_lms_error[4]$_DFF_PP0_/SCD
    PASS  clocks       16 of 16 items passed
            port_skew/func/slow_1p08V_125C/dsp_clk: 0.090445 ns (at most 0.5)
            slew/func/typ_1p20V_25C: 123.99 ps (at most 150)
    PASS  ir           drop/VDD 0.16867 % (2.02 mV), drop/VSS 0.11583 % (1.39 mV), at most 2 %
    PASS  power        41.11 mW on the workload, typical corner (clock 8.88 mW)
    PASS  coverage     lines 99.684 %, branches 99.593 %
    PASS  mutants      26 of 30 (86.7 %), control 17 of 20 (85 %)
    FAIL  rtl          7 of 8 items passed
            registers: 15664 of 16330 registers' next states proved equal to the RTL
            random: 0 differences from the RTL in 64 random runs of 20000 cycles
            fail pending/*: nothing fails under the pending row rxdsp:rtl: remove the row
            note: not a full proof: 666 of 50987 compare points rest on 20000 random cycles
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row rxdsp:record: remove the row
            note: 19 figures were written to runs/signoff.csv, not compared
    PASS  lock, design, size, structure, antenna, grid, placement, crossings, bench, macros,
          equiv, coverage, parasitics, electrical, corners, constrained, exceptions, sdc,
          routing, gatesim, lvs, drc, goals

Reading
-------

- The rtl check now pairs every register of the netlist with the RTL by name; it proves
  15,664 of them and the rest (666 compare points, bank gradient registers among them) rest on
  the random runs, which found no difference. In run R06A it had paired 6,220.
- Setup passes by 37 ps at the slow corner. The layout's own extracted timing read +0.225 ns
  on the same design: the sign-off's slow corner takes the kit's nominal extraction with 1.12
  times the capacitance, the layout's repair the nominal values.
- Hold passes by 5 ps in shift mode at the fast corner, on the path from scan_in[1] to the
  first flop of its chain. The flow reads the mission-mode constraints, which drop the hold
  check on the idle scan inputs, so no hold repair reached that path.
- The static drop rose from 0.106 % (R06A) to 0.169 %, since each rail via stack now has two
  columns of cuts; the limit is 2 %.
- The kit's extra rules and the density rules were not run, as the configuration says.
  Power comes from a run without cell delays, so glitch power is left out.
