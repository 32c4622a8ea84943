# Grenadier-RXDSP

Grenadier-RXDSP is the receive DSP of a 100BASE-T1 automotive PHY: a 416-tap echo canceller
(32 taps in flops, three tail banks of 128 taps in SRAM), a 16-tap FFE, an 8-tap DFE with the
PAM3 slicer, a 4-tap adaptive notch and one LMS engine that adapts them all from the slicer
error. It takes one 10-bit ADC sample and one transmit symbol every second cycle of dsp_clk
(156.25 MHz) and gives one decision 11 cycles later. It is one flat block on IHP SG13G2 with
seven 64x64 SRAMs, to be closed for AEC-Q100 Grade 1 with the aging derates of the
specification.

![Placed design, run R02B](runs/place.png)

The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, the review
table `doc/design_review.rst` and the notes for chip integration `doc/integration.rst`.

## Status

The block is **not signed off**. It is synthesized, scan-swapped and placed at full size on
its designed floorplan and meets dsp_clk at placement. No clock tree, routing or GDS exists
yet, and no whole sign-off run has been made. Figures below come from commit d9a179a (RTL)
with the flow of the commits that followed it, as each run record says.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 symbol in 2 cycles | 2.0 cycles per symbol | bench, workload run |
| latency, strobe to decision | at most 12 cycles, fixed | 11 cycles, min = max | bench, every traffic run |
| size | about 108,000 cells, TAIL_BANKS 2 to 5 | 110,482 cells at TAIL_BANKS = 3 (first synthesis) | R01 |
| setup, slow corner, aging derates | WNS >= 0 | +0.167 ns, TNS 0 (placement, ideal clocks; +0.359 before the second slew repair) | R02C, R02B |
| starting utilization | 60% | 56.4% after placement; the single-bank east column starts at 39% | R02B |
| outline | 1.5:1, long east-west | 2562.84 x 1708.56 um | R02B |
| hold, slow and fast | >= 0 | not measured (no clock tree) | - |
| transition and load limits | 0.8 ns data, 0.4 ns clock | data slew clean at placement; the 448 SRAM A_DOUT pins exceed the kit view's max_capacitance | R02C |
| port budgets, uncertainty, derates | as locked | the early sign-off passes sdc, constrained, exceptions | make signoff-early |
| aging derates in the SDC | 1.12 / 1.09 late, 0.95 early | the derate check passes in both modes and corners | make check-derates |
| equivalence | netlist equal to RTL | synthesized and placed (scan-swapped) netlists proved equivalent, scan held off | make equiv, make equiv-place, R03 |
| static IR drop | 2% per rail | not measured (estimate 9.6 mV, 0.8%, in the plan) | - |
| clock trunks on Metal4/Metal5, double width | trunk report clean | not built yet | - |
| sign-off in both modes | SIGNOFF PASS | lock, design, bench and mutants pass (26 of 30, 17 of 20 in control); the rest not run | make signoff-ci, R03 |

## Closed and open

Closed: the specification and review table, the bit-exact reference model and its vectors,
the full RTL, the self-checking testbench (eleven runs, all passing in the sign-off's bench
check, mutants above their bars), constraints by mode, the flow through placement, the own checks of the derates and of
the floorplan, equivalence of the synthesized and the placed netlist with the RTL.

Open:

- Mutants pass their bars with 26 of 30 caught, and the seven survivors read in
  `runs/R03-ci-checks.rst` still want better tests.
- Gate-level simulation from random starts: the clock gates that synthesis infers stay closed
  while a reset is held from power-up, so in two-state gate simulation the registers behind
  them keep random values. The RTL's own clock gates are held open during reset. Not yet fixed.
- Starting utilization below 60% with three banks (the east column holds one bank).
- The SRAM A_DOUT capacitance limit, scan stitching, clock trees and the trunk report, routing,
  GDS, the hand-off views, power and IR drop, and the whole sign-off run.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS
counts), GNU make, Python 3 with numpy, OpenROAD and OpenSTA for pictures and own checks, and
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. Everything
that names those four tools is in `tools/`.

## Use

    make ci                # the test command, which .ci/run calls
    make bench             # the testbench, every run
    make place             # synthesis, floorplan, scan swap, power grid, placement
    make equiv             # last netlist against the RTL
    make signoff           # the whole sign-off run (hours)

The build folder `build/` is made by the flow; keep it out of the repository.
