R20 to R22: the clocks check from a clean checkout, and the ECO stage's clock repair
===================================================================================

Built from a clean checkout of 2c1bcc7 on two other machines, the layout failed sign-off's
``clocks`` check in both sign-offs (``quitman`` and ``quitman-vt``), with the same figures on both
machines::

    clocks:port_skew/func/SS/core_clk: 0.051435 ns (at most 0.05), u_bus_pipe/stage1_sample[192]$_SDFF_PP0_/CLK at 0.541, mean 0.4895; 30 of 558 port registers over
    clocks:slew/func/TT and slew/shift/TT: 62.968 ps (at most 60), u_regen/term_nonzero[53]$_DFF_P_/CLK; 1 of 9419 pins over

Those databases were not available here; the figures above are the only record of them.

R20: 2c1bcc7 on this machine
----------------------------

R20 ran ``make signoff`` in a clean clone of 2c1bcc7 from 15:30, with ``build/`` linked to an
empty folder, 8 flow threads and the locked limits beside the clone. It was stopped by hand
after the sign-off command, in the four-state reset check, so its Vt recovery, the second
sign-off and the hand-off did not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - R20
   * - clock tree
     - 3 min, 1,607 hold buffers (R19: 1,973)
   * - global route
     - 12 min, no overflow; 424 buffers on 182 nets, 938 hold buffers
   * - detailed route
     - 30 min
   * - ECO stage
     - round 1: setup +56.3 ps, hold -10.9 ps; 5 hold buffers, whole block routed again;
       round 2: setup +54.7 ps, hold +8.0 ps, nothing to repair; 36 min
   * - sign-off command
     - ``SIGNOFF PASS quitman: 28 passed``; setup +54.4 ps at SS, hold +8.6 ps at FF; port
       registers 38.1 ps from the mean at SS (``stage1_sample[137]``), 33.9 at TT, 31.3 at FF;
       clock-pin slew 47.9 ps at TT (``u_ctrl/window_count[18]``)

R20 built a third tree from the same inputs, and its clocks passed with 12 ps of port skew margin.
The figures of the other machines' tree were therefore not reproduced here.

Cause
-----

Nothing in the flow after the clock tree step measured the port registers' offset from the mean
clock arrival or the clock-pin slew at TT. The tree step balances on placement estimates, with
clock wires at M5's resistance. R20's tree database was timed at SS on those estimates by a
scratch script (late arrivals, not kept), and its routed database by ``flow/clock_check.tcl`` on
extracted parasitics (midpoint arrivals). Against the mean clock arrival at SS the stage 1 leaves
(bus band at the west edge) came 28 to 35 ps later once routed (leaves 68 to 76 from +3.5 to +8.4 ps to +32.5 to +36.0 ps, leaves 14 to 22 from -13.9
to -9.8 ps to +19.0 to +25.5 ps), while the stage 2 leaves at the east edge moved by 2 to 5 ps.
So the tree step's own balance does not foresee where the port registers end up, and a tree that
comes out 15 ps later on the west side than R20's reaches the 50 ps bar. Why the routed west
leaves are later was not traced wire by wire.

The repair
----------

f5b30e6 adds a clock repair to the ECO stage, before each round (``flow/eco_clock.tcl``). It
writes the database, and ``flow/clock_check.tcl`` times it at SS, TT and FF, each in an openroad
session of its own on the stage's extracted parasitics, and lists the mean clock arrival of each
clock, the midpoint arrival at each register on a port path and the slew at each register clock
pin. A leaf whose net has a port register more than 30 ps after the mean at any corner gets the
next faster flavour of its driver (an SLVT driver passes the step to the buffer above it), one
more than 30 ps before the mean the next slower flavour where there is one; this repeats up to
three times, and keeps every wire. A leaf with a clock pin over 54 ps of slew at TT gets the next
larger buffer in the round's repairs, which route the block again, or in the last round a faster
flavour.

On R20's final routing the script gave the figures of sign-off's ``clocks`` check: mean arrival
488.35 ps at SS, port registers 38.09 ps at SS and 33.90 at TT on ``stage1_sample[137]``, 558
core_clk and 66 cfg_clk port registers, and 47.89 ps of slew at TT on ``window_count[18]`` (sign-off:
488.35, 38.086, 33.902, 558 and 66, 47.895).

Trials on R20's routed database (before its ECO round), in a scratch session (not kept) that
loaded it as the ECO stage does and ran only the repair:

- At the targets above, pass 1 gave nine stage 1 leaf drivers (``BUFx8``) LVT for RVT, and the
  worst port register went from +36.3 to +26.2 ps at SS; the swapped leaves moved by about 16 ps.
- With the slew target lowered to 44 ps, in an earlier form of the repair that gave slew pins
  faster flavours only, LVT took the worst pin from 48.1 to 44.5 ps at TT, and in the second pass
  SLVT left the worst pin of the block at 43.4 ps. This is why f5b30e6 upsizes instead where the
  stage can still route.
- With the slew target lowered to 46 ps, the ECO stage itself (``make do-5_3_fillcell`` on a copy of
  R20's build folder, 4 threads) gave two leaf drivers ``BUFx12`` for ``BUFx8`` in round 1,
  legalized, routed them globally and began the detailed routing of the block (FLW-0366). The run
  was stopped there, while three runs' detailed routing had left 4 GB of memory, so the slew after
  upsizing was not measured.

R21 and R22: f5b30e6 from clean checkouts
-----------------------------------------

Both ran ``make signoff`` in clean clones of f5b30e6 with ``build/`` linked to an empty folder, 8
flow threads and the locked limits beside them, R21 from 16:54 and R22 from 17:24. At 17:21 a
command that stopped R20 also stopped R21's ``make`` while R21 was in detailed routing; the
router's own process went on and wrote ``5_2_route.odb`` at 17:53, and ``make signoff`` was then
started again in the same clone and went on from the ECO stage. R22 ran without a stop.

.. list-table::
   :header-rows: 1

   * - Stage
     - R21
     - R22
   * - clock tree
     - 3 min, 1,973 hold buffers
     - 4 min, 1,996 hold buffers
   * - global route
     - 11 min, no overflow; 552 buffers on 281 nets, 320 hold buffers
     - 14 min, no overflow; 829 buffers on 406 nets, 425 hold buffers
   * - detailed route
     - 34 min, stopped ``make`` aside (above)
     - 39 min
   * - ECO clock repair, round 1
     - slew 53.8 ps at TT, port registers +24.5 ps at SS: nothing to change
     - slew 46.9 ps at TT, port registers +32.5 ps at SS: ten leaf drivers RVT to LVT (nine
       stage 1 leaves and one stage 2 leaf), then +29.6 ps
   * - ECO stage, round 1
     - setup +64.3 ps, hold +1.1 ps, 4 slew pins: one driver made faster (RVT to LVT to SLVT),
       6 hold buffers, whole block routed again
     - setup -8.1 ps (``bus_out_sample[151]``), hold +1.4 ps, 2 slew pins: one driver made
       faster (LVT to SLVT), one cell swapped to a faster flavour for setup, 17 hold buffers,
       whole block routed again
   * - ECO stage, round 2
     - slew 53.9 ps, port registers +24.1 ps, nothing to change; setup +64.7 ps, hold +9.9 ps,
       nothing to repair; 44 min in all
     - slew 46.1 ps, port registers +27.8 ps, nothing to change; setup +40.2 ps, hold +10.2 ps,
       nothing to repair; 36 min in all

R22's first round timed setup at -8.1 ps on an output port after the clock repair had made ten
leaves earlier; setup was not timed before the repair in that round, so whether the repair
caused the miss was not measured. R21 built the tree, the global routing and
the repairs of R19 (1,973 hold buffers; 552 buffers on 281 nets and 320 hold buffers at global
routing), and its clock repair changed nothing.

Sign-off
--------

``signoff run signoff/quitman.toml --record`` in ``make signoff``, R21 (19 minutes) and R22::

    SIGNOFF PASS quitman: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, quitman (SS / TT / FF)
   :header-rows: 1

   * - Figure
     - R20 (2c1bcc7)
     - R21 (f5b30e6)
     - R22 (f5b30e6)
   * - setup, func (ps)
     - +54.4 / +192.3 / +271.6
     - +64.3 / +199.3 / +275.4
     - +36.8 / +179.0 / +256.5
   * - hold, func and shift (ps)
     - +25.6 / +22.4 / +8.6
     - +18.6 / +22.2 / +9.9
     - +28.3 / +18.4 / +8.9
   * - port registers from the mean, func core_clk (ps, at most 50)
     - 38.1 / 33.9 / 31.3
     - 24.1 / 22.3 / 21.1
     - 27.8 / 24.8 / 23.2
   * - mean clock arrival, core_clk (ps)
     - 488.4 / 338.7 / 252.8
     - 486.5 / 337.1 / 251.4
     - 493.0 / 341.9 / 255.3
   * - clock-pin slew at TT (ps, at most 60)
     - 47.9 (``u_ctrl/window_count[18]``)
     - 53.9 (``u_lms/g_weight[80].weight[10]``)
     - 46.1 (``u_corr_acc/g_counter[64].taken``)
   * - worst slew (ps, at most 320)
     - not read
     - 278.8 / 262.8 / 270.8
     - 302.8 / 289.9 / 294.9 (``u_bus_pipe/_1739_/A``)
   * - static IR drop, VDD / VSS (%, at most 3)
     - not read
     - 1.38 / 1.20
     - 1.50 / 1.21
   * - power at TT in the workload (mW)
     - not read
     - 85.77 (leakage 1.361)
     - 86.03 (leakage 1.362)
   * - cells, wire
     - not read
     - 75,792 cells, 633 mm
     - 76,210 cells, 641 mm

The ECO stage's own figures of its last round agreed with sign-off's: R21 53.9 ps of clock-pin
slew and +24.1 ps of port registers (sign-off 53.938 and 24.058), R22 46.1 and +27.8 ps (46.066
and 27.765).

R21 is the recorded sign-off: its ``make signoff`` ran every step, and ``runs/signoff.csv``
holds the figures that its two ``--record`` runs wrote. R21's clock repair changed nothing,
and R22 is the run in which it acted.

R22's ``make signoff`` also ran every step and ended with ``8 passed, 0 failed`` at 20:09, 2
hours 45 minutes after its start: ``SIGNOFF PASS quitman-vt: 29 passed`` (setup +36.8 ps at SS,
hold +11.7 ps, leakage 1.175 mW, 85.04 mW in the workload; 24,054 cells changed flavour), and the
hand-off views read back with ``core_clk`` insertion 255.8 to 475.5 ps at SS and 142.2 to 277.9
ps at FF and the netlist linked with 76,219 instances.

Own steps of R21
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - R21
   * - scan shift simulation and four-state reset check of the final netlist
     - passed (144 s and 32 s)
   * - ``make check-targets``
     - passed
   * - ``make vt``, ``make vt-report``
     - passed (11 minutes)
   * - ``signoff run signoff/quitman_vt.toml --record``
     - SIGNOFF PASS quitman-vt: 29 passed; not applicable: antenna, rebuilt, levels, faults,
       record. Setup +49.5 ps at SS, hold +9.9 ps at FF, worst slew 286.7 ps at SS, leakage
       1.174 mW, 84.78 mW in the workload
   * - ``make handoff``
     - views built and read back: ``core_clk`` insertion 254.5 to 453.9 ps at SS and 140.9 to
       259.7 ps at FF in the Liberty views, the netlist linked with 75,801 instances and the
       abstract's 659 ports, 661 pins labelled in the GDS; 8 minutes. The views are labelled
       ``f5b30e6-dirty``, since the two ``--record`` runs had rewritten ``runs/signoff.csv`` in
       the clone
   * - ``make signoff`` in all
     - ``8 passed, 0 failed``; from 16:54 to 19:47, with the 32 minutes in which ``make`` was
       stopped (above)

Not checked
-----------

- The other machines' databases: whether the clock repair would have brought their port
  registers (51.4 ps) and their clock pin (62.97 ps) inside the limits was not tried.
- R20's Vt recovery, its second sign-off and its hand-off did not run.
