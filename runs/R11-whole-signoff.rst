R11: whole sign-off run and the project's checks on the layout of 0d87c97
=========================================================================

``make signoff`` on the layout of commit 0d87c97 (the clock gates split by band only, the
trunk pin stage, the SRAM clock buffers and the 0.30 ns repair margins of run R09), with
the sign-off run given ``--record``: ``make all`` (layout, GDS and views with their checks),
then ``signoff run signoff/rxdsp.toml -j 8 --record --out build/signoff/full`` (every check,
both modes, slow, typical and fast corners, the workload's power and the static IR drop),
then the project's checks. The layout rebuilt at 8 threads from the committed files gave the
same DEF and netlist as the trial M of run R09. Commits 3c482bc and 67bf362 (the SRAM clock
check's early bound, the pending row's removal) came before the run and change no layout.
The sign-off took 46 minutes, the project's checks about 5 more.

Verdict
-------

``SIGNOFF PASS rxdsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
``record`` wrote the run's figures to ``runs/signoff.csv``, committed with this record.
``signoff/pending`` is empty. Excerpts of the report::

    PASS  slack        36 of 36 items passed
      setup/func/slow_1p08V_125C: 0.13442 ns, u_ffe.second_half[7]$_DFF_PP0_/Q to u_ffe.second_sum[25]$_DFFE_PP0P_/D
      hold/func/slow_1p08V_125C: 0.28378 ns, g_bank[1].u_bank.coef_held[9]$_DFFE_PP0P_/Q to g_bank[1].u_bank.u_coef_ram.u_macro/A_DIN[41]
      hold/func/fast_1p32V_m40C: 0.057773 ns, g_bank[1].u_bank.sum_shift[118]$_DFF_PP0_/Q to g_bank[1].u_bank.coef_held[25]$_DFFE_PP0P_/SCD
      setup/shift/slow_1p08V_125C: 5.1183 ns, u_cfg_cdc.cfg_bundle_hold[30]$_DFFE_PP_/Q to u_cfg_cdc.dsp_bundle[30]$_DFFE_PP0P_/D
      hold/shift/slow_1p08V_125C: 0.30741 ns, cfg_wdata[6] to u_cfg_regs.wdata_q[6]$_DFF_PP0_/D
      hold/shift/fast_1p32V_m40C: 0.057773 ns (the same path as in mission mode)
    PASS  clocks       16 of 16 items passed
      port_skew/func/slow_1p08V_125C/dsp_clk: 0.045696 ns (at most 0.5), mean arrival 1.992 ns
      port_skew/shift/slow_1p08V_125C/dsp_clk: 0.14998 ns (at most 1.2), over 16,128 registers
      slew/func/typ_1p20V_25C: 125.6 ps (at most 150)
    PASS  electrical   19 of 19 items passed (scan_en's tree included, in shift mode)
    PASS  power        43.23 mW on the workload, typical corner (clock 10.71 mW, sequential 20.93 mW,
                       combinational 10.13 mW, macros 1.47 mW, leakage 0.028 mW)
    PASS  ir           drop/VDD 0.21858 % (2.62 mV), drop/VSS 0.17642 % (2.12 mV), at most 2 %
    PASS  coverage     lines 99.684 %, branches 99.593 %
    PASS  mutants      28 of 30 (93.3 %), control 17 of 20 (85 %)
    PASS  rtl          15660 of 16330 registers' next states proved equal to the RTL;
                       0 differences in 64 random runs of 20000 cycles
    PASS  bench (12 runs), gatesim (24 of 24), equiv, lvs, drc, antenna, routing, grid, macros,
          placement, crossings, structure, size, corners, parasitics, sdc, constrained,
          exceptions, design, lock, goals

The project's checks on the same layout::

    scan lengths: 16 chains of 1020 to 1021 flops, 16330 in all, 1 lockup latches
    SCAN PASS: 16 chains, 2108 shifts
    XCHECK PASS
    check_floorplan: PASS
    check_derates: PASS
    trunk nets: 1151
    trunk wire length (um): Metal2 205.9, Metal3 266.3, Metal4 114081.8, Metal5 133708.7
    CLOCK TREE PASS
    dsp_clk registers: 16128 clock pins, earliest 1.764 ns, median 1.935 ns, latest 2.102 ns
    SRAM CLOCKS PASS: 7 SRAM clock pins at or up to 0.50 ns before the median   (112 to 291 ps early)
    PASS: slow_1p08V_125C / typ_1p20V_25C / fast_1p32V_m40C: no budgeted port more than 0.010 ns
          looser or 0.040 ns tighter than flat
    PASS: build/views/rxdsp_func.sdc and rxdsp_shift.sdc match the constraints and the budgets
    PASS: build/views/rxdsp.lef matches the layout (outline, 151 pins, 7 obstructions)
    signoff: pass, no failure outside signoff/pending

Before and after
----------------

================================= ===================== =====================
class                             R08                   R11
================================= ===================== =====================
trunk report failures             66 of 4,276 nets      0 of 1,151 nets
clock gates                       1,903                 294
workload power, total / clock     54.35 / 21.88 mW      43.23 / 10.71 mW
setup, slow, mission mode         +0.119 ns             +0.134 ns
hold, fast, mission mode          +0.058 ns             +0.058 ns
hold, fast, shift mode            +0.080 ns             +0.058 ns (scan_en timed)
global routing over the held-back 1 gcell edge          1 gcell edge (2 during
capacity                                                the routed repair's updates)
DRC, router violations            0, 0                  0, 0
cells placed, utilization         63.3%                 138,157, 62.8%
IR drop, VDD                      0.167%                0.219%
mutants caught                    26 of 30, 17 of 20    28 of 30, 17 of 20
================================= ===================== =====================

The IR drop rose by 0.05 points and stays far under its 2% bound; both worst points lie near
the middle of the die (1308 to 1359, 888 to 892 um). Its cause was not looked into.

Worst paths and picture
-----------------------

The five worst setup paths (+0.134 to +0.172 ns) all run from the FFE's ungated
``second_half`` registers into its ``first_sum`` and ``second_sum`` registers behind the
small inferred gate ``clockgate$_93`` and its neighbours. Launch and capture share the clock
path down to ``clkbuf_3_3__f_dsp_clk`` (0.84 ns); below it the launch takes 1.30 ns more and
the capture goes on through more tree buffers, the gate and the two buffers behind it, so
the derates act on over a nanosecond of clock path that the two do not share (0.180 ns of
reconvergence credit). The next group starts at +0.81 ns (the
reset tree). The layout picture (``runs/final.png``) shows the macros at their slots, the
west column densest, and no empty region.

What would be tried next: give the FFE's gated and ungated registers a common branch of the
tree below the west column's spine, which would take most of the derate off these paths, and
a density limit over the FFE's adders in the west column for the global-routing edge. The
sign-off's setup figure sits 0.12 ns below the layout's own (+0.256 ns), as in the trials of
run R09; the flow aims at 0.30 to 0.35 ns for that reason.

Left unchecked or open
----------------------

- Global routing keeps one gcell edge one track over the capacity held back for detailed
  routing (free tracks, detailed routing clean), at (345.6, 446.4) to (374.4, 475.2) um.
- Five mutant survivors rest on written reasons and a lockstep comparison (run R10).
- The timing models leave out the derates on their output arcs; the top applies them to the
  block's instance, as the view check's wrapper does.
- The gate enable slack (worst +0.984 ns) is the layout's own figure, not the sign-off's.
