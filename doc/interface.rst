=========================
Grenadier-RXDSP interface
=========================

Grenadier-RXDSP has three interfaces, each on its own edge of the block. The AFE wrapper
on the west edge sends one ADC sample per symbol with a strobe and receives the PGA gain
and the slicer error. The PCS on the east edge sends our transmit symbols and receives one
decision per symbol. The register port on the north edge, on its own clock, carries step
sizes, freezes and coefficient readback. Every input is captured by a flop and every output
is driven directly by a flop. In release 2.0 these flops sit beside their pins. In releases
1.0 and 1.1 they are placed by timing, and the PCS pin registers sit 0.6 to 1.6 mm in from
the east edge.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Description
   * - dsp_clk
     - in
     - 1
     -
     -
     - 156.25 MHz from the PHY PLL
   * - dsp_rst_n
     - in
     - 1
     - async
     -
     - dsp domain reset, active low
   * - cfg_clk
     - in
     - 1
     -
     -
     - 25 MHz from the management block, asynchronous to dsp_clk
   * - cfg_rst_n
     - in
     - 1
     - async
     -
     - cfg domain reset, active low
   * - afe_adc_data
     - in
     - 10
     - dsp
     -
     - ADC sample, two's complement, read in the cycle of its strobe
   * - afe_adc_strobe
     - in
     - 1
     - dsp
     -
     - one-cycle pulse per sample
   * - afe_pga_gain
     - out
     - 6
     - dsp
     - 32
     - PGA gain code, unsigned, a level
   * - afe_slicer_error
     - out
     - 8
     - dsp
     - 0
     - slicer error e8[n], two's complement, 0 when afe_error_valid is low
   * - afe_error_valid
     - out
     - 1
     - dsp
     - 0
     - one-cycle pulse with afe_slicer_error
   * - pcs_tx_symbol
     - in
     - 2
     - dsp
     -
     - transmit symbol code
   * - pcs_tx_valid
     - in
     - 1
     - dsp
     -
     - qualifies pcs_tx_symbol, one symbol per cycle in which it is high
   * - pcs_rx_decision
     - out
     - 2
     - dsp
     - 0
     - decision code d[n], 0 when pcs_rx_valid is low
   * - pcs_rx_valid
     - out
     - 1
     - dsp
     - 0
     - one-cycle pulse with pcs_rx_decision
   * - cfg_req
     - in
     - 1
     - cfg
     -
     - access request
   * - cfg_write
     - in
     - 1
     - cfg
     -
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 12
     - cfg
     -
     - byte address, bits 1:0 are ignored
   * - cfg_wdata
     - in
     - 32
     - cfg
     -
     - write data
   * - cfg_ack
     - out
     - 1
     - cfg
     - 0
     - one-cycle acknowledge
   * - cfg_rdata
     - out
     - 32
     - cfg
     - 0
     - read data while cfg_ack is high, 0 otherwise
   * - scan_en
     - in
     - 1
     -
     -
     - scan shift enable, the test enable of every clock gate
   * - scan_mode
     - in
     - 1
     -
     -
     - test mode, bypasses the reset synchronizers and holds every SRAM disabled
   * - scan_in
     - in
     - 16
     -
     -
     - scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - 0
     - scan chain outputs

Symbols and decisions use a two-bit code, which changed between releases. Release 1.0 uses
two's complement at the ports. Release 1.1 uses sign and magnitude, the PCS's own code, and
maps it to the internal two's complement in the PCS port's mid-die registers, so nothing
else moves.

======== ================================= =================================
Code     Release 1.0                       Release 1.1
======== ================================= =================================
01       +1                                +1
00       0                                 0
11       -1                                illegal on pcs_tx_symbol, never
                                           sent on pcs_rx_decision
10       illegal on pcs_tx_symbol, never   -1
         sent on pcs_rx_decision
======== ================================= =================================

A PCS and a block of different releases do not work together. A 1.1 block takes every -1
of a 1.0 PCS as the illegal code, and a 1.0 block takes every -1 of a 1.1 PCS the same way.
Release 2.0, the derivative at four tail banks, has release 1.1's ports and code map.

Software tells the releases apart by the bank byte and the revision byte of the ID register
together. The revision byte alone does not do it, because release 2.0 keeps release 1.1's
revision and differs only in its bank count.

======= ============== ============ ============ ==================================
Release ID             Tail banks   Echo span    Port code
======= ============== ============ ============ ==================================
1.0     0x5244_0301    3            taps 0-415   two's complement
1.1     0x5244_0302    3            taps 0-415   sign and magnitude
2.0     0x5244_0402    4            taps 0-543   sign and magnitude
======= ============== ============ ============ ==================================

In functional mode scan_en and scan_mode are held at 0. The scan ports are connected to
the 16 chains in layout, and in the RTL scan_in is unread and scan_out is tied to 0. In scan
shift both clocks run at 40 ns on their own ports.


Receive timing
==============

A strobe is accepted when the block is primed (see "Transmit symbols") and the strobe of
the previous cycle was not accepted. Accepted strobes are numbered n = 0, 1, 2 and so on
from the first one after priming. Each accepted strobe gives one decision, and nothing
stalls. Taking cycle 0 as the cycle in which afe_adc_strobe is high at the pin, e8[n] and
afe_error_valid are at the west pins in cycle 10, and d[n] and pcs_rx_valid are at the east
pins in cycle 11, whatever the strobe spacing.

At the full rate of one strobe every two cycles the ports look like this.

::

   cycle              0    1    2    3    4   ...   10   11   12   13   14
   afe_adc_strobe     1    0    1    0    1
   afe_adc_data       s0   .    s1   .    s2
   afe_error_valid    0    0    0    0    0   ...   1    0    1    0    1
   afe_slicer_error   0    0    0    0    0   ...   e0   0    e1   0    e2
   pcs_rx_valid       0    0    0    0    0   ...   0    1    0    1    0
   pcs_rx_decision    0    0    0    0    0   ...   0    d0   0    d1   0

The AGC works on blocks of 256 accepted samples. The gain that results from the block
ending with sample 256k+255 appears on afe_pga_gain in cycle 11 of that sample, the cycle in
which its pcs_rx_valid is high, and stays until the next change.

Strobes closer than two cycles
------------------------------

A strobe in the cycle after an accepted strobe is ignored and sets STATUS.strobe_too_close.
It gives no decision, pops no symbol and counts for nothing in the numerics. For example,
with afe_adc_strobe high in cycles 0, 1 and 2, the strobes of cycles 0 and 2 are accepted
and the one of cycle 1 is ignored. A strobe held high continuously is therefore accepted in
every second cycle. Strobes before priming are ignored without any status.


Transmit symbols
================

pcs_tx_symbol is taken into a 16-entry FIFO in every cycle in which pcs_tx_valid is high,
once the block is ready (see "Resets"). Each accepted strobe pops one symbol, and the
canceller pairs them by order: x[n], the symbol used for sample n, is the n-th symbol taken
since the block became ready.

The illegal code (10 in release 1.0, 11 in release 1.1) is taken as 0 and sets
STATUS.illegal_symbol. It keeps its place in the order, so the pairing is not disturbed. The
status is set for an illegal code with pcs_tx_valid high once the block is ready, also when
the FIFO is full and drops it (which also sets fifo_overflow). An illegal code with
pcs_tx_valid low, or before the block is ready, sets nothing.

A valid symbol that finds the FIFO full is dropped and sets STATUS.fifo_overflow. An accepted
strobe that finds the FIFO empty uses x = 0 and sets STATUS.fifo_underflow. After either
event the symbols pair with samples one place away from before, and the echo canceller's
alignment is lost until the next dsp reset.

Priming and pairing depth
-------------------------

After the block becomes ready the FIFO takes symbols and ignores strobes until it holds
FIFO.depth symbols (a depth of 0 acts as 1). STATUS.primed is then set, and from the next
strobe on every accepted strobe pops a symbol. The first strobe that can be accepted is the
first one at least 4 dsp_clk cycles after the symbol that completes the depth. At the first
accepted strobe the FIFO holds depth symbols, so x[n] is about depth symbol periods older
than the symbol at the PCS port when strobe n arrives. Symbols and strobes come from the
same PHY symbol timing, so this offset is the same after every reset. Once the FIFO is
primed, a new depth takes effect at the next priming, after a dsp reset.

The canceller's tap 0 multiplies x[n], so x[n] must be the newest symbol whose echo can be
present in sample n. This bounds the depth from both sides. Let L be the echo delay in
symbol periods, from a symbol at pcs_tx_symbol to the strobe of the first ADC sample that
holds its echo, measured at the ports with the AFE wrapper's elastic buffer at its fill at
start. Let J be the largest number of symbols by which the strobes can run ahead of the
symbols after priming (the elastic buffer's swing below its start fill plus the PCS's
delivery jitter), and K the largest number by which they can fall behind. The depth must
meet

::

   J + 1  <=  depth  <=  L          and          depth + K  <=  16

If the depth is larger than L, the depth - L newest symbols whose echo is in sample n are
newer than x[n] and lie outside the canceller's taps, so their echo stays in the error. If
it is smaller than L, the first L - depth taps see symbols whose echo has not arrived yet and
the span loses as many taps at its far end. The lower bound keeps the FIFO from running
empty, and the last bound keeps it from overflowing. The right setting is depth = L, and
the AFE path must be built so that L >= J + 1.

A symbol at the port in cycle t can be popped by a strobe in cycle t+3 or later. It is
dropped if the FIFO still holds 16 symbols after the pops of the strobes up to cycle t+1. At
the full rate and a depth of 0 or 1 the FIFO therefore runs empty unless the PCS keeps two
symbols ahead of the strobes.

For example, if the echo of a symbol first shows in the sample strobed 6 symbol periods
after the symbol was at the PCS port, and the elastic buffer can swing by 2 symbols either
way, the depth must be 6. A depth of 8 would leave the echo of the two newest symbols
uncancelled in every sample, and a depth of 2 would let the FIFO run empty.

The bench run ``depth`` (an echo delay of 5, strobes up to 2 symbols ahead and 3 behind)
shows both bounds at the slicer error. Depths of 5 and 4 cancel the echo as the reference
does, and a depth of 8 leaves the newest symbol's echo in the errors (23.7 of its 24). At
the full rate the smallest safe depth is J + 2, as the note above says.

The reset value of 4 suits an echo delay of 4 symbol periods. Chip integration sets the
depth for its own AFE path, then applies a dsp reset so that the new depth is used.


Register port
=============

The master raises cfg_req together with cfg_write, cfg_addr and cfg_wdata and holds all of
them stable until it samples cfg_ack high. cfg_ack is high for one cycle. In the cycle
after it the master may drop cfg_req or present a new request. cfg_ack rises only in answer
to a request, no earlier than two cycles after the request is presented, and not in two
consecutive cycles. cfg_rdata carries the read data while cfg_ack is high and is 0 in all
other cycles, including the acknowledge of a write.

Local registers and unmapped addresses are acknowledged two cycles after the request is
presented. cfg_req high in the cycle after an acknowledge presents a new request, so
back-to-back local accesses take three cycles each. The example shows a read of address A
followed by a write to address B.

::

   cycle        0     1     2       3     4     5     6
   cfg_req      1     1     1       1     1     1     0
   cfg_write    0     0     0       1     1     1
   cfg_addr     A     A     A       B     B     B
   cfg_ack      0     0     1       0     0     1     0
   cfg_rdata    0     0     D(A)    0     0     0     0

A read of a coefficient address in the map below is answered by the dsp side and is
acknowledged when its data is back. A tail bank captures the requested word when its filter
reads it, within 32 accepted strobes of the request's arrival at the bank, or by a direct
read once no strobe has been accepted for 8 dsp_clk cycles. The request arrives no later
than 5 cfg_clk cycles after it is presented. Strobes before priming are not accepted, so a
tail read then answers as with the strobes stopped. Release 1.0 waits for a cycle without a
registered strobe as well, so there a tail read before priming is not answered while
afe_adc_strobe stays high. While the dsp side is not ready, coefficient reads wait (see "Resets").

=========================================== =================================================
Access                                      Acknowledged, counted from the request
=========================================== =================================================
FFE, DFE, notch or head coefficient         within 16 cfg_clk cycles (9 in simulation)
tail coefficient, no strobe accepted        within 18 cfg_clk cycles
tail coefficient, strobes running           within 16 cfg_clk cycles of the bank's capture
=========================================== =================================================

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5244_0302
     - [31:16] 0x5244, [15:8] TAIL_BANKS, [7:0] revision, 0x01 for release 1.0 (0x5244_0301)
       and 0x02 for releases 1.1 and 2.0 (the reset value is release 1.1's; release 2.0 reads
       0x5244_0402)
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0000
     - freeze bits
   * - 0x008
     - STEP
     - RW
     - 0x0000_ACA6
     - LMS step sizes
   * - 0x00C
     - AGC
     - RW
     - 0x0000_0060
     - AGC target
   * - 0x010
     - FIFO
     - RW
     - 0x0000_0004
     - pairing depth
   * - 0x014
     - STATUS
     - RO, W1C on [3:0]
     - 0x0000_0000
     - sticky events and levels
   * - 0x100 + 4k
     - FFE f_k
     - RO
     - see text
     - k = 0 to 15
   * - 0x140 + 4(i-1)
     - DFE b_i
     - RO
     - 0
     - i = 1 to 8
   * - 0x160 + 4(i-1)
     - notch p_i
     - RO
     - 0
     - i = 1 to 4, 12-bit coefficient
   * - 0x180 + 4k
     - head w_k
     - RO
     - 0
     - k = 0 to 31
   * - 0x200 + 4(k-32)
     - tail c_k
     - RO
     - 0
     - k = 32 to 32 + 128 x TAIL_BANKS - 1, the active half's value

Coefficients read as their value sign-extended to 32 bits. After a reset every coefficient
is 0 except the FFE cursor f_2, which reads 4096 (0x0000_1000). Unused bits read 0. The
unmapped addresses (0x018 to 0x0FC, 0x170 to 0x17C, and everything above the last tail
tap) read 0. Writes to read-only or unmapped addresses are ignored. Accesses to unmapped
addresses and all writes are acknowledged like local registers, whatever the state of the
dsp side.

========= ================== ========== ====================================================
Register  Bits               Reset      Field
========= ================== ========== ====================================================
CONTROL   0                  0          freeze_ffe
CONTROL   1                  0          freeze_dfe
CONTROL   2                  0          freeze_notch
CONTROL   3                  0          freeze_head
CONTROL   4                  0          freeze_tail
CONTROL   5                  0          freeze_agc
STEP      3:0                6          mu_ffe
STEP      7:4                10         mu_dfe
STEP      11:8               12         mu_notch
STEP      15:12              10         mu_echo, shared by the head and the tail
AGC       9:0                96         target, unsigned mean magnitude
FIFO      3:0                4          depth, 0 acts as 1
STATUS    0                  0          fifo_underflow, sticky
STATUS    1                  0          fifo_overflow, sticky
STATUS    2                  0          illegal_symbol, sticky
STATUS    3                  0          strobe_too_close, sticky
STATUS    8                  0          ready, a level
STATUS    9                  0          primed, a level
========= ================== ========== ====================================================

Writing 1 to a sticky bit clears it. An event in the same cycle as the write that clears
its bit leaves the bit set. Events that come closer than 8 dsp_clk cycles are merged on their
way to the cfg side, which makes no difference to the sticky bits. A dsp event sets its
sticky bit no later than 7 cfg_clk cycles after it happens at the ports. ready and primed
are synchronized copies of the dsp side's levels and lag them by up to three cfg_clk
cycles. After a cfg reset ends they read 0 for up to about three cfg_clk cycles, until the
synchronizers have refilled.

When control values take effect
-------------------------------

After every write to CONTROL, STEP, AGC or FIFO the cfg side sends the whole control bundle
to the dsp side by a handshake. The bundle is 36 bits wide and holds the six freeze bits,
the four step sizes, the AGC target and the FIFO depth. Writes made while a send is in
flight are gathered into one later send, so the dsp side ends with the last value written.
While the dsp side is ready, it holds a written value no later than 40 cfg_clk cycles after
the write's acknowledge. Each field is then sampled at its own point.

=========================================== ====================================================
Fields                                      Value used
=========================================== ====================================================
freeze and mu of the FFE, DFE, notch, head  for e8[j], the value held when e8[j] leaves the
                                            slicer loop (cycle 9 of sample j)
freeze_tail, mu_echo in the tail            for a tail period, the value held at the period's
                                            first processing step, kept for the whole period
freeze_agc, target                          for an AGC block, the value held at its last sample
depth                                       the value held when the FIFO's count reaches it,
                                            from ready on
=========================================== ====================================================

With the strobes stopped, a value written and given its 40 cycles is used from the next
symbol on, exactly. While strobes run, which symbol or period first uses it depends on the
crossing, and that order is free.


Resets
======

Each domain has its own reset, asserted asynchronously and released through a two-flop
synchronizer on its own clock. All flops of a domain clear at once when its reset is
asserted, except the data registers held for the crossings, which are not reset. Each
domain sees the other domain's reset only through a two-flop synchronizer and uses it as a
synchronous clear of its own half of each handshake. No reset reaches the
other domain's logic asynchronously, so a reset of one domain alone cannot corrupt a
register of the other.

Start-up
--------

After dsp_rst_n rises the dsp side leaves reset two dsp_clk cycles later and clears its
SRAMs (seven at three banks, nine at four) with 64 writes each, in parallel. The cfg side sends the
whole control bundle after its own reset is released and again after it sees the dsp reset
released. The block
is ready when the clear is done and a control bundle has been received since the dsp
release. STATUS.ready reads 1 no later than 32 cfg_clk cycles after the later of the two
resets is released. From ready the FIFO takes symbols, and once it is primed strobes are
accepted. Before ready, no symbol and no strobe is accepted.

During the dsp reset and the clear the ports behave as follows.

================================== =========================================================
Port                               From dsp_rst_n low until ready
================================== =========================================================
afe_adc_strobe, afe_adc_data       ignored, and strobes stay ignored until primed
pcs_tx_valid, pcs_tx_symbol        ignored, with no status event
afe_slicer_error, afe_error_valid  0
pcs_rx_decision, pcs_rx_valid      0
afe_pga_gain                       32, until the first AGC block after priming ends
register port                      local registers and writes as usual, STATUS.ready and
                                   STATUS.primed read 0, coefficient reads wait
================================== =========================================================

Minimum reset length
--------------------

dsp_rst_n and cfg_rst_n must each be held low for at least 4 cfg_clk cycles (160 ns), with
both clocks running. The assertion clears every flop of the reset's own domain at once, and
every pipeline with it, so no clock cycles are needed to flush the datapath. What takes time
is the other domain's synchronous clear of its handshake half. A low pulse of 160 ns spans
four cfg_clk edges and 25 dsp_clk edges. The cfg side's synchronizer therefore sees a dsp
reset at three edges or more, even when the first edge meets the reset's own edge, and its
clear lasts at least two cfg_clk cycles. The dsp side sees a cfg reset for over 20 cycles.
The SRAM clear runs after the release and does not depend on the reset length.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - dsp reset alone
     - cfg reset alone
   * - dsp logic, coefficients, FIFO, sequences
     - restart as after power-up, SRAMs cleared after the release
     - keep running with the control values they hold
   * - AFE and PCS ports
     - as in the table above
     - keep running, decisions go on unchanged
   * - CONTROL, STEP, AGC, FIFO
     - keep their values and are sent again before ready
     - return to their reset values, which are sent after the release and used from their
       arrival like a write
   * - STATUS sticky bits
     - unchanged
     - cleared, and events during the reset are lost
   * - local register accesses
     - answered as usual
     - ignored, cfg_ack and cfg_rdata stay 0
   * - coefficient read in flight
     - cfg_ack stays low, the read is issued again once the dsp side is ready and then
       completes with the dsp side's values at that time
     - dropped without an acknowledge, and its data does not answer a later read
   * - register write in flight
     - acknowledged as usual, its value is in the bundle sent before ready
     - dropped, the register takes its reset value

A reset of either domain, on its own or with the other, sets no STATUS bit.

A request held at the register port while cfg_rst_n is low, or in the cycles before the cfg
synchronizer releases, is taken as a new access once the cfg domain is out of reset and
acknowledged as usual. A request to a local register held while cfg_rst_n is low, or
presented in the cfg_clk cycle in which it rises, is acknowledged at the fourth cfg_clk edge
after the rise, or at the fifth when the rise meets an edge: two edges for the reset
synchronizer, then the registered request and the registered acknowledge. A strobe or symbol
in the first cycle after dsp_rst_n rises is ignored, since the block is not ready. Both
resets together give the power-up state.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - tail readback and a bank swap in the same step
     - the order is free, the read returns the value before or after the swap. With the
       strobes stopped the active half cannot change and the read is exact.
   * - readback of an FFE, DFE, notch or head coefficient in the cycle its update commits
     - the order is free, the read returns the value before or after that update. With the
       strobes stopped the read is exact.
   * - strobe just after a direct tail readback read
     - cannot meet the read. A bank issues a direct read only in a cycle in which neither
       the step pulse nor a registered strobe that the primed FIFO can accept is high, so
       the cycle A of a step can never follow it. The strobe is processed as usual and the
       read returns the requested coefficient.
   * - write to CONTROL or STEP and a tail LMS period
     - the period uses the values held at its first processing step for the whole period. A
       value that arrives in that step may or may not count for it (the order is free), and
       no value changes in mid-period.
   * - freeze_tail set or cleared during a tail period
     - the period in progress ends as it started. A freeze that arrives mid-period stops
       the next period, which writes nothing and does not swap. An unfreeze lets the next
       period adapt.
   * - write to CONTROL or STEP and the FFE, DFE, notch or head updates
     - the first error to use the new value is the first one that leaves the slicer loop
       after the dsp side holds it, and which symbol that is is free while strobes run
   * - write to freeze_agc or the AGC target and the end of an AGC block
     - the block uses the value held at its last sample, and a value arriving in that cycle
       may or may not count (the order is free)
   * - write to FIFO.depth and priming
     - a value that the dsp side holds before the FIFO's count reaches it counts, and one
       that arrives in that cycle may or may not count (the order is free). After priming
       the depth has no effect until the next dsp reset.
   * - two writes to control registers in quick succession
     - both are acknowledged, the dsp side ends with the last value, and the first may never
       be used
   * - STATUS write that clears a bit and an event that sets it, in the same cycle
     - the bit stays set
   * - strobe in the cycle after an accepted strobe
     - ignored, STATUS.strobe_too_close is set
   * - valid symbol with the FIFO full, or accepted strobe with the FIFO empty
     - the symbol is dropped (fifo_overflow), or the strobe uses x = 0 (fifo_underflow)
   * - coefficient read while the dsp side is in reset or clearing its SRAMs
     - cfg_ack stays low until the dsp side is ready, then the read completes
   * - dsp reset during a coefficient read
     - the read is issued again once the dsp side is ready and completes
   * - dsp reset just after the dsp side has answered a coefficient read
     - the read can still be acknowledged, with correct data, up to 4 cfg_clk cycles into
       the reset
   * - any access while the cfg domain is in reset
     - not taken, cfg_ack stays 0
   * - strobes and symbols while the dsp domain is in reset
     - ignored, with no status event
   * - dsp event (underflow, overflow, illegal symbol, too close) in the last few cycles
       before a dsp reset
     - the order is free, the event may or may not set its STATUS bit
