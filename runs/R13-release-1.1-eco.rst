R13: release 1.1, the code map and ID ECO
=========================================

Release 1.1 changes the PCS port's code map to sign and magnitude and the ID revision to 0x02
(plan, "Release 1.1"), as a functional ECO on release 1.0's routed database. Everything here
was run in the project's own folder on the commits named below, at 8 threads.

Patch
-----

Synthesis of the patched RTL, with release 1.0's script, gave 110,551 cells against 1.0's
111,188; synthesis reorders much of the logic, so the two netlists are compared by function,
not by structure. ``flow/eco_cones.py`` simulated both on 8,192 random patterns at 51,804
register, macro and port inputs::

    points compared 51804, changed 6, cells to add 22, synthesized cells left without loads 15
    changed pin u_pcs_port.symbol_mid[0]$_DFF_PP0_/D
    changed pin u_pcs_port.symbol_mid[1]$_DFF_PP0_/D
    changed pin u_pcs_port.decision_mid[0]$_DFF_PP0_/D
    changed pin u_cfg_regs.cfg_rdata[0]$_DFF_PP0_/D
    changed pin u_cfg_regs.cfg_rdata[1]$_DFF_PP0_/D
    changed pin u_pcs_port.illegal_mid$_DFF_PP0_/D

A first version drew each bit with equal odds of 0 and 1 and found only the four PCS port
inputs: the ID bits of cfg_rdata change only when the ten-bit word address is 0, which 2,048
such patterns hit about twice. Chunks with fewer and more ones (down to 1 in 256) fixed that.
Random patterns can still miss a rare change; the equivalence proofs below are what show the
patch complete.

ECO stage
---------

``flow/eco.tcl`` on ``build/pnr/6_final.odb`` (release 1.0, identical to run R11's layout):

=============================== ======================================================
Figure                          Value
=============================== ======================================================
cells added                     22 (8 of them at size 2, for nets of 160 to 310 um)
cells removed                   16 (14 synthesized gates and 2 hold buffers of 1.0)
cells moved, resized (1.0's)    0, 0
filler cells taken out          28 (rows filled again with ECO_FILLER_ cells)
nets whose pins changed         56; 81 nets differ from 1.0 in all (65 new or rewired, 16
                                removed), on Metal1 to Metal5
router violations, wiring       0, 0
worst slack, layout's timing    setup +0.256 ns, hold +0.101 ns, as before the ECO
changed paths                   setup at least 4.65 ns, hold at least 0.16 ns
=============================== ======================================================

The first layout of the stage placed each new cell before the cells that feed it, so a
NOR4 of size 1 drove 245 um to its load and the sign-off's electrical check failed with
1.03 ns of slew at two pins (``eco1_16/A``, ``eco1_17/Y``), in both modes. Placing the cells
from the far end of each cone and taking size 2 for a cell whose net spans more than 60 um
cleared it. A run of the changed stage into a scratch folder gave a byte-identical DEF.

The change is on the base layers, since release 1.0 has no spare cells. A metal-only change
would have needed spare gates near the PCS port's mid registers and near the register unit's
read multiplexer (plan, "Release 1.1").

Pictures of the two regions, before and after, are in ``runs/R13/`` (``before_transmit.png``,
``after_transmit.png``: the PCS port's transmit map at about (900, 880) um;
``before_read.png``, ``after_read.png``: part of the read data cone at about (560, 1180) um).

Bench, coverage and mutants on the patched copy
------------------------------------------------

The bench and model patch adds ``+test=code_map`` (chained after ``+test=fifo``, since the
sign-off takes at most twelve bench entries) and a decision check in every run. A sign-off
function run (``--only design,bench,coverage,mutants``) on the patched copy passed: 12 of 12
bench entries, latency 11 cycles, 2.0 cycles per symbol, 99.686% lines and 99.595% branches,
mutants 28 of 30 and 17 of 20 in control. The survivors are release 1.0's five (run R10); no
mutant of that run fell in the changed logic, so the changed logic was also checked with
hand-made variants (10 taken as 0, 11 taken as -1, -1 sent as 11, ID byte 01, the status on
the wrong code), each of which ``+test=code_map`` fails.

``make bench-eco-cross`` runs the two cross runs and passes only when every run fails with
the expected message: release 1.1's bench on release 1.0's RTL fails all 11 runs (``ID reads
0x52440301``, ``code 11 is never sent``), and release 1.0's bench on release 1.1's RTL fails
all 10 (``ID reads 0x52440302``, ``pcs_rx_decision 10, expected 11``). Pointed at matching
files it fails.

Project checks on the ECO layout
--------------------------------

::

    PASS: build/eco1/views/rxdsp.lef equals build/views/rxdsp.lef
    check_floorplan: PASS
    check_derates: PASS
    CLOCK TREE PASS
    SRAM CLOCKS PASS: 7 SRAM clock pins at or up to 0.50 ns before the median
    SCAN PASS: 16 chains, 2108 shifts
    XCHECK PASS
    PASS: slow_1p08V_125C: every budgeted port within the tolerance of flat (inputs 0.005 ns
          either way, outputs 0.010 ns looser or 0.040 ns tighter)
    PASS: typ_1p20V_25C: ... PASS: fast_1p32V_m40C: ... (same wording)

The abstract comparison was seen to fail on a copy of the abstract with one pin edge moved
by 0.4 um. The four-state check drives release 1.0's codes (01, 11, 00), which in release 1.1
send the illegal code where 1.0 sent -1; it judges only that no output is unknown, so it
still serves, but it never sends 10.

Whole sign-off of release 1.1
-----------------------------

``signoff run signoff/rxdsp_eco1.toml -j 8 --record`` on the final ECO layout (commit b19e030's
flow, 6_final.def identical to a rerun of the stage), 14:37 to 15:48::

    PASS  frozen       7 of 7 items passed (placement: frozen.except allows 16 changes)
    PASS  goals        9 of 9 items passed
    PASS  equiv        6 of 6 items passed      (routed netlist against the resynthesized patched RTL)
    PASS  rtl          7 of 7 items passed      (routed netlist against the patched RTL)
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed    setup +0.134 ns, hold +0.058 ns
    PASS  power        43.233 mW on the workload
    PASS  lock, design, size, structure, placement, antenna, lvs, grid, crossings, drc, bench,
          routing, macros, coverage, parasitics, corners, ir, exceptions, constrained, clocks,
          sdc, gatesim, mutants
    figures: cells_added=22 cells_removed=16 cells_resized=0 cells_moved=0 nets_rerouted=81
    SIGNOFF PASS rxdsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

record wrote the run's 19 figures to ``runs/signoff.csv`` under rxdsp_eco1. Setup, hold and
power equal release 1.0's to the digits shown (run R11): the worst paths are elsewhere.

The same day, ``make signoff`` ran once in the project's folder on release 1.0 and on the
first ECO layout: release 1.0 gave ``SIGNOFF PASS rxdsp: 30 passed`` (lock included), and the
first ECO layout failed electrical (the slew above), power and ir (the workload key, since
corrected to ``test=workload,cases=cases``) and record (no row yet). Every project check
passed on both layouts then, and the ECO's checks passed again on the final layout.

Equivalence
-----------

The project's own proof of the routed ECO netlist against the patched RTL did not finish.
Its first step (the patched RTL against release 1.0's stitched netlist with the patch
applied) ran out of its 30-minute budget with 120 to 130 points undecided on the readback
path's large cones, both with release 1.0's synthesis hints and with those of the patched
copy. In one step against the routed netlist it ended the same way. It stands in
``signoff/pending`` as ``equiv-eco``. The sign-off's equiv and rtl checks, which pass, compare
the routed netlist with the resynthesized patched RTL and with the patched RTL.

Not run
-------

A release run of release 1.1 (``make signoff`` from a fresh clone with the locked limits
beside it) and a fresh-clone CI run of the final commit were not made in this session.

Both were made afterwards, on commit ee9de01, and are recorded in run R14.
