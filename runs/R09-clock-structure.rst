R09: clock gate structure and trunk pin access
==============================================

Run R08 passed the sign-off with every clock gate split into leaf copies (267 gates became
1,903), but the trunk report failed on 66 of 4,276 trunk nets and clock power was 21.9 of
54.3 mW. This record compares that structure with the synthesized gates kept near their
registers, finds why trunk pins step down to Metal2 and Metal3, and records the trials that
decided the final flow (commits 44d6e3b to 0d87c97). Every trial was a full layout from
placement at 8 threads; the sign-off figures come from ``signoff run --only`` on copies of
each layout (parasitics, slack, and for two of them power and clocks), the layout figures
from the flow's own extraction.

Structures compared
-------------------

============================ =========== =========== =========== =========== ===========
figure                       R08         C1          F           G           M (final)
============================ =========== =========== =========== =========== ===========
gate split                   all, leaves band        band + leaf band + leaf band
clock gates                  1,903       294         320         320         294
trunk nets                   4,276       1,128       1,187       1,186       1,151
trunk failures, no ECO       66          26          33          35          30
trunk failures, after ECO    no ECO      no ECO      1 (open)    0           0
setup, layout                +0.196      +0.071      +0.205      +0.132      +0.256
setup, sign-off (slow)       +0.119      -0.113      +0.081      -0.005      +0.134
hold, sign-off (fast)        +0.058      +0.042      +0.060      +0.045      +0.058
tree latency (builder, ns)   about 2.0   2.14-2.35   1.82-2.01   1.82-2.01   1.98-2.14
worst gate enable slack      +1.107      n/r         +0.943      n/r         +0.984
power total / clock, mW      54.35/21.9  42.82/10.25 43.91/n/r   n/r         43.23/10.71
============================ =========== =========== =========== =========== ===========

n/r: not run. M's sign-off figures are those of the whole run R11 on the same layout. Enable slack is the setup slack at the gates' GATE pins in the layout's own
extraction at the slow corner. C1 is the band split with the stock tree cells and no pin
work; F adds the trunk cell choice, padding, the pin ECO, the SRAM buffers, repair margins of
0.30 ns after placement and after the tree, and one gate split into 26 leaf copies because
its registers had under 0.30 ns of ideal-clock slack; G is F with the SRAM buffer cleanup
(F had left one buffer without loads, an unrouted trunk net); M is G without the leaf split.

The synthesized gates with band copies use a quarter of the trunk nets and about half the
clock power of R08. Setup is what R08 bought with its leaf copies: a register behind a gate
high in the tree parts from its ungated neighbours over a nanosecond above them, and the
1.12 late and 0.95 early derates then act on that unshared clock path. In C1 the worst path
(``u_ffe.second_half[7]`` to ``u_ffe.second_sum[23]``, -0.113 ns) launches 2.10 ns and
captures through ``clockgate$_93`` after a common path of only 0.68 ns. Raising the repair
margins at placement and after the tree from 0 and 0.15 ns to 0.30 ns closed it; the leaf
split of critical gates did not add to that (F +0.081 ns, M +0.134 ns at sign-off), so it
was taken out and the plan's rule stands: gates are split only where their registers span
more than one band. M is the final structure. An independent reading of the change against
the requirements and the plan accepted it on that condition; its other findings are in the
project's review table.

Trunk pin access
----------------

A trunk pin rises to Metal4 through a stack straight above it, and the landing takes the
trunk rule's width and spacing (0.40 + 0.42 um). Every failing net had a piece of 1.2 to
2.6 um on Metal2 or Metal3 from a clock cell's pin to a free Metal4 track. Reading the
failing pins of C1 and the first trials (diagnosed from the DEF, with close-ups of four of
them in ``runs/R09/``, made by ``scripts/trunk_pin_pictures.tcl`` from C1's DEF) gave three
causes:

- ``pin_1.png``: a small tree cell (``clkbuf_3_4__f__000500_``, sg13g2_buf_2) whose input and
  output pins stand under 0.8 um apart, so both trunk nets cannot land at once. In R08 the
  same held for the sg13g2_inv_1 behind each gate.
- ``pin_2.png``: a clock gate's CLK pin (``g_bank[0].u_bank.u_tap_ring_gate.u_cell``) with
  the first net of the gate's own subtree (``clknet_0__000534_``) running down Metal4 0.03 um
  beside it.
- ``pin_3.png`` and ``pin_4.png``: a leaf buffer's input under another tree's trunk wire
  (0.24 um off), and two clock cells abutting, their pins 0.5 um apart.

The fixes, one for each cause, went into the next layouts together:

====================================================== ==========================
change                                                 trunk failures
====================================================== ==========================
C1, stock tree cells                                   26 of 1,128
trunk levels of buf_4 and up, two empty sites beside   23 of 1,084
each clock cell in every legalization
three empty sites                                      29 before, 2 after the ECO
routed ECO stage (``flow/trunk_pins.tcl``)             0 (M: 30 before, 0 after)
====================================================== ==========================

The ECO stage reads each trunk net's wires on the routed database, finds every lower piece
longer than a landing (or the longest where all of them exceed a landing for each pin), and
moves the cell at its pin by whole sites, mirrored if need be, to a place where each of its
trunk pins has a track-wide column clear of other trunk wires (and of plain wires where one
exists), then reroutes the cell's nets. A jog away from the pins is rerouted with the plain
wires beside it; a cell with no clear place within twelve sites has the trunk nets over its
pins rerouted with its own. On M it moved 29 cells and rerouted 78 nets in two rounds (a
third found nothing left). The report's tolerances (1 um landing, 4 um taper) are unchanged.
Two empty sites were kept; with the final ECO no cell was left without a clear place.

The root buffers now sit with their input pin under the clock port in the row's
orientation; before, the legalizer moved the dsp_clk root 2.9 um off the pin and the port net
ran 7.7 um of narrow taper on Metal5.

SRAM clocks
-----------

With the synthesized gates the tree put two SRAM clocks late (+135 and +128 ps against the
registers' median in an early trial). Each SRAM clock pin now gets its own buffer beside the
pin, on the first tree level that arrives at least 0.15 ns before the median on placement
estimates, and buffers left without loads are removed. On M the SRAM clocks arrive 112 to
291 ps before the median (``make check-sram-clocks``, routed, slow corner, run R11); the check
now also fails a clock more than 0.5 ns early.

Global routing
--------------

Every layout here ends global routing with one to three gcell edges one track over the
capacity held back for detailed routing, all with free tracks, at the same spot: the FFE's
adder logic in the west column, (345.6, 446.4) to (374.4, 475.2) um, 109% of what detailed
routing can fill (0.1% of the die over 100%). It is plain logic (nand2, inv, a22oi, xnor2),
no registers, and the congestion is horizontal. Detailed routing ends with no violation. A
local density limit over that area was not tried; it stays open.

What would be tried next
------------------------

The worst setup paths are still the FFE's sums behind a gate against ungated launches. A
tree that gives the FFE's gated and ungated registers a common branch below the west
column's trunk would take the derates off most of that path. The global-routing edge would
go with a density limit over the FFE's adders.
