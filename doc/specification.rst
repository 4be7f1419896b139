Quitman-SME specification
=========================

Quitman-SME is a flat ASAP7 hard macro placed between the upconverter and one RF DAC. It passes the
DAC's sample bus through two pipeline stages and, in the background, estimates the static (level)
and dynamic (transition) error of each of the DAC's 63 unary segments by sign-sign LMS against a
decimated observation of the DAC output. It also measures the delay of that observation path by
correlating the observation against the upconverter's dither. The core runs at 1.0 GHz
(`core_clk`, the DAC's 16 GS/s divided by 16) and is configured over a 250 MHz register port
(`cfg_clk`). One copy is placed per DAC, so a transceiver carries eight.

Ports and registers are given in the interface specification, and the floorplan, clocking and
budgets in the floorplan and clocking document. This document gives the function, the pipeline,
the clocks and resets.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Bus sample j of a word (``bus_in_sample[16j+15:16j]``)
     - 16-bit two's complement, sample 0 earliest
   * - Unary code u of a sample
     - top six bits with the sign bit inverted, ``u = {~s[15], s[14:10]}``, 0 to 63
   * - Observation sample
     - 14-bit two's complement, observation LSBs
   * - Weight
     - 15-bit two's complement, units of 2^-4 observation LSB, -16384 to 16383 (-1024 to
       1023.9375 LSB)
   * - STEP
     - 16-bit unsigned, units of 2^-8 observation LSB
   * - OFFSET
     - 16-bit two's complement, units of 2^-8 observation LSB
   * - Ideal level
     - 17-bit two's complement, observation LSBs
   * - Residual
     - 24-bit two's complement, units of 2^-4 observation LSB, exact (no saturation is needed)
   * - Correlation accumulator
     - 32-bit two's complement
   * - Profile entry
     - 32-bit two's complement

DAC model
---------

The DAC turns on u segments of 63 starting at its rotation pointer p, that is segments p to
p + u - 1 modulo 63, and then advances p by u modulo 63. Samples within a word are taken in order
0 to 15. The pointer is 0 after reset. A code of 63 turns every segment on and leaves the pointer
where it was, and a code of 0 turns every segment off.

The dither flag of a sample is 1 when the dither that the upconverter added to it is positive,
so the observation correlates positively with the flag at the true lag.

The macro keeps a replica of this pointer. The replica and the DAC agree only if both start from 0
and see the same words from then on. For that reason the DAC's segment selector must be reset by
the same ``core_rst_n`` as the macro, and the macro drives a neutral word during core reset and for
a fixed time after it. The neutral word has samples alternating 0x0000 and 0xFC00 (sample 0 is
0x0000), with every dither flag 0. Its codes are 32 and 31 and sum to 504 = 8 x 63, so it never
moves either pointer.

Sample bus
----------

Word n present on ``bus_in_*`` in core cycle n is captured by stage 1 at the end of cycle n, moves
to stage 2 at the end of cycle n + 1 and is driven on ``bus_out_*`` during cycle n + 2. The latency
is exactly two cycles and is the same in every mode, including scan capture. Stage 1 sits in the
west band and stage 2 in the east band, so the full cycle between them carries the bus across the
die.

While the synchronized core reset is asserted, and for NEUTRAL_CYCLES = 16 cycles after it is
released, stage 1 captures the neutral word in place of ``bus_in_*``. Stage 2 is loaded with the
neutral word while the reset is asserted. The synchronized reset is released two or three
``core_clk`` edges after ``core_rst_n`` rises, so ``bus_out_*`` carries only neutral words until at
least 18 cycles after the rising edge of ``core_rst_n``. A DAC selector that leaves reset at any
time within 16 cycles of that edge therefore sees only neutral words before the first word from
``bus_in_*``, and its pointer agrees with the replica whichever of the two leaves reset first.

History
-------

Each word that stage 1 captures is written to the history, neutral words included, so the replica
counts exactly the words that the DAC receives. The write side extracts the 16 codes and forms the
sum of the codes modulo 63 over two pipeline stages. The replica register then holds p(n), the
pointer at the start of word n, and updates as p(n + 1) = (p(n) + s(n)) mod 63, a 6-bit modular
add. The replica is reset to 0 and its clock is never gated.

A history word holds 96 code bits, 16 dither flags and the 6-bit pointer p(n), 118 of 128 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 95:0
     - code of sample j in bits 6j+5:6j
   * - 111:96
     - dither flag of sample j in bit 96 + j
   * - 117:112
     - p(n)
   * - 127:118
     - 0

Four ``fakeregfile_128x64`` macros form two banks of two, 128 bits wide and 256 words deep.
Word n is written at address n mod 256, and address bit 7 selects the bank. Word n is written at
the end of cycle n + 3. One word is written and one is read in every cycle. The read issued at
the end of cycle t fetches word t - 3 - lag. For a lag of 0 that is the word being written at the
same edge, so the newest word is taken from the write register rather than from the macro, and no
read ever depends on a write to the same address at the same edge. Every lag from 0 to 255 is
valid. Macro outputs are registered beside the macros before any logic.

Estimator pipeline
------------------

Observation sample m, present on ``obs_sample`` in core cycle m, belongs to bus word

    n = m - LAG - K,  with K = 8,

where LAG is the register in TRACK and the pass's lag in SEARCH. Within that word the observed
sample is the one at position PHASE.

.. list-table:: Stages, for the word read at the end of cycle t
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - R1
     - t
     - read address (registered in cycle t - 1), macro read at the end of the cycle
   * - R2
     - t + 1
     - macro outputs and the bypass word registered beside the macros
   * - G1
     - t + 2
     - bank and bypass select, partial masked sums of the codes before PHASE
   * - G2
     - t + 3
     - pointer of the observed sample p_o = (p(n) + sum of codes 0 to PHASE - 1) mod 63, code of the
       observed and previous sample, dither flag
   * - G3
     - t + 4
     - arcs of the observed and previous sample, 189 regressor bits
   * - P1
     - t + 5
     - select +W, -W or 0 for 126 weights, carry-save levels 1 to 4, ideal level product less
       OFFSET reduced to two rows
   * - P2
     - t + 6
     - carry-save levels 5 to 9, rounding with the observation folded in (one row
       obs - ideal + 2^12)
   * - P3
     - t + 7
     - last levels with that row, final adder, residual sign and zero flag
   * - S
     - t + 8
     - sign and zero flags registered again, in copies beside each group of weights and
       counters
   * - U
     - t + 9
     - weights and partial counters updated at the end of the cycle

The observation sample is registered at the north edge at the end of cycle m, so it enters P2 in
cycle m + 1 = t + 6. With t = n + 3 + lag this gives K = 8.

Regressors
~~~~~~~~~~

The observed sample has code u_o and starts at pointer p_o. The previous sample is sample
PHASE - 1 of the same word, or sample 15 of word n - 1 when PHASE is 0, with code u_p. Its arc ends
just before p_o. Segment i (0 to 62) is

- on now when (i - p_o) mod 63 < u_o,
- on before when (i - p_o + u_p) mod 63 < u_p.

The level regressor of segment i is +1 when it is on now and -1 when it is off. The transition
regressor is +1 when the segment is on now and was off before, -1 when it is off now and was on
before, and 0 otherwise. Word n - 1 is the word read one cycle before word n, since the lag is
constant between changes. Regressor index i (0 to 62) is the level regressor of segment i and
index 63 + i the transition regressor of segment i. Weights, partial counters and correlation
accumulators use the same indices.

Ideal level and residual
~~~~~~~~~~~~~~~~~~~~~~~~

The ideal level is

    ideal = round((2 u_o - 63) x STEP + OFFSET)

in observation LSBs, where the sum is in units of 2^-8 and the rounding is half away from zero:
for x >= 0 the result is (x + 128) >> 8, and for x < 0 it is -((-x + 128) >> 8). STEP and OFFSET
are read in the cycle of the product. The predicted error is the sum of the 126 weights that the
regressors select:

    S = sum over i of x_i W_i,   x_i in {-1, 0, +1},

and the residual, in units of 2^-4 observation LSB, is

    r = 16 (obs - ideal) - S.

The residual is exact in 24 bits. Its sign (r < 0) and zero flag (r = 0) are all that the
estimator uses, so sign(r) is -1, 0 or +1. The weights carry four fraction bits because every
update moves all 63 level weights at once. With a weight LSB of one observation LSB the
prediction would step by 63 LSB or more per sample, far above the segment errors to be found.
With 2^-4 it steps by about 4 to 8 LSB, and a weight still spans four segment steps.

The tree counts the sign bits of the 126 selected terms apart from their 14 low bits, and the
count enters with weight -2^14, as the dual-path reduction of the reference article treats sign
bits (Precision-Scalable Carry-Save Multipliers, section 4). A negated weight is formed by
inversion, and the ones that complete the negations are counted and added once. No row is
sign-extended.

LMS update
~~~~~~~~~~

For every sample that is used in TRACK, each weight is updated at the end of its U cycle by

    W_i = sat15(W_i + sign(r) x_i),

where sat15 clamps to -16384 and 16383. A zero residual or a zero regressor leaves the weight
unchanged. The weights are held in flops.

A weight updated at one clock edge enters P1 in the next cycle. The sign that it changes is loaded
into the S register four edges after the update, and the update at the fifth edge is the first
that it changes. With samples numbered in order of use, the update of sample k therefore uses the
weights as they stood after the update of sample k - 5:

    W(k) = sat15(W(k - 1) + sign(16 (obs_k - ideal_k) - sum_i x_k,i W_i(k - 5)) x_k).

The LMS loop is five cycles (the limit is five). A register write to a weight in the cycle in
which the LMS updates it wins, and that weight's update in that cycle is lost. Weights before the
first used sample of a run of TRACK are the values held at that time, and W(k - 5) for k < 5 are
those values too.

Correlation accumulators
~~~~~~~~~~~~~~~~~~~~~~~~

For every used sample the correlation of regressor i with the residual sign, sign(r) x_i, is
accumulated. An estimate window is 2^WINDOW_LOG2 consecutive used samples. The first window of a
run of TRACK starts with its first used sample. At the end of each window the 126 window sums
become the held bank, which register reads return, and the window count in STATUS is incremented.
Each window sum is exact (at most 2^20 in magnitude).

The implementation keeps a 7-bit partial counter per regressor. A dump sweep visits each 64-bit
word (two accumulators) of four ``fakeregfile_64x64`` once every 16 cycles, reads it, adds the two
partial counters, which are cleared as they are taken, and writes it back. The sweep uses 63 of the
64 read slots of a round. Address bit 5 selects the bank, and each bank uses 16 words per macro.
At the end of a window the counters are copied to boundary registers and cleared. The next sweep
flushes the copies into the finishing bank, after which that bank becomes the held bank and the
window count is incremented. The swap and the increment come 19 cycles after the update of the
window's last sample. The first dump of each word in a new window overwrites the word
rather than adding to it. A register read of the held bank takes the read slot of its macro for
one cycle. The word that lost its slot keeps counting and is dumped in the next round. No slot is
taken during the two sweeps after a boundary or the first sweep of a window, so a read can wait up
to 48 cycles. The counters never see more than 32 counts between dumps.

When the engine leaves TRACK, the window in progress is abandoned. If a boundary flush is still
running, the flush and the bank swap are completed first, and only then are the counters and the
sweep stopped. Held-bank reads are served in every mode. Before the first window has completed
since reset, reads of the accumulators return 0.

Delay search
------------

A search runs P = ceil(256 / LAGS) passes. Pass k reads the history at lag k x LAGS with the PHASE
value captured when the search started. The dither flag of the observed sample enters a
LAGS-deep shift register, whose entry j holds the flag of lag k x LAGS + j. Accumulator j adds the
observation sample when that flag is 1 and subtracts it when the flag is 0:

    profile[k LAGS + j] = sum over the pass's samples m of (f(m - K - k LAGS - j) ? obs_m : -obs_m)

where f(n) is the flag at PHASE of word n. The first pass starts two cycles after the change to
SEARCH takes effect in the core, so its first accumulation read is 18 + LAGS cycles after the
change. Each pass has three parts, of exactly SETTLE = 16 cycles for the new lag, LAGS cycles for
the shift register to fill, and 2^PASS_LOG2 cycles of accumulation, so the passes follow each other
every 16 + LAGS + 2^PASS_LOG2 cycles. At the end of a pass the LAGS results are written one per
cycle, in order of increasing lag, to the ``fakeram7_256x32`` at their lag's address while the
next pass settles and fills. Lags of 256 and above are not written. A pass sum is at most 2^29 in
magnitude.

The last write-out ends LAGS + 9 cycles after the last accumulation read. The engine then returns
to IDLE, CONTROL.MODE reads 0, the search count in STATUS is incremented and the profile becomes
readable. Before the first search has completed since reset, reads of the profile return 0. A
register read of the profile waits while a write-out runs (at most LAGS cycles). Weights and
correlation accumulators hold during a search. A write of IDLE or TRACK to CONTROL during a search
ends it at once. SAMPLES then counts the accumulation samples read up to 6 cycles before the
change takes effect. Results not yet written are discarded and profile entries already written
stay.

Modes
-----

CONTROL.MODE selects IDLE (0), TRACK (1) or SEARCH (2). A write of 3 is stored as 0. A write that
does not change MODE, LAG or PHASE has no effect.

No weight, partial counter or profile accumulator is updated until the pipeline holds consistent
data. The first sample used in TRACK after a change of mode, LAG or PHASE is the one read
SETTLE = 16 cycles after the change takes effect in the core. After a core reset the history holds
no valid words, so no sample is used until 288 cycles after the synchronized reset is released,
whatever the mode. A search started earlier starts its first pass at that time. STATUS shows the
engine's mode and whether it is settling. The SAMPLES register counts the observation samples
used, in TRACK and in the accumulation part of each pass.

The last sample used in TRACK before a change of mode, LAG or PHASE is the one read 8 cycles
before the change takes effect, 24 cycles ahead of the first TRACK read at the new setting, and
26 + LAGS cycles ahead of a search's first accumulation read.
Samples read between the two are not used. That sample and the one before it are in S and U when
the change takes effect, and they update the weights, the correlation window and SAMPLES at the
end of that cycle and the next, whatever the new mode. A window that they complete becomes the
held bank as at any other boundary. Otherwise the window in progress is abandoned after them.

Register port and clocks
------------------------

``core_clk`` clocks everything but the port side of the register interface. ``cfg_clk`` clocks
the port side. The two are asynchronous. A request crosses to the core as a four-phase level
handshake through two-flop synchronizers. The port holds address, data and direction in its own
registers, stable from the request's rise until it sees the acknowledgement, and the core holds its
read data stable while its acknowledgement is high. Each request carries a one-bit tag, toggled for
every new request, which the acknowledgement echoes. The port takes an acknowledgement only when
its tag is the current one. A register write takes effect in the core in the third ``core_clk``
cycle after the ``cfg_clk`` edge at which the port starts the request, or in the fourth if a
synchronizer resolves late. A WEIGHT write reaches the weight two cycles later. For an isolated
request that edge ends the request's first cycle.

Each reset is asynchronous at its pin and synchronized in its own domain. Both clocks must run
while either reset is asserted and after it is released. Every other flop has a
synchronous reset, because the ASAP7 scan flops have no reset pin.

.. list-table:: Resets
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` alone
     - Clears the engine, weights, pipelines, bus stages (to the neutral word) and every
       core-side register. The port side sees the core's reset through its own synchronizer, holds
       ``reg_ack`` low while it lasts and keeps a request that is waiting. When the reset ends, the
       port issues that request again with a new tag, so an acknowledgement from before the reset
       is never taken. The request is then carried out against the reset registers. A write
       that reached the core before the reset is carried out a second time.
   * - ``cfg_rst_n`` alone
     - Clears the port side and drops a transfer in flight. The engine runs on. The core sees the
       configuration reset through its own synchronizer, abandons a read that waits for a macro
       slot or a write-out and lowers its acknowledgement. The port starts no request after the
       reset until it has seen the core's synchronized view of the reset released and the
       acknowledgement low. A write is carried out whole or lost whole, as decided at a
       ``core_clk`` edge. One that the core had already accepted stays done, and one that it had
       not yet seen is lost.

After either reset the core side stays blocked until it has seen the request low in two
consecutive samples, so a request raised before the reset and still inside the synchronizer is
never carried out. The port starts its first request only after it has seen the core side
unblocked, with no cancel, no core reset and no acknowledgement, in two consecutive samples. The
blocked flag, the cancel and the core reset cross to the port through one synchronizer. These
rules hold at any ratio of the two clocks.

``reg_ack`` is gated by the port's views of both resets, which assert as soon as their pins do, so
no transfer is accepted while the logic behind the port is in reset. The first access after either
reset completes correctly.

Clock gates (``ICGx1``) gate the weights, the partial counters, the boundary copies, the dither
accumulators and register groups with an enable. Every gate's enable is ORed with its domain's
synchronized reset, so a synchronous reset reaches the registers behind a closed gate. The test
enable of every gate is ``scan_en``.

Scan
----

Full scan in eight chains is stitched by placement, after synthesis. The ``cfg_clk`` flops head
chain 7 behind a lockup latch. Reset synchronizers and the two-flop synchronizers of the crossings
are not on the chains. In shift mode ``scan_mode`` and ``scan_en`` are 1, the clock gates pass the
clock and both clocks run at 100 MHz from one tester clock. ``scan_mode`` also takes the reset
synchronizers out of the path, so the tester controls the resets at the pins. The ``cfg_clk``
flops then see a core reset only at their own clock edges, so in scan test a reset pulse must
cover a rising edge of both clocks (one tester clock drives both). In functional mode both are 0.

Short runs
----------

WINDOW_LOG2 and PASS_LOG2 reset to the specified lengths, 20 and 16, and accept shorter values, so
a testbench can run complete windows and searches. A write stores WINDOW_LOG2 clamped to 6 to 20
and PASS_LOG2 clamped to 4 to 16.

A WINDOW_LOG2 write in TRACK applies to the window in progress, which ends with its next used
sample if it already holds 2^WINDOW_LOG2 samples or more. A PASS_LOG2 write during a search
applies in the same way to the pass in progress and its accumulation samples.
