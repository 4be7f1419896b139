Vt recovery on the routed database of run R10
==============================================

The closed layout takes LVT and SLVT freely in synthesis and repair. The recovery then swaps each
cell of the routed database to the slowest flavour of the same cell that timing allows, and
writes a database, netlist and GDS of its own. ``make vt`` runs it (``flow/vt_recovery.tcl``)
and streams the GDS with the flow's own final step, merged with the cell GDS of all three
flavours. ``signoff/quitman_vt.toml`` judges the result against the closed database.

This record is of run R13: the signed-off routed database of run R10 (``6_final.odb`` with the
flow's ``6_final.spef``, flow of fe1476d and ECO stage of d1dfff4), and the recovery of commit
747fcbe, run by ``make vt`` in a clone of 90cc0ac whose ``build/flow`` was R10's. The recovery
was developed on the databases of runs R07 to R10 (see Development below).

Method
------

A swap replaces a cell by its RVT, LVT or SLVT twin, which has the same size, pins and pin
places, so no cell moves and no wire changes. The candidates are the LVT and SLVT logic cells.
Clock buffers, clock gates and every register keep their flavour, because a register's clock pin
load changes with it (0.448 fF in RVT against 0.476 fF in SLVT for ``SDFHx1``) and the tree
would then no longer be the one that was built.

Timing is read in one OpenROAD session with the functional and shift constraints of sign-off,
each at SS, TT and FF (six mode and corner pairs), with clocks propagated and the parasitics of
``6_final.spef``. The flow's final report extracts that SPEF from the routed database with
OpenROAD's extractor and the platform's rules. The recovery does not extract again itself,
because extraction drops the router's patches from the database that it then writes. Two
settings differ from sign-off's own sessions:

- The port budgets count from a reference register that the constraints choose over all three
  corners of a mode, where sign-off chooses one for each corner.
- In the shift mode ``scan_en`` is left free after the constraints are read. OpenSTA passes no
  rising edge through a clock gate whose test enable is held at 1, so the registers behind every
  gate would otherwise go untimed. With it free, the shift and capture paths are both timed at
  the tester period.

The cost of a swap is the stage delay that it adds at SS. Each candidate is timed as built, with
every SLVT candidate in LVT, and with every candidate in RVT, so the cost includes the slower
edges of swapped cells ahead of it. It is then taken 1.2 times for the slower edge that the cell
hands on. The gain is the cell's leakage at TT in each flavour.

Each round gives every candidate a share of the setup slack through it, which is that slack less
the margin, divided by the longest chain of logic cells through the cell (at most 14). Swaps within
their share never spend more than a path has, so a round can take all of them at once. RVT is
tried first and LVT after it, and the swaps are applied with the most leakage saved per ps
first. After each round every endpoint of both modes is read at all three corners. Where one has
fallen below a margin, or below its starting slack if that was lower, the round's swaps on its
worst path and on the loads of that path's nets go back, least leakage saved per ps first, and
that flavour is not tried on them again. A swap beside the path can fail an endpoint too: a
slower edge on a side input of a path cell raises that cell's output slew, and with it the next
delay or the register's setup time. Where an endpoint's worst path holds no swap of the round,
the swaps in its fan-in cone go back nearest first until it is back at its floor, and each is then
tried again farthest first, so that only those it needs stay undone. Only a failure that even the
cone does not explain undoes the whole round and ends the recovery. Rounds stop when one keeps
fewer than 0.2% of the candidates.

A swap also changes the drive of a cell, and with it the slew on the net that it drives and the
capacitance limit of its output; its inputs load the net ahead with a slightly different
capacitance. After the endpoints of each pass are served, the timer's slew and capacitance checks
are read over all six mode and corner pairs. Where a pin has come within 32 ps of Liberty's slew
limit (320 ps), or below its starting slack if that was lower, or over a capacitance limit, the
round's swaps on its net (its driver and the other loads) go back first, then those further up its
fan-in cone, one distance at a time, and each is tried again farthest first as for an endpoint. A
pin that not even its cone explains undoes the round. The report's lines are parsed, and one that
does not parse stops the recovery; a tclsh run of the parser on a line without its four fields and
on a heading without its column titles stopped as it should. Fanout does not change with a swap
and is not read.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Corners
     - Margin
   * - setup, both modes
     - SS, TT, FF
     - 15 ps, or no loss below the starting slack
   * - hold, both modes
     - SS, TT, FF
     - 10 ps, or no loss below the starting slack
   * - slew, every pin, both modes
     - SS, TT, FF
     - 32 ps under Liberty's limit, or no loss below the starting slack
   * - capacitance, every output, both modes
     - SS, TT, FF
     - within Liberty's limit, or no loss below the starting slack

On run R07's closed database the recovery's timer and the sign-off command differed by at most
3.0 ps in the functional mode (setup at SS on ``bus_out_sample[142]``, from the reference register
of the port budget) and by 0.2 ps for hold at FF. On run R09's they read the same setup and hold at
SS, and hold at FF 2.3 ps apart (+4.0 here, +1.7 ps in sign-off, on an input path whose budget
counts from that reference register). The setup margin of 15 ps is five times the functional
difference. The hold margin of 10 ps also leaves room for the few ps by which hold inside the
block can read worse when the transceiver is timed flat with its eight copies. An endpoint below
a margin at the start may lose at most 0.01 ps. The first run of the recovery allowed 0.1 ps and
took 0.03 ps from a hold endpoint at FF that started at 1.28 ps.

Known-risk paths
----------------

Each group is a set of register-to-register paths. Its cells are the logic cells and registers on
the worst setup path to each of its endpoints in the closed database, and they are counted in
both databases.

.. list-table::
   :header-rows: 1

   * - Paths
     - From
     - To
   * - LMS loop, weight update to residual sign
     - ``u_predictor`` registers
     - ``u_predictor`` registers, the residual flags among them
   * -
     - the residual flags ``u_predictor/residual_*``
     - their copies ``u_lms/group_*``
   * -
     - ``u_lms`` registers
     - the weights and their clock gates ``u_lms/g_weight*``
   * - predictor gather of the 126 weights
     - the weights ``u_lms/g_weight*.weight*``
     - ``u_predictor`` registers
   * - bus stage 1 to stage 2
     - ``u_bus_pipe/stage1_*``
     - ``u_bus_pipe/bus_out_*``
   * - delay-line reads into the regenerator
     - ``u_history`` registers
     - ``u_regen`` registers
   * -
     - the history SRAMs
     - ``u_history`` registers

Results
-------

The tables below are printed by ``scripts/vt_report`` from the tables that the recovery writes
beside its database, and are copied here as that run printed them. Leakage is OpenSTA's at TT
with the libraries of each flavour.

.. list-table:: Standard cells and leakage at TT by flavour
   :header-rows: 1

   * - Flavour
     - Cells, closed
     - Share (%)
     - Leakage (uW)
     - Cells, recovered
     - Share (%)
     - Leakage (uW)
   * - RVT
     - 52,330
     - 68.2
     - 6.4
     - 72,464
     - 94.4
     - 8.4
   * - LVT
     - 6,590
     - 8.6
     - 6.6
     - 4,163
     - 5.4
     - 4.3
   * - SLVT
     - 17,852
     - 23.3
     - 173.0
     - 145
     - 0.2
     - 1.2
   * - all
     - 76,772
     - 100.0
     - 185.9
     - 76,772
     - 100.0
     - 13.9

23,601 cells changed flavour. The 9 SRAMs leak 1,160.1 uW before and 1,160.1 uW after, an estimate from their typical-only models.

.. list-table:: Flavours and leakage at TT by unit
   :header-rows: 1

   * - Unit
     - Cells
     - RVT (%), closed / recovered
     - LVT (%), closed / recovered
     - SLVT (%), closed / recovered
     - Leakage (uW), closed / recovered
   * - u_bus_pipe
     - 3,173
     - 57.5 / 94.2
     - 29.3 / 5.6
     - 13.3 / 0.1
     - 6.3 / 0.7
   * - u_core_reset
     - 8
     - 75.0 / 87.5
     - 0.0 / 0.0
     - 25.0 / 12.5
     - 0.0 / 0.0
   * - u_corr_acc
     - 18,831
     - 73.7 / 98.2
     - 5.9 / 1.8
     - 20.4 / 0.0
     - 39.2 / 2.3
   * - u_ctrl
     - 853
     - 80.0 / 86.4
     - 2.9 / 11.8
     - 17.1 / 1.8
     - 1.3 / 0.3
   * - u_dither_corr
     - 4,773
     - 80.6 / 94.5
     - 3.2 / 5.5
     - 16.2 / 0.0
     - 7.4 / 0.8
   * - u_history
     - 3,349
     - 85.4 / 97.3
     - 7.7 / 2.6
     - 6.9 / 0.1
     - 3.0 / 0.5
   * - u_lms
     - 21,526
     - 66.0 / 97.6
     - 6.2 / 2.1
     - 27.7 / 0.3
     - 57.5 / 3.1
   * - u_predictor
     - 13,257
     - 63.0 / 87.8
     - 4.8 / 12.0
     - 32.2 / 0.2
     - 48.9 / 3.5
   * - u_reg_file
     - 2,214
     - 69.8 / 93.5
     - 10.9 / 6.4
     - 19.3 / 0.1
     - 3.9 / 0.4
   * - u_reg_port
     - 510
     - 76.9 / 99.4
     - 1.6 / 0.6
     - 21.6 / 0.0
     - 0.9 / 0.1
   * - u_regen
     - 4,516
     - 56.8 / 80.6
     - 6.9 / 18.9
     - 36.3 / 0.5
     - 15.3 / 1.4
   * - top level
     - 3,762
     - 57.7 / 95.9
     - 41.7 / 3.7
     - 0.5 / 0.4
     - 2.2 / 0.9

.. list-table:: Flavours and leakage at TT of the cells on the known-risk paths
   :header-rows: 1

   * - Paths
     - Cells
     - RVT (%), closed / recovered
     - LVT (%), closed / recovered
     - SLVT (%), closed / recovered
     - Leakage (uW), closed / recovered
   * - LMS loop, weight update to residual sign
     - 8,134
     - 65.0 / 94.5
     - 3.0 / 4.9
     - 32.0 / 0.7
     - 26.8 / 2.0
   * - predictor gather of the 126 weights
     - 3,415
     - 56.2 / 83.6
     - 2.6 / 16.3
     - 41.2 / 0.1
     - 15.7 / 1.1
   * - bus stage 1 to stage 2
     - 1,888
     - 46.1 / 97.7
     - 47.0 / 2.3
     - 6.9 / 0.0
     - 2.6 / 0.4
   * - delay-line reads into the regenerator
     - 827
     - 87.1 / 94.2
     - 1.5 / 5.7
     - 11.5 / 0.1
     - 1.2 / 0.2

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - Paths
     - Mode and corner
     - Check
     - Closed
     - Recovered
     - Note
   * - whole block
     - func_ss
     - setup
     - +7.8
     - +10.1
     - 
   * - whole block
     - func_ss
     - hold
     - +37.3
     - +38.4
     - estimate, SRAM on the path
   * - whole block
     - func_tt
     - setup
     - +209.4
     - +207.7
     - 
   * - whole block
     - func_tt
     - hold
     - +22.1
     - +24.3
     - 
   * - whole block
     - func_ff
     - setup
     - +282.6
     - +280.6
     - 
   * - whole block
     - func_ff
     - hold
     - +9.4
     - +10.5
     - estimate, SRAM on the path
   * - whole block
     - shift_ss
     - setup
     - +3368.1
     - +3300.7
     - 
   * - whole block
     - shift_ss
     - hold
     - +36.0
     - +38.4
     - estimate, SRAM on the path
   * - whole block
     - shift_tt
     - setup
     - +3555.5
     - +3518.1
     - 
   * - whole block
     - shift_tt
     - hold
     - +21.0
     - +24.3
     - 
   * - whole block
     - shift_ff
     - setup
     - +3663.2
     - +3642.3
     - 
   * - whole block
     - shift_ff
     - hold
     - +9.4
     - +10.5
     - estimate, SRAM on the path
   * - LMS loop, weight update to residual sign
     - func_ss
     - setup
     - +152.7
     - +134.4
     - 
   * - LMS loop, weight update to residual sign
     - func_ff
     - hold
     - +13.4
     - +13.1
     - 
   * - predictor gather of the 126 weights
     - func_ss
     - setup
     - +176.6
     - +130.5
     - 
   * - predictor gather of the 126 weights
     - func_ff
     - hold
     - +14.1
     - +13.9
     - 
   * - bus stage 1 to stage 2
     - func_ss
     - setup
     - +404.5
     - +309.3
     - 
   * - bus stage 1 to stage 2
     - func_ff
     - hold
     - +107.9
     - +124.8
     - 
   * - delay-line reads into the regenerator
     - func_ss
     - setup
     - +207.3
     - +147.4
     - 
   * - delay-line reads into the regenerator
     - func_ff
     - hold
     - +17.4
     - +17.4
     - 

Slack is the recovery's own reading. SLVT falls from 23.3% to 0.2% of the cells and RVT rises
from 68.2% to 94.4%, and the cells' leakage at TT falls from 185.9 to 13.9 uW. Setup at SS in the
functional mode reads 2.3 ps better after the recovery; the cause was not traced. The LMS loop
keeps 134.4 ps of setup slack at SS and the gather 130.5 ps, with 0.7% and 0.1% of their cells
left in SLVT. The shift setup loses up to 67 ps of its 3.4 ns. ``make check-targets`` on the
closed database of the same run counted RVT 68.2%, LVT 8.6%, SLVT 23.3% of 76,772 cells and
185.6 uW in the cells.

Rounds (the 57 lines of the first pass, one for each pin, are left out)::

    [INFO FLW-0356] 1 pins within 32 ps of their slew limit or over their capacitance limit, 0 over a limit, at the start
    [INFO FLW-0353] round 1, pass 1: 0 setup and 0 hold endpoints below and 57 slew or capacitance pins within the margin, 9 swaps undone
    [INFO FLW-0348] round 1: 23598 swaps kept, 9 undone, 170.70 uW saved, setup 9.9 ps at func_ss, hold 10.5 ps at func_ff, after 13.0 min
    [INFO FLW-0348] round 2: 1409 swaps kept, 0 undone, 1.28 uW saved, setup 10.1 ps at func_ss, hold 10.5 ps at func_ff, after 14.2 min
    [INFO FLW-0348] round 3: 4 swaps kept, 0 undone, 0.00 uW saved, setup 10.1 ps at func_ss, hold 10.5 ps at func_ff, after 14.6 min
    [INFO FLW-0359] start: worst slew slack 26.20 at u_bus_pipe/_1897_/A
    [INFO FLW-0359] end: worst slew slack 27.26 at u_bus_pipe/_1897_/A

The 57 pins of the first pass had come within 32 ps of the slew limit in that round; going back
over them, nearest first, undid 9 swaps, and the rest then held. The worst slew, on the bus
crossing where run R10's recovery had left 329.8 ps, is 292.7 ps at the end. ``make vt`` took 17
minutes with 4 threads, beside other runs, and a few seconds more for the GDS.

Sign-off command
----------------

``signoff run signoff/quitman_vt.toml --record`` on the recovered database, with the closed
database as the frozen start, took about 31 minutes beside the closed database's own sign-off
and gave::

    PASS  frozen       25 of 25 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS quitman-vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted no change of logic, clock tree, placement, pins or any layer, and the
goals counted no cell added, removed or moved and no net rerouted.

.. list-table:: Sign-off figures of run R13 in ps, or as stated
   :header-rows: 1

   * - Item
     - Closed (quitman)
     - Recovered (quitman-vt)
   * - setup/func/SS
     - +7.8
     - +10.1
   * - setup/func/TT
     - +229.8
     - +226.3
   * - setup/func/FF
     - +280.8
     - +278.8
   * - hold/func/SS
     - +37.4
     - +38.4
   * - hold/func/TT
     - +22.1
     - +25.0
   * - hold/func/FF
     - +11.2
     - +11.2
   * - slew at SS, worst pin (``u_bus_pipe/_1897_/A``)
     - 293.8
     - 292.7
   * - port skew at SS, TT, FF, core_clk
     - 27.1, 23.2, 24.4
     - 27.1, 23.2, 24.4
   * - power in the workload at TT (mW)
     - 85.9
     - 85.0
   * - leakage at TT (mW), goal at most 1.345
     - 1.359
     - 1.175
   * - static IR drop, VDD and VSS (%)
     - 1.46, 1.16
     - 1.45, 1.15

Every other check passed in both, with the same bench, gate simulation, equivalence, DRC and LVS
results.

Development
-----------

The recovery was first tried on copies of run R07's clock-tree database (placement estimates)
and of its routed database before the ECO stage. Two of those runs changed it.

With the layout extracted in the recovery's own session, the frozen check of the sign-off command
failed on every metal layer from M2 to M7::

    fail layer/M2: 48898 changes: abandon (patch gone from 141.826 69.696), ...
    fail nets_rerouted: 52569 (at most 0)

The extractor had dropped the router's patches from the database that the recovery then wrote.
The recovery now reads the SPEF that the flow extracts after writing its own database, and the
frozen check passes.

With ``scan_en`` held at 1 in the shift mode, the recovery read hold at SS as +20.9 ps where the
sign-off command found -23.9 ps, from ``scan_in[6]`` to a scan input of ``u_corr_acc`` behind the
clock gate of the partial counters. The registers behind every clock gate were untimed in that
mode. With the enable left free, the two agree within 1 ps in the shift mode (-23.5 against
-23.9 ps at SS, -13.1 against -12.6 ps at FF, on that database).

On run R07's routed database the recovery took SLVT from 23.0% to 0.3% and cell leakage at TT
from 185.4 to 14.7 uW. On run R08's it swapped nothing: its first round left
``u_history/g_level[4].row[6]``, which started at 5.4 ps below the 15 ps margin, 0.27 ps lower,
with no swap on the endpoint's worst path. Taken one at a time, the swaps of the endpoint's fan-in
cone showed the cause, an LVT to RVT swap of a buffer two levels back (``u_history/place8045``),
whose slower edge on the side input of the path's last gate raised that gate's output slew and
the register's setup time by 0.28 ps. The undo by fan-in cone came from this, and with it the
recovery kept 23,321 swaps on R08's database (SLVT 23.1% to 0.3%, cell leakage 185.3 to
14.5 uW).

On run R09's database the recovery kept 24,757 swaps (SLVT 22.9% to 0.3%, 186.5 to 15.4 uW) and
both sign-off configurations passed; the worst slew at SS then rose from 295.1 to 317.3 ps, under
the limit of 320 ps by chance. On run R10's it kept 25,019 swaps and took the bus-crossing pin
``u_bus_pipe/_1897_/A`` from 293.8 to 329.8 ps, which failed the electrical check of
``quitman-vt``: its driver, ``u_bus_pipe/place8348``, a BUFx3 on a long wire, had gone from LVT
to RVT, and the recovery then judged only setup and hold. The slew and capacitance check after
each round came from this (747fcbe); it undid that swap and 8 others.
