R02: first placement at full size
=================================

Synthesis, floorplan, scan swap, power grid and timing-driven placement of the whole design at
TAIL_BANKS = 3 (111,188 cells after synthesis, 16,330 flops swapped for scan flops, 210
inferred clock gates moved to scan_en), timed at the slow corner with the aging derates, the
0.19 ns setup uncertainty and ideal clocks. Two runs decided the placement stage.

Run A (flow of commit 138d10b, placement ending with repair_design) missed by 0.441 ns.
The worst path was not logic but the recovery bound of the dsp reset: the raw reset pin
reaches 16,000 RESET_B pins, and repair_design had built that tree as chains of small buffers
(33 stages, buf_1 at the end with 0.31 ns slews). The next group was the FFE's partial sums,
which the shared half-adder tree of the FFE left 0.24 ns short::

    g_bank[1].u_bank.error_queue[1][2]$_DFFE_PP0P_/RESET_B    6.079  6.520  -0.441 (VIOLATED)
    u_ffe.second_sum[0][22]$_DFFE_PP0P_/D                     5.840  6.078  -0.238 (VIOLATED)

Failing endpoints by unit in run A: u_ffe 53, g_bank[0] 21, g_bank[1] 10, g_bank[2] 7,
u_tx_history 4.

Both are problems of buffering and sizing, not of the RTL's pipeline, so we added
repair_timing to the placement stage (flow/place.tcl) instead of changing the RTL. A trial
on run A's database took 16 s of repair and met timing, and run B is the committed flow.

Run B (commit afc2666 plus the RTL of d9a179a): 1,512 buffers added, 1,019 removed, 14,088
cells resized::

    worst slack max 0.359
    tns max 0.000
    u_echo_head.group_sum[3][17]$_DFFE_PP0P_/D    5.844  5.492  0.352 (MET)

====================== ============ ============
figure                 run A        run B
====================== ============ ============
WNS dsp_clk (ns)       -0.441       +0.359
TNS (ns)               -19.133      0.000
design area (um2)      2,391,242    2,418,059
utilization            56%          56.4%
====================== ============ ============

The die is 2562.84 x 1708.56 um (1.5:1). The west column is 619.68 um wide at 59.7% of its
area, the west bank column (banks 0 and 1 and the history) 1118.40 um at 60.0%, and the east
bank column 804.48 um. Bank 2 is alone there, at 39.3%, because a bank column is at least one
macro wide, so the core as a whole starts below the 60% target. That stays open until the
outline is frozen.

Run C (the flow with a second repair_design and legalization after timing repair, the
placement stage as committed after run B): legalization had pushed some cells to the far side
of a macro wall, where their wires broke the slew limit again. The second pass clears the data
slew violations and costs 0.19 ns of setup: WNS +0.167 ns, TNS 0 on dsp_clk, recovery +0.785
ns. Only the 448 A_DOUT pins of the seven SRAMs stay over a limit, the kit view's
max_capacitance, which no cell can meet (to be listed with its reason before sign-off). Run C
was made through the top Makefile just before that commit and was not repeated after it.

Left unchecked or open at run B: 476 pins over the 0.8 ns slew limit after
repair_timing (the worst 2.53 ns, on remapped cells), which the clock tree stage's
repair_design must clear; hold (no clock tree yet); scan chains, not stitched yet. The
project's floorplan check passes on run B's DEF (scan chains not judged).

.. image:: place.png
