# Grenadier-RXDSP

Grenadier-RXDSP is the receive DSP of a 100BASE-T1 automotive PHY: a 416-tap echo canceller
(32 taps in flops, three tail banks of 128 taps in SRAM), a 16-tap FFE, an 8-tap DFE with the
PAM3 slicer, a 4-tap adaptive notch and one LMS engine that adapts them all from the slicer
error. It takes one 10-bit ADC sample and one transmit symbol every second cycle of dsp_clk
(156.25 MHz) and gives one decision 11 cycles later. It is one flat block on IHP SG13G2 with
seven 64x64 SRAMs, to be closed for AEC-Q100 Grade 1 with the aging derates of the
specification.

![Routed design, layout of run R08](runs/final.png)

The specification is `doc/plan.rst`, the ports and registers `doc/interface.rst`, the review
table `doc/design_review.rst` and the notes for chip integration `doc/integration.rst`.

## Status

**SIGNOFF PASS** on the layout of commit d11a5e0 (run R08: `signoff run signoff/rxdsp.toml
--record`, every check, both modes, slow, typical and fast corners, the workload's power and
the static IR drop): 29 checks passed; frozen, rebuilt, levels and faults had nothing to judge
and record wrote `runs/signoff.csv`. The later commits up to this README's leave that layout as
it is: the same final DEF and netlist, and the same GDS records but for the date fields, which
the GDS no longer carries. The figures below name their run;
`runs/table.rst` gives the commit of each, and `runs/R08-whole-signoff.rst` holds the report's
lines.

Two targets that the sign-off does not measure are still open, each with its figure below:
the project's clock trunk report (66 of 4,276 trunk nets fail) and global routing (one gcell
edge one track over the capacity held back for detailed routing, none over its tracks).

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
| throughput | 1 symbol in 2 cycles | 2.0 cycles per symbol | R08 (bench, workload run) |
| latency, strobe to decision | at most 12 cycles, fixed | 11 cycles, min = max | R08 (bench, every traffic run) |
| size | about 108,000 cells | 111,181 cells after synthesis, 109,208 without buffers and ties | R08 |
| setup, slow corner, aging derates | WNS >= 0 | +0.119 ns | R08 |
| hold, all corners | >= 0 | +0.058 ns (mission mode, fast corner); shift mode +0.080 ns | R08 |
| starting utilization | 60% | 60.0% at placement (R05); 63.3% routed | R05, R08 |
| outline | 1.5:1, long east-west | 2483.46 x 1655.64 um | R05 |
| transition, load, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | electrical check passes | R08 |
| clock skew at port registers, clock slew | sign-off limits | 0.052 ns (dsp_clk, slow), 126 ps | R08 |
| SRAM clocks | on time or slightly early, never late | 48 to 145 ps before the dsp_clk flops' median (2.044 ns, slow corner, layout's extraction) | R08 (`make report-sram-clocks`) |
| clock gates at the leaf level | each gate drives one leaf net | 1,903 gates of at most 8 sinks (267 from synthesis, split after placement) | R08 |
| clock trunk on Metal4/Metal5, double width; leaves on Metal2/Metal3 | trunk report clean | leaves clean; 66 of 4,276 trunk nets fail (listed in signoff/pending) | R08 |
| global routing | no overflow | no edge over its tracks; 1 gcell edge one track over the capacity held back for detailed routing | R08 |
| detailed routing, antennas | no violation | none; the sign-off's routing and antenna checks pass | R08 |
| DRC, LVS | clean | pass | R08 |
| static IR drop | 2% per rail | 0.167% VDD (2.0 mV), 0.142% VSS, fed over the TopMetal2 pins | R08 |
| power, workload | reported | 54.3 mW (clock 21.9 mW) | R08 |
| equivalence with the RTL | routed netlist equal to RTL | proved by the project's check in two steps (RTL to the netlist before the clock gate split, then to the routed netlist); the sign-off's rtl check passes (15,660 registers proved, the rest over 64 random runs with no difference) | R08 |
| coverage | 90% lines and branches | 99.7% lines, 99.6% branches | R08 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | R08 |
| gate-level simulation | bench passes from random starts | 24 of 24 | R08 |
| scan | 16 chains within one flop, shift through each | 1,020 to 1,021 flops; every chain shifts | R08 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views` | R08 |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS | R08 |

## Closed and open

Closed: the specification and review table, the reference model and its vectors, the full
RTL (frozen), the testbench with twelve runs, constraints by mode, the flow from RTL to GDS
(scan stitching, leaf-level clock gates, clock trees, routing, routed repair, fill, GDS), the
hand-off views, the project's own checks (derates, floorplan, scan shift, four-state outputs,
clock trunks), coverage in CI, and a whole sign-off run that passes (R08).

Open:

- The project's trunk report fails on 66 of 4,276 trunk nets: each has one or two pieces of
  up to 5.7 um on Metal2 or Metal3 at a buffer pin. On the case read in run R08 another trunk
  net's Metal4 wire runs over the pin's column, and the router steps along Metal3 to a free
  Metal4 track (signoff/pending). Splitting the clock gates tripled the trunk nets, and the
  count rose from 30 (R07) with them: the tree builder puts an inverter behind 1,880 of the
  1,903 gates (the kit's only gate cell is of size 1), so each short net from a gate to its
  inverter is trunk too (3,535 of the 4,276). Of the 66 failing nets, 47 are the tree's last
  level feeding the gates and 19 such nets behind a gate. Halving the trunk spacing gave 67.
  Four sinks a gate in place of eight gave 34 failing nets but 3,807 gates, more clock power
  in the layout's own estimate and five edges over capacity in global routing, so it was not
  taken.
- Global routing ends with one gcell edge one track over the capacity held back for the
  detailed router (none over its tracks), in the dense logic of the west column. Tried:
  routability-driven placement and narrow rail via stacks (which cleared it before the clock
  gates were split, R07); then, on the split-gate layout, three more passes of the
  incremental update, a full new route after the repair and 0.10 held back on Metal4, each
  still ending with one edge somewhere else; 0.60 held back on Metal2, which ended clean
  with the earlier repair margins and with one edge with the final ones; and a placement
  density of 0.65, which cleared it but left setup at +0.206 ns in the layout's own timing,
  too little for the sign-off's extraction. The edge moves from run to run, one track over,
  always with free tracks.
- The project's equivalence check proves the routed netlist equal to the RTL in two steps,
  through the netlist written before the clock gates are split. In one step, with the 1,636
  gate copies to place, it had no verdict after 2,340 s.
- Splitting the clock gates costs power: the tree above the gates toggles every cycle. The
  workload's power rose from 41.1 mW (R07) to 54.3 mW, and the clock's share from 8.9 to
  21.9 mW.
- The SRAM clocks come out 48 to 145 ps before the registers' median arrival, as the plan
  asks, but the tree builder is not told to keep them so; a later layout may differ, and
  `make report-sram-clocks` shows it.
- scan_en is held by case analysis in both modes, so its buffer tree is not timed after
  routing.
- A plain two-state gate simulation from a random start fails where a reset is held from
  power-up (the inferred clock gates stay shut); the sign-off's gate simulation, which
  applies such a reset, passes. See the plan's known weaknesses.
- Seven mutant survivors, read in `runs/R03-ci-checks.rst`, still want better tests.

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
    make views             # the hand-off views in build/views
    make report-sram-clocks  # clock arrival at each SRAM against the registers
    make signoff           # the whole sign-off run (about half an hour)

The build folder `build/` is made by the flow; keep it out of the repository.
