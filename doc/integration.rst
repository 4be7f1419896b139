Quitman-SME integration notes
=============================

Quitman-SME sits on the sample bus between the upconverter and one RF DAC. The bus enters on the
west edge and leaves on the east edge two core cycles later. The decimated observation enters on
the north edge, and the register port, clocks, resets and scan ports are on the south edge. A
transceiver carries eight copies, one per transmit DAC. The macro is a flat ASAP7 block that uses
M1 to M7 for signals and M8 and M9 for its supply grid, so no chip wiring crosses it.

Outline
-------

The die is 200.880 by 125.550 um (25,220 um2), 1.600 to 1, with the long side east-west. The core
is 196.560 by 121.230 um and is inset by 2.160 um on every side. Positions below are in um from the
lower-left corner of the die, with the macro at R0. The outline is fixed at RTL freeze and is the
SIZE of the abstract.

Pins
----

Every signal pin is a rectangle on the die edge, 0.192 um deep and 0.024 um wide.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
     - Pitch
   * - West
     - ``bus_in_sample``, ``bus_in_dither``
     - 272
     - M4
     - y 49.788 to 75.804
     - 0.096 um (two tracks)
   * - East
     - ``bus_out_sample``, ``bus_out_dither``
     - 272
     - M4
     - y 49.788 to 75.804
     - 0.096 um
   * - North
     - ``obs_sample``
     - 14
     - M5
     - x 99.180 to 101.676, bit 0 at the west end
     - 0.192 um
   * - South
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``, ``core_clk``, ``core_rst_n``, ``scan_mode``,
       ``scan_en``
     - 85
     - M5
     - x 90.636 to 107.916
     - 0.192 um
   * - South
     - ``scan_in``, ``scan_out``
     - 16
     - M5
     - one pair in each eighth of the edge
     - 0.192 um within a pair

On both bus edges the pins run from south to north in order of sample, each sample as its bits 0
to 15 followed by its dither flag. ``bus_in_sample[0]`` is at y 49.788 and ``bus_in_dither[15]``
at y 75.804. Bit k of ``bus_out_*`` lies at the same height as bit k of ``bus_in_*``, so the chip
can route the bus straight through.

The south group runs from west to east as ``reg_req``, ``reg_we``, ``reg_addr[0]`` to
``reg_addr[11]``, ``reg_wdata[0]`` to ``reg_wdata[31]``, ``cfg_rst_n`` and ``cfg_clk`` (x 99.660),
then ``core_clk`` alone at x 100.428, 0.768 um from its neighbours on each side, then ``core_rst_n``,
``scan_mode``, ``scan_en``, ``reg_ack`` and ``reg_rdata[0]`` to ``reg_rdata[31]``.

.. list-table:: Scan pins on the south edge
   :header-rows: 1

   * - Chain k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``scan_in[k]``, x
     - 12.444
     - 37.548
     - 62.700
     - 87.804
     - 112.908
     - 138.012
     - 163.116
     - 188.220

Each ``scan_out[k]`` is 0.192 um east of its ``scan_in[k]``.

Supplies and IR drop
--------------------

The supply pins are the macro's vertical M9 straps, 1.6 um wide, which run from y 2.151 to
123.399 over the full height of the core. There are 18 VDD straps, the first with its west edge at
x 5.960, and 19 VSS straps, the first at x 3.360, each repeated every 10.8 um. The chip must
connect every strap.

The static drop is limited to 3% of the supply per rail, from the bump to any cell. Because the
drops of the two levels add, the limit is split equally. The macro takes 1.5% from its M9 straps to
any cell, and the chip takes 1.5% from the bumps to the macro's M9 straps. The macro's sign-off
feeds the grid over all its M9 straps at once, which is valid only if the chip keeps all straps of
all copies within its share. At the 0.70 V of the typical corner, at which the drop is analysed,
each share is 10.5 mV.

.. list-table:: Current and drop per copy, typical corner (0.70 V, 25 C)
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Current per rail at the workload's power
     - 123 mA (85.9 mW), an estimate, because 57.8 mW of it is the SRAM views' own figure
     - run R10
   * - Current per rail with the SRAMs at the specification's 10.8 mW
     - 56 mA (39.5 mW)
     - run R05, cells 28.7 mW
   * - Drop in the macro, VDD
     - 1.46% (10.2 mV), in the channel of the correlation group
     - run R10
   * - Drop in the macro, VSS
     - 1.16% (8.1 mV)
     - run R10

The drop analysis takes the SRAMs at 1.5 mW for each 128x64 macro, 1.0 mW for each 64x64 macro and
0.8 mW for the 256x32 macro, 10.8 mW in all.

Clocks
------

``core_clk`` is 1.0 GHz, the DAC's 16 GS/s clock divided by 16. ``bus_in_*``, ``obs_sample`` and
``bus_out_*`` are synchronous to it and have no synchronizer, so the upconverter's output register,
the decimator's output register and the DAC's word register must be clocked from the same divided
clock as the macro.

The chip defines that clock at the divider output as a generated clock of the DAC's 16 GHz clock
(divide by 16), with the macro's ``core_clk`` pin in its fan-out. If the DAC loads a word on a
phase of its 16 GHz clock other than the divider's edge, that phase must reach the macro as its
``core_clk``, or be declared as a generated clock with its edge shift at the DAC's word register.
Only then is the 500 ps output budget timed against the edge that actually loads the word. The
same holds for the upconverter and the decimator.

``core_clk`` must run while ``core_rst_n`` is low, because the bus stages take the neutral word and
every other flop takes its reset on clock edges. The divider that makes ``core_clk`` must not be
held by ``core_rst_n``.

``cfg_clk`` clocks the register port and is asynchronous to ``core_clk``. No phase or frequency
relation is assumed, and the crossings go through two-flop synchronizers. ``cfg_clk`` may run at
any frequency up to 250 MHz.

The insertion delay from each clock pin to the registers is carried by the Liberty views as the
minimum and maximum clock tree paths of the pin, and is already counted in their setup, hold and
clock-to-output arcs. It starts at the pin, with no driving cell on it. The chip's tree must allow for it when it balances the macro against the
upconverter, the decimator and the DAC.

.. list-table:: Mean clock arrival at the registers, rising edge
   :header-rows: 1

   * - Clock
     - SS, 0.63 V, 100 C (ps)
     - FF, 0.77 V, 0 C (ps)
     - Source
   * - ``core_clk``
     - 492
     - 255
     - sign-off of run R10
   * - ``cfg_clk``
     - 114
     - 57
     - sign-off of run R10

The Liberty views of ``make handoff`` carry the minimum and maximum of these paths, without
on-chip variation. Those of release 1.0 (run R13), written from the database after the Vt
recovery, give for the rising edge:

.. list-table:: Insertion delay in the Liberty views, rising edge
   :header-rows: 1

   * - Clock
     - SS, minimum and maximum (ps)
     - FF, minimum and maximum (ps)
   * - ``core_clk``
     - 302 and 440
     - 166 and 251
   * - ``cfg_clk``
     - 69 and 76
     - 38 and 42

Port budgets
------------

The budgets are the specification's limits. Each is counted from the mean arrival of its clock at
the macro's registers, midway between the early and late arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the macro
     - Register inside
   * - ``bus_in_*``
     - ``core_clk``
     - input, 400 ps, minimum 0
     - stage 1, west band
   * - ``obs_sample``
     - ``core_clk``
     - input, 550 ps, minimum 0
     - observation register at the north edge
   * - ``bus_out_*``
     - ``core_clk``
     - output, 500 ps, minimum 0
     - stage 2, east band
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - input, 1.6 ns, minimum 0
     - port registers, south band
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - output, 1.6 ns, minimum 0
     - port registers, south band
   * - every port in scan shift
     - tester clock
     - input and output, 3.0 ns
     - chain heads and tails

An input delay of 400 ps means that the chip's path to the pin, clock-to-output of its launching
register included, ends at most 400 ps after the mean arrival, and the minimum of 0 means that the
pin changes no earlier than that arrival. An output delay of 500 ps leaves the chip 500 ps before
the next edge for its wire and the setup of its capturing register. With the minimum of 0, the hold
of that register must be covered by the chip's paths.

The fall of ``reg_ack`` when either reset pin is asserted is asynchronous and is not covered by the
1.6 ns budget. A master that is not reset together with the port therefore sees it between its
clock edges.

At each corner the registers on port paths are clocked within the sign-off bar of the mean
arrival, which is 5% of the period with a floor of 30 ps. That is 50 ps for ``core_clk`` and
200 ps for ``cfg_clk``. The clock tree aims at 30 ps for the ``core_clk`` ports, and the worst
port register was 27.1 ps from the mean in run R10, a stage 2 register at SS.

Each input, the clocks included, is timed as driven by a ``BUFx2_ASAP7_75t_R``, and each output as
loaded with 5 fF. The chip must drive each input at least as strongly from close to the pin, and
keep each output's load within 5 fF, which is about 25 um of wire and one input pin. The DAC
interface therefore needs a register or buffer beside the east edge, and the last buffer of the
chip's ``core_clk`` tree must sit beside the clock pin.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff`` from the final routed database, and
reads each one back in a tool, so that a broken view fails the target. The make variables
``HANDOFF_ODB``, ``HANDOFF_GDS`` and ``HANDOFF_NETLIST`` name another database, such as that of
the Vt recovery, and ``HANDOFF_LABEL`` names its run in the constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back
   * - ``quitman.gds``
     - layout, with the nine SRAMs as empty cells of their macro names
     - KLayout: a single top cell ``quitman``, its bounding box equal to the abstract's outline,
       and a label on every pin of the abstract
   * - ``quitman.lef``
     - abstract, class BLOCK, SYMMETRY X Y, pins as above, M1 to M9 obstructed over the outline
     - OpenROAD: class BLOCK, a shape on every pin, and VDD and VSS on M9 alone
   * - ``quitman_ss.lib``, ``quitman_ff.lib``
     - timing models, each written in a session with only its corner loaded
     - OpenROAD: the abstract's pins with the same directions, clock-to-output arcs on every
       output, setup and hold arcs on every bit of ``bus_in_*`` and ``obs_sample`` and on
       ``reg_req``, and a minimum and maximum insertion delay on both clocks
   * - ``quitman.v``
     - netlist
     - OpenSTA: links to the kit's cells at SS, TT and FF with no warning, and has the
       abstract's signal pins as its ports
   * - ``quitman_ss.spef``, ``quitman_tt.spef``, ``quitman_ff.spef``
     - extracted parasitics
     - OpenSTA: every driver with a load annotated
   * - ``quitman_func_ss.sdc`` to ``quitman_shift_ff.sdc``
     - constraints for each mode (``func``, ``shift``) and corner (``ss``, ``tt``, ``ff``)
     - OpenSTA against the netlist: no error or warning, no object that matches nothing, both
       clocks propagated, nothing sourced from outside

The kit has one set of extraction rules, as sign-off uses it, so the three SPEF files hold the
same parasitics. The vias take the platform's resistances, which its technology LEF leaves out.
A driver with no load has no wire and no parasitics. These are the unread ``reg_wdata[31:16]``,
the unused outputs of the history SRAMs and the dummy loads of the clock tree.

The project's own constraints take their port budgets from the mean clock arrival through a
helper of the sign-off tool, which measures the arrival in the session that reads them. The
hand-off constraints stand alone. Each is written for one corner, with the clocks propagated and
every budget resolved to a number against the clock's ideal edge. An input delay is the budget
plus the mean arrival at that corner, and an output delay the budget less it. The comments of each
file give the mean arrival that it was resolved with and the run that measured it. The constraints
keep the drivers and loads above. The block's sign-off counts each budget from the register
nearest the mean, taking that register's late arrival for a maximum delay and its early arrival
for a minimum delay. Its input slacks are therefore lower, and its output slacks higher, than
those of the hand-off constraints by half the spread between that register's early and late
arrival.

The Liberty views are made from the functional constraints of their corner, with the extracted
parasitics, and without the driving cells and loads of the ports. A driving cell on the clock pin
would otherwise enter every arc, and the loads would enter the input capacitance and the output
delays. Each output arc is a table of the chip's load. The views carry no on-chip variation. The
block's sign-off takes 5% early and late on cells and wires, and 10% on the SRAMs, which have only a
typical view, so the chip applies its own derates to the macro's arcs. The views cover the
functional mode only, with ``scan_mode`` and ``scan_en`` at 0.

Resets and the DAC
------------------

``core_rst_n`` resets the macro and the DAC's segment selector together. The selector must follow
the DAC model of the Quitman-SME specification (section DAC model), and must take every word on
``bus_out_*`` from the time it leaves reset, without dropping or repeating one. The macro keeps a
replica of the selector's pointer, and the two agree only while both have seen the same words
since reset.

While the macro's synchronized reset is asserted, and for 16 cycles after its release, the bus
stages carry the neutral word in place of the upconverter's words (Quitman-SME specification,
section Sample bus). ``bus_out_*`` therefore carries only neutral words until at least 18 cycles
after ``core_rst_n`` rises. The DAC's selector must leave reset within 16 cycles of that rising
edge. The upconverter's words in that time are dropped.

A selector that leaves reset later ignores words that the replica has counted. The two pointers
then differ by the sum of those words' codes modulo 63, and the regressors are formed for the wrong
segments. The weights converge to the errors of other segments, or to nothing useful, and the macro
cannot detect it. The same happens when the DAC or the macro is reset alone, or when a word is
dropped or repeated between the macro and the selector. Only a core reset that meets these rules
realigns the pointers.

The neutral word alternates codes 32 and 31, so during reset the DAC output carries a tone at 8 GHz
of about -36 dBFS. Where that tone matters, the transmit path should stay muted until the first
words from the upconverter have reached the DAC.

Both resets are asynchronous at their pins and can be asserted at any time. Each must stay low for
at least 16 ``core_clk`` cycles and 4 ``cfg_clk`` cycles with both clocks running, so that the
other domain's synchronizer sees it. A core reset clears the registers, so firmware must write its
configuration again. The effect of each reset alone is given in the Quitman-SME specification,
section Register port and clocks.

Register port use
-----------------

The handshake is given in the Quitman-SME interface, section Register port, and the addresses and
fields below are those of its register table.

Start-up
~~~~~~~~

#. Release both resets, in either order.
#. Read ID, which returns 0x51534D01, and PARAMS, which gives LAGS, K and SETTLE.
#. Write STEP and OFFSET where the DAC's segment step and offset differ from the reset values.

Delay search
~~~~~~~~~~~~

#. Write PHASE with the position within a word of the sample that the observation ADC takes.
#. Write 2 (SEARCH) to CONTROL.MODE.
#. Read STATUS until SEARCHES has advanced and the engine mode reads 0.
#. Read PROFILE[0] to PROFILE[255] and take the lag L whose entry has the largest magnitude.

From the change to SEARCH to the cycle in which it completes, a search takes
P (16 + LAGS + 2^PASS_LOG2) + LAGS + 10 core cycles, with P = ceil(256 / LAGS). At LAGS = 16 and
the reset value of PASS_LOG2 this is 1,049,114 cycles, about 1.05 ms. Where the observed
position is not known, the search is repeated for each of the 16 values of PHASE, and the phase and
lag with the largest peak are kept. A wrong PHASE gives no clear peak as long as the dither is
uncorrelated between samples.

Tracking
~~~~~~~~

#. Write L to LAG, then 1 (TRACK) to CONTROL.MODE.
#. After the settle time the engine uses one sample per cycle. Each window of 2^WINDOW_LOG2
   samples (about 1.05 ms at the reset value) ends with a bank swap, after which STATUS.WINDOWS
   advances and the held bank is valid.
#. Read WEIGHT[i] at any time for the current estimate of error term i, in observation LSBs.

Window readout
~~~~~~~~~~~~~~

#. Read STATUS and keep WINDOWS.
#. Read ACC[0] to ACC[125].
#. Read STATUS again. If WINDOWS is unchanged, the 126 values come from one window. Otherwise the
   readout is repeated.

Issued back to back, a readout takes at most about 10 us at 250 MHz, which is 126 reads of
7 ``cfg_clk`` cycles and up to 48 core cycles each. Because WINDOWS wraps at 256, the check holds
only if a readout lasts fewer than 256 windows, which is 16 us at the shortest window
(WINDOW_LOG2 = 6).

Scan
----

The macro has full scan in eight chains, from ``scan_in[k]`` to ``scan_out[k]``, of 1,174 to 1,175
flops each (run R10), so a load takes 1,175 shift cycles, 11.75 us at 100 MHz. Chain 7 starts with
the ``cfg_clk`` flops, followed by a lockup latch (``DLLx1``) and ``core_clk`` flops.

In shift, ``scan_mode`` and ``scan_en`` are 1, and ``core_clk`` and ``cfg_clk`` are both driven from
one tester clock at 100 MHz, which the chip selects in place of the DAC's divider and the register
master's clock. ``scan_mode`` also takes the reset synchronizers out of the path, so the tester
drives ``core_rst_n`` and ``cfg_rst_n`` directly and must hold each reset over at least one
rising edge of the tester clock. Capture pulses come from the same tester clock,
with ``scan_en`` at 0 and ``scan_mode`` at 1, at no more than the shift rate, because capture is not
timed as a separate mode. The ``shift`` constraints of the hand-off give every port 3.0 ns against
the tester clock.

In functional operation ``scan_mode`` and ``scan_en`` must be held at 0. ``scan_in`` can be tied to
0, and ``scan_out`` is then held low by a gate at each port and can be left open.

The nine SRAMs, the reset synchronizers and the two-flop synchronizers of the crossings are not on
the chains. The SRAMs are exercised only by functional use, such as a search followed by a readout
of the profile.

Power, Vt mix and leakage
-------------------------

Power is that of the testbench's sustained workload at the typical corner (0.70 V, 25 C). The SRAM
views are typical only, and their power in it is the views' own figure, so the totals are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before Vt recovery
     - After Vt recovery
   * - Power in the workload
     - 85.9 mW, of which 57.8 mW in the SRAMs
     - 85.0 mW
   * - Leakage, standard cells
     - 185.9 uW
     - 13.9 uW
   * - Leakage, SRAM views
     - 1,160 uW
     - 1,160 uW
   * - RVT, share of cells (at least 30%)
     - 68.2%
     - 94.4%
   * - LVT, share of cells
     - 8.6%
     - 5.4%
   * - SLVT, share of cells (at most 28%)
     - 23.3%
     - 0.2%
   * - Cells in the layout
     - 76,772
     - 76,772

All figures are from release 1.0 (run R13: run R10's layout, before and after the Vt recovery
of 747fcbe). The recovery changes only the flavour of logic cells, so the layout, the pins and the
clock tree are the same in both. Setup at SS reads 7.8 and 10.1 ps, and the worst slew at SS
293.8 and 292.7 ps against 320; both databases are signed off. The method and the figures by unit
and path are given in Vt recovery on the routed database of run R10.

Eight copies per transceiver
----------------------------

A transceiver places one copy beside each of its eight DACs. Each copy has a ``core_clk`` from its
DAC's divider, a ``core_rst_n`` shared with that DAC's selector, a register port and eight scan
chains. ``cfg_clk`` and ``cfg_rst_n`` can be shared by all copies. The 12-bit address space belongs
to one copy, so the chip's register bus selects the copy, and ID reads the same in each. The
copies' core clocks need no phase relation to one another, and the IR share above applies to each
copy.

A copy may be placed in any orientation that keeps its long side east-west (R0, MX, MY or R180).
MY takes the bus in on the east edge, and MX puts the register port on the north edge. A rotation
by 90 degrees is not allowed, because it would turn the pin layers and the M9 straps across the
chip's routing directions.
