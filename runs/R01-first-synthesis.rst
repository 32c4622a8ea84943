R01: first synthesis and the choice of TAIL_BANKS
=================================================

Commit c2d0d40 (RTL and constraints as committed there), synthesis at the slow corner
(slow_1p08V_125C, 1.12 late derate, 0.19 ns setup uncertainty), registers kept, clock gates
inferred with sg13g2_slgcp_1, two threads a run. TAIL_BANKS was set by parameter for each run,
so the four runs differ in nothing else.

The plan sizes the block at about 108,000 cells with four tail banks. The first synthesis at
four banks came to 134,192 cells, so one bank (about 23,400 cells with its share of the
history and combiner) is the step that moves the count. Three banks land nearest the planned
size, and the default of TAIL_BANKS is now 3 (416 echo taps, echo span 416 symbols). The
throughput does not change. The floorplan places banks into slots by index, so bank 2 takes
the south slot of the second bank column.

=========== ======== ========= =========== ============ ========= ===========================
TAIL_BANKS  cells    buffers   logic cells registers    macros    cell area incl. macros (um2)
=========== ======== ========= =========== ============ ========= ===========================
2            87,061    1,374      85,685      12,344        5      1,566,390
**3**       110,482    1,906     108,574      16,330        7      2,043,778
4           134,192    2,599     131,591      20,318        9      2,526,261
5           157,132    2,791     154,339      24,306       11      2,999,664
=========== ======== ========= =========== ============ ========= ===========================

Logic cells are all cells less buffers and ties. The counts come from build/synth/counts.txt
of each run.

Synthesis's own estimate (ideal clocks, wires by fan-out, before any repair) gave a worst
slack of -1.62 ns at three banks. That figure is only a start; the placed timing of the next
run is what decides the RTL fixes.

Not checked here: placed timing, and the floorplan at two and five banks.
