=============================
Grenadier-RXDSP specification
=============================

Grenadier-RXDSP is the receive DSP of our 100BASE-T1 PHY. For each symbol it takes one
10-bit ADC sample and the symbol that our own transmitter sent, cancels the near-end echo,
equalizes the channel, removes narrowband pickup from the harness and slices one PAM3
decision. The line runs at 66.67 MBd. The block runs on dsp_clk at 156.25 MHz (6.4 ns) and
accepts a symbol every second cycle, which is 78.125 MSym/s and leaves headroom for the
elastic buffer in the AFE wrapper. It is implemented flat as one level (top module
``rxdsp``) on IHP SG13G2. With the default of three tail banks it has about 110,000 cells
and seven 64 x 64 SRAMs.

The ports, the registers, the register protocol, the resets and the outcome of requests
that meet on one resource are specified in the Grenadier-RXDSP interface document. This
document covers what the block computes, how it is pipelined and how it is laid out.


Data flow
=========

::

   afe_adc_data --> FFE (16 taps) ------------------------+
                                                          v
   pcs_tx_symbol --> FIFO --+--> echo head (taps 0-31) --> sum point --> slicer loop --+--> pcs_rx_decision
                            |                             ^    ^                       |
                            +--> history --> tail banks --+    |                       +--> afe_slicer_error
                                             (taps 32 up)      |                       |
                                    DFE taps 2-8, notch 2-4 ---+                       v
                                                                                  LMS engine
                                     (one error updates the FFE, DFE, notch, head and tail)

The echo canceller has 32 + 128 x TAIL_BANKS taps. The first 32 (the head) sit in flops.
The rest form the tail, TAIL_BANKS banks of 128 taps each. TAIL_BANKS is the sizing
parameter, with a range of 2 to 5 (288 to 672 taps) and a default of 3 (416 taps). A tail
bank keeps its coefficients and LMS accumulators in SRAM and filters a block of 32 symbols
ahead of time. Throughput does not depend on TAIL_BANKS.

The block was planned at about 108,000 cells. The first synthesis (run R01) gave the counts
below, and three banks is the value nearest the plan. Each bank adds about 23,400 cells and
two SRAMs, and the history SRAM comes once.

=========== ========== ====== ======================================
TAIL_BANKS  Echo taps  SRAMs  Cells after synthesis (run R01)
=========== ========== ====== ======================================
2           288        5      87,061
3           416        7      110,482
4           544        9      134,192
5           672        11     157,132
=========== ========== ====== ======================================

A PAM3 symbol is coded in two bits as a two's complement number (01 is +1, 00 is 0, 11 is
-1). Release 1.0 uses the same code for pcs_tx_symbol, pcs_rx_decision and the internal
symbols. Release 1.1 codes the two ports in sign and magnitude (10 is -1) and keeps the
internal code; see "Release 1.1".

========================= ============================ ==============================================
Unit                      Module                       Contents
========================= ============================ ==============================================
AFE interface             ``afe_port``                 sample and strobe capture at the west edge,
                                                       PGA gain and slicer error output registers
AGC                       ``agc``                      mean sample magnitude against a target, steps
                                                       the PGA gain code
FFE                       ``ffe``                      16 T-spaced taps on the samples, LMS update
Transmit path             ``pcs_port``, ``tx_fifo``    symbol capture at the east edge, 16-entry FIFO
                                                       that pairs symbols with samples, decision output
                                                       registers
Echo head                 ``echo_head``                taps 0 to 31 in flops, LMS update
Transmit history          ``tx_history``               circular buffer of 2048 symbols in one SRAM, the
                                                       newest 32 symbols in flops, word streams to the
                                                       banks
Tail bank                 ``echo_bank``                128 taps, coefficient SRAM, accumulator SRAM,
                                                       symbol rings, block filter, output shift
                                                       register, gradient array, error buffer,
                                                       sequencer
Tail combiner             ``echo_tail_sum``            end of the cascade of bank sums
Slicer loop               ``slicer_loop``              sum point, DFE tap 1, notch tap 1, slicer,
                                                       error and notch residual
DFE                       ``dfe``                      taps 2 to 8, LMS update of all 8 taps
Notch                     ``notch``                    4-tap LMS predictor on the notch residual, taps
                                                       2 to 4 outside the loop
LMS engine                ``lms_engine``               registers the error with its step sizes and
                                                       freezes, pipelined fan-out to all adaptive units
Register port             ``cfg_regs``, ``cfg_cdc``    register file on cfg_clk, handshakes to
                                                       dsp_clk, coefficient readback
Wrappers                  ``sram_64x64``,              the only places where kit cells and macros are
                          ``clock_gate``,              instantiated
                          ``sync_2ff``, ``reset_sync``
========================= ============================ ==============================================


Numerics
========

The block is bit exact against the reference model in ``model/``. Sequences are indexed by
the accepted strobe n (the interface document says which strobes are accepted). s[n] is the
signed 10-bit sample at strobe n and x[n] is the symbol (-1, 0 or +1) popped from the
transmit FIFO for strobe n. As long as the FIFO does not run empty, x[n] is the n-th symbol
taken in since the block became ready, and an empty FIFO gives 0. All sequences are 0 at
negative indices and after a dsp reset. In the equations ``sat_k`` saturates to a
k-bit signed range, ``>>>`` is an arithmetic shift right (floor) and all sums are exact.

::

   ffe[n]  = sat16( (sum k=0..15 of f_k * s[n-k]) >>> 12 )
   H[n]    = sum k=0..31 of w_k * x[n-k]                      head echo, fits 21 bits
   T[n]    = sum over banks of bank_sum_b[n]                  tail echo, fits 26 bits
   echo[n] = (H[n] + T[n]) >>> 4
   D2[n]   = sum i=2..8 of b_i * d[n-i]                       D1[n] = b_1 * d[n-1]
   N2[n]   = sum i=2..4 of ((p_i * r[n-i]) >>> 10)            N1[n] = (p_1 * r[n-1]) >>> 10
   u[n]    = ffe[n] - echo[n] - D2[n] - D1[n]
   y[n]    = u[n] - N2[n] - N1[n]
   d[n]    = +1 if y[n] >= 64, -1 if y[n] <= -64, else 0
   e[n]    = y[n] - 128 * d[n]                                e8[n] = sat8(e[n])
   r[n]    = sat8(u[n] - 128 * d[n])                          notch residual

Each notch product is shifted separately before the sum. The notch predicts from r[n], the
slicer input before the notch's own correction, minus the decision level. A predictor fed
with the error after that correction forms an all-pole loop and cannot null a tone. At the
reset step sizes, with the FFE frozen, the notch leaves at most half of a tone's amplitude in
e8 within 20,000 symbols (a tone of amplitude 30 on the samples at 0.074 cycles per symbol).

Coefficients are rounded from 32-bit accumulators. The FFE, DFE, head and tail
coefficients are ``sat16((acc + 2^15) >>> 16)`` and the notch coefficients are
``sat12((acc + 2^19) >>> 20)``. After reset all accumulators are 0 except the FFE cursor,
acc_f[2] = 2^28, which gives f_2 = 4096 (unity gain).

The update from e8[j] is made in step j+5, after symbol j+5 has used the coefficients and
before symbol j+6 does. The coefficients "as of n" are therefore those after the updates
of e8[0] to e8[n-6], counted in accepted strobes whatever their spacing. Each unit commits
its update at its point of use, so that any legal strobe spacing gives the same
numbers. If the strobes stop after symbol N-1, the coefficients and their readback are
those after e8[0] to e8[N-6], and the later errors wait for the strobes that apply them.
The step sizes and freezes used for e8[j] are the values that the dsp side holds when e8[j]
leaves the slicer loop. Products are exact, the shift is to the left and sat32 applies to
the new accumulator.

::

   FFE,   k = 0..15, unless freeze_ffe:    acc_f[k] = sat32(acc_f[k] - ((e8[j] * s[j-k]) << mu_ffe))
   DFE,   i = 1..8,  unless freeze_dfe:    acc_b[i] = sat32(acc_b[i] + ((e8[j] * d[j-i]) << mu_dfe))
   notch, i = 1..4,  unless freeze_notch:  acc_p[i] = sat32(acc_p[i] + ((e8[j] * r[j-i]) << mu_notch))
   head,  k = 0..31, unless freeze_head:   acc_w[k] = sat32(acc_w[k] + ((e8[j] * x[j-k]) << mu_echo))

The tail adapts in periods of 64 symbols, as described under the tail bank schedule.

The AGC does not feed back into the numerics. It sums abs(s[n]) over blocks of 256 accepted
samples (n = 256k to 256k+255, with abs(-512) = 512) and takes mean = sum >> 8 at the end of
each block. Unless freeze_agc is set, the gain code steps down by one if the mean is above
target + 8 (floor 0) and up by one if it is below target - 8 (ceiling 63). The gain resets
to 32. freeze_agc and the target are the values in force for the block's last sample.


Pipeline and latency
====================

Cycle 0 is the cycle in which afe_adc_strobe is high at the port. Each row lists the
register outputs that hold sample n's values in that cycle. Nothing in the receive path
stalls and each stage carries a valid bit, so the latency from strobe to decision is 11
cycles at any strobe spacing, one cycle inside the limit of 12.

===== ===============================================================================
Cycle Registers holding sample n
===== ===============================================================================
0     afe_adc_data and afe_adc_strobe at the west pins
1     west input registers (``sample_c1``, ``strobe_c1``)
2     accepted step pulse ``step_c2`` and popped symbol ``x_c2`` from the FIFO, each
      bank starts step n
3-5   FFE products and adder tree, head delay line and head echo sum, bank 0's last
      adds for the block, bank 0's output shift register (cycle 4) and the hop to the
      combiner (cycle 5)
6     ffe[n], H[n] and T[n] (``tail_sum_c6``) at the sum point
7     sum point, ffe[n] - echo[n] - D2[n], with N2[n] beside it
8     loop first half, N1[n] and D1[n]
9     loop second half, d[n], e8[n] and r[n]
10    afe_slicer_error and afe_error_valid at the west pins, decision on its way east
11    pcs_rx_decision and pcs_rx_valid at the east pins
===== ===============================================================================

The DFE taps 2 to 8 and notch taps 2 to 4 use d and r of symbol n-2 and older. At the full
rate d[n-2] is present in cycle 9 of symbol n-2, which is cycle 5 of symbol n, in time for
the sum point.

Slicer loop
-----------

The loop carries DFE tap 1, notch tap 1, the slicer and the error subtraction. It must close
in one symbol, which at the full rate is two cycles. d[n] and r[n], present in cycle 9 of
symbol n, feed the first half of symbol n+1 in that same cycle, which is its cycle 7. We
split it at the notch product. The first half forms p_1 * r[n-1] (a 12-bit coefficient
times the 8-bit residual) and selects +b_1, 0 or -b_1 from d[n-1]. The second half adds the
four terms, slices, and forms e8 and r with their saturation. The operands of the notch product are kept narrow on
purpose, since a 16 x 12 product with a carry-propagate adder already takes about 6.1 ns at
the slow corner.

Each half has 6.4 ns less 0.19 ns of uncertainty and the capture flop's setup, about
5.97 ns for a path in which each cell carries the 1.12 late derate. A trial synthesis of the
loop's logic alone, at the slow corner with that derate and the synthesis tool's wire
estimate, gave these figures (an estimate before placement).

============ ======================================= ================ ===========
Half         Longest path                            Arrival (ns)     Slack (ns)
============ ======================================= ================ ===========
First        r[n-1] through the 12 x 8 product to N1 3.97             2.0
Second       N1 through the sum, slicer and r's sat8 3.63             2.4
============ ======================================= ================ ===========

The 2 ns left in each half are for wires and the clock skew between the loop's registers,
which is why the whole loop is placed together in the west column next to the AFE pins.


Echo canceller tail
===================

Bank b holds taps 32+128b to 159+128b. Its coefficient SRAM has two halves of 32 words,
each word four 16-bit coefficients. One half is active for the filter, the other is the
shadow that the LMS update writes. Its accumulator SRAM holds 128 accumulators of 32 bits,
two to a word. The history SRAM is shared by all banks and holds the transmit symbols,
32 to a word.

Each accepted strobe starts one step of two cycles (A and B) in all banks. Strobes are at
least two cycles apart, so steps never overlap, and when strobes are sparser the banks
wait. Everything that passes between the cycle-timed receive path and the strobe-stepped
banks is defined in strobes, and its worst case in cycles is checked at the minimum
spacing.

==================== ============================================= =====================================
SRAM                 Cycle A                                       Cycle B
==================== ============================================= =====================================
Coefficient          read one active word (4 taps) for the filter  shadow write on every other step
Accumulator          read one word (2 taps)                        write back the word read in the
                                                                   previous step
History (shared)     read one word for one bank's ring, on a       pack-buffer flush, once every 32
                     fixed schedule                                symbols
==================== ============================================= =====================================

Filter
------

A block is 32 receive symbols, and output block q is samples 32q to 32q+31. A bank reads
the block's 32 active words in 32 steps, from its oldest tap down to its newest, and adds
each coefficient, selected by the transmit symbol as +c, 0 or -c, into the block's 32
partial sums. A word read in step s is added in step s+1. The newest symbol of the block,
x[32q-1] for tap 32, is needed only in the last adds. The 64-bit word fans out to 32 lanes,
so it is captured in several copies, one for each group of lanes.

Banks 1 and up are further from the sum point, so each starts its blocks h_b = ceil(b/2)
steps early (0, 1, 1, 2, 2 for banks 0 to 4). Bank b reads block q in steps 32q-32-h_b to
32q-1-h_b, all from the half that is active at step 32q-32-h_b (a swap in that step
counts), and

::

   bank_sum_b[n] = sum over k = 32+128b .. 159+128b of c_k * x[n-k]      exact, fits 23 bits

Blocks whose read steps start before step 0 use zeros.

At the end of its last adds a bank loads its 32 sums into an output shift register in one
cycle and sends one sum per strobe. The streams are added in a cascade that follows the
bands and ends at the combiner beside bank 0. Bank 3 adds into bank 1's output register
along the north bands (and bank 4 into bank 2's along the south bands), and the combiner
adds the streams of banks 0, 1 and 2, the last two through the west column. Each hop is
one register that advances on the strobe, which is why a bank starts h_b steps early. Bank 0's sum for sample n leaves its shift register in cycle 4 after
strobe n and reaches the combiner in cycle 5.

Symbols
-------

A block of bank b spans x[n-159-128b] to x[n-1-128b], which is five history words, and an
LMS period spans six. Each bank keeps rings of five words for the filter and six for the
gradient, so it reads one new history word per block and two per period. Bank 0's newest
filter word is still in the history's flops, so it reads only its two gradient words. That
is 2 history reads in 64 steps for bank 0 and 4 for every other bank, 10 of the 64 read
slots at three banks, 14 at four and 18 at five. The newest symbols, not yet in the SRAM,
come from the history's flops. The history logic
sends each bank its words over a narrow pipelined path through the west column.

LMS periods
-----------

For its period p, bank b takes the errors e8[j] with j = 64p+o_b to 64p+o_b+63, where
o_b = 26 - h_b. The bank holds them (truncated to 8 bits) in a buffer and computes

::

   g_k   = sum over the period of e8[j] * x[j-k]                         exact
   acc_k = sat32(acc_k + (g_k << mu_echo))                               each tap k of the bank
   c_k   = sat16((acc_k + 2^15) >>> 16)                                  written to the destination half

two taps per step, oldest tap first, in steps 64p+o_b+70 to 64p+o_b+133. The destination
half is the shadow half at the period's first processing step, after any swap in that step,
and it stays fixed for the whole period. At step 64p+o_b+134, which is the first read step
of block 2p+6, the destination half becomes active. freeze_tail and mu_echo are sampled at
the period's first processing step and held for the period. A frozen period writes nothing
and does not swap. Only periods whose first processing step is 0 or later count.

The error of sample j reaches the banks about 10 cycles after strobe j, which is 3 to 5
strobes later depending on the spacing. Each bank therefore keeps the errors tagged by their
strobe in a short holding register and writes e8[j] into the buffer at step j+6. The last
error of a period is written at step 64p+o_b+69, one step before processing starts. The
errors of the next period collect meanwhile, so the buffer is double.

A coefficient word (four taps) is written in cycle B of the step after its second
accumulator word was processed. The last word of a period, which holds the bank's four
newest taps, is therefore written in the swap step itself, after its half has become
active. It still goes to the period's destination half, which is why the destination is
fixed at the period's first step. The filter reads that word last in the block, 31 steps
later, so the new block uses the new value.

Worked example at the minimum spacing
-------------------------------------

Take bank 0 (h_0 = 0, o_0 = 26) with one strobe every two cycles, strobe n in cycle 2n.

.. list-table::
   :header-rows: 1
   :widths: 70 10 20

   * - Event
     - Step
     - Cycle
   * - e8[26], the first error of period 0, at the slicer outputs
     -
     - 61
   * - e8[26] written into the error buffer
     - 32
     - 64
   * - e8[89], the last error of period 0, written
     - 95
     - 190
   * - processing of period 0 starts with taps 159 and 158
     - 96
     - 192
   * - processing ends with taps 33 and 32
     - 159
     - 318
   * - swap, block 6 (samples 192 to 223) starts reading taps 159 to 156 from the new half
     - 160
     - 320
   * - the word of taps 35 to 32 written into the new active half (cycle B), and period 1
       starts processing into the other half
     - 160
     - 320
   * - block 6 reads the word of taps 35 to 32
     - 191
     - 382
   * - last adds of block 6
     - 192
     - 384
   * - T[192] present in ``tail_sum_c6``
     -
     - 390

For a step, the cycle given is that of its strobe. The error arrives by cycle 63, one cycle
before the strobe of the step that writes it. Had the word of taps 35 to 32 gone into the shadow half of step 160, it would have landed in
period 1's destination and block 6 would have used a coefficient two periods old.

The other banks follow the same pattern, shifted by their look-ahead.

====== ===== ===== ================== ================= ==============
Bank   h_b   o_b   Errors of period 0 Processing steps  Swap step
====== ===== ===== ================== ================= ==============
0      0     26    26 to 89           96 to 159         160
1, 2   1     25    25 to 88           95 to 158         159
3, 4   2     24    24 to 87           94 to 157         158
====== ===== ===== ================== ================= ==============

Readback
--------

Reading a tail coefficient takes no SRAM cycle of its own. The bank captures the requested
word when the filter reads it, which happens once in every 32 steps, and returns the active
half's value. When no strobe has been accepted for 8 cycles, the bank reads the word
directly instead. The direct read is issued only in a cycle in which neither the step pulse
(``step_c2``) nor a registered strobe that the primed FIFO can accept (``step_next``, which
is ``strobe_c1`` and ``primed``) is high, so the cycle A of a step can never follow it. A
strobe before priming starts no step and holds no read off. A strobe that arrives later
starts its step as usual, and the macro is never read in two consecutive cycles. Release 1.0
holds the direct read off for every registered strobe, so there a tail read before priming
waits for a cycle without one.

SRAM read timing
----------------

The macro's clock-to-output is 5.22 ns at the slow corner and 5.87 ns with the aging
derate, and a capture flop needs 0.35 ns of setup.

=========================================== ==========
Read path                                   ns
=========================================== ==========
clock-to-output with the aging derate       5.87
capture setup                               0.35
setup uncertainty                           0.19
sum, against a single cycle of 6.40         6.41
left for wires and lane copies in 12.80     6.39
=========================================== ==========

A read cannot be captured one cycle after the macro's clock edge even before any wire, so
all SRAM reads are two-cycle paths, written from the macro's A_CLK. The macro samples the
address at the edge that ends cycle A, and A_DOUT is captured two edges later, straight into
the registers that use it. No macro is read in the cycle after a read, and the SRAM wrapper
asserts this in simulation. A write (A_REN low) leaves A_DOUT unchanged, so cycle B
can carry a write. Because the addresses are fixed sequences, each read is issued one step
before its data is used.

After dsp_rst_n is released all banks and the history clear their SRAMs with 64 writes,
in parallel, before the first step. The SRAMs are not reset otherwise.


Clocks, resets and test
=======================

dsp_clk (6.4 ns) and cfg_clk (40 ns) are asynchronous. Control registers cross from
cfg_clk to dsp_clk by a toggle handshake with the data held stable, readback data crosses
back the same way, and status bits are synchronized. Every crossing path is bounded by a
6.4 ns maximum delay that ignores clock latency, with its hold check removed. Each domain
has its own reset synchronizer, takes the other's reset through a two-flop synchronizer, and
uses it as a synchronous clear of its half of each handshake. What a reset of one domain
alone does and how long a reset must be are given in the interface document.

The block has full scan in 16 chains balanced to within one flop, using sg13g2_sdfrbp_1.
Clock gating uses sg13g2_slgcp_1 with its test enable on scan_en. In scan shift, both clocks
run at 40 ns on their own ports, scan_mode bypasses the reset synchronizers and holds the
SRAMs' A_MEN low. A chain that passes from one clock tree to the other gets a lockup latch
(sg13g2_dllrq_1), and no chain ends on a synchronizer's first stage. The SRAMs' BIST pins
are tied off and A_DLY is tied to 1.


Timing targets and derates
==========================

Setup is checked at slow_1p08V_125C, hold at slow_1p08V_125C and fast_1p32V_m40C, and the
typical corner is used for power. The aging requirement (a 15-year mission profile) adds a
7% late derate on all cells for setup and a 4% late derate on clock cells for hold, both on
top of 5% OCV. We apply them in the constraints, on top of the installed kit.

=================== ================= ================= ============ ============
Corner              Clock cells late  Data cells late   Nets late    Cells and
                                                                     nets early
=================== ================= ================= ============ ============
slow_1p08V_125C     1.12              1.12              1.05         0.95
fast_1p32V_m40C     1.09              1.12              1.05         0.95
=================== ================= ================= ============ ============

At the slow corner the clock cells carry 1.12, so the capture clock of a hold check there is
derated by 12% where the requirement asks for 9%. We accept that extra pessimism to keep one
set of derates per corner.

================================== ==========================
Target                             Value
================================== ==========================
dsp_clk period                     6.4 ns (cfg_clk 40 ns)
setup uncertainty                  190 ps on dsp_clk, 1.2 ns on cfg_clk
hold uncertainty                   50 ps
transition limit                   0.8 ns on data nets, 0.4 ns on clock nets, in both modes
crossing bound                     6.4 ns
strobe to decision                 at most 12 cycles, fixed
starting utilization               60%
static IR drop                     2% of 1.2 V (24 mV) per rail
================================== ==========================

Port budgets
------------

The budgets count from the mean clock arrival. Inputs are driven by sg13g2_buf_4 and
outputs are loaded with 20 fF, or 40 fF at the AFE, which sits past the analog guard ring.
The AFE's retiming flops spend 4.2 ns (65%) of each cycle and leave the block 2.2 ns, so
each input is captured by a flop and each output is driven by a flop. Release 2.0 fixes
these flops beside their pins. In releases 1.0 and 1.1 the placer puts them by timing, and
the PCS pin registers sit 0.6 to 1.6 mm in from the east edge (release 1.0's routed layout,
run R27), with the wire from the pin inside the PCS budgets below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - Interface
     - Outside (ns)
     - Inside, derated
     - Left for wire and buffers (ns)
   * - AFE in
     - 4.2
     - 6.4 - 4.2 - 0.19 uncertainty - 0.35 setup
     - 1.66
   * - AFE out
     - 4.2
     - 6.4 - 4.2 - 0.19 - 0.56 clock-to-output into 40 fF
     - 1.45
   * - PCS in
     - 2.9
     - 6.4 - 2.9 - 0.19 - 0.35
     - 2.96
   * - PCS out
     - 2.9
     - 6.4 - 2.9 - 0.19 - 0.50 clock-to-output into 20 fF
     - 2.81
   * - register in and out
     - 16
     - 40 - 16 - 1.2 uncertainty
     - 22.8

The clock-to-output figures are those of sg13g2_sdfrbp_1 at the slow corner with the 1.12
derate. Decisions and transmit symbols cross the roughly 2 mm between the slicer loop and
the east edge in two registered hops each, so with the pin registers beside the pins each
hop covers about 1 mm in a cycle. In scan shift each port has 16 ns of the 40 ns period
outside.

Placed timing
-------------

After placement and timing repair (run R02), dsp_clk meets setup at the slow corner with the
aging derates and the uncertainty above. WNS is +0.359 ns and TNS is 0. The clocks are still
ideal, so hold is judged only once the clock tree exists. Before repair two groups of paths
failed.

============================================================ =================
Path before repair                                           Worst slack (ns)
============================================================ =================
dsp reset recovery at 16,000 flops, through small buffers    -0.441
FFE partial sums                                             -0.238
============================================================ =================


Floorplan
=========

The die is a rectangle with an aspect ratio of 1.5:1, long east-west. Its size follows from
the placed area at 60% utilization, counted as standard cells plus macros over the core, and
is frozen with the outline. The floorplan script counts every flop at the size of the scan
flop that replaces it. The kit's macro is 784.48 x 64.36 um (0.050 mm2), so the seven macros
at three banks take 0.353 mm2. The script starts from the core area at 60% and then adds
rows until the west column also fits at 60%. No row of the floorplan holds more than two
macros side by side (1.57 mm of the 1.92 mm east of the west column), so the plan does not
depend on the exact die size.

The floorplan run at three banks gave a die of 2562.84 x 1708.56 um and a core of
2542.56 x 1685.88 um (4.29 mm2).

::

    north: cfg, scan, clock and reset pins over the west column only
    +-------------------+-----------------------+-------------------+
    | cfg_regs, cfg_cdc | C1 (pins down)        | A2 (pins down)    |
    | AGC               | bank 1 logic          |                   |
    | FFE               | A1 (pins up)          |                   |
    | slicer loop       | history logic         |                   |
    | DFE, notch        | H (pins up)           | bank 2 logic      |  east:
    | echo head, FIFO   | A0 (pins down)        |                   |  PCS pins at
    | tail combiner     | bank 0 logic          |                   |  mid-height
    | LMS engine root   | C0 (pins up)          | C2 (pins up)      |
    +-------------------+-----------------------+-------------------+
    |<---- 620 um ----->|<------ 1118 um ------>|<---- 804 um ----->|    core height 1686 um
    west: AFE pins at mid-height, next to the FFE and the slicer loop

C is a bank's coefficient SRAM, A its accumulator SRAM and H the history SRAM. Each bank's
logic lies between its two macros, which face it. The filter array sits by C and the
gradient array by A. A macro has its signal pins on its bottom edge in R0 (pins down) and on
its top edge in MX (pins up). Its supply pins run north-south on Metal4, so the macros are
placed R0 or MX only. The floorplan script finds them by instance name and places banks by
index into slots (columns of two banks east of the west column, even banks in the south band
and odd banks in the north band), so it serves TAIL_BANKS from 2 to 5. Bank 0, the one with
no look-ahead to spare, is next to the west column and the combiner. At three banks, bank 2
is alone in the east column and spans it between its coefficient SRAM on the south edge and
its accumulator SRAM on the north edge. A fourth bank would take the north band of that
column, and a fifth bank a column of its own.

Metal4 is obstructed over the whole macro and Metal5 runs east-west, so no signal crosses a
macro north-south. In a column of two banks the walls near the center line split the column
into bands that connect only through the west column and the channel between the bank
columns. The history band between H and A1 reaches the banks through the west column.
Everything that crosses (history words, the error broadcast, sums, readback and decisions)
runs east-west on Metal3 and Metal5 in the bands, pipelined.

Area by region
--------------

Column widths follow from each region's placed area at 60%. Each bank column is at least one
macro wide plus a 20 um channel, with the macros flush east and the bank bands reaching west
past them where the area asks. The west column takes the rest of the core width. The areas
below are those of the floorplan run on the netlist of the first synthesis at three banks,
with every flop counted as a scan flop. The hold cells on the macro inputs come with the
clock tree and are not included.

================== ========================= ========== =========== ========== ============
Region             Contents                  Cells mm2  Macros mm2  Width um   Utilization
================== ========================= ========== =========== ========== ============
West column        all units but the banks   0.62       0           619.68     59.7%
                   and the history
West bank column   banks 0 and 1, history    0.88       0.252       1118.40    60.0%
East bank column   bank 2                    0.43       0.101       804.48     39.3%
Core                                         1.93       0.353       2542.56    53.4%
================== ========================= ========== =========== ========== ============

The bands are 669 um tall for bank 0, 41 um for the history and 654 um for bank 1, and bank
2's band is 1557 um tall. After placement and timing repair the whole core is 56.4%
utilized.

The overall starting utilization is below the 60% target because of the east column. It
holds bank 2 alone but cannot be narrower than one macro, so it is only 39.3% full, and the
outline must still grow until the west column fits at 60%. This is open and will be
settled when the outline is frozen.

Pins
----

The block has 149 signal pins. The 26 AFE pins sit at mid-height on the west edge, next to
the FFE and the slicer loop. The 6 PCS pins sit at mid-height on the east edge, beside bank
2. The 79 register port pins, 34 test pins and 4 clock and reset pins are on the north edge
over the west column, since the macros sit flush with the north edge further east. At the
minimum Metal2 pitch of 0.48 um the 117 north pins need 56 um of the west column's 620 um.


Power grid
==========

Signals use Metal1 to Metal5. TopMetal1 (vertical) and TopMetal2 (horizontal) carry only
power, and the block's supply pins are its TopMetal2 straps. Metal1 rails are joined to
TopMetal1 by via stacks. Each SRAM gets Metal5 straps across its Metal4 VDD!, VDDARRAY! and
VSS! pins, joined to TopMetal1.

Power estimate
--------------

We estimate the power at the typical corner (1.2 V) for the full rate of one strobe every
two cycles, which gives 78.125 M steps a second, with three banks and the register and cell
counts of the first synthesis (run R01). The SRAM figure is the macro datasheet's 56.8 pJ an
access. These are estimates until the power run on the workload exists.

=============================== ================================================ ============
Part                            Basis                                            mW
=============================== ================================================ ============
coefficient SRAMs, 3            1.5 accesses a step                              20.0
accumulator SRAMs, 3            2 accesses a step                                26.6
history SRAM                    counted as 34 accesses in 64 steps               2.4
flop clock pins                 16,330 flops, 60% enabled, 26 fJ a cycle         40
clock tree                      buffers and wires                                20
combinational logic             94,000 cells, 0.15 toggles a cycle, 18 fJ        40
flop outputs                    0.1 toggles a cycle, 30 fJ                       8
total                                                                            157
=============================== ================================================ ============

That is 131 mA per rail over the 4.29 mm2 core, or J = 30 nA/um2 on average. We size the
grid for 1.25 J to cover the denser bank regions. The history line was first written for 34
accesses in 64 steps, from a miscount of its reads (see "Symbols"); the 12 that it makes
take 0.8 mW, so the estimate is 1.6 mW high, and we keep it as a margin.

Straps and drop
---------------

The grid has Metal1 followpin rails 0.44 um wide (one VDD rail every 7.56 um), TopMetal1
straps 5 um wide with a pitch of 100 um for each net, and TopMetal2 straps 5 um wide with a
pitch of 100 um for each net. Each rail reaches TopMetal1 through a via stack with two
columns of cuts at every level, which keeps most of the routing tracks under the straps
free. The kit's technology LEF gives 0.135 ohm/sq for Metal1, 0.103 for Metal5, 0.021 for
TopMetal1 and 0.0145 for TopMetal2, 20 ohm a cut for Via1 to Via4, 4.0 for TopVia1 and 2.2
for TopVia2. We take the TopMetal2 straps as fed at both ends, on the west and east
edges, because that is how the chip connects them. A strap fed at both ends with a uniform
load drops i R L^2 / 8 at its middle, where i is the current per unit length and R the
resistance per unit length.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Segment
     - Arithmetic, with 1.25 J = 3.79e-8 A/um2
     - Drop (mV)
   * - TopMetal2 strap, 2563 um between its fed ends
     - 3.79e-8 x 100 x (0.0145 / 5) x 2563^2 / 8
     - 9.03
   * - TopVia2 at a crossing, 4 cuts
     - (3.79e-8 x 100 x 100) x 2.2 / 4
     - 0.21
   * - TopMetal1 strap, 100 um between TopMetal2 straps
     - 3.79e-8 x 100 x (0.021 / 5) x 100^2 / 8
     - 0.02
   * - via stack Metal1 to TopMetal1, 2 cuts a level and 2 TopVia1 cuts
     - (3.79e-8 x 7.56 x 100) x (4 x 20 / 2 + 4.0 / 2)
     - 1.20
   * - Metal1 rail, 100 um between stacks
     - 3.79e-8 x 7.56 x (0.135 / 0.44) x 100^2 / 8
     - 0.11
   * - total per rail
     -
     - 10.6

The total is 0.9% of 1.2 V, so the grid holds the 24 mV limit up to 2.2 times the current it
is sized for. Most of the drop is along the TopMetal2 straps, and most of the rest in the
via stacks. Fed at one end only, the same straps would drop over 36 mV, so the chip must
connect both ends. Fed over the whole length of each strap, as a check without named sources
does, only the other rows of the table remain (1.5 mV), and the check shows little. Each
strap carries at most 4.9 mA at its ends, against the 80 mA that TopMetal2's 16 mA/um allows
at 5 um, and each via stack carries 29 uA.

Each SRAM draws up to 7.4 mA (the accumulator macro). Its VDD! pins cover the lower 38.8 um
of the macro, its VDDARRAY! pins the upper 18.9 um and its VSS! pins the full height. Metal5
straps 2 um wide run east-west over each macro at a pitch of 20 um for each net, the first
VDD strap 6 um above the macro's lower edge. That gives three VDD straps, two over the VDD!
pins and one over the VDDARRAY! pins in both R0 and MX, alternating with three VSS straps.
They meet each TopMetal1 strap that crosses the macro, every 100 um. Even if one strap took
the macro's whole current, a segment of 100 um would carry under 1 mA, against the 4 mA that
2 mA/um of Metal5 allows at 2 um, and drop

::

    (7.4e-3 / 784) x (0.103 / 2) x 100^2 / 8 = 0.61 mV


Clock tree
==========

dsp_clk enters on the north edge at the east end of the west column. The trunk, from the
root down to the last buffer above the leaf nets, runs on Metal4 and Metal5 with a
non-default rule of twice the minimum width (0.40 um against 0.20 um), for electromigration
and aging margin. It is a north-south spine on Metal4 along the east side of the west
column, with east-west branches on Metal5 into each band (bank 0, history, bank 1, and on
across the channel to bank 2), buffered inside the bands. A second spine in the
channel between the bank columns is added if its width allows. The spine cannot run over the
macro walls, where Metal4 is blocked and no buffer can be placed.

Leaf nets, below the last trunk buffer, route on Metal2 and Metal3. The kit's Liberty limits
the fanout of all cells to 8, clock cells included, so the 16,330 flops need about 2,050 leaf
nets and four levels of buffers above them. The port registers hang near the mean clock
arrival, since the port budgets count from it.

Synthesis gives each enable one clock gate, however many registers it gates: 267 gates, up to
768 registers on one gate in a bank's lanes. Each gate stays where the placer puts it, near
its registers, and the tree builder gives it a subtree of its own. A gate is split only where
its registers lie in more than one band, since a subtree that reaches through a band's edge
runs round a macro wall. After global placement the band that holds most of its registers
keeps the gate, and each other band gets a copy at the middle of its registers, with the same
clock, enable and test enable (``flow/clock_gates.tcl``; 26 gates get 27 copies). Where one gate
feeds another, the inner one is split first.

We chose this over gates at the leaf level by measurement (run R09). Splitting every gate into
leaf copies (run R08, 1,903 gates) made four times the trunk nets and cost 21.9 mW of clock
power against 10.7 mW here (run R11). It gave better setup, because a register behind a gate high in
the tree shares less of its clock path with an ungated neighbour, and the 12% late and 5%
early derates act on the rest. The repairs after placement and after the tree therefore aim at
0.30 ns of setup, which takes that unshared path into account. The gate enables meet with over
0.9 ns to spare.

Each trunk pin rises to Metal4 in a stack straight above it, and the landing takes the trunk
rule's width and spacing, so the tree builds its trunk levels from buffers of size 4 and up,
whose input and output pins stand far enough apart, and uses the small buffers only at the
leaves. Every clock cell keeps two empty sites on each side. After routing, a clock cell whose
trunk pin still finds its column taken by another trunk wire is moved by whole sites to a clear
column and its nets are routed again (``flow/trunk_pins.tcl``). The root buffers sit with their
input pin under the clock port.

The SRAM clock pins are clocked on time or slightly early, never late. Their reads have two
cycles, and their inputs need up to 1.04 ns of hold at the slow corner, which a late clock
would make worse. Each SRAM clock pin gets a buffer of its own beside the pin, hung at the
first tree level that arrives at least 0.15 ns before the registers' median. ``make
check-sram-clocks`` fails a routed SRAM clock after the median at the slow corner, or more than
0.5 ns before it (the address and write data have about 5 ns to spare). The project's trunk
report shows each trunk segment on Metal4 or Metal5 at double width, with only via stacks
below. cfg_clk drives a small tree over the north of the west column under the same rules.


Verification
============

The reference model in ``model/`` computes the numerics above, bit for bit, and writes the
test vectors for three banks. The self-checking top-level testbench is written from this
specification and the interface document. It compares every decision, slicer error and gain
with the vectors and the coefficient readback at the end of each run. Its runs are selected
by plusarg.

==================================== ====================================================
Run                                  What it shows
==================================== ====================================================
``+test=workload``                   one strobe every two cycles, throughput, latency,
                                     activity for power
``+test=bursts``                     irregular strobes, bursts and gaps at the minimum
                                     spacing across tail period and block boundaries
``+test=dsp_reset``                  dsp reset alone in mid-traffic with a write and a
                                     readback pending, then a replay from symbol 0, and
                                     an access in the first cycle after
``+test=cfg_reset``                  cfg reset alone in mid-traffic, decisions go on, and
                                     an access in the first cycle after
``+test=resets``                     both resets at their minimum length, alone and
                                     together, asserted in each cycle of a register
                                     transfer, from a random start state (seed 1)
``+test=registers``                  every register, write-one-to-clear, unmapped
                                     addresses, readback of each coefficient class, a
                                     tail readback across a swap, a readback while
                                     strobes stop and restart at each cycle offset
``+test=freeze``                     freeze, unfreeze and step-size changes at several
                                     steps of a tail period
``+test=fifo``                       underflow, overflow, the illegal symbol and strobes
                                     one cycle apart
``+test=tone,saturation,limits``     narrowband tone, mean square error of the last 500
                                     symbols at least 6 dB below that of the first 500;
                                     saturation of the sums; the AGC gain held at its
                                     floor and a notch tap landing on its rounding point
``+test=depth``                      FIFO depths within the bounds cancel the echo as the
                                     reference does; a depth past the upper bound leaves
                                     the newest echo in the slicer errors
``+test=bursts``, random start       as above, from a random start state (seed 7)
``+test=dsp_reset``, random start    as above, from a random start state (seed 19)
``+test=fifo,code_map`` (1.1)        release 1.1's bench only, in place of ``+test=fifo``:
                                     the fifo run, with one tail read in each bank while
                                     the strobe is high in every cycle before priming,
                                     each answered within 18 cfg_clk cycles, then every
                                     code both ways, the illegal code 11 (taken as 0,
                                     status set, order and pairing kept), 10 taken as -1
                                     with no status, and the ID at each of its addresses
==================================== ====================================================

Every run checks the cfg protocol, that no output is unknown after reset, and that valid
pulses come only for accepted strobes. In release 1.1's bench every run also fails on code 11
at pcs_rx_decision and on a nonzero decision while pcs_rx_valid is low. All twelve runs pass in the sign-off's bench check.

=================================== ==========================================
Result                              Value
=================================== ==========================================
strobe to decision                  11 cycles, minimum and maximum
throughput                          2.0 cycles per symbol
tone, mean square error             988 to 162 (7.8 dB) at three banks
=================================== ==========================================

With the vectors generated for four banks the tone case goes from 988 to 178 (7.4 dB) in
the model.

Scripts of our own add checks. The derate check passes on the synthesized netlist, and the
floorplan check on the placement. On the routed layout the project's checks are a scan shift
simulation through all sixteen chains (``make scan-shift``), a short four-state simulation in
which no output is unknown in or after reset (``make xcheck``), the clock trunk report
(``make check-clock-tree``), the SRAM clock arrivals (``make check-sram-clocks``) and the
checks of the hand-off views (``make check-views``). Each was seen to fail on a bad input. The
equivalence check proves the routed netlist equal to the RTL in two steps, through the netlist
written before the clock gates are split (``make equiv-final``). ``make signoff`` runs them all
after the whole sign-off.

Known weaknesses
----------------

The testbench does not yet catch every mutant in the sign-off's mutation check. The score
of the last sign-off run is given in the README.

The sign-off's gate-level simulation applies a reset held from power-up to every register
and passes on the synthesized and the routed netlist from all its start states. A plain
two-state simulator does not do that. There the clock gates that synthesis infers stay shut
during such a reset, because their enables carry no reset term, and some registers behind
them keep random start values. Silicon applies the asynchronous reset by its level, so we
leave synthesis as it is. Turning inferred gating off would cure the plain simulation for
2.4% more cells.

Global routing ends with one gcell edge one track over the capacity held back for the
detailed router, with free tracks, in the FFE's adder logic in the west column (run R09).
Detailed routing is clean.

Five mutants of the sign-off's mutation check survive. Run R10 argues each one equivalent to
the design; no formal proof backs that.


Release 1.1
===========

Release 1.1 changes two things at the request of the PHY top. The PCS codes PAM3 in sign and
magnitude, so pcs_tx_symbol and pcs_rx_decision take that code (01 is +1, 00 is 0, 10 is -1,
11 is illegal on the transmit side and never sent on the receive side), and the ID register's
revision byte reads 0x02. It also holds a tail bank's direct read off only for a strobe that
starts a step (see "Readback"), so that a tail read is answered while the strobe stays high
before priming. The ports, pins, latency, throughput, resets and every other register stay as
in release 1.0. The interface document gives the code map and the ID of both releases.

Where the map sits
------------------

Inside the block symbols and decisions keep the two's complement code, so the map sits only
on the PCS port's mid-die registers, which release 1.0 already has on both hops across the
die. On the transmit side the register after the pin register takes the mapped code (10
becomes 11, 11 becomes 0 and marks the symbol illegal); the pin register and everything west
of the mid register are unchanged. On the receive side the mid register takes the slicer's
decision with 11 turned into 10, and the pin register still drives the port directly. The
slicer gives only 01, 00 and 11, and 00 maps to itself, so pcs_rx_decision stays 00 between
pulses and after reset. The illegal status is qualified exactly as in release 1.0: it is
set one cycle after the FIFO sees the symbol, only once the block is ready. No register is
added, so latency and the scan chains are unchanged.

The ECO
-------

Release 1.0 is frozen, and make still builds its routed database from its own RTL and
scripts. Release 1.1 is a functional ECO on that database. The RTL changes, and the
testbench and model changes, are patches in ``eco/`` that make applies to a copy
(``make eco-src``). Synthesis of the patched copy, with release 1.0's script, gives the new
netlist. The patch comes in two parts. For the code map and the ID, ``flow/eco_cones.py``
simulates release 1.0's synthesized netlist together with that of a copy without the
readback mend, on random values at the register, macro and port boundaries (with chunks of
different densities of ones, so that wide address decodes are hit), and lists every register
input whose function changed. For each one it copies the new netlist's fan-in cone down to
nets that the old cone already has. The mend's resynthesis reshapes the banks' SRAM address
and enable logic without changing it much, so its cones are not copied. Instead
``flow/eco_mend.py`` finds the one gate that takes the registered strobe into the banks'
direct reads and puts an AND of the strobe and ``primed`` in front of its strobe pin, with a
buffer beside the ``primed`` register for the wire across the die. The ECO stage
(``flow/eco.tcl``) adds those cells to release 1.0's routed database, moves the changed pins
onto them, removes the logic left without loads, puts each new cell into the nearest free
sites beside the logic that it joins, routes only the nets whose pins changed, and fills the
rows again. Nothing else moves. The routed netlist is then proved equal to the patched RTL
(``make equiv-eco``), and the sign-off's own equivalence check compares it with the
resynthesized netlist.

The proof takes three steps. The patched RTL is proved equal to its own synthesized netlist
with that synthesis's hints, as release 1.0's RTL is. The stitched netlist of release 1.1
(release 1.0's placed database with the patch applied) is then proved equal to that
synthesized netlist with scan_en held off, and the routed ECO netlist equal to the stitched
one register by register. The synthesis hints do not fit the ECO's netlist, whose cells come
from release 1.0's synthesis, so a direct proof against the RTL left the readback path's
cones undecided after half an hour. The middle step, given release 1.0's synthesized netlist
instead, finds 34 points that differ, the changed register inputs and the banks' SRAM
address and enable pins, and names the new cells as suspects (``make equiv-eco-cross``, run
R27).

The patch on release 1.0's netlist is small:

===================================== =====
Patch figure                          Value
===================================== =====
register inputs compared              51,804
register inputs changed by the map    6
cells to add for the map              22
synthesized cells left unloaded       15
cells to add for the mend             2
===================================== =====

The six inputs are symbol_mid[1:0], illegal_mid and decision_mid[0] in the PCS port and
cfg_rdata[1:0] in the register unit. decision_mid[1] keeps its function, since the sign bit
is the same in both codes. The read data cones are larger than the ID bits alone, because
synthesis of the patched RTL groups the read multiplexer's terms differently, and the copy
stops only at nets that the old cone has.

The bounds of the ECO's sign-off follow from these figures. The stage adds exactly the
patch's 24 cells and no repair cells, so cells_added is at most 24. It removes the 15
unloaded synthesized cells and the repair buffers that layout put on their nets (hold
buffers on the short transmit hops), so cells_removed is at most 25. The mend removes
nothing, because the gate that it feeds keeps its other input. No cell is resized or
moved. The nets whose pins change are the 24 new nets, the existing nets that gain a load
from a new cell (at most one for each of the patch's 61 inputs) and the nets that lose one
when a cell goes or a pin moves, about 65 in all; detailed routing also rips up some
neighbours to fit them, so nets_rerouted is bounded at 150. These bounds stand in the ECO's sign-off
configuration under [[goal]], and the [frozen] table keeps ports, pins, pin order, outline,
clock tree and placement, with each removed cell named under except.

The layout has no spare cells, since every cell serves the function, so this is a change on
the base layers: the new cells bring their own diffusion, poly, contacts and Metal1, and the
rerouted nets change Metal1 to Metal5. A metal-only change would have needed spare gates
placed in release 1.0 near the PCS port's mid registers (an XOR, a NOR with an inverted
input and two ANDs for the transmit map, one NOR for the receive map) and near the register
unit's read multiplexer (a handful of NAND and AOI gates for the revision bits), and an AND
and a buffer for the mend, joined to the logic by metal alone.

Timing repair is held to what the change touched. The stage times the design before and
after. The paths through the code map's cells have at least 4.6 ns of setup slack and
0.16 ns of hold slack in the layout's own timing (run R13), and the mend's path from the
``primed`` register to the SRAMs' address pins has 1.70 ns of setup slack (run R27), so no
repair was needed. The stage would
have to be extended with a repair of those paths alone if one missed.



Derivative at four tail banks
=============================

Release 2.0 is the block at TAIL_BANKS = 4, the size that the requirements plan: 544 echo
taps, four tail banks and nine 64x64 SRAMs (four coefficient, four accumulator and the
history). It carries release 1.1's function, with its ports, code map, clocks, modes,
constraints, latency of 11 cycles and throughput of one symbol every two cycles. What
changes is the bank count, the ID (0x5244_0402, since its bank byte reads 4), the echo span
(taps 0 to 543) and the layout, which has its own outline, floorplan and sign-off
(``signoff/rxdsp4.toml``). Releases 1.0 and 1.1 stay as they are and still build byte for
byte.

How it is built
---------------

Nothing under ``rtl/``, ``tests/``, ``model/`` or ``eco/`` changes, and the sign-off's design
description cannot set a parameter, because it takes defines only and the testbench
instantiates the top without parameters. make therefore writes the derivative's sources as a
copy (``make rxdsp4-src``): release 1.0's RTL, testbench and model, then release 1.1's
patches, then the patches in ``derivative/``, the first of which sets the default of
TAIL_BANKS to 4. The copy's model writes its vectors at four banks. The design description
(``derivative/rxdsp4.json``), the testbench runs, synthesis and the equivalence reference
all read that copy, and the flow runs in ``build/rxdsp4`` with the settings of
``flow/rxdsp4.tcl`` read over the block's.

The layout is made from a second copy without the readback mend (``make rxdsp4-base-src``),
and the mend is then an ECO on its routed database with release 1.1's rules, in
``build/rxdsp4/eco1`` (``make rxdsp4-eco``). The code map is in both copies, so the cone part
of the patch is empty, and ``flow/eco_mend.py`` finds the gate (a NOR at four banks, an OR at
three). The ECO adds two cells and removes none, so the sign-off configuration holds
cells_added at 2 and cells_removed, cells_resized and cells_moved at 0. Four nets change
pins: the two new nets, the ``primed`` net and the strobe's net at the gate. Release 1.1
rerouted 81 nets for about 60 changed ones (run R13), which gives under 10 here, and
nets_rerouted is bounded at 30. The routed ECO netlist is proved equal to the mended copy's
RTL in release 1.1's three steps (``make equiv-eco-rxdsp4``).

The testbench learns the bank count from the ID and checks that the case files hold the
coefficient words of that many banks, so the four-bank vectors stop at once on a three-bank
RTL (``make bench-rxdsp4-cross``).

Size
----

The first synthesis of the copy (run R15) gave 133,890 cells, 20,318 registers and 297
clock gates, with 2.52 mm2 of cells and macros, against 111,188 cells and 16,330 registers at
three banks. That is within what one sign-off run handles on our machines at 130 nm.

Floorplan and outline
---------------------

The floorplan script places the four banks by index into the same slots as at three banks.
Bank 3 takes the north band of the east column, which now holds two banks like the middle
one: C3 on the north edge with its pins down, A3 with its pins up and A2 with its pins down
back to back along the center line, and C2 on the south edge with its pins up. The A3/A2
wall is flush east, so it closes the east edge at mid-height, and the six PCS pins sit in
the middle of bank 2's band, where their path to the FIFO and the slicer runs west through
that band.

::

    north: cfg, scan, clock and reset pins over the west column only
    +-------------------+----------------------+----------------------+
    | cfg_regs, cfg_cdc | C1 (pins down)       | C3 (pins down)       |
    | AGC, FFE          | bank 1 logic         | bank 3 logic         |
    | slicer loop       | A1 (pins up)         |                      |
    | DFE, notch        | history logic        | A3 (pins up)         |
    | echo head, FIFO   | H (pins up)          | A2 (pins down)       |  east:
    | tail combiner     | A0 (pins down)       |                      |  PCS pins in
    | LMS engine root   | bank 0 logic         | bank 2 logic         |  bank 2's band
    |                   | C0 (pins up)         | C2 (pins up)         |
    +-------------------+----------------------+----------------------+
    |<---- 725 um ----->|<------ 1039 um ----->|<------ 976 um ------>|   core height 1818 um
    west: AFE pins at mid-height, next to the FFE and the slicer loop

The trial placement (run R15) ran on a die sized from the synthesized area, 2687.58 x
1791.72 um, and placed 2,987,138 um2 of standard cells and macros. The derivative's RTL froze
after its first full pass (run R16) without a change beyond the bank count, so the outline
was then derived from that placed area by release 1.0's rule (``scripts/die_outline.py``: 60%
of the core, 1.5:1, whole rows and sites). The die is 2761.29 x 1840.86 um (5.08 mm2) and the
core 2740.80 x 1818.18 um, and ``flow/rxdsp4.tcl`` fixes it (``frozen_die``), which the
floorplan check holds. Both bank columns are sized from their own areas at 60% (1039.20 and
976.32 um), and the west column takes the remaining 725.28 um, where its logic fills 47% of
the room. The west column is wider than at three banks, which keeps the FFE, the slicer loop
and the register port out of the congestion that the trial die had there.

Every data port's register is fixed on the rows beside its pin before global placement and
then legalized like any other cell, so each input is captured and each output launched
within 100 um of its pin. The mid registers of the PCS port then fall about halfway across
the die, so each of the two hops covers about a millimetre in a cycle. Releases 1.0 and 1.1
keep their placement.

Power grid
----------

The grid keeps release 1.0's straps (TopMetal1 and TopMetal2 5 um wide at a pitch of 100 um
for each net, Metal5 straps over every SRAM), and we derive it again for four banks. Scaled
from the three-bank estimate above, a fourth bank adds a coefficient and an accumulator SRAM
(15.6 mW) and a quarter more flops, clock and logic, for about 199 mW at the typical corner.
That is 166 mA per rail over the 4.98 mm2 core, J = 33 nA/um2, and we size for 1.25 J =
4.17e-8 A/um2. A TopMetal2 strap fed at both ends over the 2761 um die then drops

::

    4.17e-8 x 100 x (0.0145 / 5) x 2761^2 / 8 = 11.5 mV

and the other rows of the three-bank table, scaled to this current, add

::

    (0.21 + 0.02 + 1.20 + 0.11) x (4.17e-8 / 3.79e-8) = 1.7 mV

of which 1.3 mV is in the via stacks, so about 13.2 mV in all, 1.1% of 1.2 V against the 2%
limit. The straps keep a margin of 1.8 on the current they are sized for, and the estimate
is itself over four times the workload power measured at four banks (45.4 mW, run R19), so
they stay as they are. The sign-off's IR check measures the drop on the four-bank workload.

Clock tree
----------

The tree is built as at three banks, with its trunk on Metal4 and Metal5 at double width
and its leaves on Metal2 and Metal3, the clock gates near their registers and split only by
band. The tree builder reaches bank 3's band, like every other band, with trunk nets on
Metal4 and Metal5, which the trunk report checks one by one. The routed tree of run R19 has 1,374 trunk and 4,817 leaf nets, and the trunk report is
clean. The registers' clocks arrive from 1.63 to 2.13 ns at the slow corner (median
2.01 ns), and all nine SRAM clocks 217 to 358 ps before that median.

Two changes serve the larger tree. The FFE's sixteen half-select registers launch the
block's longest path, through the operand multiplexers and multipliers into the partial
sums, which are clocked through a gate four levels below the trunk while the select
registers sat five levels down; the tree lost 0.5 ns of that path to skew at the slow
corner. Their only input is one register, so the tree stage moves them to buffers of their
own, eight at most to a buffer, hung where their clock lands at least 0.30 ns earlier
(``flow/early_clocks.tcl``). And every clock cell keeps three empty sites on each side in
place of two, so that the trunk pin stage finds a column clear of other trunk wires for each
of them.

What differs from release 1.1
-----------------------------

====================== ============================ ============================
item                   release 1.1                  release 2.0 (rxdsp4)
====================== ============================ ============================
TAIL_BANKS             3                            4
echo taps              416                          544
SRAMs                  7                            9
ID                     0x5244_0302                  0x5244_0402
registers              16,330                       20,318
die                    2483.46 x 1655.64 um         2761.29 x 1840.86 um
scan chains            16 of 1,020 or 1,021 flops   16 of 1,269 or 1,270 flops
port registers         placed by timing alone       fixed beside their pins
FFE select clocks      from the tree                taken 0.3 ns earlier
clock cell padding     2 sites                      3 sites
====================== ============================ ============================

Ports, port names, clocks, modes, constraints, latency, throughput, the register map up to
the last tail tap and every function of release 1.1 are the same. The layout is new, so
nothing of release 1.1's placement or routing carries over.

Verification at four banks
--------------------------

The testbench runs of release 1.1 all pass on the copy with the four-bank vectors, through
the patches ``derivative/tb_*.patch``. The depth run reads all 572 coefficient words back
three times and needs 755 us of simulated time, so its watchdog was raised from 600 to
1200 us. The registers run now prints the ID and the taps that it read back, and it reads one
tail word of each bank with the strobes running, against the bound of 32 strobes and 16
cfg_clk cycles. The fifo run checks a lone too-close event in STATUS. The last two were
written for mutants that survived the first draw at four banks.

The model's echo reaches into bank 3's span with a reflection at tap 472 (about -30 dB of the
echo's power). Small as it is, bank 3 adapts 121 of its 128 coefficients, and without its
partial sum the workload's first wrong slicer error comes at symbol 576, where its first
adapted block reaches the slicer. ``make bench-rxdsp4-idle-bank`` builds a test-only copy
whose bank 3 adapts and reads back but adds nothing to the echo estimate, and every run that
loads the case files must fail on it. ``make bench-rxdsp4-cross`` runs the four-bank bench
on release 1.1's three-bank RTL, where every such run stops on the size of the coefficient
file and the code_map run on the ID. The depth, code_map, saturation and limits runs build
their own vectors with the tail frozen, so they cannot tell three banks from four.
``make bench-rxdsp4-cross-mend`` runs the bench on the copy without the readback mend, whose
fifo run must fail at the four tail reads made with the strobe held high before priming.

The derivative's bench adds one run, ``+test=dfe_clamp``, in the entry of tone, saturation and
limits. The DFE accumulators saturate at 2^31 - 1 and -2^31, and no other run reaches those
limits: a tap settles 128 short of the slicer input that it cancels, and the FFE output stops
at 32767. The run first teaches the FFE a gain of about 11.6 on three taps and the head a
response of about 5,800 to each symbol of a five-symbol pattern, then lets the DFE alone
adapt on the matched pattern. Tap 5 then sees the only non-zero decision and climbs into its
high limit, and in a second pass after a dsp reset, with the pattern's sign alternating, into
its low limit. It is held there for 100 updates with the pulse's slicer input 60 past the
decision level, so that the slicer error shows whether the coefficient is exactly 32767 or
-32768. The bench compares every decision, error and gain with its reference and reads tap 5
back halfway up, at the limit and after the run. ``make model-check-dfe-clamp-rxdsp4`` runs the
two cases through the reference model, which agrees in every decision, error, gain and
readback word, and ``make bench-rxdsp4-dfe-clamp-variant`` must see the run fail on a
test-only copy whose accumulators wrap around. The run sits in a process of its own in the
bench, so that the simulation model that the sign-off compiles keeps it apart from the main
test sequence, whose one generated function already takes the compiler most of CI's time. The
run record R24 gives the stages and figures.
