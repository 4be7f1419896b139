Quitman-SME design review
=========================

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Rows 1 to 9 come from that review, and rows 10 to 12 from a second review of the plan,
which the Quitman-SME specification now settles. Every fix below is in the plan.
Every bench run named below passes on the RTL of RTL freeze (fb0d5ab), in the sign-off command's
bench check of run R06 (commit 5e7ff4b), of run R09 (commit 630800a), of run R14 (commit
7381eed) and of run R17 (commit b6b202b), and on the RTL of 6f715dd in that of run R19.

.. list-table::
   :header-rows: 1
   :widths: 3 37 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The platform's register-file models are single-port, while the placed macros have separate
       read and write ports and a write mask. Every platform model also ORs a write into the old
       word, so a history slot rewritten after 256 cycles reads 100001 for a new code of 100000,
       and an accumulator holding 1 plus 1 stores 3.
     - serious
     - One model per macro, written with the Liberty pin names, overwrites under ``wmask_in`` and
       keeps the read-during-write rule that the design relies on. The testbench, the gate-level
       simulation and the sign-off macro entries use these models.
     - bench run test=memories, history wrapped past 256 words, two windows on one bank and two
       searches in a row, on RTL and on both netlists
   * - 2
     - A cleared word (every sample 0) has codes of 32 and moves the DAC's pointer by
       512 mod 63 = 8. With the DAC leaving reset two cycles before the replica, each weight
       converges to the segment 16 places away, and nothing realigns it. The reference model resets
       the same way, so a bit-exact comparison cannot show it.
     - serious
     - Both bus stages hold the neutral word during reset. The replica counts the words that the
       DAC receives and is never clock-gated, and the DAC's selector shares ``core_rst_n``.
     - bench run test=dac_reset, a DAC model reset at the pin with release offsets of 0 to 3
       cycles, whose known segment errors the weights must reach in sign and index, also after a
       core reset in mid-traffic
   * - 3
     - A configuration reset while the core holds a request (a profile read waiting for a
       write-out) lets the core's late acknowledgement complete the next request, so a write to
       CONTROL is lost or returns profile data. A core reset with the acknowledgement in the port's
       synchronizer pulses ``reg_ack`` with cleared data during the reset.
     - serious
     - Each request carries a one-bit tag that its acknowledgement echoes, and a stale tag is
       discarded. The port side synchronizes the core's reset and holds ``reg_ack`` low during it.
     - bench run test=resets, configuration reset during a waiting profile read followed at once
       by a write, and core reset with an acknowledgement in flight, each followed by an access in
       the first cycle after the reset ends
   * - 4
     - Registers behind a closed clock gate never see a synchronous reset. In SEARCH the weights'
       gate is closed, so a core reset leaves the weights and CONTROL as they were, and after
       power-up they stay unknown.
     - serious
     - Every clock gate's enable is ORed with its domain's synchronized reset.
     - bench run test=resets, core reset during a search followed by reads of WEIGHT and CONTROL,
       and the four-state simulation in which no control output is unknown after reset
   * - 5
     - A readout of all 126 held accumulators takes about 3.8 us, so at a short window it
       straddles a bank swap and returns two windows mixed, with nothing to show it.
     - minor
     - STATUS counts completed windows, and the interface gives the outcome of a read that meets a
       swap.
     - bench run test=readout, readout at a short window that straddles a swap and is detected by
       the window count
   * - 6
     - The plan counted the carries that complete negated terms apart, but left out the sign bits
       of the 126 selected terms. These would need about 880 more adder bit positions for sign
       extension, or would sum negative weights as large positive ones.
     - minor
     - The sign bits of the selected terms are counted apart and enter with weight -2^14, and the
       completion carries are counted separately.
     - bench run test=predictor, every weight at -16384 and at +16383 under all segments on and
       all off, and random weights against the reference model
   * - 7
     - The stage budget is about 790 ps, not 850, once the scan flop's 103 ps clock-to-output and
       OCV are counted. The 16-term modular sums (G1 and the replica's s(n)) and the ideal level's
       multiply and rounding take about 1.0 ns in RVT.
     - minor
     - Both modular sums get two stages, and the ideal level has two stages of its own and joins at
       P3. K, the write latency and the settle time follow from that.
     - setup at the slow corner in the sign-off of runs R05, R09, R14, R17 and R19, met by +50.0,
       +23.9, +16.1, +31.1 and +59.3 ps on every path, these units' included
   * - 8
     - M7 is vertical in ASAP7, so the bus cannot cross on M7. A grid of M5 and M6 straps under an
       M8 and M9 mesh has no vertical layer between M6 and M8, which leaves the lower grid
       unconnected.
     - minor
     - The bus crosses on M6 in a reserved band over the macro groups and on M4 elsewhere. Sparse
       vertical M7 straps join M6 to M8, with cut pitches set for the deck.
     - the CI check for unconnected supplies, ``signoff run --early``, and the grid and IR checks
       of the full sign-off runs R05, R08, R09, R14, R17 and R19
   * - 9
     - Sizing the core from the synthesized plain flops and swapping in scan flops afterwards
       raises the starting utilization from 52% to about 56%.
     - minor
     - The core is sized from the area with the scan flops swapped in, about 19,300 um2 (176 by
       110 um) on the estimate.
     - the CI check of the placed design against the floorplan targets, utilization included
   * - 10
     - A DAC selector that leaves reset a few cycles after the macro's synchronized reset is
       released misses the first words that the replica counts. With the neutral word held only
       during reset, those words come from the upconverter and move the replica, so the two
       pointers differ by the sum of their codes modulo 63.
     - serious
     - Stage 1 keeps capturing the neutral word for 16 cycles after the synchronized reset is
       released, so ``bus_out_*`` carries only neutral words for at least 18 cycles after
       ``core_rst_n`` rises. The DAC must leave reset within 16 cycles of that edge.
     - bench run test=dac_reset, DAC model released 0 to 16 cycles after ``core_rst_n`` rises, at
       power-up and after a core reset in mid-traffic, with the weights reaching its segment errors
   * - 11
     - A configuration reset during a read that waits in the core, for a macro slot or a write-out,
       resets the port's tag. The core's late acknowledgement can then carry the tag that the port
       uses after reset and return stale data for the next request, or stay high while the port
       waits for it to fall, so the handshake deadlocks.
     - serious
     - The configuration reset is synchronized into the core, which cancels the pending request and
       lowers its acknowledgement. The port starts no request until it has seen the core's view of
       the reset released and the acknowledgement low.
     - bench run test=resets, configuration reset during a waiting profile read and during a
       waiting accumulator read, each followed by a write and a read in the first cycle after the
       reset ends
   * - 12
     - Leaving TRACK just after a window boundary stopped the counters and the sweep before the
       boundary copies were flushed. The bank swap never took place, and a held-bank read, which
       waits for a free slot, waited forever, so the register port hung.
     - serious
     - The flush and the bank swap complete before the counters and the sweep stop, and held-bank
       reads are served in every mode.
     - bench run test=modes, change to IDLE and to SEARCH 5 to 31 samples after a boundary,
       followed by ACC and STATUS reads that complete and return the finished window

The first review also worked the following through and found them sound: the two-cycle bus
latency, LAG 0 and 255 against the 256-word history with the newest word bypassed, the modulo-63
arcs for codes 0 and 63 and for PHASE 0, the LMS loop against its limit of five, the 7-bit partial
counters across a lost slot and a window boundary, the 63 of 64 read slots of the dump sweep, the
window and pass sums, the profile write-out within the next pass's fill, the macro sizes and pin
counts against the outline, the saturating update, the port budgets against the mean clock
arrival, SRAM hold by clock skew, static IR drop with the M9 straps as supply pins, and the Vt
targets.
