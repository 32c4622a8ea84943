R14: release run of 1.1, its equivalence proof and CI's time
==============================================================

Three things were still open for release 1.1 after run R13: the project's own equivalence
proof of the ECO netlist, which had ended undecided, a release run from a fresh clone with
the locked limits beside it, and CI's time from a fresh clone of the final commit. Commits
ffa32e5 and 7988984 close the first, and ee9de01, which follows them, is the commit of the
other two. The layout of both releases is the one of runs R11 and R13.

Equivalence of the ECO netlist
------------------------------

In R13 the first step of ``make equiv-eco`` compared the patched RTL directly with the ECO's
stitched netlist (release 1.0's placed database with the patch applied). It ran out of its
30 minutes with 120 to 125 points undecided, all on the readback path's wide multiplexer
(``_8587_[2]`` and up, 1,500 to 3,800 gates over 168 to 192 inputs each). The synthesis hints that guide such a step describe how
one synthesis run turned the RTL into its netlist. The ECO netlist keeps release 1.0's
synthesized logic around six patched cones, so the patched copy's hints do not fit it, and
release 1.0's hints do not fit the patched RTL.

The proof now takes three steps, each of which has hints or structure that fit:

======================================================== ======== ============= ==========
Step                                                     mode     inputs        time
======================================================== ======== ============= ==========
patched RTL against its own synthesized netlist          replace  hints of that 31 s
                                                                  synthesis
that netlist against the ECO's stitched netlist,         replace  none          30 s
scan_en held off, scan_out left out of both
ECO stitched netlist against the routed ECO netlist      paired   none          4 s
======================================================== ======== ============= ==========

Each step ended equivalent, in the project's folder and again in the CI run below. The times
are the checker's own in that CI run; with reading and writing, the three steps took
1 min 25 s in the project's folder. The middle step was also run with release 1.0's synthesized netlist in place of the patched one
(``make equiv-eco-cross``). It found a difference at exactly the six changed register inputs
(``u_pcs_port.symbol_mid[0]``, ``symbol_mid[1]``, ``decision_mid[0]``, ``illegal_mid``,
``u_cfg_regs.cfg_rdata[0]`` and ``cfg_rdata[1]``), which is also the list that
``flow/eco_cones.py`` found by simulation. The pending row for the proof is gone, and CI runs
it in full.

Four-state check of release 1.1
-------------------------------

The four-state check of release 1.1 drove release 1.0's codes (01, 11, 00) and never sent 10.
The bench patch now also patches its copy of the four-state bench, which drives 01, 10, 00
and the illegal 11 as its pseudo-random sequence picks them. On the ECO layout it passes::

    xcheck: 449 dsp_clk and 71 cfg_clk samples, 400 cycles after release, 14 acknowledges, 158 slicer errors, 158 decisions
    XCHECK PASS

CI from a fresh clone
---------------------

``.ci/run`` in a fresh clone of ee9de01, with an empty HOME, at 8 threads, nothing else on
the machine: every step passed in 20 min 56 s (peak memory 6.4 GB). CI now runs the
simulations (model, vectors, bench, and the sign-off's design, bench, coverage and mutants)
beside the layout (the flow to the routed layout, the floorplan check, the early check, the
layout's checks and both releases' equivalence proofs), since they share no files. The
simulations set the time:

====================================================== ==================
Part                                                   ended after
====================================================== ==================
layout, through release 1.1's equivalence proof        18 min 8 s
simulations, through the sign-off's mutants (1,244 s)  20 min 56 s
====================================================== ==================

CI's own run of commit 8da3fbd, with every step in sequence and release 1.1's undecided
proof given 10 minutes, had taken 3,018 s.

Release run
-----------

``make signoff`` from a fresh clone of ee9de01, with an empty build folder and a copy of the
locked limits beside the clone, where the sign-off's lock check looks for them, as CI has them, at 8 threads with nothing else on the machine. It built both releases from the
checkout (release 1.0 from synthesis to GDS and views, then the patched copy, its synthesis,
the ECO stage, its GDS and views) in 23 minutes, ran both whole sign-offs in sequence (44 and
62 minutes: every check, both modes, slow, typical and fast corners, the workload's power and
the static IR drop) and then the project's checks on both layouts (5 minutes). It took 2 h 14 min and
left the clone's files unchanged.

The routed DEF and the GDS of both releases are byte for byte those of runs R11 and R13
(md5 a8aebf9e and a0c1c4c6 for release 1.0, 6c9128ef and 8c92051a for release 1.1).

Verdicts::

    SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rxdsp_eco1: 31 passed; not applicable: rebuilt, levels, faults

lock compared the locked limits in both runs and passed, and record held each run's
21 figures to ``runs/signoff.csv`` (runs R11 and R13). Excerpts of release 1.1's report::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 389 s
    PASS  equiv        6 of 6 items passed, 1655 s
    PASS  slack        36 of 36 items passed, 2644 s
    PASS  rtl          7 of 7 items passed, 3291 s
    PASS  power        4 of 4 items passed, 3546 s
    PASS  mutants      2 of 2 items passed, 3694 s
    PASS  ir           2 of 2 items passed, 3716 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

============================== ================== ==================
Figure (report.json)           release 1.0        release 1.1
============================== ================== ==================
setup, func, slow              +0.1344 ns         +0.1344 ns
hold, func and shift, fast     +0.0578 ns         +0.0578 ns
power on the workload          43.235 mW          43.233 mW
IR drop                        0.2186 %           0.2186 %
DRC, router violations         0, 0               0, 0
coverage, lines and branches   99.68 %, 99.59 %   99.69 %, 99.60 %
mutants, control               93.3 %, 85 %       93.3 %, 85 %
cells added, removed           -                  22, 16
cells resized, moved           -                  0, 0
nets rerouted                  -                  81
============================== ================== ==================

The project's checks, from ``build/signoff/summary.txt``::

    signoff rxdsp            pass
    signoff rxdsp_eco1       pass
    scan-shift               pass
    xcheck                   pass
    check-floorplan          pass
    check-derates            pass
    check-clock-tree         pass
    check-sram-clocks        pass
    check-views              pass
    scan-shift-eco           pass
    xcheck-eco               pass
    check-floorplan-eco      pass
    check-derates-eco        pass
    check-clock-tree-eco     pass
    check-sram-clocks-eco    pass
    check-views-eco          pass
    signoff: pass, no failure outside signoff/pending

``check-views-eco`` includes the abstract's comparison (``PASS: build/eco1/views/rxdsp.lef
equals build/views/rxdsp.lef``). Release 1.1 is declared on commit ee9de01; the commits after
it change documents and the tools' log excerpts alone.

Not run
-------

``make signoff`` passes no ``--release`` to the sign-off, so its release bars were not
applied in this run. The proof of release 1.1 (``make equiv-eco``) runs in CI, not in
``make signoff``. The sign-off's faults check is not applicable, as before, and no mutant of
its draw fell in the changed logic (run R13).
