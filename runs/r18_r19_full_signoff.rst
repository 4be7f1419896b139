R18 and R19: the configuration reset mend, signed off from clean checkouts
==========================================================================

The core's view of the configuration reset (``req_cancel``, the output of a reset synchronizer
that the pin clears at once) asserts at any point of a core cycle. Up to 6f715dd it reached,
through gates alone, the data inputs of registers that it does not clear. In ``reg_file`` the
write and read strobes carried ``~req_cancel`` to the configuration registers and to the enables
of ``config_gate``, ``stage_gate`` and ``response_gate``. In ``reg_port`` the loads of
``req_we``, ``req_addr``, ``req_wdata``, ``answer_tag`` and ``answer_data`` did the same. When
``cfg_rst_n`` fell shortly before the edge that ends the cycle in which a write lands, each bit saw
the strobe fall at its own time, so a register could take part of the new value (CONTROL reading
3 after a write of 1 over 2), and a flop or a clock gate latch could go metastable. The port side
had the same shape: the start condition carried both reset views to ``request_tag`` and the
request fields, which a core reset leaves alone. No timing check sees these paths, because the
reset pins are unclocked, and a zero-delay simulation shows no tear.

6f715dd takes the reset views out of the strobes, the core-side loads and the start condition,
and gives ``request_tag`` a block of its own under the configuration reset only. The registers
that the cancel clears (``req_valid``, ``weight_wr_en``, the read requests and ``rsp_valid``)
still drop a transfer at the next edge, so a write that ``req_valid`` holds is carried out whole
and one that the core had not yet accepted is lost, decided at a ``core_clk`` edge.

The reset cone check
--------------------

``scripts/check_reset_cones`` maps the RTL to generic gates with Yosys and, for each reset
synchronizer output in turn, evaluates the gates in three values with that output at 1,
``scan_mode`` and ``scan_en`` at 0 and every other input and register unknown. A register whose
data input the reset reaches must then have a known next state, a clock gate enable that it
reaches must be 1 with every register behind the gate forced, and an SRAM input must not be
reached at all. Synchronizer first stages are the only exception.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reset views
     - Storage inputs reached
     - Failures
   * - before 6f715dd
     - 4
     - 1,305
     - 183 (``req_cancel``: the configuration registers, ``rsp_rdata``, the weight read stage,
       the reg_port loads and the three clock gates; the port's view of the core reset:
       ``request_tag`` and the request fields)
   * - 6f715dd
     - 4
     - 1,122
     - 0

It fails on ``tests/cases/reset_cones_bad`` (a load and a clock gate enable masked by a reset
that clears neither) and runs in CI with that input.

A bench test was also written that lowers ``cfg_rst_n`` in the second half of the core cycle in
which a write or read lands and compares the write strobe at mid-cycle with the strobe just
before the ending edge. It failed on the earlier RTL ("write strobe 1 at mid-cycle, 0 before the
ending edge") and passed on 6f715dd, but it reads ``dut.u_reg_file``, which sign-off's ``design``
check forbids and which the mutant and gate-level builds do not have. From the ports alone the
earlier RTL loses the write whole and the mended RTL keeps it whole in a zero-delay simulation, so
no bench test within sign-off's rules fails before the mend, and the test was not kept.

Flow
----

Runs R18 and R19 each ran ``make signoff`` without a stop in a clean clone of 6f715dd, with
``build/`` linked to an empty folder, 8 flow threads and the locked limits beside the clone, side
by side on 15 cores from 22:28. Nothing in either clone was changed while it ran.

.. list-table::
   :header-rows: 1

   * - Stage
     - R18
     - R19
   * - synthesis
     - 3 min, 72,324 cells and 9 macros
     - 3 min, 72,324 cells and 9 macros
   * - placement
     - 125 buffers on 58 nets for slew
     - 125 buffers on 58 nets for slew
   * - clock tree
     - 3 min, 1,775 hold buffers
     - 4 min, 1,973 hold buffers
   * - global route
     - 10 min, no overflow; 707 buffers on 309 nets, 30 hold buffers
     - 9 min, no overflow; 552 buffers on 281 nets, 320 hold buffers
   * - detailed route
     - 36 min, no violation
     - 35 min, no violation
   * - ECO stage, round 1
     - setup +65.2 ps, hold +0.5 ps: 56 hold buffers, whole block routed again, no violation
     - setup -0.3 ps, hold +0.4 ps, 4 slew pins: one driver made faster (RVT to LVT to SLVT)
       for the slew, one cell swapped to a faster flavour for setup, 7 hold buffers, whole block
       routed again, no violation
   * - ECO stage, round 2
     - setup +64.6 ps, hold +4.1 ps, nothing to repair (FLW-0362)
     - setup +60.1 ps, hold +10.1 ps, nothing to repair (FLW-0362)
   * - GDS
     - 00:04, 1 hour 36 minutes after the start
     - 00:03

These are the first uninterrupted runs in which the ECO stage repaired. In both it took one round
of about 35 minutes, and its timing of the second round agreed with sign-off's to 0.3 ps (hold
+4.1 against +4.07 ps in R18, +10.1 against +9.86 ps in R19). The machine ran both runs faster
than R16 and R17 (detailed routing 36 minutes against 85).

Sign-off
--------

``signoff run signoff/quitman.toml --record`` (about 17 minutes each, side by side), in both
runs::

    SIGNOFF PASS quitman: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, quitman (SS / TT / FF)
   :header-rows: 1

   * - Figure
     - R18
     - R19
   * - setup, func (ps)
     - +63.0 / +199.1 / +274.1
     - +59.3 / +194.6 / +270.4
   * - hold, func and shift (ps)
     - +17.5 / +18.3 / +4.1
     - +17.9 / +22.1 / +9.9
   * - port skew, func core_clk (ps, at most 50)
     - 24.8 / 22.0 / 20.3
     - 24.4 / 22.6 / 21.5
   * - worst slew (ps, at most 320)
     - 314.2 / 283.3 / 275.8 (``u_bus_pipe/_2187_/A``, a 112 um bus crossing net)
     - 283.1 / 265.4 / 275.0
   * - clock slew at TT (ps, at most 60)
     - 43.3
     - 49.9
   * - static IR drop, VDD / VSS (%, at most 3)
     - 1.42 / 1.27
     - 1.38 / 1.21
   * - power at TT in the workload (mW)
     - 85.81 (leakage 1.362)
     - 85.76 (leakage 1.361)
   * - cells, wire
     - 75,833 cells, 637 mm
     - 75,793 cells, 633 mm

``lock`` passed in both (0 of 1 locked files missing or changed). DRC, LVS, routing,
equivalence of both netlists, gate-level simulation, coverage (100% of 821 lines and 311
branches) and mutants (30 of 30, 16 of 20) passed in both. The control draw changed with the RTL's
text: ``rtl/corr_acc.sv:132`` (the held bank loaded in every cycle) is now set aside by the
command, and ``rtl/reg_port.sv:201`` (the request fields loaded in every cycle) is a new
survivor. The command counts 212 excepted endpoints where R17 had 395, 183 fewer, which is the
number of inputs that the reset cone check found on the earlier RTL; which endpoints the count
lost was not looked at.

Own steps
---------

.. list-table::
   :header-rows: 1

   * - Step
     - R18
     - R19
   * - scan shift simulation of the final netlist
     - 8 chains, 0 mismatches
     - 8 chains of 1,174 to 1,175 flops, 0 mismatches
   * - four-state reset check of the final netlist
     - 1 passed, 0 failed
     - 1 passed, 0 failed
   * - ``make check-targets``
     - 8 passed
     - 8 passed: 72,324 cells after synthesis (0.987 times the plan), 75,793 in the layout
       (1.034 times), RVT 67.5%, LVT 8.6%, SLVT 23.9%, 187.6 uW of cell leakage at TT
   * - ``make vt``, ``make vt-report``
     - 24,026 cells changed flavour
     - 23,906 cells changed flavour (14,707 SLVT to RVT, 3,326 SLVT to LVT, 5,873 LVT to RVT);
       SLVT 23.9% to 0.1%, cell leakage at TT 188.2 to 13.3 uW; 11 minutes
   * - ``signoff run signoff/quitman_vt.toml --record``
     - SIGNOFF PASS quitman-vt: 29 passed; not applicable: antenna, rebuilt, levels, faults,
       record. Setup +63.0 ps at SS, hold +8.7 ps at FF, leakage 1.175 mW
     - SIGNOFF PASS quitman-vt: 29 passed; not applicable: antenna, rebuilt, levels, faults,
       record. Setup +45.2 ps at SS (``bus_out_sample[147]``), hold +12.2 ps at FF, worst slew
       286.9 ps at SS, frozen with 0 changes, leakage 1.175 mW (goal at most 1.345), 84.8 mW
       in the workload
   * - ``make handoff``
     - views built and read back: ``core_clk`` insertion 256.4 to 495.2 ps at SS and 142.6 to
       292.6 ps at FF
     - views built and read back: ``core_clk`` insertion 253.9 to 451.9 ps at SS and 140.6 to
       258.1 ps at FF in the Liberty views, the netlist linked with 75,802 instances and the
       abstract's 659 ports, 661 pins labelled in the GDS; 9 minutes
   * - ``make signoff`` in all
     - ``8 passed, 0 failed``, 2 hours 38 minutes
     - ``8 passed, 0 failed``, 2 hours 38 minutes

R19 is the recorded sign-off, for its larger hold margin at FF and its lower worst slew, and
``runs/signoff.csv`` holds the figures that its two ``--record`` runs wrote.

Sign-off of R19 against the recorded figures
--------------------------------------------

After ``make signoff`` had ended, R19's clone was brought to 7e307d9, which changes no file that
sign-off reads apart from ``runs/signoff.csv``, now R19's own figures. Both sign-offs were run
again on the same databases into folders of their own, without ``--record``::

    SIGNOFF PASS quitman: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quitman-vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` found every figure as ``runs/signoff.csv`` has it (19 of 19 items), and every figure
of both reports equals that of the run in ``make signoff`` except the RTL simulation's own run time.

Not checked
-----------

The ECO stage of both runs inserted hold buffers and routed the whole block again, and whether
the bus crossing nets kept their layers was not measured net by net. R18's worst slew after it
sits on a crossing net of 112 um that runs partly on M2 to M4, as it did before the stage.
