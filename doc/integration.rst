=================================
Grenadier-RXDSP chip integration
=================================

Grenadier-RXDSP is delivered to the PHY top as a hard block, ``rxdsp``, with
TAIL_BANKS = 3. It sits between the AFE wrapper on its west side and the PCS on its east
side, with the register port and the clocks on its north edge. The block uses every layer
from Metal1 to TopMetal2 (signals up to Metal5, power on TopMetal1 and TopMetal2), so the
top routes around it and not over it. Measured figures come from the whole sign-off run R08
(layout of commit d11a5e0) unless another run is named.

Ports and budgets
=================

The ports, their timing and the register map are in the Grenadier-RXDSP interface
document. The budgets below are what the top must meet outside the block. They count from
the mean clock arrival at the block's registers, which the block's timing model includes.

============== ========= ====================== ================================ ==============
Interface      Edge      Neighbour              Outside budget                   Load
============== ========= ====================== ================================ ==============
AFE            west      AFE wrapper            4.2 ns in and out, dsp_clk       40 fF
PCS            east      PCS                    2.9 ns in and out, dsp_clk       20 fF
register       north     management block       16 ns in and out, cfg_clk        20 fF
test           north     scan controller        16 ns in and out, shift mode     20 fF
============== ========= ====================== ================================ ==============

Inputs are timed with an sg13g2_buf_4 driver. The AFE pins sit at mid-height on the west
edge and the PCS pins at mid-height on the east edge. The exact pin positions are those of
the abstract (``rxdsp.lef``, see Hand-off views).

Clocks and resets
=================

dsp_clk (156.25 MHz, from the PHY PLL) and cfg_clk (25 MHz, from the management block) are
asynchronous to each other and enter on the north edge. In scan shift both run at 40 ns on
the same ports. The mean clock arrival at the port registers, from the clock pin, is the
block's insertion delay; the top should balance its own registers on the AFE and PCS paths
against it. The timing models carry it.

========== ============================== ============================== ==============================
clock      slow_1p08V_125C                typ_1p20V_25C                  fast_1p32V_m40C
========== ============================== ============================== ==============================
dsp_clk    2.009 ns                       1.311 ns                       0.905 ns
cfg_clk    0.613 ns                       0.418 ns                       0.303 ns
========== ============================== ============================== ==============================

dsp_rst_n and cfg_rst_n are active low, asserted asynchronously and released inside the
block. Each must be held low for at least 4 cfg_clk cycles (160 ns) with both clocks
running, and they may be released in either order.

A typical bring-up goes as follows.

1. Assert both resets, start both clocks and release the resets after at least 160 ns.
2. Write FIFO.depth with the echo delay of the AFE path in symbol periods, and the step
   sizes and freezes that the application needs.
3. Pulse dsp_rst_n so that the new depth is used, and wait for STATUS.ready.
4. Start the transmit symbols. The block is primed once it holds the set depth, and from
   then on each strobe gives a decision 11 cycles later.

The echo delay must be measured on the real AFE path, from a symbol at pcs_tx_symbol to the
first ADC sample that holds its echo, with the AFE wrapper's elastic buffer at its start
fill. The interface document gives the bounds that the depth must meet.

Power
=====

The block's supply pins are its TopMetal2 straps, VDD and VSS, 5 um wide with a pitch of
100 um for each net, running east-west across the whole block. The top must connect every
strap at both its west and its east end.

Static drops add up over the levels of the hierarchy, so the chip's budget is shared
between them. This block's share is 2% of 1.2 V (24 mV) per rail, counted from the straps'
ends to the cells' rails. The drop of the top's grid up to the straps' ends belongs to the
top's share and comes in addition. The specification estimated the block's power at
157 mW at the typical corner and the full rate, and its drop at 9.6 mV per rail; the routed
block measures far less (below).

=============================== ==================================================
Figure                          Value
=============================== ==================================================
die size                        2483.46 x 1655.64 um, frozen from run R05
cell count                      111,181 after synthesis, 138,593 placed and routed
SRAM macros                     7
power at the workload           54.3 mW at the typical corner, 21.9 mW of it clock
static drop, VDD and VSS        2.0 mV (0.167%) and 1.71 mV (0.142%)
clock insertion delay           see Clocks and resets
scan chain lengths              16 chains of 1,020 or 1,021 flops
=============================== ==================================================

The outline is frozen, so the die size stays as it is unless an RTL change with its own
reason needs more room.

Hand-off views
==============

``make views`` builds the hand-off views from the routed database into ``build/views``.

======================================= ==============================================================
View                                    Content
======================================= ==============================================================
``rxdsp.gds``                           the full layout, merged with the kit's cells and SRAM macros
``rxdsp.lef``                           the abstract, with pins, supply straps and every routing layer
                                        in use blocked over the die
``rxdsp_slow_1p08V_125C.lib``,          a timing model at each sign-off corner, each written in a
``rxdsp_typ_1p20V_25C.lib``,            session that loads that corner alone, from the mission-mode
``rxdsp_fast_1p32V_m40C.lib``           constraints without the input driving cell (see below for
                                        the derates)
``rxdsp.v``                             the final Verilog netlist, with scan stitched, without fillers
``rxdsp_<corner>.spef``                 parasitics of the routed wires, one file for each corner
``rxdsp_func.sdc``, ``rxdsp_shift.sdc`` the constraints of the functional and the scan shift mode,
                                        written out as plain SDC at the slow corner
======================================= ==============================================================

A timing model written with several corners loaded takes the slow corner's delays into the
fast corner's clock-to-output arcs, which would hide hold misses at the top; each corner's
model therefore comes from its own session. A model written with the input driving cell
counts that driver into every arc, so the models leave it to the top. The kit gives one set
of extraction rules, so the three parasitics files hold the same resistances and
capacitances; the sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the
fast one, and the top should do the same. The timing models leave out the path exceptions
with -through or -to (the layout tool warns of it), which makes them tighter, not looser.

The layout tool writes the clock-to-output arcs and the clock tree delays of a timing model
without the grade's derates, in whatever form set_timing_derate gives them, while the input
setup and hold checks, the minimum period and the pulse widths carry them. The top must
therefore apply each corner's grade derates to the block's instance as it does to its own
cells (a design-wide set_timing_derate covers it), and must give the instance no -cell_check
derate, because its checks already hold theirs. Each output arc then takes the late cell
derate as a whole, its wires included, and at the fast corner the data derate on the block's
clock tree too, so the model reads slightly tighter than the flat block.

``make views`` also runs ``make check-views``. It times every budgeted port of each model in
a wrapper that sets the grade's derates, against the flat routed block with the same
parasitics, and fails a port whose slack is more than 10 ps looser or 40 ps tighter than
flat. It also compares the written constraints with the constraints themselves and the
budgets above, and the abstract with the layout. Hold agrees within a few ps, and the
outputs' setup reads tighter than flat, most at the fast corner. The resets and the scan
ports, which mission mode bounds to one period instead of giving them a budget, have no such
arc in a model and are not compared.

The clock trunk report of ``make check-clock-tree`` (``build/check_clock_tree.rpt``) lists
every clock trunk segment with its layer and width.
