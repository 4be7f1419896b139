Quitman-SME interface
=====================

The macro has a sample bus that passes through it, an observation input, a register port on its
own clock, and scan ports. Every signal is active high unless its name ends in ``_n``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - south, centre
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - register port reset
   * - ``bus_in_sample``
     - in
     - 256
     - ``core_clk``
     - west
     - 16 samples of 16 bits, sample j in bits 16j+15:16j, sample 0 earliest
   * - ``bus_in_dither``
     - in
     - 16
     - ``core_clk``
     - west
     - dither flag of each sample
   * - ``bus_out_sample``
     - out
     - 256
     - ``core_clk``
     - east
     - ``bus_in_sample`` two cycles later
   * - ``bus_out_dither``
     - out
     - 16
     - ``core_clk``
     - east
     - ``bus_in_dither`` two cycles later
   * - ``obs_sample``
     - in
     - 14
     - ``core_clk``
     - north
     - decimated observation sample, one per cycle, no valid signal
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - request
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - transfer
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 1 to shift
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - chain outputs, held low while ``scan_mode`` is 0

External delays are 400 ps on ``bus_in_*``, 500 ps on ``bus_out_*``, 550 ps on ``obs_sample`` and
1.6 ns on the register port, each counted from the mean clock arrival at the registers.

Register port
-------------

A transfer takes place in the ``cfg_clk`` cycle in which ``reg_req`` and ``reg_ack`` are both
high. A request starts in the first cycle in which ``reg_req`` is high after reset or after a
transfer. The master holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from that cycle until
the transfer, and may keep ``reg_req`` high to start the next request in the cycle after it.
``reg_ack`` is high for exactly one cycle per transfer, and ``reg_rdata`` is valid in that cycle
(0 for a write). ``reg_ack`` falls as soon as either reset pin is asserted, without waiting for a
``cfg_clk`` edge, and stays low while either domain is in reset.

At 250 MHz, from the request's first cycle to the transfer cycle, a register access takes 5 to 6
``cfg_clk`` cycles, or 6 to 7 when ``reg_req`` is held high from the previous transfer, plus the
core's own wait. Below 250 MHz either can be one cycle shorter. That wait is at most 48 core
cycles for an accumulator and LAGS core cycles for the profile.

Registers
---------

Addresses are word addresses. Reserved bits read 0 and ignore writes. An address that is not
listed reads 0 and ignores writes, and is acknowledged like any other. A write to a read-only
register is ignored. Every register is cleared to its reset value by a core reset. A
configuration reset leaves them all unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x51534D01
     - identification
   * - 0x001
     - PARAMS
     - RO
     - LAGS, 8, 16
     - 7:0 LAGS, 15:8 K, 23:16 SETTLE
   * - 0x004
     - CONTROL
     - RW
     - 0
     - 1:0 MODE (0 IDLE, 1 TRACK, 2 SEARCH, a write of 3 stores 0); set to 0 by the engine when a
       search completes
   * - 0x005
     - LAG
     - RW
     - 0
     - 7:0 observation lag in words
   * - 0x006
     - PHASE
     - RW
     - 0
     - 3:0 position of the observed sample within a word
   * - 0x007
     - STEP
     - RW
     - 0x8200
     - 15:0 segment step, unsigned, 2^-8 LSB (130.0)
   * - 0x008
     - OFFSET
     - RW
     - 0
     - 15:0 level offset, two's complement, 2^-8 LSB
   * - 0x009
     - WINDOW_LOG2
     - RW
     - 20
     - 4:0 log2 of the estimate window in samples, a write is clamped to 6 to 20
   * - 0x00A
     - PASS_LOG2
     - RW
     - 16
     - 4:0 log2 of a search pass in samples, a write is clamped to 4 to 16
   * - 0x010
     - STATUS
     - RO
     - 0
     - 1:0 engine mode, 2 settling (in TRACK until the first used sample, in SEARCH while the
       history is not yet valid and in the first 16 cycles of each pass), 3 held bank valid,
       4 profile valid, 15:8 WINDOWS (completed windows, wraps), 23:16 SEARCHES (completed
       searches, wraps), 31:24 PASS (pass in progress, P during the last write-out, 0 outside a
       search)
   * - 0x011
     - SAMPLES
     - RO
     - 0
     - 31:0 observation samples used since reset, wraps
   * - 0x100 + i
     - WEIGHT[i]
     - RW
     - 0
     - 14:0 weight i (0 to 125), read sign-extended to 32 bits
   * - 0x200 + i
     - ACC[i]
     - RO
     - 0
     - 31:0 correlation accumulator i of the held bank
   * - 0x400 + L
     - PROFILE[L]
     - RO
     - 0
     - 31:0 profile entry of lag L (0 to 255)

Index i of WEIGHT and ACC is the level term of segment i for i below 63 and the transition term of
segment i - 63 otherwise.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Register write to WEIGHT[i] in the cycle the LMS updates weight i
     - The register write wins. The update of weight i in that cycle is lost, and the other
       weights update as usual.
   * - Read of WEIGHT[i], STATUS or SAMPLES while the engine runs
     - Returns the value as it stood in one cycle of the access. Order against the updates is free.
   * - Read of ACC[i] against the dump sweep
     - The read takes the macro's read slot for one cycle. The word that lost its slot is dumped
       in the next round, and no count is lost.
   * - Read of ACC[i] against a window swap
     - A read served before the swap returns the old held bank and one served after returns the
       new one. No read is served during the boundary flush. Firmware reads STATUS.WINDOWS before
       and after a readout, and the readout holds one window if the count did not change.
   * - Read of PROFILE[L] against a write-out
     - The read waits until the write-out ends, then returns the new value.
   * - Write to CONTROL in the cycle a search completes
     - The register write wins.
   * - Change of MODE, LAG or PHASE in TRACK
     - The window in progress is abandoned and the engine settles for 16 cycles. Weights keep
       their values. A LAG or PHASE change starts a new window after the settle time.
   * - Change of LAG or PHASE during a search
     - The register changes and the search goes on with the PHASE it captured at its start. The
       new values apply when the engine next enters TRACK.
   * - Change of MODE during a search
     - The search ends at once. Profile entries already written stay. STATUS.SEARCHES does not
       change.
   * - Leaving TRACK during a boundary flush
     - The flush and the bank swap complete, then the counters stop. Held-bank reads are served in
       every mode.
   * - Core reset during a transfer
     - ``reg_ack`` stays low during the reset. The request waits and is carried out, with a new
       tag, after the reset ends.
   * - Configuration reset during a transfer
     - The transfer is dropped. A write that had reached the core stays done. The core abandons a
       waiting read. The first access after the reset completes correctly.
   * - Access in the first cycle after a reset ends
     - Completes correctly, after the port has seen both domains out of reset.
