=================================
Grenadier-RXDSP chip integration
=================================

Grenadier-RXDSP is delivered to the PHY top as a hard block, ``rxdsp``, with
TAIL_BANKS = 3. It sits between the AFE wrapper on its west side and the PCS on its east
side, with the register port and the clocks on its north edge. The block uses every layer
from Metal1 to TopMetal2 (signals up to Metal5, power on TopMetal1 and TopMetal2), so the
top routes around it and not over it. Measured figures come from the whole sign-off run R11
(layout of commit 0d87c97) unless another run is named.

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

Inputs are timed with an sg13g2_buf_4 driver. The pins sit as follows (from the routed DEF
of run R11; the floorplan places them, so every layout of this outline has the same). The
exact shapes are those of the abstract (``rxdsp.lef``, see Hand-off views), which the view
check compares with the layout.

=================================== ====== ====== ======== ===================================
Pins                                Count  Edge   Layer    Position (um from the die's origin)
=================================== ====== ====== ======== ===================================
afe_adc_data                        10     west   Metal3   y 806.82 to 844.62
afe_slicer_error, afe_error_valid,  16     west   Metal3   y 874.86 to 887.46
afe_pga_gain, afe_adc_strobe
pcs_tx_valid, pcs_tx_symbol,        6      east   Metal3   y 853.02 to 857.22
pcs_rx_valid, pcs_rx_decision
scan_in                             16     north  Metal4   x 11.04 to 394.08
cfg_wdata, cfg_addr, cfg_rdata,     79     north  Metal4   x 395.04 to 492.96
cfg_write, cfg_req, cfg_ack
scan_out, scan_en, scan_mode        18     north  Metal4   x 407.52 to 431.52
dsp_rst_n, cfg_rst_n                2      north  Metal4   x 432.48 and 460.32
cfg_clk, dsp_clk                    2      north  Metal4   x 436.32 and 503.52
=================================== ====== ====== ======== ===================================

The north pins all lie over the west column, between x = 11 and 504 um.

Clocks and resets
=================

dsp_clk (156.25 MHz, from the PHY PLL) and cfg_clk (25 MHz, from the management block) are
asynchronous to each other and enter on the north edge. In scan shift both run at 40 ns on
the same ports. The mean clock arrival at the block's registers, from the clock pin, is the
block's insertion delay (run R11, the sign-off's timing). The top balances the registers at
the other end of the AFE and PCS paths to it: its own clock should reach them at about these
times after it reaches the block's pin. The port budgets count from this arrival, and the
timing models carry it in their clock tree delays, without the derates (see Hand-off views).

========== ============================== ============================== ==============================
clock      slow_1p08V_125C                typ_1p20V_25C                  fast_1p32V_m40C
========== ============================== ============================== ==============================
dsp_clk    1.992 ns                       1.335 ns                       0.942 ns
cfg_clk    0.573 ns                       0.390 ns                       0.282 ns
========== ============================== ============================== ==============================

The registers at the ports lie within 0.046 ns of the dsp_clk mean at the slow corner and
within 0.098 ns of the cfg_clk mean (run R11, port skew). The SRAM clocks arrive 112 to 291
ps before the dsp_clk registers' median at the slow corner.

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
157 mW at the typical corner and the full rate, and its drop at 10.6 mV per rail. The routed
block measures far less (below). The sign-off fed the grid over the TopMetal2 pins, so the
figures below are the block's own share, from the straps' ends to the cells.

=============================== ==================================================
Figure                          Value (run R11)
=============================== ==================================================
die size                        2483.46 x 1655.64 um, frozen from run R05
cell count                      111,181 after synthesis, 138,157 placed and routed
SRAM macros                     7
power at the workload           43.2 mW at the typical corner, 10.7 mW of it clock
static drop, VDD and VSS        2.62 mV (0.219%) and 2.12 mV (0.176%)
clock insertion delay           see Clocks and resets
scan chain lengths              16 chains of 1,020 or 1,021 flops
=============================== ==================================================

The outline is frozen, so the die size stays as it is unless an RTL change with its own
reason needs more room.

Scan
====

The block has full scan in 16 chains of 1,020 or 1,021 flops (16,330 in all), stitched by
location after placement, scan_in[i] to scan_out[i]. One chain passes from the cfg_clk tree to
the dsp_clk tree through a lockup latch (sg13g2_dllrq_1), so skew between the trees cannot lose
or repeat a bit. In shift, scan_mode is held at 1: it bypasses both reset synchronizers and
holds every SRAM disabled. scan_en selects the scan inputs and opens every clock gate; the
tester drives it with the 16 ns budget of the test port, and the sign-off times it so in shift
mode. Both clocks run at 40 ns and both resets are held inactive while shifting. In mission
mode the top ties scan_en and scan_mode to 0. ``make scan-shift`` shifts a pattern through
every chain of the routed netlist (run R11: 2,108 shifts, every chain passes).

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
parasitics. It also compares the written constraints with the constraints themselves and the
budgets above, and the abstract with the layout. The resets and the scan ports, which mission
mode bounds to one period instead of giving them a budget, have no such arc in a model and
are not compared.

Of the arcs that the check compares, only the input setup and hold checks carry the derates
a model was written with. The inputs should therefore agree with flat to within the model's
table interpolation, and they are held to a tighter tolerance than the outputs, whose arcs
the wrapper derates as a whole and which read tighter than flat for the reason given above.

======= ================ ================= ==============================================
Ports   Model may be     Model may be      Release 1.0 views, worst of the three corners
        looser by        tighter by
======= ================ ================= ==============================================
inputs  5 ps             5 ps              2.0 ps tighter (pcs_in hold, slow)
outputs 10 ps            40 ps             31 ps tighter (pcs_out setup, fast),
                                           1.9 ps looser (pcs_out hold, slow)
======= ================ ================= ==============================================

A model written with another corner's derates fails at its inputs. Its input hold checks
move by the difference in the late clock derate over the cells of the clock tree, while its
input setup checks and its outputs read the same as the right model's to 0.1 ps. A model
written without derates fails on both sides of every input. The figures below are model
minus flat on the release 1.0 database.

========================= ========================= ========================= =================
Model, derates            dsp_clk inputs, hold      cfg_clk inputs, hold      Inputs, setup
========================= ========================= ========================= =================
fast, the slow set        -20.1 to -21.6 ps         -5.8 to -6.5 ps           +0.3 to +0.7 ps
slow, the fast set        +45.4 to +48.8 ps         +11.6 to +13.1 ps         +0.7 to +1.6 ps
typ, the fast set         +28.3 to +30.8 ps         +7.0 to +8.1 ps           +0.7 to +1.1 ps
fast, none                +76.7 to +84.3 ps         +17.6 to +23.4 ps         +15.3 to +84.4 ps
slow, none                +221.3 to +247.7 ps       +56.5 to +68.6 ps         +36.4 to +199.4 ps
typ, none                 +140.9 to +156.7 ps       +35.1 to +43.6 ps         +22.9 to +125.6 ps
========================= ========================= ========================= =================

``make check-views-wrong-derates`` repeats the first case. It writes the fast model into
``build/views_wrong_derates`` from a copy of the constraints that takes the slow set, runs the
timing check on it against the flat block, and passes only when the check fails on the
model's ports. ``WRONG_DERATES_CORNER`` picks another corner and ``WRONG_DERATES`` another set
(slow, fast or none), for example::

    make check-views-wrong-derates WRONG_DERATES_CORNER=slow_1p08V_125C WRONG_DERATES=fast

The target fails when the set asked for is the corner's own (typ takes the slow set), since
the check then passes.

The clock trunk report, ``rxdsp_clock_tree.rpt`` among the views, lists every clock net of
both clocks, as trunk (from the port down to the last buffer above the registers, through
the clock gates) or leaf (from that buffer to the register and macro clock pins), with its
pins, its wire length on each layer from Metal1 to Metal5, its rule width, its narrowest
wire, its tapers and a verdict. A trunk net passes with every segment on Metal4 or Metal5 at
the rule's 0.40 um, pieces below Metal4 of at most 1 um each and in all no more than 1 um a
pin (the via landings), and narrowed ends of at most 4 um at pins; a leaf net passes on
Metal2 and Metal3. The last lines give the counts and ``CLOCK TREE PASS`` or the number of
failing nets. In run R11 all 1,151 trunk and 3,864 leaf nets pass.

Release 1.1
===========

Release 1.1 changes two things that the top sees, and nothing else. pcs_tx_symbol and
pcs_rx_decision carry sign and magnitude (01 is +1, 00 is 0, 10 is -1; 11 is illegal on
pcs_tx_symbol and never sent on pcs_rx_decision), so the PCS's transmit encoder and every
reader of pcs_rx_decision must change in the same chip release. The ID register reads
0x5244_0302, and software tells the releases apart by its last byte. Ports, pins, the
abstract, the clock tree, the budgets and the power grid are those of release 1.0; the
abstract of 1.1 equals 1.0's (``make check-abstract-eco``).

The ECO adds cells behind the east ports' mid-die registers and, for the readback mend, an
AND gate and a buffer between the FIFO's ``primed`` register and the tail banks, so the east
ports' figures in the timing models hardly move. The table gives the slack of each east port
against its 2.9 ns budget in the flat block with the views' parasitics, setup and hold, for
both releases (release 1.0's views as in run R13, release 1.1's views of run R27).

==================== ====================== ====================== ====================== ======================
Port                 slow 1.0 (setup/hold)  slow 1.1               fast 1.0               fast 1.1
==================== ====================== ====================== ====================== ======================
pcs_tx_symbol[0]     1.763 / 0.672          1.764 / 0.672          2.680 / 0.274          2.681 / 0.274
pcs_tx_symbol[1]     1.556 / 0.855          1.557 / 0.855          2.603 / 0.340          2.603 / 0.340
pcs_tx_valid         1.893 / 0.555          1.889 / 0.559          2.730 / 0.229          2.728 / 0.231
pcs_rx_decision[0]   1.774 / 1.216          1.771 / 1.217          2.691 / 0.462          2.689 / 0.463
pcs_rx_decision[1]   1.979 / 1.026          1.980 / 1.025          2.775 / 0.382          2.775 / 0.382
pcs_rx_valid         2.190 / 0.854          2.189 / 0.854          2.847 / 0.322          2.847 / 0.322
==================== ====================== ====================== ====================== ======================

``make views-eco`` writes release 1.1's views into ``build/eco1/views`` beside release 1.0's
and runs the same view checks on them.

Derivative rxdsp4 (release 2.0)
===============================

Release 2.0 is the derivative at four tail banks, ``rxdsp4``: the same function as release
1.1 with a longer echo span, delivered as a block of its own. The top takes it in place of
release 1.1. Its ports, port names, widths, budgets, clocks, resets, register map and code
map are those of release 1.1, and so are its latency (11 dsp_clk cycles from strobe to
decision, fixed) and throughput (one symbol every second cycle). What the top has to change
is listed below; the figures come from its whole sign-offs, runs R19 and R25 (the same
layout, of commit 44c901b, routed DEF md5 270aca65919c), and from its routed DEF.

==================================== ============================ ============================
Figure                               release 1.1                  release 2.0 (rxdsp4)
==================================== ============================ ============================
ID register                          0x5244_0302                  0x5244_0402
echo span                            taps 0-415 (416)             taps 0-543 (544)
die size                             2483.46 x 1655.64 um         2761.29 x 1840.86 um
SRAM macros                          7                            9
cell count after synthesis           110,544                      133,881
pins                                 see Ports and budgets        see the table below
power at the workload, typical       43.2 mW                      45.36 mW
static drop, VDD and VSS             2.62 mV and 2.12 mV          2.03 mV and 1.46 mV
dsp_clk insertion delay, slow        1.992 ns                     2.083 ns
scan chains                          16 of 1,020 or 1,021 flops   16 of 1,269 or 1,270 flops
latency, throughput                  11 cycles, 2 cycles/symbol   unchanged
ports, budgets, register map         -                            unchanged
==================================== ============================ ============================

The register map reaches tail tap 543 (readback addresses as the interface document gives
them), and software tells the releases apart by the bank and revision bytes of the ID
together. The power grid keeps release 1.0's TopMetal2 straps (5 um, 100 um pitch per net),
which the top connects at both ends as before; the straps are longer with the die.

=================================== ====== ====== ======== ===================================
Pins (rxdsp4)                       Count  Edge   Layer    Position (um from the die's origin)
=================================== ====== ====== ======== ===================================
afe_adc_data                        10     west   Metal3   y 948.78 to 970.62
afe_slicer_error, afe_error_valid,  16     west   Metal3   y 960.54 to 979.86
afe_pga_gain, afe_adc_strobe
pcs_tx_valid, pcs_tx_symbol,        6      east   Metal3   y 492.66 to 496.86
pcs_rx_valid, pcs_rx_decision
scan_in                             16     north  Metal4   x 11.04 to 25.44
cfg_wdata, cfg_addr, cfg_rdata,     79     north  Metal4   x 627.36 to 711.84
cfg_write, cfg_req, cfg_ack
scan_out, scan_en, scan_mode        18     north  Metal4   x 600.48 to 712.80
dsp_rst_n, cfg_rst_n                2      north  Metal4   x 713.76 and 714.72
cfg_clk, dsp_clk                    2      north  Metal4   x 614.88 and 725.28
=================================== ====== ====== ======== ===================================

The PCS pins now sit in the middle of bank 2's band, at 27% of the die's height, because the
A3/A2 wall closes the east edge at mid-height. Every data port's register lies within 100 um
of its pin.

========================= =================== =================== ===================
Figure (rxdsp4, R19)      slow_1p08V_125C     typ_1p20V_25C       fast_1p32V_m40C
========================= =================== =================== ===================
dsp_clk insertion delay   2.083 ns            1.405 ns            0.994 ns
cfg_clk insertion delay   0.519 ns            0.341 ns            0.239 ns
dsp_clk port skew         0.148 ns            0.085 ns            0.056 ns
========================= =================== =================== ===================

================================= ==================================================
Figure                            Value (rxdsp4, run R19)
================================= ==================================================
die size                          2761.29 x 1840.86 um, fixed in ``flow/rxdsp4.tcl``
cell count                        133,881 after synthesis
SRAM macros                       9
power at the workload             45.36 mW at the typical corner
static drop, VDD and VSS          2.03 mV (0.169%) and 1.46 mV (0.122%)
SRAM clocks                       217 to 358 ps before the registers' median
scan chain lengths                16 chains of 1,269 or 1,270 flops
================================= ==================================================

``make rxdsp4`` writes the derivative's hand-off views into ``build/rxdsp4/views`` from the
final layout, as for release 1.0 (GDS, abstract, a timing model and parasitics for each
corner, netlist, both modes' constraints and the clock trunk report), and runs the view
checks on them, which pass on the layout of R19 and R25 (run again in R25). The caveats
below hold for these views too.

What was not checked
====================

- The timing models' clock tree delays carry no derates, and no check compares them with
  the flat block; a top that balances its tree to them sees the block's latency without
  derates (use the table above).
- The models leave out the exceptions with -through or -to and read tighter than flat by up
  to 40 ps at the outputs. The outputs cannot show which derates a model was written with.
- A fast model written with the slow derates is told apart by its dsp_clk inputs (20 ps
  against a 5 ps tolerance). Its cfg_clk inputs move by only 5.8 to 6.5 ps, so on their own
  they would leave under 1 ps of margin.
- Models written with other derate errors than the corner sets and none (for example only
  the late net derate changed) were not tried.
- The resets and scan ports are bounded in mission mode to one period, have no budget arc in
  a model, and are not compared.
- Antenna data of the abstract, the netlist view and the SPEF contents are not compared with
  the layout.
- Shift mode has no timing model; its constraints view is checked against the constraints.
- The echo delay of the real AFE path, which sets FIFO.depth, is measured at chip level.
