R14 and R15: full runs with the ECO stage timed as sign-off times it
===================================================================

Run R14 is the first uninterrupted ``make signoff`` from a clean checkout to end in SIGNOFF PASS
for the closed database. Both runs started from a clean clone with ``build/`` linked to an empty
folder and 8 flow threads on 15 cores shared with the other work below, RTL of the freeze
(fb0d5ab).

What R12 left, and the changes before R14
-----------------------------------------

Run R12's ECO stage had read hold +10.3 ps on its routed database, and sign-off then found
-1.8 ps on ``bus_in_sample[183]`` to ``u_bus_pipe/stage1_sample[183]`` at FF after the stage's
routing. Timings of the same path split that difference:

.. list-table::
   :header-rows: 1

   * - Database, parasitics and constraints
     - Hold at FF (ps)
   * - R12 routed (``5_2_route.odb``), the ECO stage's extraction, flow constraints read before
       the parasitics, as the stage read them
     - +10.3 (reference register ``u_bus_pipe/neutral_hold[6]``, clock at 269.9 ps)
   * - the same, flow constraints read after the parasitics
     - -6.2 (reference ``u_corr_acc/g_counter[56].partial[0]``)
   * - the same, sign-off's functional constraints, one scene per mode and corner
     - -3.1 (reference ``u_predictor/.../a[9]``, clock at 238.6 ps)
   * - R12 final (``6_final.odb``) with its own extraction, sign-off's constraints as above
     - +0.4
   * - R12 final, sign-off
     - -1.8

The port budgets count from the register nearest the mean clock arrival, and that register is
chosen when the constraints are read. Read before the extracted parasitics, the stage took a
register whose clock came well after the mean at the fast corner, and the input path looked
13 ps better than sign-off's constraints showed. The whole-block routing itself moved the path
by about +3.5 ps. Commit 7381eed therefore:

- reads the flow constraints in the ECO stage after the extracted parasitics;
- once a round triggers (setup or hold below 3 ps, or a slew or capacitance violation), repairs
  every endpoint below 10 ps, and after its routing extracts and times the block again, for at
  most two rounds;
- moves the ``scan_out`` gates and the ``scan_mode`` port buffer from the clock tree step and
  the ECO stage into the placement step (``scan_stitch.tcl``), so that the repairs of placement,
  clock tree and global routing see the ``scan_mode`` net, which every run since R10 had left to
  the ECO stage (17 slew pins); the functional constraints lose their branch for a database
  without the gates, and the floorplan check follows a chain through its gate.

Trial of the ECO stage on R12's routed database
-----------------------------------------------

The stage of 7381eed ran on a copy of R12's ``5_2_route.odb`` (8 threads, beside R14):

.. list-table::
   :header-rows: 1

   * - Round
     - Start figures
     - Repairs
     - Result
   * - 1
     - setup +15.2 ps, hold -6.2 ps, 17 slew pins (``scan_mode``)
     - 8 hold buffers, the ``scan_mode`` port buffer; legalization moved 440 cells
     - whole block routed, no violation
   * - 2
     - setup +6.9 ps, hold +9.9 ps, 6 slew pins, worst 514.2 ps
     - 1 buffer on 6 nets, 1 hold buffer, 1 flavour swap; 216 cells moved
     - whole block routed, no violation
   * - end
     - setup +27.4 ps, hold +10.5 ps, 6 slew pins, worst 446.1 ps
     - none (two rounds)
     - FLW-0368 warning; 2 hours 6 minutes for the stage

The six slew pins are the inputs of bus crossing repeaters (``u_bus_pipe/place8714`` and others,
BUFx3 in LVT, driven by BUFx2 in LVT about 45 to 96 um to the west). Their nets had new global
routing after the first round: on ``net8714`` incremental global routing took the route from M6
and M5 (84 um of M6, 26 um of M5) to M2 and M3 (91 um of M2, 131 um of M3), and ``net8624``,
``net8622`` and ``net8706`` went the same way. Of these four, only ``net8714``'s driver had
moved, by 0.16 um in legalization; the other three had neither driver nor load moved, so
incremental global routing also routed again nets that no change touched, presumably to make room
for the new ones. The hold repair and the routing mechanics of a second round worked.

Commit 5a1af3b holds in place every cell whose size did not change where it touches a net routed
above M4 (11,929 of 81,998 cells on R12's database). That answers the moved driver only; neither R14 nor R15 inserted a cell in the stage,
so no run has shown whether it keeps the bus crossing on its layers.

Run R14
-------

Run R14 started in a clean clone of 7381eed at 05:42, and 5a1af3b was brought in before its ECO
stage (no earlier stage reads ``eco.tcl``).

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 5
     - 73,282 cells and 9 macros
   * - floorplan, macros, taps, grid
     - 2
     - frozen outline
   * - placement
     - 9
     - 154 buffers on 69 nets for slew; ``scan_mode`` buffered at its port, 8 ``scan_out``
       gates
   * - clock tree
     - 6
     - 29 leaves across a macro split; 4,758 SI pins restitched, 303 isolated; 1,896 hold
       buffers
   * - global route
     - 15
     - no overflow; 422 buffers on 183 nets for slew; 36 hold buffers
   * - detailed route
     - 50
     - no violation
   * - ECO
     - 62
     - see below
   * - fill, final report, GDS
     - 5
     - GDS at 08:17, 2 hours 35 minutes after the start

The ECO stage read setup -2.0 ps, hold +10.5 ps and no slew or capacitance violation: the
``scan_mode`` pins that every run since R10 had left over the limit were repaired in placement.
Setup repair changed one cell's flavour. Under that form of the stage a flavour change inside
incremental global routing sent the block to routing, so all 77,121 signal nets were routed
again (no violation); the second round read setup +16.1 ps and hold +10.5 ps and had nothing to
repair.

``signoff run signoff/quitman.toml --record`` (26 minutes)::

    SIGNOFF PASS quitman: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, quitman
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +16.1
     - +187.4
     - +263.7
   * - hold, func and shift (ps)
     - +36.9
     - +22.4
     - +10.5
   * - port skew, func core_clk (ps, at most 50)
     - 17.8
     - 23.2
     - 25.7
   * - worst slew (ps, at most 320)
     - 293.0
     - 264.4
     - 265.8

Clock slew 39.4 ps at TT (at most 60), mean clock arrival at the registers 501 ps at
SS, static IR drop 1.52% on VDD and 1.13% on VSS, 85.7 mW at TT in the workload (of it
1.359 mW leakage), 76,478 cells, 632 mm of wire, DRC, LVS, routing, equivalence of both netlists,
gate-level simulation, coverage and mutants all passing. The shift mode's port skew reads
48.7 ps against its own bar of 500 ps (tester period).

The project's own steps of ``make signoff`` on R14, every one passing (``8 passed, 0 failed``;
4 hours 1 minute for ``make signoff`` in all):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan shift simulation of the final netlist
     - 8 chains of 1,174 to 1,175 flops, 0 mismatches
   * - four-state reset check of the final netlist
     - 1 passed, 0 failed
   * - ``make check-targets``
     - 8 passed: 76,478 cells (1.044 times the plan), RVT 68.1%, LVT 8.5%, SLVT 23.4%, 185.6 uW
       of cell leakage at TT
   * - ``make vt``, ``make vt-report``
     - 24,768 swaps kept in three rounds and 23 undone, 23,401 cells changed in all; SLVT 23.4% to
       0.2%, cell leakage at TT 185.9 to 14.4 uW; setup +16.1 ps at SS and hold +9.0 ps at FF
       in the recovery's own timing; 21 minutes with 4 threads
   * - ``signoff run signoff/quitman_vt.toml --record``
     - SIGNOFF PASS quitman-vt: 29 passed; not applicable: antenna, rebuilt, levels, faults,
       record. Setup +16.1 ps at SS, hold +10.5 ps at FF, worst slew 293.0 ps at SS, frozen 25
       of 25, leakage 1.176 mW (goal at most 1.345), 84.8 mW in the workload; 23 minutes
   * - ``make handoff``
     - views built and read back: ``core_clk`` insertion 313.6 to 475.6 ps at SS and 172.4 to
       257.8 ps at FF in the Liberty views, the netlist linked with 76,487 instances and the
       abstract's 659 ports, 661 pins labelled in the GDS; 10 minutes

Run R15
-------

Run R15 started in a clean clone of 7381eed at 06:32, beside R14 and the trial, and 5a1af3b and
5d2e710 were brought in before its ECO stage. Its clock tree inserted 1,955 hold buffers and
global routing 419 buffers on 178 nets and 180 hold buffers. Its ECO stage read setup +22.3 ps,
hold +12.0 ps and one pin over the slew limit, ``u_bus_pipe/_2042_/A`` at 324.5 ps, behind
``u_bus_pipe/place8792`` (BUFx3 in LVT). Three forms of the stage ran on it:

- 5d2e710, which kept the routing after a round of flavour changes only: repair_design, on its
  own wire estimates, changed nothing; the round kept the routing, and the second round's
  repair_design stopped with ``RSZ-0074`` (no tree from the global routes of
  ``u_predictor/_03930_``), which ended ``make signoff``.
- 957e6af, which gives the driver of a pin over the slew limit the next faster flavour: the
  buffer became BUFx3 in SLVT, and the stage kept the routing. ``make signoff`` was run again in
  the clone and continued from the routed database; sign-off failed ``parasitics`` and ``lvs``:
  the buffer's two nets (``u_bus_pipe/net8791``, ``net8792``) had no wires. The swap had been
  made inside incremental global routing, which took their wires with it. It was stopped there.
- 3284418 swaps outside incremental global routing, as the Vt recovery swaps on a routed
  database, and ends the round there if nothing else misses; any flavour change inside it sends
  the block to routing. ``make signoff`` was run again: the stage swapped the buffer, read setup
  +22.3 ps, hold +12.0 ps and no slew pin, and kept the routing. ``signoff run
  signoff/quitman.toml --record``: SIGNOFF PASS quitman, 28 passed (setup +22.3 ps at SS, hold
  +12.1 ps at FF, port skew 34.1, 23.9 and 21.9 ps at SS, TT and FF, clock slew 38.5 ps, worst
  slew 310.7 ps at SS, IR drop 1.45% and 1.17%). The scan shift simulation, the four-state check
  and the target check passed (76,396 cells). The Vt recovery kept 24,698 swaps and undid 18;
  ``signoff run signoff/quitman_vt.toml --record``: SIGNOFF PASS quitman-vt, 29 passed (setup
  +22.4 ps at SS, hold +11.7 ps at FF, leakage 1.176 mW). The hand-off views were built and read
  back (``core_clk`` insertion 311.7 to 489.6 ps at SS). That ``make signoff`` ended with
  ``8 passed, 0 failed`` in 75 minutes from the routed database.

R15 is therefore not an uninterrupted run; it is the run on which the forms of the stage after
5a1af3b were tried, and the only run of the stage of 3284418 up to runs R16 and R17. Its
``runs/signoff.csv`` rows were not kept: the file recorded run R14, then run R17, and records run R19 since.
