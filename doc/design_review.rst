=============================
Grenadier-RXDSP design review
=============================

The plan was reviewed against the requirements before design work started. Each case
below is a failure that was worked through the plan step by step, with its fix, which the
specification and the interface document now carry. DR-01 to DR-12 come from the review of
the architecture, and DR-13 to DR-17 from a second review of the specification. DR-29 to DR-34 come from a review
of the release 1.1 change, made from the requirements, the plan and the change alone before
the layout work. The last
column names the testbench run or run record that shows the fix. The testbench runs named
there pass in the sign-off's bench check at three banks. Entries that need a layout run
that does not exist yet are marked planned; those that a routed run now covers name it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-01. The toggle handshakes have separate resets. After a dsp reset alone the cfg
       side finds the returned toggle equal to its next request and raises cfg_ack while the
       dsp side is still in reset, and the write is lost. With no access during the reset,
       the release replays the last write over the defaults. A cfg reset alone during a
       readback makes the old response answer the next read.
     - high
     - Each domain synchronizes the other's reset and clears its own half of every
       handshake while either reset is asserted. Pending requests are dropped, cfg_ack
       stays low for accesses that need the dsp side while it is in reset, and the control
       registers are sent again after the dsp release.
     - ``+test=dsp_reset``, ``+test=cfg_reset``, ``+test=resets``, and ``+test=dsp_reset``
       from a random start
   * - DR-02. An error reaches the banks about 10 cycles after its strobe, which is 3 to 5
       strobes depending on the spacing. A burst followed by a gap lets e8[m+128]
       overwrite e8[m] while taps 122 to 127 of period m still need it, and the swap drifts
       off the block boundary, so a half goes active with taps two periods old.
     - high
     - Errors are tagged by their strobe and written at step j+6. A period of errors
       starting at m is processed in steps m+70 to m+133, and periods are phased so that the
       shadow half is complete at a block boundary.
     - ``+test=bursts``, also from a random start
   * - DR-03. The history SRAM gives one read per step, but refetching five words for each
       filter window of 35 symbols takes 62 of the 64 slots at four banks and 78 at five,
       so the banks fall behind.
     - high
     - Each bank keeps rings of five words for the filter and six for the gradient. That is
       8 history reads per bank in 64 steps, 40 of the 64 slots at five banks.
     - ``+test=bursts`` at three banks, with the SRAM wrapper's assertion on the history
       macro, and synthesis at five banks in run R01. A simulation at five banks is
       planned.
   * - DR-04. A notch predictor fed with the slicer error after its own correction forms an
       all-pole filter, e = r / (1 + W). A tone at a quarter of the symbol rate, 27.5 dB
       over the noise, fell by only 4.7 dB, against 25.7 dB with the residual taken before
       the notch.
     - high
     - The notch predicts from the residual r[n], the slicer input before the notch minus
       the decision level, registered beside e8[n], and updates with e8[j] r[j-i].
     - ``+test=tone``, which requires the mean square error to fall by at least 6 dB (7.8 dB
       at three banks), and the model's report on the tone case with freeze_notch on and
       off (``python3 model/make_cases.py --report``): the last 500 symbols' mean square
       error is 162 with the notch and 469 with it frozen.
   * - DR-05. Bank columns of fixed width keep the regions near 60% only at TAIL_BANKS = 4.
       At 3 the west column would run at 76 to 86%, and at 5 there is no place for bank 4.
     - high
     - Column widths follow each region's placed area at 60%, bank bands may reach west
       past their macros, and banks go into slots by index for 2 to 5 banks.
     - the floorplan check on the placement of run R02, which passes at three banks (west
       column 59.7%, bank columns 60.0% and 39.3%), and run R04, the floorplan at 2 and 5
       banks (every two-bank column at 60%, a bank alone in its column under-filled).
   * - DR-06. A direct readback read after a gap of 8 cycles is followed by a strobe whose
       step reads the same macro in the next cycle. The macro is read in two consecutive
       cycles and the readback captures the filter's word.
     - medium
     - The bank avoids the case altogether. A direct read is issued only when neither the
       step pulse nor a registered strobe that the primed FIFO can accept is high, so the
       cycle A of a step can never follow it. The SRAM wrapper asserts that no read follows a read.
     - ``+test=registers`` with a readback pending while strobes stop and restart at each
       cycle offset, and the SRAM wrapper's assertion in every run
   * - DR-07. A freeze at step 30 of a period stops the writes, yet the half-written
       shadow goes active after 64 steps with taps 60 to 127 two periods old, and frozen
       periods keep swapping.
     - medium
     - Freeze and step size are sampled at a period's first step and held for the period.
       A frozen period writes nothing and does not swap.
     - ``+test=freeze``
   * - DR-08. After a dsp reset alone the pairing offset of the FIFO depends on what the
       AFE wrapper still held. The first strobes underflow or pair a sample with a later
       symbol, which shifts the echo by taps.
     - medium
     - After the release the FIFO takes symbols and ignores strobes until it holds the
       depth set in FIFO.depth.
     - ``+test=dsp_reset``
   * - DR-09. Block sums stay in the lanes for only two cycles, so banks 1 and up cannot
       wait a block, and the 736 bits of a bank would have to cross 1.6 mm in two cycles.
     - medium
     - Each bank has an output shift register that sends one sum per strobe into a cascade
       ending at bank 0, one hop per strobe, and the far banks start early by their hop
       count.
     - ``+test=workload`` at the full rate, and the placed timing of run R02, in which no
       dsp_clk path fails after repair
   * - DR-10. A read captured at the end of cycle B is one cycle after the macro's sampling
       edge, which needs 5.87 + 0.35 + 0.19 = 6.41 ns before any wire or buffer.
     - medium
     - Reads are issued one step ahead and captured two edges after the macro's A_CLK edge,
       straight into the lane copies, under a two-cycle multicycle written from A_CLK. No
       macro is read in the cycle after a read.
     - the SRAM wrapper's assertion in every run, and run R11, whose sign-off slack check
       times every SRAM read path in both modes at all three corners and passes (worst
       setup +0.134 ns, on an FFE sum, not on a read)
   * - DR-11. Clocking the SRAMs late on purpose makes their input hold worse (A_DIN needs
       1.04 ns at the slow corner), and every 0.5 ns of lateness adds a delay cell on about
       134 pins of each macro.
     - medium
     - The SRAM clocks are on time or slightly early, and the hold cells on the macro inputs
       are counted in the bank area.
     - run R11: routed hold at the SRAM data inputs +0.284 ns (slow); the block's worst hold
       is +0.058 ns (fast). Each SRAM clock has its own buffer and arrives 112 to 291 ps
       before the dsp_clk registers' median (``make check-sram-clocks``, in ``make signoff``).
   * - DR-12. Metal4 is obstructed over the whole macro and Metal5 runs east-west, so a
       clock spine along the center line over the macro walls can neither branch nor hold a
       buffer, and the history band is boxed in.
     - medium
     - The spine runs north-south on Metal4 along the east side of the west column, with
       Metal5 branches into each band, buffered there. History words are pipelined through
       the west column.
     - run R11: the trunk report passes on all 1,151 trunk nets; global routing ends with
       one gcell edge one track over the held-back capacity, in the west column and not at
       the walls
   * - DR-13. Only a lower bound was set on the FIFO depth (no underflow). A larger depth
       makes x[n] older than the newest symbol whose echo is in sample n, so the newest
       echo falls outside the canceller's taps.
     - high
     - The depth is bounded from both sides. The pairing offset must equal the echo delay
       from pcs_tx_symbol to the ADC strobe at the ports, with the elastic buffer at its
       start fill, and the FIFO must not run empty or overflow.
     - ``+test=fifo`` for priming, underflow and overflow. The echo delay itself is
       measured at chip level.
   * - DR-14. A reset of one domain that reaches the other domain's running logic
       asynchronously can leave a control register holding a mixture of old and new bits.
     - high
     - Each domain takes the other's reset only through a two-flop synchronizer, as a
       synchronous clear of its own half of each handshake. Held data is not reset, and the
       control registers are sent again after either reset.
     - ``+test=resets``, and the sign-off crossing check, which passes in runs R07, R08 and R11
   * - DR-15. A dsp reset during a register access can hang the port, because the
       acknowledge would have to come from a side that no longer knows the request.
     - high
     - The cfg side keeps the access until it is acknowledged and issues it again once
       both halves are out of reset and the dsp side is ready.
     - ``+test=dsp_reset``, ``+test=resets``
   * - DR-16. Taps are processed oldest first, so the last coefficient word of an LMS
       period, which holds the bank's newest taps, is written in the swap step after its half
       has become active. Sent to the shadow half of that moment, it lands in the next
       period's destination and the new block uses a coefficient two periods old.
     - high
     - Each period's destination half is fixed at its first processing step, and its late
       write goes there too. The filter reads that word last in the block.
     - ``+test=workload`` and ``+test=bursts``, with every tail coefficient read back and
       compared with the model at the end
   * - DR-17. After a dsp reset, strobes or symbols taken before the SRAM clear and the
       resend of the control registers have finished would meet stale SRAM contents or
       default control values.
     - high
     - Nothing is accepted until the block is ready, which needs the clear to be done and a
       control bundle received since the release.
     - ``+test=dsp_reset`` with symbols and strobes during the clear and an access in the
       first cycle after the reset

A review of the landed layout work (runs R05 to R08, their constraints and flow scripts)
added DR-18 to DR-25, and a reading of the clock gate change of run R09 against the
requirements and this specification alone added DR-26 to DR-28.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-18. Every clock gate was split into leaf copies (1,903 gates), which made 4,276
       trunk nets and 21.9 mW of clock power.
     - high
     - Gates stay near their registers with their own subtrees and are split only by band;
       the repairs aim at 0.30 ns of setup to cover the clock path that gated and free
       registers do not share.
     - run R09 (the structures compared); run R11
   * - DR-19. Trunk pins stepped down to Metal2 or Metal3 where their Metal4 landing was
       taken (66 failing nets in R08).
     - high
     - Trunk levels of buffers whose pins stand apart, two empty sites beside each clock
       cell, and a routed stage that moves an offending cell to a clear column and routes its
       nets again.
     - ``make check-clock-tree`` in ``make signoff``; run R11, 0 of 1,151 trunk nets fail
   * - DR-20. scan_en was held by case analysis in both modes, so its tree was never timed.
     - medium
     - In shift mode only scan_mode (and the reset pins) is held; scan_en is timed as a test
       input with its 16 ns budget.
     - the sign-off's slack and electrical checks in shift mode, runs R09 and R11
   * - DR-21. CI no longer ran the early check on the placed design.
     - medium
     - ``make ci`` runs ``signoff run --early`` on the placed DEF.
     - CI log
   * - DR-22. The SRAM clocks were early only by chance.
     - medium
     - Each SRAM clock pin gets its own buffer at a tree level well before the registers'
       median, and ``make check-sram-clocks`` (in ``make signoff``) fails a clock after the median or more
       than 0.5 ns before it.
     - runs R11 and R14 (``make signoff``)
   * - DR-23. Seven mutants survived without a better test, and the FIFO depth's upper bound
       had no directed run.
     - medium
     - ``+test=tone,saturation,limits`` kills mutants 25 and 30; the other five are argued
       equivalent; ``+test=depth`` checks both depth bounds.
     - run R10
   * - DR-24. The hand-off models and abstract were never compared with the block.
     - medium
     - ``make views`` runs ``make check-views``: each corner's model against flat timing, the
       written constraints against the constraints, the abstract against the layout. It
       found the models without derates on their outputs (the top now derates the block's
       instance) and the constraint views written before extraction (fixed).
     - ``make views``; the release run
   * - DR-25. ``make signoff`` rebuilt nothing and ran none of the project's checks.
     - medium
     - It builds every result, runs the whole sign-off and then each project check, and
       fails on any failure that ``signoff/pending`` does not list.
     - run R11
   * - DR-26. A leaf split of the gates on setup-critical paths, tried in run R09, splits
       gates for a reason the plan does not give.
     - high
     - Taken out: a layout with the raised repair margins alone read more setup at sign-off
       (+0.134 ns against +0.081 ns), so the band rule stands as written.
     - run R09
   * - DR-27. An SRAM clock with no bound on how early it may come takes setup margin from
       the macro's address and write data.
     - medium
     - The SRAM clock check also fails a clock more than 0.5 ns before the registers'
       median; the clock tree section gives the window.
     - ``make check-sram-clocks``, seen to fail with the bound at 0.1 ns
   * - DR-28. The comparison gave enable slack and skew from the layout's own timing and no
       slow-corner or shift-mode hold.
     - medium
     - The final run gives the sign-off's skew, slew and hold at every corner in both modes;
       the enable slack stays the layout's figure.
     - run R11
   * - DR-29. Release 1.1: the change does not say where the illegal check sits. Kept on
       the pin side, code 10 (now -1) would still be zeroed and flagged; a map without the
       check would let 11 pass as -1, or reach the FIFO as 0 with no status.
     - high
     - The map and the check both sit on the mid register, the check compares with 11, and
       the status keeps release 1.0's qualification (plan, "Release 1.1").
     - ``+test=code_map`` (every code after priming, 11 flagged, 10 not); ``+test=fifo``
   * - DR-30. Release 1.1: the illegal status is not qualified for an illegal code with
       the FIFO full, with pcs_tx_valid low, or during the SRAM clear after a reset.
     - medium
     - The interface document now says: set with pcs_tx_valid high once ready, also when the
       FIFO drops the code; nothing with valid low or before ready, as in release 1.0.
     - ``+test=code_map``; ``+test=fifo``; ``+test=dsp_reset``
   * - DR-31. Release 1.1: a PCS and a block of different releases mistake every -1 for the
       illegal code, and the receive side gives no sign of it.
     - medium
     - The interface document and the integration notes say that the PCS and the block
       change together, and that software reads the ID's revision byte.
     - not testable in the block; the top's test
   * - DR-32. Release 1.1: the model's vectors and the testbench use the 1.0 code, so the
       bench fails, or is regenerated wrongly, on the new RTL.
     - medium
     - The model and the bench take the new map by the patch in ``eco/``, the vectors are
       written again by the patched model, and a check in every run fails on code 11 at
       pcs_rx_decision or a nonzero decision without pcs_rx_valid.
     - run R13 (patched bench on both RTL releases)
   * - DR-33. Release 1.1: the ID's last byte is not named, so a driver that matches the
       whole ID word fails on the new release.
     - low
     - The interface document names [7:0] the revision, with its value for each release.
     - ``+test=code_map``; ``+test=registers``
   * - DR-34. Release 1.1: a receive map placed on the slicer's decision register would
       give the DFE and the updates -1 as 10.
     - low
     - The receive map sits on the PCS port's mid register only; the workload's decisions
       and coefficients are compared with the model.
     - ``+test=workload``

Derivative at four tail banks
-----------------------------

The plan's own review of the derivative gave D4-1 to D4-5. A second review, made from the
requirements, the plan and the specification's section on the derivative by a reader with no
part in the work, before the derivative's layout, gave DR-35 to DR-40. It worked the four-bank
cascade, the history schedule, the error delay at bank 3, the LMS phasing, the readback of
taps 416 to 543, the ID and the SRAM clear through the RTL and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason
     - Covered by
   * - D4-1. TAIL_BANKS set from outside never reaches the sign-off, whose design
       description takes defines only, while the bench instantiates the top without
       parameters; the four-bank vectors meet a three-bank RTL.
     - high
     - make writes the derivative's sources as a copy with the default of TAIL_BANKS at 4,
       and its design description, bench, synthesis and equivalence reference read it.
     - the derivative's sign-off bench and rtl checks; ``make equiv-final-rxdsp4`` in CI;
       ``make bench-rxdsp4-cross`` (four-bank bench on the three-bank RTL fails)
   * - D4-2. CI's time with a third design, about twice release 1.1's.
     - medium
     - CI runs in four lanes side by side, its time is measured from a fresh clone, and what
       the requirements do not ask of CI runs in make signoff.
     - CI's time in the README and its run record
   * - D4-3. The outline was to be fixed before routing, while the RTL freezes only after
       the first full pass.
     - low
     - The outline is derived after the first full pass by release 1.0's rule and fixed in
       ``flow/rxdsp4.tcl``; the floorplan check holds it. The locked limits take it as a
       goal at the next review.
     - ``make check-floorplan-rxdsp4`` (frozen outline); the goal is not in the locked limits
       yet
   * - D4-4. Software that tells releases apart by the revision byte alone takes the
       derivative for release 1.1.
     - low
     - The interface document says that the bank byte and the revision byte together
       identify a release and gives each release's ID.
     - ``+test=registers`` at four banks (reads 0x5244_0402)
   * - D4-5. The size check reads ``cells`` as the planned size and allows 1.5 times it.
     - low
     - No change; the limits file says how the check reads it.
     - the derivative's size check
   * - DR-35. CI ran no target of the derivative, so a patch that stops applying, a
       four-bank bench failure or a broken flow would land unnoticed, and no proof covered
       the derivative's routed netlist.
     - high
     - CI gained two lanes for the derivative: its sign-off function checks with the cross
       run, and its flow through routing with the early, floorplan, layout and equivalence
       checks.
     - CI from a fresh clone (run record of CI's time)
   * - DR-36. The port registers were not beside their pins. On the trial placement the
       PCS pin registers sat 1.6 to 1.7 mm west of the east edge, drawn to the FIFO and
       the slicer, so the crossing was wire inside the 2.9 ns budget; release 1.0's layout
       has the same pattern.
     - medium
     - The derivative's flow fixes each data port's register on the rows beside its pin
       before global placement, and the floorplan check fails a register more than 100 um
       from its pin. Releases 1.0 and 1.1 stay as built.
     - ``make check-floorplan-rxdsp4`` (port registers; it fails on run R16's placement,
       with 59 of the 93 registered ports farther than 100 um)
   * - DR-37. The specification and the integration notes gave no four-bank floorplan,
       pins, clock branch or grid, and the PHY top would place release 2.0 from three-bank
       pin positions.
     - medium
     - The specification's section on the derivative gives them, the grid is derived again
       from the four-bank workload, and the integration notes give release 2.0's pins and
       latencies.
     - the derivative's sign-off (IR) and view checks
   * - DR-38. The cascade text said bank 2 feeds bank 0; in the RTL banks 0, 1 and 2 end
       at the combiner and only bank 3 (and 4) hop into another bank. The path report timed
       a scan hop for that group.
     - low
     - The specification's text now follows the RTL, and the path report ends every group
       on data pins and names the real hops.
     - ``make report-bank-paths-rxdsp4`` (run R15)
   * - DR-39. The specification counted 8 history reads per bank in 64 steps; the RTL makes
       2 for bank 0 and 4 for every other bank (14 of 64 slots at four banks).
     - low
     - The specification gives the RTL's count; the power estimate's history line keeps its
       1.6 mW surplus as margin.
     - ``+test=workload`` at four banks (echo compared with the model)
   * - DR-40. The specification cited a run record that did not exist yet, and the
       interface's start-up text gave no SRAM count for four banks.
     - low
     - Run R15 is recorded; the interface gives nine SRAMs at four banks.
     - runs/R15-rxdsp4-trial.rst

Review of the four-bank derivative at commit af83ffc
----------------------------------------------------

A third review of the derivative was made from what had landed at commit af83ffc (the README,
run records R15 to R21, the derivative's flow settings, patches and design description, the
``signoff`` make target and the layout pictures), with no flow run. It found the derivative as
planned and gave H-8 to H-12, the open items of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix or reason
     - Covered by
   * - H-8. The derivative's outline was fixed in the flow and held by the floorplan check,
       but the sign-off compared no outline goal, so a floorplan change that grew the die
       would still pass.
     - medium
     - The locked limits of rxdsp4 carry the outline as a goal on die_area_um2 (at most
       5,083,149 um2); the project's copy is ``signoff/rxdsp4.limits.toml`` and every
       configuration's lock check compares it.
     - rxdsp4's lock and goal checks in run R25 (whole sign-off); the 2.0 release run
       (planned)
   * - H-9. No run had applied the release bars to releases 1.0 and 1.1, and ``make signoff``
       over three designs had never run end to end.
     - medium
     - The 2.0 release run: ``make signoff`` from a fresh clone of the release commit with the
       locked limits beside it.
     - the 2.0 release run (planned; not yet run)
   * - H-10. Global routing of rxdsp4 ends with one gcell edge one track over the capacity held
       back, where 166 cells and 33 tap registers of the FFE's update logic stand in a 90 um
       square; the local fix had never been tried.
     - low
     - One attempt, a density limit of 60% over that square during global placement, judged at
       global routing over three placer draws. It moved the tightest spot instead of clearing
       it (26 edges at the flow's draw against 1), so the flow stays as it was.
     - runs/R22-rxdsp4-density-limit.rst (maps before and after)
   * - H-11. Five mutant survivors are argued equivalent, not proved, at three and four banks.
     - low
     - Each survivor's unit is compared with the mutated unit by the equivalence checker from
       the dsp reset (``make proofs-rxdsp4-mutants``); a survivor whose proof ends
       undecided or refuted at the unit stays listed as argued.
     - runs/R23-rxdsp4-mutant-proofs.rst
   * - H-12. The DFE accumulator's saturation is never reached by any run, so a wrong clamp
       there is untested.
     - low
     - A directed run at four banks, ``+test=dfe_clamp``, drives tap 5 into both limits and
       holds it there, against the bench's reference and, for its two cases, the reference
       model; a copy whose accumulators wrap fails it.
     - ``+test=dfe_clamp`` at four banks, ``make model-check-dfe-clamp-rxdsp4``, ``make
       bench-rxdsp4-dfe-clamp-variant`` (run R24)

The first review left some detail to the design, which the specification and the interface
document now settle: operand widths, the register map, the AGC loop, the reset lengths and
the strap pitch of the power grid.
