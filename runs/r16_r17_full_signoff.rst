R16 and R17: two clean-checkout runs of the ECO stage of 3284418
================================================================

Runs R16 and R17 each ran ``make signoff`` without a stop in a clean clone of b6b202b (code as
last changed in 3284418, RTL of the freeze, fb0d5ab), with ``build/`` linked to an empty folder
and 8 flow threads, side by side on 15 cores from 10:12. Nothing in either clone was changed while it ran.
They are the first uninterrupted runs of the ECO stage as it stands.

The two clones had no copy of the locked limits beside them, so sign-off's ``lock`` check found
nothing to compare and was not applicable in both sign-offs of both runs. ``signoff lock`` was then run in each clone with the locked limits in place (LOCK
PASS, 0 of 1 locked files missing or changed), and both sign-offs of R17 were run again in its
clone with them (see the end).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - R16
     - R17
   * - synthesis
     - 5 min, 73,282 cells and 9 macros
     - 6 min, 73,282 cells and 9 macros
   * - placement
     - 154 buffers on 69 nets for slew
     - 154 buffers on 69 nets for slew
   * - clock tree
     - 8 min, 2,080 hold buffers
     - 7 min, 2,142 hold buffers
   * - global route
     - 24 min, no overflow; 518 buffers on 262 nets, 808 hold buffers
     - 22 min, no overflow; 709 buffers on 315 nets, 221 hold buffers
   * - detailed route
     - 84 min, no violation
     - 86 min, no violation
   * - ECO stage
     - setup +4.0 ps, hold +3.6 ps, no slew or capacitance pin: nothing to repair (FLW-0362)
     - setup +31.1 ps, hold +12.1 ps, no slew or capacitance pin: nothing to repair (FLW-0362)
   * - GDS
     - 12:37, 2 hours 25 minutes after the start
     - 12:38

Both runs built different layouts from the same inputs: the clock tree step does not repeat at 8
threads, and everything after it follows. Neither ECO stage triggered (it repairs where setup or
hold is below 3 ps), so neither inserted, resized or moved a cell, and no run has yet shown the
stage inserting cells on a database whose bus crossing it could disturb.

The ECO stage's own timing (extracted parasitics read before the flow constraints) agreed with
sign-off's: setup +4.0 against +4.04 ps and hold +3.6 against +3.32 ps on R16, setup +31.1
against +31.09 ps and hold +12.1 against +12.10 ps on R17.

Sign-off
--------

``signoff run signoff/quitman.toml --record`` (about 46 minutes each, side by side), in both
runs::

    SIGNOFF PASS quitman: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, quitman (SS / TT / FF)
   :header-rows: 1

   * - Figure
     - R16
     - R17
   * - setup, func (ps)
     - +4.0 / +207.3 / +282.1
     - +31.1 / +222.5 / +282.4
   * - hold, func and shift (ps)
     - +35.6 / +15.9 / +3.3
     - +37.1 / +22.2 / +12.1
   * - port skew, func core_clk (ps, at most 50)
     - 45.3 / 45.9 / 45.3 (``u_bus_pipe/stage1_sample[134]``)
     - 20.2 / 21.4 / 23.8
   * - worst slew (ps, at most 320)
     - 282.3 / 258.5 / 256.9
     - 290.1 / 259.8 / 245.2
   * - clock slew at TT (ps, at most 60)
     - 38.7
     - 39.6
   * - static IR drop, VDD / VSS (%, at most 3)
     - 1.41 / 1.14
     - 1.41 / 1.16
   * - power at TT in the workload (mW)
     - 85.99 (leakage 1.359)
     - 85.98 (leakage 1.359)
   * - cells, wire
     - 77,250 cells, 633 mm
     - 76,920 cells, 637 mm

DRC, LVS, routing, equivalence of both netlists, gate-level simulation, coverage (100% lines and
branches) and mutants (30 of 30, 16 of 20) passed in both. R16 passed with 3.3 ps of hold at FF
and its port registers 45.9 ps from the mean, 4.1 ps under the bar; R17 with 12.1 ps and
23.8 ps. The ECO stage triggers only below 3 ps, so a layout such as R16's is taken to GDS as it
stands.

Own steps
---------

.. list-table::
   :header-rows: 1

   * - Step
     - R16
     - R17
   * - scan shift simulation of the final netlist
     - 8 chains, 0 mismatches
     - 8 chains of 1,174 to 1,175 flops, 0 mismatches
   * - four-state reset check of the final netlist
     - **failed**: "bus outputs unknown or wrong" at every core_clk edge from 2.5 ns (see below)
     - 1 passed, 0 failed
   * - ``make check-targets``
     - 8 passed: 77,250 cells (1.054 times the plan), RVT 68.5%, LVT 8.4%, SLVT 23.1%
     - 8 passed: 76,920 cells (1.050 times the plan), RVT 68.1%, LVT 8.7%, SLVT 23.2%,
       185.6 uW of cell leakage at TT
   * - ``make vt``, ``make vt-report``
     - 23,461 cells changed flavour, 3 swaps undone
     - 23,502 cells changed flavour (13,989 SLVT to RVT, 3,681 SLVT to LVT, 5,832 LVT to RVT),
       9 swaps undone; SLVT 23.2% to 0.3%, cell leakage at TT 186.3 to 14.8 uW; 20 minutes
   * - ``signoff run signoff/quitman_vt.toml --record``
     - SIGNOFF PASS quitman-vt: 28 passed; not applicable: lock, antenna, rebuilt, levels,
       faults, record. Setup +4.4 ps at SS, hold +8.0 ps at FF, leakage 1.176 mW
     - SIGNOFF PASS quitman-vt: 28 passed; not applicable: lock, antenna, rebuilt, levels,
       faults, record. Setup +31.5 ps at SS, hold +12.1 ps at FF, worst slew 290.1 ps at SS,
       frozen with 0 changes, leakage 1.176 mW (goal at most 1.345), 85.0 mW in the workload
   * - ``make handoff``
     - views built and read back: ``core_clk`` insertion 292.8 to 475.9 ps at SS and 160.9
       to 276.6 ps at FF
     - views built and read back: ``core_clk`` insertion 312.7 to 485.8 ps at SS and 172.0
       to 269.7 ps at FF in the Liberty views, the netlist linked with 76,929 instances and the
       abstract's 659 ports, 661 pins labelled in the GDS; 26 minutes
   * - ``make signoff`` in all
     - ``7 passed, 1 failed``, 4 hours 55 minutes
     - ``8 passed, 0 failed``, 4 hours 53 minutes

The four-state check in R16
---------------------------

The check of R16's final netlist reported the bus outputs unknown at every core_clk edge it
watched, and printed them as known. Its report printed the dither flags and bus_out_sample[239:0]
only, so the bits it had not printed were read first: in a VCD of the same compiled simulation,
all 272 bus output bits were known from 0.51 ns to 6 ns, the span read. With the report edited
in the compiled simulation itself, so that nothing else moved, it printed all 256 sample bits,
and then the low 256 bits of the concatenation, known at each of the ten edges it printed
(``fc000000`` repeated, the neutral word, and the flags 0). With ``$isunknown`` given the
``bus_out_sample`` net alone in place of the 272-bit concatenation of sample and dither, the same
compiled simulation passed. Compiled again from the same files, the check passed on R16's
netlist five times out of five, and on R17's twice. Icarus 13's ``$isunknown`` thus read a known
272-bit concatenation as unknown in one compile and not in others, while the netlist's outputs
were known. The cause inside Icarus was not looked for.

Commit 978c6c8 finds unknown bits with the reduction operator (``(^value) === 1'bx``) for every
output the check watches and prints all 272 bus bits. With it the check passed on R16's netlist
three times and on R17's three times, each compiled from scratch. It still fails on its two bad
inputs (CI's ``x_after_reset_bad_input``), and, in a one-off run not kept in CI, on a copy of the
bad RTL in which one bus output bit comes from a register that is never loaded ("bus outputs
unknown or wrong" at 2.5 ns, with the unknown digit printed). R16's ``make signoff`` was not run
again with the new check, and its failed step stands in its count.

The recorded figures
--------------------

``runs/signoff.csv`` held the figures that R17's two ``--record`` runs of ``make signoff``
wrote, until run R19's replaced them (record R18 and R19).

Sign-off of R17 with the locked limits in place
-----------------------------------------------

With the locked limits beside R17's clone, after its ``make signoff`` had ended, both sign-offs
were run again on the same databases into folders of their own, without ``--record`` (one run of
the closed database's sign-off, started beside the other sign-off and both hand-offs, was stopped
by the machine running out of memory and was started again alone)::

    SIGNOFF PASS quitman: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quitman-vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed in both (0 of 1 locked files missing or changed), and ``record`` found every
figure as ``runs/signoff.csv`` has it. Every figure of both reports equals that of the run in
``make signoff`` except the RTL simulation's own run time.
