R05: first routed layout at full size
====================================

The whole flow ran from synthesis to GDS at TAIL_BANKS = 3 on the flow of commit 03c49a9 and the
RTL of d9a179a: scan swap and stitching, power grid, placement, clock trees, global and detailed
routing, a timing repair on the routed design, filler cells and the GDS merged from the kit's cell
layouts. Everything below is from that run unless a line says otherwise. The layout tool's own
messages for these steps are in ``tools/log-excerpts.rst``.

.. image:: final.png

The picture is of the layout of run R06B, the flow of b989704, which differs from this one only by
the larger setup margins of the tree stage and the routed repair.

Outline
-------

The outline is now frozen. We took the placed area of the first placement with stitched chains
(2,412,205 um2 of standard cells and macros, on the old 2562.84 x 1708.56 um die) and sized the
core for 60% of it, 1.5:1, on whole rows and sites (``scripts/die_outline.py``)::

    placed_area_um2 2412205
    die_um 2483.46 1655.64
    die_area_um2 4111716
    core_um 2462.88 1632.96
    starting_utilization_pct 60.0

The floorplan script takes the die from ``frozen_die`` in the settings. The placed design reads
60% of the core, and 62% after the clock trees, hold buffers and the routed repair. By its own
area the west column would be 75.8% full at 503.52 um wide, and its logic spreads into the bank
column, whose bands are sized at 60%.

Scan
----

Sixteen chains of 1020 or 1021 flops (16,330 in all), stitched in serpentine strips after global
placement. The 202 cfg_clk flops stand at the head of chain 0, with the one lockup latch where it
passes into dsp_clk. Each of the 14 synchronizer first stages is stitched into its own second
stage. Repair gave scan_en a buffer tree of fanout 8 at most. Both modes hold scan_en by case
analysis, so no sign-off mode times that tree; at placement it took 8.5 ns at the slow corner,
well inside the 40 ns shift period, but it is not checked after routing.

``make scan-shift`` on the final netlist of the run before the routed repair passed::

    chain 15: 1020 flops, pattern seen after 1020 shifts
    SCAN PASS: 16 chains, 2108 shifts

and it failed on a copy of the placed netlist with one flop of chain 5 skipped::

    chain 5: 1021 flops, 32 mismatches, pattern never seen
    FATAL: tests/scan/tb_scan_shift.sv:172: SCAN FAIL: 1 of 16 chains

One run of the check on the routed netlist failed on every chain, with scan_out at 0 in every
shift, which is what the check prints when scan_mode is low and every flop is held in reset.
It did not come back in 18 later runs on the same netlist and on one rebuilt from the same
commit, and all 16 chains trace complete from scan_in to scan_out in that netlist. We did not
find what differed in that one run, which overlapped other simulations in the same build
folder.

``make xcheck`` runs a four-state simulation of the routed netlist from X, with both resets
held from power-up and released, and traffic on every port. No output is unknown from two
edges into reset to 400 cycles after the release::

    xcheck: 449 dsp_clk and 71 cfg_clk samples, 400 cycles after release, 14 acknowledges, 158 slicer errors, 158 decisions
    XCHECK PASS

It failed on a copy with the reset pin of one gain register bit tied inactive
(``afe_pga_gain is unknown``, 398 unknown samples), on a synthesized netlist whose cfg_ack flop
takes an undriven input, and on a missing netlist. scan_out is left out of it, since a chain
ending on a history word shows the SRAM's unwritten contents for a few cycles.

Clock trees
-----------

============================= ===================== ===================
figure                        dsp_clk               cfg_clk
============================= ===================== ===================
sinks                         16,135                203
tree buffers and inverters    4,788                 43
levels                        8 to 12               4
latency, layout estimate      1.82 to 1.99 ns       0.44 to 0.45 ns
skew of the tree itself       174 ps                4 ps
============================= ===================== ===================

The 267 clock gates stand where the RTL puts them, many of them high in the tree with a tree of
their own behind them. The tree builder could not copy them down to the leaves. We therefore
class a clock net as a leaf when it drives the clock pin of a register or a macro, and as trunk
otherwise, through the gates. That gives 1,295 trunk nets with the double-width rule on Metal4
and Metal5 and 3,805 leaf nets held to Metal2 and Metal3.

The trunk report (``make check-clock-tree``) reads the routed DEF. All leaf wire lies on Metal2
and Metal3 (104,685 and 87,341 um), and trunk wire on Metal4 and Metal5 (108,174 and 124,322
um). It still fails 35 trunk nets::

    trunk dsp_clk   ...  16.8   8.2  0.40  0.20  2  FAIL: 1 segments narrower than 0.40 um
    CLOCK TREE FAIL: 35 nets

The dsp_clk port net keeps 16.8 um at minimum width between its pin and the root buffer, which
the router tapers near pins. Thirty-four trunk nets have a piece of 1 to 6 um on Metal2 or
Metal3 where they reach a buffer pin, which is more than a via stack. Before the roots were set
at their pins, the port net ran 178 um at minimum width. The report failed on every bad input
made for it (a trunk segment on Metal3, a leaf on Metal4, a trunk without its rule, a rule of
0.20 um, an unrouted leaf, a DEF without a tree, a missing and a truncated DEF) and passed on a
small routed design made to the rules.

The SRAM clock pins hang on the register tree. The first routed trial read one at 1.80 ns
against registers at 1.64 to 1.91 ns, so within the spread but not early; no setting yet makes
them early.

Routing
-------

Global routing ends with 16 gcell edges over the capacity held back for detailed routing, by 16
tracks, all of them with free tracks, so no edge is over its real capacity. The crowded place is
at (446, 893) to (475, 922) um, where the west column meets the history band between the macros
of banks 0 and 1. Widening that band from 40 to 60 um moved it by one gcell and changed nothing
else, and capacity adjustments of 0.55 and 0.45 on Metal2 and Metal3 left 15 edges. This is
listed as open: the target is no overflow at all.

Detailed routing ends with no violation after the router's own antenna cure (85 jumpers), and
check_antennas finds none. The routed repair kept one round: setup from +0.070 to +0.122 ns and
hold from +0.060 to +0.081 ns in the layout's own timing. Hold buffers, by stage: 1,405 at the
clock trees, 208 at global routing, 1,200 in the routed repair.

============================ =========== =========== =========== ===========
figure                       placement   trees       global      final
============================ =========== =========== =========== ===========
setup WNS, layout (ns)       -0.078      +0.179      +0.144      +0.122
hold WNS, layout (ns)        -           +0.100      +0.072      +0.081
design area (um2)            2,413,274   2,465,110   2,468,668   2,477,468
============================ =========== =========== =========== ===========

The placement figure is the reset recovery bound with ideal clocks, which the tree stage's
repair clears.

Equivalence
-----------

``make equiv-final`` proves the routed netlist equal to the RTL, with scan_en and scan_mode held
at 0 and the scan outputs removed; the checker exits with 0, its only passing code.
