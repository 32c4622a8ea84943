# Grenadier-RXDSP

Grenadier-RXDSP is the receive DSP of a 100BASE-T1 automotive PHY: a 416-tap echo canceller
(32 taps in flops, three tail banks of 128 taps in SRAM), a 16-tap FFE, an 8-tap DFE with the
PAM3 slicer, a 4-tap adaptive notch and one LMS engine that adapts them all from the slicer
error. It takes one 10-bit ADC sample and one transmit symbol every second cycle of dsp_clk
(156.25 MHz) and gives one decision 11 cycles later. It is one flat block on IHP SG13G2 with
seven 64x64 SRAMs, to be closed for AEC-Q100 Grade 1 with the aging derates of the
specification. Its derivative rxdsp4 has four tail banks (544 echo taps, nine SRAMs), the
size that the requirements plan, and is laid out and signed off on its own.

![Routed design, layout of run R11](runs/final.png)

![Routed derivative rxdsp4, layout of run R27 (R19's layout with the readback mend)](runs/rxdsp4_final.png)

The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, the review
table `doc/design_review.rst` and the notes for chip integration `doc/integration.rst`.

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | f40267d | R11 (whole sign-off, SIGNOFF PASS), R12 (release run from a clean clone) | first release |
| 1.1 | ee9de01, without the readback mend | R13 (ECO and its whole sign-off, SIGNOFF PASS), R14 (release run from a fresh clone with the locked limits beside it, SIGNOFF PASS for 1.0 and 1.1) | PCS ports in sign and magnitude (10 is -1, 11 illegal on pcs_tx_symbol), ID revision 0x02; a functional ECO on release 1.0's routed database. This layout lacks the readback mend and is replaced by the one below |
| 1.1 with the readback mend (not declared) | 278daed (layout) | R27 (the ECO with the mend and its whole sign-off, SIGNOFF PASS), R29 (the same layout under the release bars, SIGNOFF PASS, 31 passed); the release run is still to come | as above, and a tail bank's direct read is held off only by a strobe that starts a step, so a tail read answers while the strobe is held high before priming; the same ECO on release 1.0's routed database with two more cells; ID unchanged (0x5244_0302) |
| 2.0 (not declared) | 278daed (layout) | R15 to R19 (derivative rxdsp4, SIGNOFF PASS in R19), R22 to R26 (the open items of 2.0), R27 (the readback mend as an ECO on R19's layout, SIGNOFF PASS); the release run is still to come | four tail banks (544 echo taps, nine SRAMs), ID 0x5244_0402, its own outline and layout, with the readback mend |

## Readback mend (run R27)

Release 1.1 and the derivative rxdsp4 hold a tail bank's direct read off only for a strobe
that the primed FIFO can accept (`eco/readback_hold_rtl.patch`, the plan's "Readback"), so a
tail read answers within 18 cfg_clk cycles while afe_adc_strobe is high in every cycle before
priming. Release 1.0 and the first layout of release 1.1 hold it off for every registered
strobe and never answer such a read; release 1.0 keeps its RTL and layout, and the interface
document states its behaviour.

The fifo run of both benches now reads one tail tap of each bank with the strobe high in
every cycle before priming and requires each read within 18 cfg_clk cycles
(`eco/readback_hold_bench.patch`). It fails on the copies without the mend (`make
bench-eco-cross-mend`, `make bench-rxdsp4-cross-mend`, both in CI) and passes on the mended
ones.

Both layouts take the mend as an ECO on their signed-off routed databases, as release 1.1
was made: `flow/eco_mend.py` puts an AND of the strobe and `primed` in front of the one gate
that takes the strobe into the banks' direct reads, with a buffer beside the `primed`
register. Two cells are added and none removed; setup and hold in the layout's own timing
are those before the ECO, and the new path has 1.70 ns (1.1) and 1.67 ns (rxdsp4) of setup
slack. Fresh layouts from the mended RTL and a copy of the resynthesized cones were tried
first and not kept (R27). Both whole sign-offs pass with `--record`:
`SIGNOFF PASS rxdsp_eco1: 30 passed` and `SIGNOFF PASS rxdsp4: 30 passed`, each with its
[frozen] table and the ECO's goals, and every project check passes on both layouts (R27).
CI from a fresh clone of 23390a1 passes every step (R28). Under the release bars, with the
figures compared with R27's, release 1.1 with the mend gives `SIGNOFF PASS rxdsp_eco1: 31
passed` (R29). Neither design has had its release run.

## Release 2.0: the derivative rxdsp4 (release run still open)

Release 2.0 is the derivative rxdsp4, the block at TAIL_BANKS = 4, the size that the
requirements plan: 544 echo taps and nine SRAMs, with release 1.1's function and the readback
mend (ID 0x5244_0402). It is not declared yet: its release run (`make signoff` over all three
designs from a fresh clone of the release commit, with the release bars) has not been made. What is
closed and what stays open is listed below, each with its run.

**Release note, 2.0 (draft until the release run).**

- *Contents.* The derivative's patches in `derivative/` (the RTL change sets the default of
  TAIL_BANKS to 4; the rest are testbench patches), its flow settings `flow/rxdsp4.tcl` and
  make rules `flow/rxdsp4.mk`, its design description `derivative/rxdsp4.json`, its sign-off
  configuration `signoff/rxdsp4.toml` with the locked `signoff/rxdsp4.limits.toml` (which
  carries the outline as a goal on die_area_um2), and its checks: the bench at four banks
  with the dfe_clamp run, the cross runs on the three-bank RTL, an idle bank 3 and DFE
  accumulators that wrap, the dfe_clamp cases through the reference model, the mutant proofs,
  the floorplan, derate, trunk, SRAM clock, scan shift, four-state and view checks, and the
  equivalence proof of the routed netlist. The readback mend comes from release 1.1's
  patches and is laid in by the ECO of `flow/eco_mend.py` on the derivative's routed
  database, under the [frozen] table and goals of `signoff/rxdsp4.toml`.
- *Configuration.* make writes the sources as a copy (`make rxdsp4-src`: release 1.0's RTL,
  release 1.1's patches, then `derivative/*.patch` in name order) and a second copy without
  the readback mend (`make rxdsp4-base-src`). It lays the second out in `build/rxdsp4` (routed
  DEF md5 270aca65919c, R19's) and applies the mend's ECO in `build/rxdsp4/eco1` (`make
  rxdsp4`: routed DEF md5 1236e89e0628, GDS baa6ae4ba156), with the views in
  `build/rxdsp4/eco1/views`. Outline 2761.29 x 1840.86 um, fixed at RTL freeze (commit
  32dfa9d) and held by the floorplan check and the locked goal. Release 1.0 is unchanged and
  builds byte for byte (routed DEF and GDS md5 a8aebf9e and a0c1c4c6, as in R14); release
  1.1's ECO now carries the mend (routed DEF md5 5f5ad64f8135, GDS c819710ae3b8), and its
  layout without the mend (6c9128ef and 8c92051a) builds at commit c1ea311.
- *For the PHY top.* Ports, port names, budgets, clocks, resets, register map, code map,
  readback, latency (11 cycles) and throughput (2 cycles per symbol) are those of release
  1.1 with the mend; outline,
  pins, macros, power and IR, ID and echo span differ, as `doc/integration.rst` lists.
- *Known limits.* Listed under "Open and known weak for rxdsp4" below.

**RTL freeze.** The derivative's RTL froze after its first full pass (run R16) at commit
32dfa9d, where `derivative/tail_banks_4.patch` came in; the placed timing of R15 needed no
pipeline change. Later changes to the derivative's patches are the testbench patches
(`derivative/tb_*.patch`), each for a failing run, a mutant survivor or a review item.

**Outline.** 2761.29 x 1840.86 um (5,083,148 um2), from the trial's placed area of
2,987,138 um2 at 60%, 1.5:1, by release 1.0's rule (run R15, `scripts/die_outline.py`), fixed
in `flow/rxdsp4.tcl` at commit 8bd1ec5, held by `make check-floorplan-rxdsp4` and, since
commit 92cd029, by the goal die_area_um2 <= 5,083,149 um2 in the locked limits of rxdsp4.

**rxdsp4 with the readback mend, SIGNOFF PASS (run R27, layout of commit 278daed: R19's
layout, routed DEF md5 270aca65919c, with the mend's ECO, 1236e89e0628).** The whole
sign-off in both modes with the locked limits beside the project and `--record` gave
`SIGNOFF PASS rxdsp4: 30 passed; not applicable: rebuilt, levels, faults, record` in 75
minutes, with the outline goal and the ECO's [frozen] table and goals compared. Every
project check passed on that layout (R27). Before the mend the same layout passed as R19 and
R25.

| target (rxdsp4) | specification | measured | run |
|---|---|---|---|
| throughput, latency | 2 cycles per symbol; at most 12 cycles, fixed | 2.0; 11 cycles, min = max | R27 |
| size | about 108,000 cells (the locked bar reads 216,000 and allows 1.5 times it) | 133,714 after synthesis of the mended RTL (131,197 without buffers and ties, the sign-off's count), 20,318 registers; the layout's synthesis without the mend has 133,890 | R15, R27 |
| setup, slow corner, aging derates | WNS >= 0 | +0.153 ns (func), +4.96 ns (shift) | R27 |
| hold, all corners | >= 0 | +0.049 ns (fast, func), +0.060 ns (fast, shift) | R27 |
| outline | placed area at 60%, 1.5:1, fixed at RTL freeze | 2761.29 x 1840.86 um; floorplan check and the locked goal on die_area_um2 pass | R15, R27 |
| floorplan | bank 3 north-east, A3/A2 wall at the center line, PCS pins in bank 2's band | as planned; port registers within 100 um of their pins (placed database; the ECO moves no cell) | R27 (`make check-floorplan-rxdsp4`) |
| new four-bank paths | met at placement within about 5% of the period | bank 3 into bank 1 +0.461 ns, PCS in +1.746 ns, out +0.913 ns at placement | R15 |
| scan | 16 balanced chains | 1,269 or 1,270 flops; every chain shifts | R27 |
| clock trunk, leaves | Metal4/Metal5 at double width; Metal2/Metal3 | trunk report clean (1,374 trunk, 4,817 leaf nets) | R27 |
| SRAM clocks | on time or early at all nine | 217 to 358 ps before the registers' median | R27 |
| global routing | no edge over its tracks or the held capacity | none over its tracks; 1 edge one track over the held capacity (FFE update logic); a local density limit did not clear it (R22) | R19, R22 |
| readback mend, ECO | frozen: ports, pins, pin order, outline, clock tree, placement; at most 2 cells added, none removed, resized or moved, 30 nets rerouted (plan, derivative) | unchanged; 2, 0, 0, 0; 5 nets; the mend's path +1.67 ns | R27 |
| detailed routing, DRC, LVS, antennas | clean | clean | R27 |
| static IR drop | 2% per rail | 0.169% VDD (2.03 mV); grid derived again for four banks in the plan | R27 |
| power, workload | reported | 45.36 mW at the typical corner | R27 |
| equivalence | routed netlist equal to the derivative's RTL | the routed ECO netlist proved equal to the mended RTL in three steps (`make equiv-eco-rxdsp4`, in CI); the sign-off's rtl and equiv checks pass | R27, R28 |
| coverage, mutants | 90%; the sign-off's bars | 100% lines, 100% branches; 28 of 30, 17 of 20; mutant 19 falls in the mend and is caught | R27 |
| mutant survivors | proved or killed (review H-11) | the same five as before the mend; 94 proved on its unit from the dsp reset; 14 differs at its unit only by an update with a step of 0; 27, 93 and 104 undecided after two or three attempts; the four stay argued equivalent | R23, R27 |
| DFE saturation | reached and compared (review H-12) | tap 5 held at both limits by `+test=dfe_clamp`; the reference model agrees on both cases; a wrapping copy fails | R24 |
| bench at four banks | every run passes; a missing or idle bank 3 fails; a tail read before priming answers with the strobe held high | 12 of 12 entries; the three-bank build, an idle bank 3, wrapping DFE accumulators and the copy without the mend fail | R27, R28, `make bench-rxdsp4-cross`, `make bench-rxdsp4-idle-bank`, `make bench-rxdsp4-dfe-clamp-variant`, `make bench-rxdsp4-cross-mend` |
| release 1.0, the derivative before the ECO | byte for byte | routed DEF and GDS md5 of 1.0 as in R14, the derivative's block as R19's | R27, R28 (built in empty build folders) |
| CI | covers the derivative; aims at 30 minutes | every step passes; 48 min 30 s from a fresh clone of 6a958d9 with an empty HOME, alone (R26); 38 min 7 s from a fresh clone of 23390a1, not alone (R28): aim missed | R26, R28 |

Open and known weak for rxdsp4:

- The release run of 2.0 and of release 1.1 with the readback mend (`make signoff` over all
  three designs from a fresh clone, with the release bars) has not been made, so neither is
  declared. The release bars were applied to rxdsp4 alone in R21, before the mend, and to
  release 1.1 with the mend alone in R29; no recorded run has applied them to release 1.0 or
  to rxdsp4 with the mend.
- The mended designs stand on ECOs of their earlier layouts. Laid out afresh from the mended
  RTL, both missed the margin that sign-off needs on the FFE's sums (+0.010 ns at four banks,
  +0.007 ns at three in the layout's own timing, where the signed-off layouts read +0.264 and
  +0.256 ns), so a later RTL change that is laid out anew needs closure work there (R27).
- Global routing's one edge over the held capacity, with the routed repair's updates seeing
  up to seven; the cause is the FFE's update logic, as in release 1.0. The one attempt at it
  (a local density limit of 60% over that logic, R22) moved the tightest spot and was not
  kept. Detailed routing is clean.
- Four mutant survivors (14, 27, 93, 104) stay argued equivalent (R10's arguments, R23): the
  equivalence checker left 27, 93 and 104 undecided after a search of up to 1,700 s, and
  refuted 14 at its unit, where the difference is an update with a step of 0 that no output
  shows. Only 94 is proved. The proofs (`make proofs-rxdsp4-mutants`, about 35 minutes) are
  not in CI or `make signoff`.
- Only DFE tap 5 is driven into its limits; a clamp to any value from 0x7FFE8000 up (or below
  -2^31 + 2^15) gives the same coefficient and would pass (R24).
- The depth, code_map, saturation, limits and dfe_clamp runs freeze the tail and cannot see
  bank 3; the other runs catch an idle bank 3 from symbol 576 on, and the short case's runs
  with only 12 to 15 errors.
- CI misses its 30-minute aim: 48 min 30 s from a fresh clone of 6a958d9 alone (R26), and
  38 min 7 s from a fresh clone of 23390a1 with a whole sign-off beside it (R28), every step
  passing, against 24 min 50 s in R20. In R26 its time went into five single-threaded
  compiles of the bench's simulation model, side by side with the two layout lanes; R28 did
  not time CI alone.
- A whole sign-off beside CI's five lanes runs out of memory on this machine (48 GiB): the
  first sign-off of release 1.1 with the mend was killed by the kernel (R27). Whole sign-offs
  run alone.

## Release 1.1

Release 1.1 is a functional ECO on release 1.0's routed database, which make still builds
from 1.0's own RTL and scripts. The RTL changes and the testbench and model changes are
patches in `eco/` that make applies to a copy (`make eco-src`). `flow/eco_cones.py` compares
release 1.0's synthesized netlist with that of the copy without the readback mend and finds
6 changed register inputs and 22 cells to add, and `flow/eco_mend.py` adds the mend's two
cells; `flow/eco.tcl` adds them to the routed database beside the logic that they join,
removes the 16 cells left without loads, and routes only the touched nets. Ports, pins, pin
order, outline, clock tree and the placement of every other cell are unchanged, which the
sign-off's frozen check confirms against release 1.0's routed DEF. The plan's section
"Release 1.1" derives the ECO's bounds and gives what a metal-only change would have needed.

The ECO's own sign-off configuration is `signoff/rxdsp_eco1.toml`, with the same locked
limits, a [frozen] table and goals on the ECO's figures. **Release 1.1 with the readback
mend, SIGNOFF PASS (run R27, layout of commit 278daed, routed DEF md5 5f5ad64f8135).** The
whole sign-off in both modes with the locked limits beside the project and `--record` gave
`SIGNOFF PASS rxdsp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record` in 67
minutes, and every project check passed on that layout (scan shift, four-state outputs,
floorplan, derates, trunk report, SRAM clocks, view checks, abstract equal to 1.0's). The
project's own proof of the routed ECO netlist against the mended RTL passes in three steps
(`make equiv-eco`, in CI). Its release run (`make signoff` from a fresh clone) has not been
made.

The first layout of release 1.1, without the mend, was declared on commit ee9de01 after its
whole run R13 (`SIGNOFF PASS rxdsp_eco1: 30 passed`) and its release run R14 (`make signoff`
from a fresh clone of ee9de01: `SIGNOFF PASS rxdsp: 30 passed` and `SIGNOFF PASS rxdsp_eco1:
31 passed`, lock compared in both, every project check passing, in 2 h 14 min). The mended
layout replaces it; that layout builds at commit c1ea311 (`make eco`).

| target (release 1.1) | specification | measured | run |
|---|---|---|---|
| frozen: ports, pins, pin order, outline, clock tree, placement | unchanged but for the ECO | unchanged; 16 removed cells, each listed | R27 (frozen) |
| cells added, removed, resized, moved | at most 24, 25, 0, 0 (plan, "Release 1.1") | 24, 16, 0, 0; 9 of the new cells take size 2 | R27 |
| nets rerouted | at most 150 | 85, on Metal1 to Metal5 | R27 |
| router violations, wiring | none | 0, 0 | R27 (ECO stage) |
| changed paths | setup and hold met | code map at least 4.6 ns setup and 0.16 ns hold (R13); the mend's path +1.70 ns setup; worst slack of the layout's timing unchanged | R13, R27 (ECO stage) |
| bench on the patched copy | every run passes | 12 of 12 (with `+test=code_map` and the fifo run's tail reads before priming), latency 11, 2.0 cycles per symbol | R27 |
| coverage, mutants on the patched copy | 90%; 26 of 30, 14 of 20 | 99.69% lines, 99.60% branches; 28 of 30, 17 of 20 | R27 |
| cross runs | 1.1 bench fails on 1.0 RTL, 1.0 bench on 1.1 RTL, 1.1 bench on 1.1 RTL without the mend | all fail as expected | R27 (`make bench-eco-cross`), R28 (CI) |
| setup, hold (slow, fast; both modes) | >= 0 | +0.134 ns, +0.058 ns | R27 (whole sign-off) |
| electrical, clocks, DRC, LVS, antennas, IR | pass | pass; IR drop 0.219% (2.62 mV); 43.23 mW on the workload | R27 |
| equivalence | routed netlist equal to the patched RTL | sign-off's equiv and rtl pass; the project's proof passes in three steps (mended RTL to its synthesized netlist, to the ECO's stitched netlist, to the routed netlist), and its middle step fails against release 1.0's netlist at 34 points (`make equiv-eco-cross`) | R27, R28 (CI) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS rxdsp_eco1: 30 passed, with `--record` | R27 |

## Status

**Release 1.0, SIGNOFF PASS.** Release 1.0 is the commit that adds `runs/R12-release-1.0.rst`.
Its release run (R12) was `make signoff` from a clean clone of commit 88628ac: it built
everything from the checkout, ran the whole sign-off (every check, both modes, slow, typical
and fast corners, the workload's power and the static IR drop) and then the project's checks
(scan shift, four-state outputs, floorplan, derates, the clock trunk report, the SRAM clocks
and the hand-off views). Verdict `SIGNOFF PASS rxdsp: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults`, and every project check passed, in 62 minutes. lock had nothing to
compare in the clone's folder; run R11 (`make signoff` with `--record` in the project's own
folder, on the identical layout of commit 0d87c97) compared the locked limits and passed, and
wrote `runs/signoff.csv`. The commits after 88628ac change only CI's equivalence job (clock
gates read as enables between two netlists, which `make signoff` does not run) and documents.
`signoff/pending` is empty. The figures below name their run; `runs/table.rst` gives the
commit of each.

One target that the sign-off does not measure stays open: global routing ends with one gcell
edge one track over the capacity held back for detailed routing (detailed routing is clean).

**RTL freeze.** The RTL is frozen at commit d9a179a, the last change under `rtl/`. From here
on an RTL change needs a reason from a report, a review or a failing test, written in its
commit.

**Outline.** The die is 2483.46 x 1655.64 um, die_area_um2 = 4,111,716, from the placed area
(2,412,205 um2 of cells and macros) at 60% starting utilization, 1.5:1 (run R05,
`scripts/die_outline.py`). The floorplan script holds it in `frozen_die`, and the limits hold
it as a goal.

This one level is the whole hierarchy: the block is flat, and the sign-off times it flat, so
no flat-timing script across partitions is needed.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 symbol in 2 cycles | 2.0 cycles per symbol | R11 (bench, workload run) |
| latency, strobe to decision | at most 12 cycles, fixed | 11 cycles, min = max | R11 (bench, every traffic run) |
| size | about 108,000 cells | 111,181 cells after synthesis, 109,208 without buffers and ties | R11, R12 |
| setup, slow corner, aging derates | WNS >= 0 | +0.134 ns (mission mode); shift mode +5.12 ns | R11, R12 |
| hold, all corners | >= 0 | +0.058 ns (fast, both modes); +0.284 ns at the slow corner | R11, R12 |
| die area | 4,111,716 um2 at most | 4,111,716 um2 | R11 (goals) |
| starting utilization | 60% | 60.0% at placement (R05); 62.8% routed | R05, R11 |
| outline | 1.5:1, long east-west | 2483.46 x 1655.64 um | R05 |
| transition, load, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | electrical check passes in both modes, scan_en's tree included | R11, R12 |
| clock skew at port registers, clock slew | sign-off limits | 0.046 ns (dsp_clk, slow), 126 ps | R11, R12 |
| SRAM clocks | on time or slightly early, never late | 112 to 291 ps before the dsp_clk registers' median (1.935 ns, slow corner); `make check-sram-clocks` in `make signoff` | R11, R12 |
| clock gates | near their registers, split only by band | 294 gates (267 from synthesis, 27 band copies) | R11, R12 |
| clock trunk on Metal4/Metal5, double width; leaves on Metal2/Metal3 | trunk report clean | clean: 1,151 trunk and 3,864 leaf nets | R11, R12 |
| global routing | no overflow | no edge over its tracks; 1 gcell edge one track over the capacity held back for detailed routing | R11, R12 |
| detailed routing, antennas | no violation | none; the sign-off's routing and antenna checks pass | R11, R12 |
| DRC, LVS | clean | pass | R11, R12 |
| static IR drop | 2% per rail | 0.219% VDD (2.62 mV), 0.176% VSS, fed over the TopMetal2 pins | R11, R12 |
| power, workload | reported | 43.2 mW (clock 10.7 mW; R08 with all gates at the leaves: 54.3 and 21.9 mW) | R11, R12 |
| equivalence with the RTL | routed netlist equal to RTL | the project's check proves it in two steps in CI (RTL to the netlist before the band split, then to the routed netlist, reading library clock gates as enables); the sign-off's rtl check passes (15,660 registers proved, the rest over 64 random runs with no difference) | R11, R12 (rtl check); the two-step proof on the same layout, also in CI |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | R11, R12 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20; the five survivors argued equivalent in R10 | R11, R12 |
| gate-level simulation | bench passes from random starts | 24 of 24 | R11, R12 |
| scan | 16 chains within one flop, shift through each | 1,020 to 1,021 flops; every chain shifts | R11, R12 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, trunk report | built and checked by `make views` | R11, R12 |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS | R11, R12 |

## Closed and open

Closed: the specification and review table, the reference model and its vectors, the full
RTL (frozen), the testbench with twelve runs, constraints by mode (scan_en timed in shift),
the flow from RTL to GDS (scan stitching, band-split clock gates, clock trees, routing, routed
repair, the trunk pin stage, fill, GDS), the hand-off views and their checks, the project's own
checks (derates, floorplan, scan shift, four-state outputs, clock trunks, SRAM clocks, views),
the early check and coverage in CI, and a whole sign-off run with the project's checks that
passes (R11). Release 1.1 with the readback mend (the ECO, its sign-off configuration, its
three-step equivalence proof in CI, its views and checks) passes its whole sign-off and every
project check in run R27; its release run is open.

Open and known weak:

- No mutant of the sign-off's draw fell in release 1.1's code map logic; hand-made variants of
  that logic each fail `+test=code_map` (run R13). Mutant 19 (`primed` stuck at 1 in
  `step_next`) falls in the readback mend, and the fifo run catches it in both designs (R27,
  R28).
- Release 1.1 with the readback mend reads the same ID (0x5244_0302) as its first layout of
  commit ee9de01, so software cannot tell them apart; the first layout is replaced and is not
  to be delivered.
- The sign-off's `--release` option was not applied in the release runs R12 and R14; `make
  signoff` now passes it, and no release run has been made with it yet. It was applied to
  single designs: rxdsp4 before the mend (R21) and release 1.1 with the mend (R29), both
  SIGNOFF PASS.

- Global routing ends with one gcell edge one track over the capacity held back for the
  detailed router (two during the routed repair's updates), with free tracks, in the FFE's
  adder logic in the west column at (345.6, 446.4) to (374.4, 475.2) um. Detailed routing is
  clean. Tried before (R08): routability-driven placement, narrow rail via stacks, more
  incremental passes, a full route after repair, more held back on Metal4 and Metal2, and a
  lower placement density, which cleared it at too high a setup cost. A local density limit
  over those adders is the next try (run R09).
- Setup is +0.134 ns at sign-off, on the FFE's sums behind a gate against ungated launches;
  the layout's own timing reads 0.12 ns more, and the flow's repair margins (0.30 to 0.35 ns)
  cover that difference.
- The equivalence check runs in two steps, through the netlist written before the band split;
  between the two netlists it reads library clock gates as the enables of their flops, since
  synthesis's twin gates (two on one enable) leave copies that it cannot pair otherwise.
- Five mutant survivors (14, 26, 93, 94, 104) are argued equivalent in `runs/R10-mutants-and-depth.rst`
  with a lockstep comparison over the bench's stimulus, not proved. At four banks (R23) the
  equivalence checker proves 94 on its unit; the other four stay argued.
- The timing models carry no derates on their output arcs and clock tree delays, whatever the
  constraints give, and the top derates the block's instance (`doc/integration.rst`). Only
  the input checks show the derates a model was written with, so the view check holds the
  inputs to 5 ps of flat. `make check-views-wrong-derates` shows it failing on a fast model
  written with the slow derates. On the cfg_clk inputs alone that model would leave under
  1 ps of margin.
- A plain two-state gate simulation from a random start fails where a reset is held from
  power-up (the inferred clock gates stay shut); the sign-off's gate simulation, which
  applies such a reset, passes. See the plan's known weaknesses.
- CI covers release 1.0 with its ECO and the derivative rxdsp4, in five lanes side by side
  (see the derivative's section for its time). With release 1.0 and 1.1 alone it took
  20 min 56 s from a fresh clone of ee9de01 (run R14).

## Release 1.0

Release 1.0 is the block as signed off in runs R11 and R12, with TAIL_BANKS = 3 (three tail banks of
128 taps, seven SRAMs). It contains the RTL, the specification, interface and integration
documents, the reference model and its vectors, the testbench, the constraints of both modes,
the flow from RTL to GDS, the sign-off configuration and limits, and the project's checks.
The hand-off views (GDS, abstract, timing models and parasitics per corner, netlist, both
modes' constraints and the trunk report) are built from the checkout by `make views` and are
not committed. Known limits are those under Open and known weak above; TAIL_BANKS = 2, 4 and 5
were synthesized and floorplanned (runs R01, R04) but not laid out or signed off.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS
counts), GNU make, Python 3 with numpy, OpenROAD and OpenSTA for pictures and own checks,
KLayout for the GDS, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Everything that names those four tools is in `tools/`.

## Use

    make ci                # the test command, which .ci/run calls
    make bench             # the testbench, every run
    make gds               # the flow from RTL to GDS
    make views             # the hand-off views in build/views, and their checks
    make check-views-wrong-derates # the timing view check on a fast model with the slow derates, which must fail
    make signoff           # releases 1.0 and 1.1 and the derivative from the checkout, their whole sign-offs under the release bars and the project's checks
    make eco               # release 1.1: the patched copy, its synthesis and the ECO stage (code map and readback mend) on release 1.0's routed database
    make views-eco         # release 1.1's views in build/eco1/views, and their checks
    make bench-eco         # release 1.1's bench on the patched copy
    make bench-eco-cross   # each release's bench on the other release's RTL, and on 1.1 without the readback mend, which must fail
    make bench-eco-cross-mend    # release 1.1's bench on its RTL without the readback mend, which must fail
    make rxdsp4            # the derivative at four banks: flow of the copy without the mend in build/rxdsp4, the mend's ECO, GDS and views in build/rxdsp4/eco1
    make rxdsp4-eco        # the readback mend as an ECO on the derivative's routed database
    make equiv-eco-rxdsp4  # the derivative's routed ECO netlist against its mended RTL, in three steps
    make bench-rxdsp4      # the derivative's bench at four banks
    make bench-rxdsp4-cross      # the four-bank bench on release 1.1's three-bank RTL, which must fail
    make bench-rxdsp4-cross-mend # the four-bank bench on the derivative's RTL without the readback mend, which must fail
    make bench-rxdsp4-idle-bank  # the four-bank bench on a copy whose bank 3 adds nothing, which must fail
    make bench-rxdsp4-dfe-clamp-variant  # the dfe_clamp run on a copy whose DFE accumulators wrap, which must fail
    make model-check-dfe-clamp-rxdsp4    # the dfe_clamp run's two cases through the reference model
    make model-check-dfe-clamp-rxdsp4-bad  # the same check on a case with one changed slicer error, which must fail
    make proofs-rxdsp4-mutants   # the derivative's mutant survivors against their units, by the equivalence checker
    make proofs-rxdsp4-mutants-caught  # the same proof on mutant 90, which the bench kills, which must end as different
    make report-bank-paths-rxdsp4  # worst paths of the four-bank groups on the placed database
    make equiv-eco         # release 1.1's routed netlist against the patched RTL, in three steps
    make equiv-eco-cross   # its middle step against release 1.0's netlist, which must find a difference
    make signoff-early     # the sign-off's early check on the placed design
    make signoff-layout    # the sign-off's layout and timing checks on the routed design
    make equiv-final       # the routed netlist against the RTL
    make scan-shift        # shift through every scan chain of the routed netlist
    make xcheck            # four-state check of the outputs after reset
    make check-clock-tree  # the clock trunk report
    make check-sram-clocks # clock arrival at each SRAM against the registers

The build folder `build/` is made by the flow; keep it out of the repository.
