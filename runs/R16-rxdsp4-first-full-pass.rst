R16: first full pass of rxdsp4 and its whole sign-off
=====================================================

The derivative went through the whole flow on the trial die of run R15 (2687.58 x 1791.72 um)
at commit 32dfa9d: 16 scan chains, clock gates split by band, the clock trees, the SRAM
clocks, the power grid of release 1.0, global and detailed routing, the routed repair, the
trunk pin stage, fill and GDS, then the hand-off views and their checks. The whole sign-off
of rxdsp4 ran on that layout, in both modes and at every corner, from a copy of the checkout
and its build folder. Its figures were not recorded.

Sign-off
--------

::

    SIGNOFF FAIL rxdsp4 (not signed off): 26 passed; failed: slack, electrical, record;
      not applicable: lock, frozen, rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -0.20086 ns (at least 0), u_ffe.second_half[0]$_DFF_PP0_/Q
      to u_ffe.first_sum[51]$_DFFE_PP0P_/D; 25 of 41642 endpoints miss, by 2.405 ns in all
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_62_dsp_clk/X 9 (at most 8)
    error run: runs/signoff.csv has no row for rxdsp4: run once with --record, and commit it

Everything else passed at four banks: design, size (133,880 cells), structure, crossings,
equivalence and the rtl check, bench (every run, 2.0 cycles per symbol, latency 11 fixed),
gate-level simulation (24 of 24 runs from three random starts and from ones), coverage
(99.69% lines, 99.60% branches), mutants (27 of 30, 16 of 20 in control), placement, macros,
grid, routing, antennas, DRC, LVS, clocks, constraints and exceptions. The workload took
44.78 mW at the typical corner, and the static drop was 0.139% on VDD and 0.151% on VSS. The
lock check had no locked files beside the copy to compare, and no goal on the die area
applies yet.

================================= ==================================
figure                            R16
================================= ==================================
die                               2687.58 x 1791.72 um (4.815 mm2)
cells after synthesis             133,880
cell area after routing           2.649 mm2
setup, slow corner                -0.201 ns (FFE sums)
hold, fast corner                 +0.041 ns
global routing                    3 edges one track over held capacity
router violations                 0
power (workload, typical)         44.78 mW
IR drop                           0.139% VDD, 0.151% VSS
scan chains                       16 of 1,269 or 1,270 flops
================================= ==================================

Project checks
--------------

The hand-off views passed their checks (timing models within tolerance of flat timing at all
three corners, both modes' constraints, the abstract against the layout), and the trunk
report failed on one net, a Metal2 landing at a buffer pin. The other checks ran later on the
same layout, in the copy of commit 32dfa9d, with the checks as they stood there::

    check_floorplan: PASS
    check_derates: PASS
    SRAM CLOCKS PASS: 9 SRAM clock pins at or up to 0.50 ns before the median
    SCAN PASS: 16 chains, 2606 shifts
    XCHECK PASS

The SRAM clocks came 161 to 319 ps before the registers' median of 2.418 ns. The floorplan
check of 32dfa9d had no outline to hold and no item for the port registers. The committed
check fails this placement, with 59 of the 93 registered ports farther than 100 um from their
pins (the PCS pin registers 1.6 to 1.7 mm).

Diagnosis and what followed
---------------------------

The failing paths are the FFE's partial sums, which release 1.0 also has as its worst
group; here the launch clock came 0.51 ns after the capture clock. The clock leaf of nine
sinks broke the kit's fanout limit of 8. Neither needed an RTL change, so the derivative's
RTL froze here (its patch sets TAIL_BANKS and nothing else) and the outline was derived from
the trial's placed area (R15). Runs R17 and R18 take the layout on from there.
