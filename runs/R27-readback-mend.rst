R27: the readback mend in release 1.1 and rxdsp4
================================================

A tail coefficient read was never acknowledged while afe_adc_strobe stayed high before the
FIFO primed. Each bank issued its direct read only in a cycle without a registered strobe
(``strobe_c1``), although before priming no strobe starts a step, so the read waited as long
as the strobe stayed high and the register port stalled behind it. The mend feeds the banks
``step_next = strobe_c1 & primed`` in place of ``strobe_c1`` (``eco/readback_hold_rtl.patch``),
in release 1.1's copy and so in the derivative's. Release 1.0 keeps its RTL and layout.
Everything below ran in the project's folder at 8 threads, on the commits named.

Test
----

The fifo run of release 1.1's bench (and so of the derivative's) gained one tail read in each
bank with the strobe high in every cycle before priming, each to be acknowledged within the
tail latency of 18 cfg_clk cycles and to read 0, since no step has run
(``eco/readback_hold_bench.patch``). On the copy without the mend the run fails at every read
(``make bench-eco-cross-mend``, then on commit 278daed)::

    ERROR: 17673.7 ns: register port: no cfg_ack within 400 cycles ( read 0x224)
    ERROR: 17673.7 ns: read of 0x224 not acknowledged
    ERROR: 33753.7 ns: register port: no cfg_ack within 400 cycles ( read 0x424)
    ERROR: 33753.7 ns: read of 0x424 not acknowledged
    ERROR: 49833.7 ns: register port: no cfg_ack within 400 cycles ( read 0x624)
    ERROR: 49833.7 ns: read of 0x624 not acknowledged
    fifo                      0.8 s  BENCH FAIL (7 errors)

``make bench-rxdsp4-cross-mend`` fails the same way at four banks (0x824 too). Each target
fails when pointed at the mended RTL instead, as it must. On the mended copies every bench
run passes: 11 of 11 entries for release 1.1 and 11 of 11 for rxdsp4 (``make bench-eco``,
``make bench-rxdsp4``), and the other cross runs still fail as they should.

Three ways to the layout
------------------------

**Fresh layouts from the mended RTL (not kept).** The flow from synthesis of the mended copies
gave, in the layout's own timing, a worst setup slack of +0.010 ns at four banks and +0.007 ns
at three, against +0.264 ns and +0.256 ns for the signed-off layouts of R19 and R11, whose
sign-off reads about 0.11 ns lower than the flow. Both worst paths are the FFE's sums
(``second_half`` into ``first_sum`` and ``second_sum``); at three banks the launch clock
arrives 1.899 ns and the capture clock 1.449 ns after the edge. A new placement lands these
paths wherever it does, and no fix for them belongs to this change, so the layouts were not
kept.

**Cones of the resynthesized RTL (not kept).** ``flow/eco_cones.py`` on release 1.0's
netlist and the mended synthesis found 30 changed points: the six code map inputs and the
SRAM address, enable and read pins of all three banks, whose logic synthesis had reshaped.
The patch had 124 cells, and 137 once nets whose drivers the layout's repair had removed were
copied too. The ECO stage then needed row segments around the macros and a wider search
for free sites, and routed with ``-1.705 ns`` of setup and up to 1.80 ns of slew at the SRAM
address pins: size-1 copies of synthesis's gates drove nets of up to 1.3 mm that the layout
had buffered. The stage has no repair of its own, so this way was dropped and those script
changes were taken back.

**One gate (kept).** The strobe enters the banks' direct reads through a single gate, the
same in every bank: an OR with the step pulse at three banks, a NOR at four. Feeding its
strobe pin with ``strobe_c1 & primed`` is the mend. ``flow/eco_mend.py`` finds that gate in
the synthesized netlist (a load of the strobe register whose fan-out reaches only bank
registers and macros), checks that it is in the routed netlist, and writes an AND and a
buffer for ``primed`` in the ECO's patch format::

    gate _096174_ (sg13g2_or2_1), strobe on pin A, reaching g_bank[0]: 3, g_bank[1]: 3, g_bank[2]: 3
    gate _136489_ (sg13g2_nor2_1), strobe on pin B, reaching g_bank[0]: 3, g_bank[1]: 3, g_bank[2]: 3, g_bank[3]: 3

Release 1.1's code map cones now come from a synthesis of the copy without the mend and are
the 22 cells of R13 again; the derivative's copies both hold the code map, so its cone patch
is empty.

ECO stage
---------

============================== =============================== ===============================
Figure                         release 1.1 (on 1.0's layout)   rxdsp4 (on R19's layout)
============================== =============================== ===============================
start database                 routed DEF md5 a8aebf9ee1df     routed DEF md5 270aca65919c
cells added                    24 (22 code map, 2 mend)        2
cells removed                  16 (as R13)                     0
new cells sized up             9 (mend_0 for a 388 um net)     1 (mend_0 for a 747 um net)
nets whose pins changed        60                              4
router violations              0                               0
worst setup, layout's timing   +0.256 ns, as before            +0.264 ns, as before
worst hold, layout's timing    +0.101 ns, as before            +0.099 ns, as before
mend path, setup               +1.704 ns                       +1.666 ns
routed DEF md5                 5f5ad64f8135                    1236e89e0628
============================== =============================== ===============================

The equivalence proof takes release 1.1's three steps for both (``make equiv-eco``, ``make
equiv-eco-rxdsp4``): the mended RTL against its synthesis, that netlist against the stitched
netlist (the placed database with the patch), and the stitched netlist against the routed
ECO netlist register by register. Every step ends EQUIVALENT for both designs. The middle
step against release 1.0's synthesized netlist (``make equiv-eco-cross``) finds 34 points
that differ (the changed register inputs and the banks' SRAM address and enable pins) and
names ``mend_0``, ``_096174_`` and ``eco1_0`` among the suspects.

Whole sign-offs
---------------

Each ran alone, with the locked limits beside the project and ``--record`` (``signoff run
signoff/NAME.toml -j 8 --record``). A first run of release 1.1 was killed by the kernel for
lack of memory after 45 minutes, when CI's five lanes (R28) had started beside it; it had
passed every check it reached. The runs below are the second, on the layout of commit 278daed.

Release 1.1 with the mend, 67 minutes::

    PASS  frozen       7 of 7 items passed, 398 s
    PASS  equiv        6 of 6 items passed, 966 s
    PASS  bench        16 of 16 items passed, 2606 s
    PASS  slack        36 of 36 items passed, 2747 s
    PASS  mutants      2 of 2 items passed, 3992 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxdsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

rxdsp4 with the mend, 75 minutes::

    PASS  frozen       6 of 6 items passed, 468 s
    PASS  equiv        6 of 6 items passed, 3466 s
    PASS  slack        36 of 36 items passed, 3630 s
    PASS  bench        16 of 16 items passed, 3862 s
    PASS  mutants      2 of 2 items passed, 4483 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxdsp4: 30 passed; not applicable: rebuilt, levels, faults, record

The goals include the ECO's bounds (2 cells added, none removed, resized or moved, at most 30
nets rerouted) and the locked outline goal on die_area_um2.

================================ ====================== ====================== ======================
figure                           1.1, R13               1.1 with the mend      rxdsp4 with the mend
================================ ====================== ====================== ======================
cells added, removed             22, 16                 24, 16                 2, 0
cells resized, moved             0, 0                   0, 0                   0, 0
nets rerouted                    81                     85                     5
setup, slow corner, func         +0.134 ns              +0.134 ns              +0.153 ns
hold, fast corner                +0.058 ns              +0.058 ns              +0.049 ns
power, workload, typical         43.23 mW               43.23 mW               45.36 mW
static IR drop, VDD              pass                   0.219% (2.62 mV)       0.169% (2.03 mV)
coverage, lines / branches       99.69% / 99.60%        99.69% / 99.60%        100% / 100%
mutants, all / control           28 of 30, 17 of 20     28 of 30, 17 of 20     28 of 30, 17 of 20
synthesized cells                110,544                110,877                133,714
================================ ====================== ====================== ======================

In both draws mutant 19 falls in the mend (``primed`` stuck at 1 in ``strobe_c1 & primed``)
and the fifo run catches it; the survivors are those of R11 and R19. The synthesized cell
count is that of the mended RTL, which the sign-off's equivalence check compares with the
routed ECO netlist; the layout keeps the cells of the synthesis without the mend.

Project checks
--------------

On both ECO layouts every own check that ``make signoff`` runs passed: scan shift (16 chains,
2,108 and 2,606 shifts), the four-state outputs, the floorplan (release 1.1 on its final
DEF, rxdsp4 on its placed database), derates, the trunk report, the SRAM clocks, the view
checks and the abstract equal to the one before the ECO. On rxdsp4's routed DEF the floorplan
check's port register item fails on R19's own layout too, because later stages put buffers
at the input pins; the derivative's make therefore runs that check on the placed database,
which the ECO does not move.

Not run
-------

The release runs (``make signoff`` from a fresh clone, with the release bars) of release 1.1
with the mend and of rxdsp4 with the mend have not been made, so neither is declared.
