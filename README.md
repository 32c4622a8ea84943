# Grenadier-RXDSP

Grenadier-RXDSP is the receive DSP of a 100BASE-T1 automotive PHY: a 416-tap echo canceller
(32 taps in flops, three tail banks of 128 taps in SRAM), a 16-tap FFE, an 8-tap DFE with the
PAM3 slicer, a 4-tap adaptive notch and one LMS engine that adapts them all from the slicer
error. It takes one 10-bit ADC sample and one transmit symbol every second cycle of dsp_clk
(156.25 MHz) and gives one decision 11 cycles later. It is one flat block on IHP SG13G2 with
seven 64x64 SRAMs, to be closed for AEC-Q100 Grade 1 with the aging derates of the
specification.

![Routed design, layout of run R06B](runs/final.png)

The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, the review
table `doc/design_review.rst` and the notes for chip integration `doc/integration.rst`.

## Status

The block is **not signed off**. The flow takes it from RTL to GDS at full size. The whole
sign-off run in both modes at all three corners (run R06A, layout of commit 03c49a9) passed 26
checks, DRC, LVS, IR drop, power, gate simulation and routing among them, and failed four:
one setup endpoint 6.5 ps short, a crossing entry that matched nothing, the sign-off's
register-by-register comparison with the RTL, and the missing run record. The first two are
fixed in the flow of commit b989704, whose layout passes the sign-off's slack, crossings,
clocks and electrical checks (run R06B). The other two stand in `signoff/pending` with the
trunk report's miss. The figures below name their run; `runs/table.rst` gives the commit of
each.

**RTL freeze.** The RTL is frozen at commit d9a179a, the last change under `rtl/`. From here
on an RTL change needs a reason from a report, a review or a failing test, written in its
commit.

**Outline.** The die is 2483.46 x 1655.64 um, die_area_um2 = 4,111,716, from the placed area
(2,412,205 um2 of cells and macros) at 60% starting utilization, 1.5:1 (run R05,
`scripts/die_outline.py`). The floorplan script holds it in `frozen_die`.

This one level is the whole hierarchy: the block is flat, and the sign-off times it flat, so
no flat-timing script across partitions is needed.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 symbol in 2 cycles | 2.0 cycles per symbol | bench, workload run |
| latency, strobe to decision | at most 12 cycles, fixed | 11 cycles, min = max | bench, every traffic run |
| size | about 108,000 cells | 111,188 cells after synthesis, 109,215 without buffers and ties | R05 |
| setup, slow corner, aging derates | WNS >= 0 | -0.0065 ns on one endpoint (R06A); +0.092 ns (R06B) | R06A, R06B |
| hold, all corners | >= 0 | +0.0015 ns (R06A), +0.025 ns (R06B), worst in shift mode | R06A, R06B |
| starting utilization | 60% | 60.0% at placement, 62% routed | R05 |
| outline | 1.5:1, long east-west | 2483.46 x 1655.64 um | R05 |
| transition, load, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | electrical check passes | R06A, R06B |
| clock trunk on Metal4/Metal5, double width; leaves on Metal2/Metal3 | trunk report clean | leaves clean; 40 of 1,295 trunk nets fail (listed in signoff/pending) | R05, R06B |
| global routing | no overflow | 30 gcell edges over the capacity held back for detailed routing, none over its tracks | R06B |
| detailed routing, antennas | no violation | none; the sign-off's routing and antenna checks pass | R06A |
| DRC, LVS | clean | pass | R06A |
| static IR drop | 2% per rail | 0.106% (1.27 mV), fed over the TopMetal2 pins | R06A |
| power, workload | reported | 41.0 mW (clock 8.8 mW) | R06A |
| equivalence | routed netlist equal to RTL | proved by the project's check (scan held off, scan outputs removed); the sign-off's rtl check fails to pair registers by name (pending) | R05, R06A, R06B |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | R06A |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | R06A |
| gate-level simulation | bench passes from random starts | 24 of 24 | R06A |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL on slack, crossings, rtl and record (R06A); slack and crossings pass in R06B | R06A, R06B |

## Closed and open

Closed: the specification and review table, the reference model and its vectors, the full
RTL (frozen), the testbench with twelve runs, constraints by mode, the flow from RTL to GDS
(scan stitching, clock trees, routing, routed repair, fill, GDS), the project's own checks
(derates, floorplan, scan shift, four-state outputs, clock trunks), coverage in CI, and
equivalence of the routed netlist with the RTL.

Open:

- The sign-off's rtl check pairs registers by name and fails on 2,185 of 6,220 paired
  registers, with about 10,000 unpaired on each side, where synthesis merged and renamed
  registers of the banks. The project's equivalence check proves the routed netlist equal
  to the RTL. Synthesis should keep every register by name before the next whole run
  (signoff/pending).
- No whole run has been made with `--record`, so `runs/signoff.csv` is missing
  (signoff/pending). The layout of b989704 has had only the partial run R06B.
- The trunk report fails on 40 trunk nets: the dsp_clk port net keeps 16.8 um at minimum
  width near its pin, and 39 trunk nets reach a buffer pin through 1 to 6 um of Metal2 or
  Metal3 (signoff/pending, run R05).
- Global routing ends with gcell edges over the capacity held back for the detailed router
  (all with free tracks), at the mouth of the history band between the bank-0 and bank-1
  macros. Widening that band and lowering the adjustments did not clear it.
- The clock gates stand where the RTL puts them, many high in the tree, and not at the
  leaves as the plan has them. The SRAM clocks fall within the registers' spread, not early.
- scan_en is held by case analysis in both modes, so its buffer tree is not timed after
  routing.
- A plain two-state gate simulation from a random start fails where a reset is held from
  power-up (the inferred clock gates stay shut); the sign-off's gate simulation, which
  applies such a reset, passes. See the plan's known weaknesses.
- Seven mutant survivors, read in `runs/R03-ci-checks.rst`, still want better tests.
- Hand-off views (LEF, Liberty per corner, SPEF) are not written yet.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS
counts), GNU make, Python 3 with numpy, OpenROAD and OpenSTA for pictures and own checks,
KLayout for the GDS, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Everything that names those four tools is in `tools/`.

## Use

    make ci                # the test command, which .ci/run calls
    make bench             # the testbench, every run
    make gds               # the flow from RTL to GDS
    make signoff-layout    # the sign-off's layout and timing checks on the routed design
    make equiv-final       # the routed netlist against the RTL
    make scan-shift        # shift through every scan chain of the routed netlist
    make xcheck            # four-state check of the outputs after reset
    make check-clock-tree  # the clock trunk report
    make signoff           # the whole sign-off run (about an hour)

The build folder `build/` is made by the flow; keep it out of the repository.
