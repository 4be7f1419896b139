R09: full sign-off from a clean checkout, SIGNOFF PASS
======================================================

The run started in a clean clone of commit 630800a, with ``build/`` linked to an empty folder and
8 flow threads on 15 cores. Two later commits were pulled into the clone before the stage that
reads them: the ECO stage's cell restrictions and legalization (0ef7874) before the fill stage,
and the Vt recovery's fan-in cone undo (a54f1e5) before ``make vt``. The open items were emptied
(f9f0d9a) before the sign-off command ran. RTL is that of the freeze, fb0d5ab.

Changes since run R08
---------------------

R08 missed by a few ps and pins, and each miss had a cause in the flow:

- ``scan_stitch.tcl`` now gives each ``scan_in`` port a buffer of its own, as it did for
  ``scan_out``. ``scan_in[7]`` had met the first flop of chain 7 unbuffered, and the shift hold
  miss at FF was on that path.
- The flow repairs slew and capacitance with 20% margins (``SLEW_MARGIN``, ``CAP_MARGIN``). The
  7 slew pins of R08 were weak gates driving 70 um and more, such as a NOR2x1 from the dither
  correlator to the register file on ``prof_rd_data[6]``, which global routing had estimated
  under the limit.
- The ECO stage runs by default and takes only what misses. It reads extracted parasitics at both
  corners, and when setup is below 3 ps, hold below 3 ps or a pin over a limit, it repairs those
  (setup by sizing alone), legalizes, and routes again the nets of the new, resized and moved
  cells. The extraction runs in a session of its own, because extraction in the stage's session
  drops the router's patches from the database that it writes.
- The chains were to end on a register with a synchronous reset, so that ``scan_out`` would be
  known after reset (see the four-state check below).

ECO stage, tried on run R08's database
--------------------------------------

Before this run the ECO stage was tried on R08's routed database, with 4 threads. Its extraction
read setup -0.2 ps, hold -2.3 ps and 7 slew pins, exactly the figures of R08's sign-off.

- The first trial locked every unchanged cell and read no cell restrictions. Repair then drove
  116 um of the bus crossing (``u_bus_pipe/place8644`` to ``_1922_``) with a hold buffer
  (HB1xp67), which reached 513 ps of slew once routed, and the next round's legalization found no
  free site beside two resized buffers in the bus band (DPL-0036). The same cell explains the
  574 ps of R08's earlier ECO. The stage now applies the kit's excluded cells and lets
  legalization move any cell.
- The second trial added 9 buffers on 8 nets for slew, sized 1 cell for setup and added 4 hold
  buffers. With the cells that legalization moved, 91 cells and 170 nets changed. Detailed
  routing kept the other wires, went from 722 violations to none in 5 passes, and the stage took
  39 minutes. Read again, the result had setup +6.6 ps, hold +1.8 ps and one new slew pin
  (``u_bus_pipe/_1952_/A``, 326.7 ps), so that database would need a second round.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 4
     - 73,282 cells and 9 macros
   * - floorplan, macros, taps, grid
     - 1
     - frozen outline, grid as in R08
   * - placement
     - 8
     - 8 chains of 1,174 to 1,175 flops, a port buffer on each ``scan_in`` and ``scan_out``;
       154 buffers on 69 nets for slew at the 20% margin
   * - clock tree
     - 6
     - 25 leaves across a macro split by 31 copies of their buffer; 4,813 SI pins restitched,
       303 isolated; 2,127 hold buffers
   * - global route
     - 22
     - no overflow; 799 buffers on 359 nets for slew; setup +16.9 ps; 22 hold buffers
   * - detailed route
     - 44
     - no violation
   * - ECO
     - 3
     - setup +23.9 ps, hold +6.3 ps, no slew or capacitance violation: nothing to repair
   * - fill, final report, GDS
     - 6
     -

Sign-off
--------

``signoff run signoff/quitman.toml --record`` took about 15 minutes and gave SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS quitman: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - setup at SS, TT, FF (ps)
     - -0.2, +180, +258
     - +23.9, +220, +273
   * - hold at SS, TT, FF, worst mode (ps)
     - +3.7, +1.2, -2.4
     - +34.0, +21.9, +1.7
   * - clock slew at TT (ps)
     - 39.5
     - 38.1
   * - port skew at SS, TT, FF (ps)
     - 33.6, 31.9, 30.8
     - 44.1, 46.3, 46.2
   * - insertion delay at SS, mean of the port registers (ps)
     - 497
     - 505
   * - static IR drop, VDD and VSS (%)
     - 1.48 and 1.16
     - 1.45 and 1.18
   * - pins over the slew limit at SS (worst, ps)
     - 7 (359)
     - 0 (295)
   * - power in the workload at TT (mW)
     - 86.0
     - 86.3
   * - cells in the final layout
     - 77,185
     - 77,995
   * - cell area (um2)
     - 10,468
     - 10,556

The worst hold path at FF is an input, ``bus_in_sample[190]`` into ``u_bus_pipe/stage1_top[70]``,
at +1.7 ps. Port skew is within the 50 ps bar at every corner with 3.7 ps to spare; the latest
port register is a stage 1 flop at 44 to 46 ps after the mean.

Own steps
---------

The scan shift simulation of the final netlist passed (8 chains, no mismatch), and ``make
check-targets`` passed: 77,995 cells, 1.064 times the plan, RVT 68.4%, LVT 8.6% and SLVT 22.9%,
186.6 uW of cell leakage at TT.

The four-state check of the final netlist failed: part of ``scan_out[7:4]`` turns unknown as the
core leaves reset and stays so. The chains now end on registers with a synchronous reset, which
are known during reset, but three of them are registers of the correlation unit
(``u_corr_acc/g_counter[27].partial[1]``, ``g_counter[119].partial[3]`` and ``data[68]``) that
take unknown values once it runs. Which source makes them unknown, presumably the correlation
SRAMs' unwritten words, was not traced. The next run feeds each ``scan_out`` port buffer through
an AND with ``scan_mode``, which holds the ports low outside scan test whatever the chains end on.

Vt recovery and hand-off
------------------------

``make vt`` (14 minutes) kept 24,757 swaps in three rounds and undid 8, and 23,457 cells changed
flavour: SLVT 22.9% to 0.3%, RVT 68.4% to 93.8%, and cell leakage at TT 186.5 to 15.4 uW, with
setup at SS 23.9 to 25.8 ps (Vt recovery on the routed database of run R09). ``signoff run signoff/quitman_vt.toml --record`` on
that database gave SIGNOFF PASS with 29 checks, the frozen check and the goals among them:
leakage 1.177 mW against at most 1.345, power in the workload 85.4 mW, setup +25.8 ps at SS and
hold +6.3 ps at FF.

``make handoff`` from the recovered database wrote every view and read each one back (12
minutes): the abstract with 659 signal pins, Liberty at SS and FF with insertion delays of 318 to
493 ps (SS) and 174 to 281 ps (FF) for ``core_clk``, the netlist linked with 78,004 instances,
each SPEF with every loaded driver annotated, the six SDC files, and the GDS with a single top
cell and 661 pin labels.

``make signoff`` took 2 hours 51 minutes in all and ended ``7 passed, 1 failed``, the four-state
check being the failure. Both sign-off runs are recorded in ``runs/signoff.csv``.
