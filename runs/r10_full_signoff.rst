R10: full sign-off with scan outputs held low outside scan test
===============================================================

The run started in a clean clone of a commit with the flow of fe1476d (the same files), with
``build/`` linked to an empty folder and 8 flow threads on 15 cores, while the own steps of run
R09 finished beside it. Two later changes were brought into the clone before the step that reads
them: the ECO stage's port buffers (the flow of d1dfff4) before the ECO stage, and the functional
constraints of dc83956 before the second sign-off run and the Vt recovery. RTL is that of the
freeze, fb0d5ab.

Change since run R09
--------------------

Run R09's four-state check found part of ``scan_out[7:4]`` unknown after reset, because three
chains end on correlation registers that turn unknown once the unit runs. The clock tree step now
feeds each ``scan_out`` port buffer through an AND with ``scan_mode`` (``scan_out_gate_0`` to
``_7``), so the ports are held low outside scan test whatever the chains end on. The choice of a
reset register as each chain's end was taken out.

ECO stage
---------

The routed database read setup +7.9 ps, hold +11.2 ps and 18 slew pins, 17 of them on
``scan_mode`` (356 to 363 ps at SS). ``scan_mode`` has no port buffer, because buffer_ports skips
inputs under case analysis, and it now fed the eight gates along the south edge besides the
reset bypass of the synchronizers. Repair leaves a net that a port drives as it is, so the first
ECO run would have fixed only the other pin, and it was stopped. The ECO stage now gives such an
input a buffer at its port and repairs the net behind it on placement estimates with the flow's
20% margins. Run again from the routed database, it added that buffer and one repair buffer
behind it, and one buffer on ``u_bus_pipe/_2075_`` (320.5 ps). With the cells that legalization
moved, 117 cells and 215 nets changed, and detailed routing ended with no violation. The stage
took 23 minutes.

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 4
     - 73,282 cells and 9 macros
   * - floorplan, macros, taps, grid
     - 1
     - as in R09
   * - placement
     - 8
     - 154 buffers on 69 nets for slew
   * - clock tree
     - 6
     - 30 leaves across a macro split by 36 copies of their buffer; 4,807 SI pins restitched,
       303 isolated; 8 scan_out gates; 2,089 hold buffers
   * - global route
     - 16
     - no overflow; 625 buffers on 284 nets for slew; setup +15.4 ps; 203 hold buffers
   * - detailed route
     - 47
     - no violation
   * - ECO
     - 23
     - as above
   * - fill, final report, GDS
     - 6
     -

Sign-off
--------

``make signoff`` ran in the clone after the ECO stage. Its first run of ``signoff run
signoff/quitman.toml --record`` failed one check, with every other check passing::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 16 exceptions match no path in any mode: set_max_delay at constraints/quitman_func.sdc:63, set_false_path at constraints/quitman_func.sdc:64

With ``scan_mode`` at 0 the new gates hold ``scan_out`` low, so the functional constraints' bound
and hold exception on those ports had nothing left to time. Both lines were taken out (dc83956),
and the command was run again by hand on the same layout, with the scan shift simulation, the
four-state check and the target check of ``make signoff`` already passed. CI's early check of the
placed database, which has no gates yet, then found ``scan_out`` untimed, so the bound and the
exception now apply only when the database has no ``scan_out_gate_*`` cells (a787b6a). On the
final database that branch is not taken, and the constraints read the same as in this run::

    SIGNOFF PASS quitman: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The Vt recovery of ``make signoff`` ran with the new constraints. ``make signoff`` was then
stopped, and its remaining steps were run by hand in the same clone, side by side to fit the
session: the Vt report, ``signoff run signoff/quitman_vt.toml --record``, ``make handoff`` from the
recovered database, and the release runs below.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - setup at SS, TT, FF (ps)
     - +23.9, +220, +273
     - +7.8, +230, +281
   * - hold at SS, TT, FF, worst mode (ps)
     - +34.0, +21.9, +1.7
     - +37.4, +22.1, +11.2
   * - clock slew at TT (ps)
     - 38.1
     - 39.1
   * - port skew at SS, TT, FF (ps)
     - 44.1, 46.3, 46.2
     - 27.1, 23.2, 24.4
   * - insertion delay at SS, mean of the port registers (ps)
     - 505
     - 492
   * - static IR drop, VDD and VSS (%)
     - 1.45 and 1.18
     - 1.46 and 1.16
   * - worst slew at SS (ps)
     - 295
     - 294
   * - power in the workload at TT (mW)
     - 86.3
     - 85.9
   * - cells in the final layout
     - 77,995
     - 76,772
   * - cell area (um2)
     - 10,556
     - 10,459

The worst setup path at SS runs into the enable of a weight's clock gate
(``u_lms/g_weight[81].u_gate``), as in R09. The two runs differ from the clock tree on, since the
gates changed the tree step's netlist, and R10's tree put the port registers closer to the mean.

Own steps
---------

The scan shift simulation of the final netlist passed (8 chains, no mismatch), the four-state
check passed (``1 passed, 0 failed``, ``scan_out`` now low after reset), and ``make
check-targets`` passed: 76,772 cells, 1.048 times the plan, RVT 68.2%, LVT 8.6%, SLVT 23.3%,
185.6 uW of cell leakage at TT.

Vt recovery, hand-off and release runs
--------------------------------------

The Vt recovery kept 25,019 swaps in three rounds and undid none, and 23,610 cells changed
flavour: SLVT 23.3% to 0.2%, RVT 68.2% to 94.4%, and cell leakage at TT 185.9 to 13.9 uW, with
setup at SS 7.8 to 10.1 ps in its own reading.

``signoff run signoff/quitman_vt.toml --record`` on the recovered database failed one check::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_bus_pipe/_1897_/A 0.3298 ns (at most 0.32)
    SIGNOFF FAIL quitman-vt (not signed off): 28 passed; failed: electrical

The frozen check, the goals (leakage 1.175 mW against at most 1.345, no cell added, removed or
moved, no net rerouted) and every other check passed, with setup +10.1 ps and hold +11.2 ps and
85.0 mW in the workload. The same pin read 293.8 ps on the closed database. The recovery judges
setup and hold at every corner after each round, but not the slew limit, so a swap that slows the
driver of that net stands. It is listed in ``signoff/pending``. On run R09's database the
recovery left the worst pin at 317.3 ps, under the limit by chance.

``make handoff`` from the recovered database first failed its own read-back: the Liberty views
cover the functional mode, where ``scan_out`` is now held low, so they carry no clock-to-output
arc to it. The read-back now leaves ``scan_out`` out of that test (709bd82), and ``make handoff``
passed: insertion delays of 302 to 440 ps at SS and 166 to 251 ps at FF on ``core_clk``, the
netlist linked with 76,781 instances, and the GDS with 661 pin labels.

``signoff run signoff/quitman.toml --release``, with the open items empty, took 36 minutes
beside other runs and passed, the record check included::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS quitman: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run of ``quitman-vt`` was started and stopped once its recorded run had failed, so
release 1.0 was not made.
