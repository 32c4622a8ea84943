R08: whole sign-off run on the layout of d11a5e0
================================================

``signoff run signoff/rxdsp.toml --record`` (every check, both modes, slow, typical and fast
corners, the workload's power and the static IR drop) on the routed layout of commit d11a5e0
(the flow of f4c1d10; the two later commits add the hand-off views and leave the layout as it
is). Changes since R07: clock gates split to the leaf level after global placement, the scan
inputs' hold timed in the flow, and the routed repair aiming at 0.35 ns of setup and 0.08 ns
of hold. The run took 36 minutes.

Verdict
-------

``SIGNOFF PASS rxdsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
record was not applicable because the run was made with ``--record``: it wrote its 19 figures
to ``runs/signoff.csv``, which is committed with this record.

Excerpts of the report::

    PASS  slack        36 of 36 items passed
            setup/func/slow_1p08V_125C: 0.11908 ns, u_ffe.second_half[7]$_DFF_PP0_/Q to u_ffe.first_sum[26]$_DFFE_PP0P_/D
            hold/func/fast_1p32V_m40C: 0.057681 ns, g_bank[2].u_bank.coef_held[15]$_DFFE_PP0P_/Q to g_bank[2].u_bank.u_coef_ram.u_macro/A_DIN[47]
            hold/shift/fast_1p32V_m40C: 0.08046 ns, u_tx_history.pack[25]$_DFFE_PP0P_/Q to u_tx_history.pack[22]$_DFFE_PP0P_/SCD
    PASS  clocks       16 of 16 items passed
            port_skew/func/slow_1p08V_125C/dsp_clk: 0.052108 ns (at most 0.5), mean arrival 2.009 ns
            slew/func/typ_1p20V_25C: 126.03 ps (at most 150)
    PASS  rtl          7 of 7 items passed
            registers: 15660 of 16330 registers' next states proved equal to the RTL
            random: 0 differences from the RTL in 64 random runs of 20000 cycles
            note: not a full proof: 670 of 50987 compare points rest on 20000 random cycles
    PASS  ir           drop/VDD 0.16667 % (2 mV), drop/VSS 0.14233 % (1.71 mV), at most 2 %
    PASS  power        54.35 mW on the workload, typical corner (clock 21.88 mW, sequential 20.96 mW,
                       combinational 10.03 mW, macros 1.47 mW, leakage 0.028 mW)
    PASS  coverage     lines 99.684 %, branches 99.593 %
    PASS  mutants      26 of 30 (86.7 %), control 17 of 20 (85 %)
    PASS  lock, design, size, placement, structure, grid, antenna, macros, equiv, bench,
          crossings, parasitics, electrical, corners, routing, constrained, exceptions, sdc,
          gatesim, lvs, drc, goals
    SIGNOFF PASS rxdsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures::

    synth_cells=111181 logic_cells=109208 registers=16330 placed_cells=138593
    cell_area_um2=2191044 utilisation_pct=63.3 wire_length_um=5623886 router_violations=0
    setup_slack_ns=0.11908 hold_slack_ns=0.057681 power_mw=54.35 timed_endpoints=86021

Reading
-------

- Leaf-level clock gates: synthesis gave 267 gates; 56 of them had more than eight sinks and
  were split into 1,636 more copies, 1,903 gates in all, each driving one cluster of at most
  eight sinks. The tree builder made 6,659 buffers and inverters for dsp_clk (4,788 in R05).
  The clock's share of the workload's power rose from 8.9 mW (R07) to 21.9 mW, since the
  tree above the gates now toggles every cycle; the total from 41.1 to 54.3 mW.
- Setup: the layout's own extracted timing read +0.196 ns, the sign-off +0.119 ns on the FFE's
  partial sums, the same paths as in R07. The routed repair aims at 0.35 ns and ended short of
  it after one kept round.
- Hold: the scan inputs now get hold repair in the flow; the shift-mode worst is +0.080 ns on
  an internal scan path (R07: +0.005 ns from scan_in[1]). The mission-mode worst, +0.058 ns at
  the fast corner, is at an SRAM data input.
- The static drop is with the supplies fed over the block's 16 VDD and 17 VSS pin shapes on
  TopMetal2, as the chip's grid will feed it. The kit's extra rules and the density rules were
  not run, as the configuration says. Power comes from a run without cell delays, so glitch
  power is left out.
- Mutant survivors: 14, 25, 26, 30, 93, 94 and 104 (numbered 105 in R07), as in R03.

Project checks on the same layout
---------------------------------

- ``make scan-shift``: every one of the 16 chains (1,020 to 1,021 flops) shifts its pattern
  through.
- ``make xcheck``: no output unknown after reset.
- ``make check-floorplan``: passes.
- ``make check-clock-tree``: fails on 66 of 4,276 trunk nets, each with one or two pieces of
  up to 5.7 um on Metal2 or Metal3 at a buffer pin (listed in signoff/pending). On
  clknet_4_10__f_dsp_clk of a layout with the same flow, the piece is 1.44 um of Metal3 beside
  a pin at x = 2163.84 um, where the Metal4 wire of clknet_leaf_218_dsp_clk runs over the
  pin's column from y = 252.6 to 273.8 um; the router stepped three tracks west to a free
  Metal4 track. The tree builder put an inverter behind 1,880 of the 1,903 gates, so 3,535
  of the trunk nets are the short nets from a gate to its inverter; 19 of the failing nets are
  such nets, and 47 are nets of the tree's last level that feed the gates.
- ``make report-sram-clocks`` (added after the run, same layout), slow corner on the
  layout's own extraction::

      dsp_clk flops: 16128 clock pins, earliest 1.882 ns, median 2.044 ns, latest 2.187 ns
      g_bank[0].u_bank.u_acc_ram.u_macro/A_CLK      1.947 ns, -97 ps against the median
      g_bank[0].u_bank.u_coef_ram.u_macro/A_CLK     1.996 ns, -48 ps against the median
      g_bank[1].u_bank.u_acc_ram.u_macro/A_CLK      1.904 ns, -140 ps against the median
      g_bank[1].u_bank.u_coef_ram.u_macro/A_CLK     1.947 ns, -97 ps against the median
      g_bank[2].u_bank.u_acc_ram.u_macro/A_CLK      1.992 ns, -52 ps against the median
      g_bank[2].u_bank.u_coef_ram.u_macro/A_CLK     1.899 ns, -145 ps against the median
      u_tx_history.u_hist_ram.u_macro/A_CLK         1.985 ns, -59 ps against the median

- Global routing: no gcell edge over capacity at its first pass; after the repair on global
  routes, one edge one track over the capacity held back for detailed routing, with free
  tracks, at (475.2, 396.0) um in the west column's unnamed logic (capacity 19 tracks, 20
  used).
- ``make equiv-final`` (commit 89a6258, same layout): the netlist written after scan
  stitching and before the clock gates are split is proved equal to the RTL (registers free,
  scan_en and scan_mode held at 0, scan outputs left out), and the routed netlist equal to it
  register by register, with the copies of a clock gate taken for the gate and scan free; 44 s
  for both. The routed netlist against the RTL in one step had no verdict after 2,340 s and
  was stopped. The second step was seen to fail (no verdict, exit 2, the changed copy named as
  the suspect) on a copy of the routed netlist in which one gate copy took another gate's
  enable.
