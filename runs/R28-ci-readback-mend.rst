R28: CI with the readback mend
==============================

``.ci/run`` from a fresh clone of commit 23390a1 with an empty HOME and the locked limits
beside the clone. Every step passed::

    ci: lane SIM exit 0
    ci: lane SIM_D4 exit 0
    ci: lane MUTANTS_D4 exit 0
    ci: lane LAYOUT exit 0
    ci: lane LAYOUT_D4 exit 0
    ci: every step passed
    ci exit 0 after 2287 s

The run was not alone on the machine. A whole sign-off of release 1.1 ran beside its first
28 minutes and was killed by the kernel for lack of memory; a second one started in its last
7 minutes. The 38 min 7 s is therefore no measure of CI alone; it misses the 30-minute aim
all the same.

New in CI since R26 (commit 6a958d9):

- ``bench-eco-cross-mend`` and ``bench-rxdsp4-cross-mend``: each bench's fifo run on its copy
  without the readback mend fails as expected (``CROSS 6 PASS``, ``CROSS 7 PASS``).
- The derivative's layout lane builds the block from the copy without the mend, then the
  mend's ECO, and proves the routed ECO netlist against the mended RTL in three steps
  (``equiv-eco-rxdsp4``); release 1.1's lane runs its ECO with the mend and its three-step
  proof.

The clone built release 1.0's routed DEF (md5 a8aebf9ee1df), the derivative's block before
the ECO (270aca65919c, R19's), and both ECO layouts (release 1.1 5f5ad64f8135, rxdsp4
1236e89e0628) byte for byte as in the project's folder (R27). The derivative's mutant draw is
unchanged by the mend: the same five survivors (14, 27, 93, 94, 104) as in R19 and R25.
