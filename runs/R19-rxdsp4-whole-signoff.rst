R19: whole sign-off of rxdsp4, recorded
=======================================

The layout of commit 44c901b (frozen outline, port registers beside their pins, early clocks
for the FFE's select registers, three sites beside every clock cell) went through the whole
sign-off of rxdsp4 in the project's folder, with the locked limits beside it and
``--record``: both modes, the slow, typical and fast corners, the workload's power and the
static IR drop. The derivative's bench patches of commit e590531 were in the copy.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 3878 s
    PASS  electrical   19 of 19 items passed, 3876 s
    PASS  mutants      2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxdsp4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 71 minutes, with CI's run from a fresh clone (below) on the same machine for its
first 42 minutes.

================================= ================================================
figure                            R19
================================= ================================================
die, core                         2761.29 x 1840.86 um (5.083 mm2), 4.983 mm2
cells after synthesis             133,880 (131,100 without buffers and ties)
cell area after routing           2.666 mm2, with the macros 63% of the core
setup, slow corner, func          +0.153 ns (FFE coefficient into first_sum[25])
setup, shift                      +4.962 ns
hold, fast corner                 +0.049 ns (func), +0.060 ns (shift)
hold, slow corner                 +0.258 ns (into the SRAMs' data inputs)
clock slew, port skew             128 ps; 0.148 ns at the dsp_clk port registers
router violations, opens, shorts  0, 0, 0
DRC, LVS                          pass (361,127 instances, 167,896 nets)
power, workload, typical          45.36 mW
static IR drop                    0.169% VDD (2.03 mV), 0.122% VSS (1.46 mV)
equivalence, rtl check            netlist equal to synthesis; 19,552 of 20,318
                                  registers proved against the RTL, the rest
                                  with no difference in 64 random runs
gate-level simulation             24 of 24
coverage                          99.69% lines, 99.60% branches
mutants                           28 of 30, 17 of 20 in control
bench                             2.0 cycles per symbol, latency 11 (min = max)
================================= ================================================

Project checks on the same layout (``make -k check-...-rxdsp4 equiv-final-rxdsp4``) all
passed: floorplan (outline, port registers within 100 um, utilization, macros, pins, scan
targets), derates, the trunk report (1,374 trunk nets, every trunk segment on Metal4 or
Metal5 at double width), the SRAM clocks (all nine 217 to 358 ps before the registers'
median of 2.010 ns), scan shift (16 chains of 1,269 or 1,270 flops, 2,606 shifts), the
four-state outputs, the view checks, and the equivalence proof of the routed netlist against
the derivative's RTL in two steps.

Open after this run
-------------------

Global routing ends with one gcell edge one track over the capacity held back for detailed
routing, with free tracks, at (244.8, 662.4) to (273.6, 691.2) um, where 166 synthesized
cells and 33 tap registers of the FFE's update logic stand in a 90 um square; the routed
repair's incremental updates see up to eight such edges. Detailed routing has no violation.
It is the same cause as release 1.0's one edge. The lock check compared the locked files,
but the locked limits of rxdsp4 hold no goal on die_area_um2 yet.

CI
--

``.ci/run`` from a fresh clone of b7af76f with an empty HOME passed every step in 2,563 s
(42 min 43 s), while this sign-off ran beside it. Its four lanes ended after 23.4 min (the
derivative's layout through routing with the early, floorplan, layout and equivalence
checks), 26.2 min (release 1.0's bench, coverage and mutants), 27.0 min (release 1.0's and
1.1's layout and proofs) and 42.7 min (the derivative's cross and idle-bank runs, then its
bench and coverage, 21.6 min, and mutants, 20.9 min). Commit 4e06a09 puts the derivative's
mutant check in a lane of its own.
