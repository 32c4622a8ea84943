R03: testbench, mutants, early sign-off and equivalence
=======================================================

The checks that CI runs on every landing, run on the design of commit d9a179a with the
testbench of d38788b and the two random-start runs added to design.json.

Testbench. The sign-off's bench check builds the testbench as it always does and runs its
eleven runs: 15 of 15 items pass. Figures::

    bench_latency_cycles=11 bench_min_latency_cycles=11 bench_max_latency_cycles=11 bench_cycles_per_symbol=2

Mutants. 25 of 30 drawn over all modules were caught (83.3%, the bar is 85%), and 17 of 20 in
control logic (85%, the bar is 70%). The check failed and stood in signoff/pending. Adding
bursts and dsp_reset runs from random register contents (seeds 7 and 19) caught none of the
survivors. The survivors and what we read from them:

====== ==================================================== ===========================================
mutant place                                                 reading
====== ==================================================== ===========================================
14     lms_engine warm-up count compares with 2, not 3       the first errors after reset are zero in
                                                             every case, so the shorter warm-up shows
                                                             nothing; a test with large early errors
                                                             is needed
18     cfg reset synchronizer's first stage stuck at 1       the cfg side leaves reset a cycle early; an
                                                             access timed against the release edge by
                                                             the cycle would show it
25     bit 2 of a notch gradient stuck at 1                  changes the accumulator by 4 LSB in 2^20
                                                             per update, far below the readback's
                                                             rounding within a short run
26     bank 0's error_collect loses its reset                not seen from the random starts tried
30     AGC gain floor (gain != 0) stuck at 1                 the gain never reaches 0 in a short run
                                                             (32 blocks of 256 samples are needed)
93     bank 2's gradient_low load enable stuck at 1          control survivor, not yet read
94     DFE valid_c6 loses its reset                          not seen from the random starts tried
105    history flush write enable stuck at 1 in cycle B      control survivor, not yet read
====== ==================================================== ===========================================

Survivor 18 then got a better test: the cfg_reset run checks that a request in the first
cfg_clk cycle after cfg_rst_n rises is acknowledged exactly 4 cycles later, which the interface
document now specifies. A copy of the RTL whose cfg reset releases a cycle early fails that
run. With it (commit 19b8124), the mutant check passes:
26 of 30 caught over all modules (86.7%) and 17 of 20 in control logic (85%), and the pending
row is removed. The other seven survivors above stay as read.

Early sign-off on the placed DEF of R02B: lock, sdc, constrained and exceptions pass, and
placement is not applicable on IHP (SIGNOFF PARTIAL)::

    figures: timed_endpoints=98969 exceptions=16 excepted_endpoints=2452 max_delays_ns=6.4 multicycles=3

Equivalence: the synthesized netlist at TAIL_BANKS = 3 is proved equal to the RTL in replace
mode, registers free, with scan_en and scan_mode held at 0 and the seven SRAMs compared at
their pins (make equiv). The placed netlist, with every flop swapped for its scan twin and
the placement's buffers and resizing, is proved equal to the RTL the same way (make
equiv-place), which CI now runs as the last netlist of the flow.

The derate check passes in both modes at both corners (make check-derates).

Not run: gate-level simulation (see the README: the clock gates that synthesis infers stay
closed during a reset held from power-up, which two-state gate simulation shows as random
registers), coverage, and everything after placement.
