R15: trial of the derivative rxdsp4 at four tail banks
======================================================

The derivative's copy (release 1.0's RTL with release 1.1's patches and the default of
TAIL_BANKS set to 4) went through synthesis, floorplan, scan swap, power grid and placement
with repair, on the flow of commit 32dfa9d (``make rxdsp4-place``). The floorplan had no
frozen outline yet, so the script sized the die from the synthesized area at 60%.

.. image:: rxdsp4_place.png

Size
----

====================== ============ ============ ==========================
figure                 3 banks      4 banks      note
====================== ============ ============ ==========================
cells after synthesis  111,188      133,890      buffers included
registers              16,330       20,318
clock gates            267          297
macros                 7            9            0.454 mm2 at four banks
cells and macros       2.05 mm2     2.52 mm2     synthesized
====================== ============ ============ ==========================

The three-bank figures are release 1.0's synthesis in the same session. The count is
within what one sign-off run handles on our machine at 130 nm.

Floorplan
---------

The trial die was 2687.58 x 1791.72 um. Both bank columns came out at 60.0% (1068.00 um for
banks 0 and 1 with the history, 1003.20 um for banks 2 and 3) and the west column at 58.9%
(596.16 um). Bank 3 took the north band of the east column, with C3 on the north edge, the
A3/A2 wall flush east at the center line and C2 on the south edge, and the PCS pins sat in
bank 2's band, as the plan's floorplan asks. The picture shows the placement.

Placed timing
-------------

At the slow corner with scan flops, clock gates, the aging derates, 5% OCV and the
uncertainty (ideal clocks), dsp_clk met setup with +0.063 ns (an FFE partial sum, the same
path as at three banks). The only failing group was the reset's bound from the dsp_rst_n pin
through the scan bypass multiplexer to the farthest flops, -0.341 ns on about 100 reset pins
of banks 2 and 3. Release 1.0's placement had the same group at -0.682 ns, and the clock
tree stage's repair closes it there, so it is not a four-bank path.

The paths that are new or longer at four banks, from ``make report-bank-paths-rxdsp4`` (the
groups as committed, which time data pins only, rerun on this run's placed database):

========================================== ========= ===========================================
group                                      slack ns  worst path
========================================== ========= ===========================================
bank 3 sums into bank 1                    +0.461    sum_out[0] to bank 1's sum_out[25]
bank 0 sums into the combiner              +0.815    into tail_sum_c6[25]
bank 1 sums into the combiner              +0.590    into tail_sum_c6[25]
bank 2 sums into the combiner              +0.983    into tail_sum_c6[25]
error broadcast into bank 3                +4.513    tail_err[1] to error_in[1]
history words into bank 3                  +2.894    hist_word[24] to tap_word3[24]
bank 3 readback into the combiner          +3.501    rb_data[5] to the combiner's rb_data[5]
combined readback into the register port   +3.856    rb_valid to dsp_rb_toggle
PCS inputs                                 +1.746    pcs_tx_symbol[1] to symbol_pin[1]
PCS outputs                                +0.913    pcs_rx_valid
========================================== ========= ===========================================

Every one of them met the clock with room, so the derivative needed no pipeline change and
its patch stays the one line that sets TAIL_BANKS. The first version of the report drew its
groups from every pin of one unit to every pin of another, so two of its lines timed a scan
hop and a clear flag; it now ends each group on data pins.

Outline
-------

The placed area was 2,987,138 um2 (63% of the trial core). The outline rule of release 1.0
(``scripts/die_outline.py``: placed area at 60%, 1.5:1, whole rows and sites) gives::

    placed_area_um2 2987138
    die_um 2761.29 1840.86
    die_area_um2 5083148
    core_um 2740.80 1818.18
    starting_utilization_pct 59.9

This is the outline that ``flow/rxdsp4.tcl`` fixes at the RTL freeze, after the first full
pass (R16).

What was not checked
--------------------

Hold is not judged with ideal clocks. The pin registers were found 1.6 to 1.7 mm from the PCS
pins (and up to 113 um from the AFE pins), because the placer draws them towards their loads,
which the floorplan check did not yet look at. Release 1.0's layout has the same pattern. The
derivative's flow now fixes those registers beside their pins, and the floorplan check holds
them there (R17).
