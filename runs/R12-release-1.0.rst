R12: release run of 1.0
=======================

``make signoff`` from a fresh clone of commit 88628ac, in a new folder with an empty build
folder, with nothing else of the project in the clone. It built the design from synthesis to
GDS and the hand-off views with their checks, ran ``signoff run signoff/rxdsp.toml -j 8
--out build/signoff/full`` (every check, both modes, three corners, the workload's power and
the static IR drop) and then the project's checks. It took 61 min 50 s; a CI run from another
clone shared the machine for its first 45 minutes. The clone's layout, netlist and GDS are
identical, byte for byte, to those of run R11.

Commit 183da54, which follows, changes only the equivalence job of CI (library clock gates
read as enables between two netlists), which ``make signoff`` does not run; the commits after
it change documents alone. Release 1.0 is declared on the commit that carries this record.

Verdict
-------

``SIGNOFF PASS rxdsp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``.
lock had nothing to compare because the clone's folder has no copy of the locked limits
beside it; run R11, in the project's own folder, compared them and passed. record compared
the run's 21 figures with ``runs/signoff.csv`` (run R11) and found them all within bounds.

Excerpts of the report and the project's checks::

    PASS  slack        setup +0.1344 ns (slow, mission mode), hold +0.0578 ns (fast, both modes)
    PASS  clocks       clock skew 0.239 ns, port skew 0.150 ns (shift), clock slew 126 ps
    PASS  power        43.23 mW on the workload (clock 10.71 mW)
    PASS  ir           0.2186 % at most
    PASS  coverage     lines 99.684 %, branches 99.593 %
    PASS  mutants      93.3 %, control 85 %
    PASS  design, size, structure, placement, crossings, grid, equiv, lvs, antenna, bench,
          electrical, parasitics, corners, drc, macros, rtl, constrained, sdc, exceptions,
          routing, gatesim, goals, record
    SIGNOFF PASS rxdsp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS: slow_1p08V_125C: no budgeted port more than 0.010 ns looser or 0.040 ns tighter than flat
    PASS: typ_1p20V_25C: no budgeted port more than 0.010 ns looser or 0.040 ns tighter than flat
    PASS: fast_1p32V_m40C: no budgeted port more than 0.010 ns looser or 0.040 ns tighter than flat
    PASS: build/views/rxdsp_func.sdc matches constraints/rxdsp_func.sdc and the interface's budgets
    PASS: build/views/rxdsp_shift.sdc matches constraints/rxdsp_shift.sdc and the interface's budgets
    PASS: build/views/rxdsp.lef matches the layout (outline, 151 pins, 7 obstructions)
    SCAN PASS: 16 chains, 2108 shifts
    XCHECK PASS
    check_floorplan: PASS
    check_derates: PASS
    CLOCK TREE PASS
    SRAM CLOCKS PASS: 7 SRAM clock pins at or up to 0.50 ns before the median

    Sign-off summary
    signoff run        pass
    scan-shift         pass
    xcheck             pass
    check-floorplan    pass
    check-derates      pass
    check-clock-tree   pass
    check-sram-clocks  pass
    check-views        pass
    signoff: pass, no failure outside signoff/pending

Trunk report
------------

The first and last lines of the view ``rxdsp_clock_tree.rpt``::

    clock dsp_clk: 4673 buffers and inverters, 294 clock gates, 16135 sinks, 0 other loads, 4968 nets
    clock cfg_clk: 46 buffers and inverters, 0 clock gates, 203 sinks, 0 other loads, 47 nets

    role  net                  pins   Metal1   Metal2   Metal3   Metal4   Metal5  rule  wire tapers  result
    trunk dsp_clk                 2      0.0      0.0      0.0     12.6      0.0  0.40  0.40      1  pass
    trunk clknet_0_dsp_clk        3      0.0      0.0      0.5    765.7    811.2  0.40  0.40      0  pass
    trunk clknet_2_0_0_dsp_clk    2      0.0      0.0      0.0      0.8    169.4  0.40  0.40      1  pass
    leaf  clknet_0__000729_       8      0.0     42.0     40.7      0.0      0.0     -     -      -  pass
    ...
    trunk nets: 1151
    leaf nets: 3864
    trunk wire length (um): Metal2 205.9, Metal3 266.3, Metal4 114081.8, Metal5 133708.7
    leaf wire length (um): Metal2 104226.3, Metal3 95122.1
    CLOCK TREE PASS

What the views leave out
------------------------

From the view check's comparison with the flat routed block on the layout of R11 and this
run (same parasitics, each corner alone; ``build/check_views/timing_<corner>.log``), model
minus flat slack:

========== =============== =============== ================ ================
corner     inputs, setup   inputs, hold    outputs, setup   outputs, hold
========== =============== =============== ================ ================
slow       +1.6 ps         -2.0 ps         -11.4 ps         +1.9 ps
typ        +1.1 ps         -1.3 ps         -10.1 ps         +0.9 ps
fast       +0.7 ps         -0.9 ps         -31.2 ps         +0.7 ps
========== =============== =============== ================ ================

The output arcs carry no derates from the model writer, so the check's wrapper, like the top,
derates the block's instance; the outputs' setup then reads tighter than flat, most at the
fast corner, where the block's clock tree takes the data derate. The models' clock tree
delays carry no derates, and nothing compares them. The resets and scan ports are bounded in
mission mode and have no budget arc in a model; the check reports them (scan_in up to 1.75 ns
looser, scan_out up to 2.08 ns tighter at slow) without judging them.

Open at release
---------------

As in the README: one gcell edge one track over the capacity held back for detailed routing
(detailed routing clean), five mutant survivors argued equivalent (R10), the models' missing
derates handled at the top, and the equivalence check in two steps with gates read as
enables between the netlists.
