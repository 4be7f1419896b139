Release 1.0: sign-off of run R10's layout (run R13)
===================================================

Release 1.0 is the routed layout of run R10 and the database that the Vt recovery of commit
747fcbe makes from it. Run R13 signed both off in a clean clone of 90cc0ac whose ``build/flow``
was run R10's flow folder (flow of fe1476d, ECO stage of d1dfff4, RTL of fb0d5ab), with
``build/`` otherwise empty.

Why this layout
---------------

Each full run of the flow builds its own layout from the clock tree on, since that step does not
repeat exactly at 8 threads. Run R10 reached SIGNOFF PASS for the closed database once its
functional constraints were corrected during the run (its record), and its Vt recovery then left
one slew pin over the limit. The two full runs after it did not reach SIGNOFF PASS (record R11 and
R12): R11 stopped in the ECO stage, and R12 missed hold by 1.8 ps at FF on one bus input. The
recovery now holds slew and capacitance, so R10's layout is the one that passes both
configurations.

Steps
-----

All were run by hand in the clone, in this order, with the commands that ``make signoff`` uses:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make vt`` (the recovery of 747fcbe on R10's ``6_final.odb`` and ``6_final.spef``, and
       its GDS)
     - 25,011 swaps kept, 9 undone for slew; SLVT 23.3% to 0.2%, cell leakage at TT 185.9 to
       13.9 uW; 17 minutes with 4 threads
   * - ``signoff run signoff/quitman.toml --record``
     - SIGNOFF PASS quitman: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
       record
   * - ``signoff run signoff/quitman_vt.toml --record``, beside it
     - SIGNOFF PASS quitman-vt: 29 passed; not applicable: antenna, rebuilt, levels, faults,
       record
   * - ``scripts/scan_shift_sim`` on the closed netlist
     - passed: 8 chains, no mismatch
   * - ``scripts/check_x_after_reset`` on the closed netlist
     - passed
   * - ``make check-targets``
     - 8 passed, 0 failed: 76,772 cells, 1.048 times the plan; RVT 68.2%, LVT 8.6%, SLVT 23.3%
   * - ``make vt-report``
     - the tables of Vt recovery on the routed database of run R10
   * - ``make handoff`` from the recovered database
     - views built and read back: ``core_clk`` insertion 302 to 440 ps at SS and 166 to 251 ps
       at FF, the netlist linked with 76,781 instances and the abstract's 659 ports
   * - ``signoff run signoff/quitman.toml --release``
     - SIGNOFF PASS quitman: 29 passed (record 19 of 19); not applicable: frozen, antenna,
       rebuilt, levels, faults; 30 minutes
   * - ``signoff run signoff/quitman_vt.toml --release``, beside it
     - SIGNOFF PASS quitman-vt: 30 passed (record 19 of 19); not applicable: antenna, rebuilt,
       levels, faults; 32 minutes

The two recorded runs wrote ``runs/signoff.csv``: the closed database's 17 figures equal those
that run R10 recorded, and of the recovered database's only the power changed, from 84.9712 to
84.9714 mW.

Figures
-------

.. list-table:: Sign-off figures of run R13
   :header-rows: 1

   * - Figure
     - quitman (closed)
     - quitman-vt (after the Vt recovery)
   * - setup at SS, TT, FF, functional mode (ps)
     - +7.8, +229.8, +280.8
     - +10.1, +226.3, +278.8
   * - hold at SS, TT, FF, worst mode (ps)
     - +37.4, +22.1, +11.2
     - +38.4, +25.0, +11.2
   * - clock slew at TT (ps), limit 60
     - 39.1
     - 39.1
   * - port skew at SS, TT, FF, core_clk (ps), limit 50
     - 27.1, 23.2, 24.4
     - 27.1, 23.2, 24.4
   * - worst slew at SS (ps), limit 320
     - 293.8
     - 292.7
   * - static IR drop, VDD and VSS (%), limit 3
     - 1.46, 1.16
     - 1.45, 1.15
   * - power in the workload at TT (mW)
     - 85.9
     - 85.0
   * - leakage at TT (mW), goal at most 1.345 for quitman-vt
     - 1.359
     - 1.175
   * - cells, cell area
     - 76,772, 10,459 um2
     - 76,772, 10,459 um2

The worst setup path at SS runs into the enable of a weight's clock gate
(``u_lms/g_weight[81].u_gate``) in both. Paths through the SRAMs are estimates, since their views
are typical only. The sign-off command's DRC ran on 55 of the die's 273 windows, as in every
run, and its LVS traces metal and vias to the cells' pins, since the kit has no LVS deck.

What this release is not
------------------------

A clean checkout of the release commit does not rebuild this layout: ``make signoff`` there
builds another tree and, with the present ECO stage, another routing (run R12's missed hold by
1.8 ps at FF). The release database is R10's, kept in the build cache of the machine that ran it
and in the hand-off views made from it; the commit holds every script and constraint that made
and judged it, at the versions named above.
