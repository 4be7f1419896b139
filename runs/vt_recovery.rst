Vt recovery on the routed database of run R09
==============================================

The closed layout takes LVT and SLVT freely in synthesis and repair. The recovery then swaps each
cell of the routed database to the slowest flavour of the same cell that timing allows, and
writes a database, netlist and GDS of its own. ``make vt`` runs it (``flow/vt_recovery.tcl``)
and streams the GDS with the flow's own final step, merged with the cell GDS of all three
flavours. ``signoff/quitman_vt.toml`` judges the result against the closed database.

This record is of run R09: its signed-off routed database (``6_final.odb`` with the flow's
``6_final.spef``, commit 630800a), and the recovery of commit a54f1e5, run by ``make signoff`` in
the run's clean clone. The recovery was developed on the databases of runs R07 and R08 (see
Development below).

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
     - 53,385
     - 68.4
     - 6.5
     - 73,142
     - 93.8
     - 8.4
   * - LVT
     - 6,736
     - 8.6
     - 6.8
     - 4,627
     - 5.9
     - 4.8
   * - SLVT
     - 17,874
     - 22.9
     - 173.2
     - 226
     - 0.3
     - 2.1
   * - all
     - 77,995
     - 100.0
     - 186.5
     - 77,995
     - 100.0
     - 15.4

23,457 cells changed flavour. The 9 SRAMs leak 1,160.1 uW before and 1,160.1 uW after, an estimate from their typical-only models.

.. list-table:: Flavours and leakage at TT by unit
   :header-rows: 1

   * - Unit
     - Cells
     - RVT (%), closed / recovered
     - LVT (%), closed / recovered
     - SLVT (%), closed / recovered
     - Leakage (uW), closed / recovered
   * - u_bus_pipe
     - 3,460
     - 59.1 / 90.0
     - 28.4 / 9.8
     - 12.5 / 0.2
     - 6.6 / 1.0
   * - u_core_reset
     - 8
     - 75.0 / 87.5
     - 0.0 / 0.0
     - 25.0 / 12.5
     - 0.0 / 0.0
   * - u_corr_acc
     - 18,967
     - 73.7 / 98.1
     - 6.0 / 1.9
     - 20.3 / 0.0
     - 39.4 / 2.4
   * - u_ctrl
     - 854
     - 79.6 / 84.5
     - 3.3 / 11.1
     - 17.1 / 4.3
     - 1.3 / 0.5
   * - u_dither_corr
     - 4,775
     - 80.6 / 94.5
     - 3.3 / 5.4
     - 16.1 / 0.1
     - 7.4 / 0.8
   * - u_history
     - 3,529
     - 86.0 / 96.7
     - 7.5 / 2.6
     - 6.5 / 0.7
     - 3.0 / 0.8
   * - u_lms
     - 21,604
     - 66.1 / 97.7
     - 6.2 / 2.1
     - 27.7 / 0.2
     - 57.5 / 3.0
   * - u_predictor
     - 13,261
     - 63.0 / 85.5
     - 4.9 / 14.2
     - 32.2 / 0.3
     - 48.9 / 4.0
   * - u_reg_file
     - 2,220
     - 70.0 / 95.9
     - 10.8 / 4.0
     - 19.3 / 0.1
     - 3.9 / 0.3
   * - u_reg_port
     - 511
     - 76.9 / 99.6
     - 1.6 / 0.4
     - 21.5 / 0.0
     - 0.9 / 0.1
   * - u_regen
     - 4,543
     - 56.9 / 80.6
     - 7.0 / 18.6
     - 36.1 / 0.7
     - 15.3 / 1.5
   * - top level
     - 4,263
     - 61.6 / 94.7
     - 37.9 / 4.9
     - 0.5 / 0.4
     - 2.3 / 1.0

.. list-table:: Flavours and leakage at TT of the cells on the known-risk paths
   :header-rows: 1

   * - Paths
     - Cells
     - RVT (%), closed / recovered
     - LVT (%), closed / recovered
     - SLVT (%), closed / recovered
     - Leakage (uW), closed / recovered
   * - LMS loop, weight update to residual sign
     - 8,110
     - 65.2 / 94.7
     - 2.9 / 4.6
     - 31.9 / 0.6
     - 26.6 / 2.0
   * - predictor gather of the 126 weights
     - 3,406
     - 55.4 / 78.9
     - 2.8 / 20.4
     - 41.7 / 0.7
     - 15.9 / 1.4
   * - bus stage 1 to stage 2
     - 1,923
     - 45.4 / 92.9
     - 47.3 / 6.9
     - 7.3 / 0.2
     - 2.7 / 0.5
   * - delay-line reads into the regenerator
     - 845
     - 86.7 / 91.1
     - 2.1 / 8.2
     - 11.1 / 0.7
     - 1.2 / 0.3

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
     - +23.9
     - +25.8
     - 
   * - whole block
     - func_ss
     - hold
     - +34.0
     - +34.0
     - estimate, SRAM on the path
   * - whole block
     - func_tt
     - setup
     - +207.3
     - +194.4
     - 
   * - whole block
     - func_tt
     - hold
     - +21.8
     - +22.5
     - 
   * - whole block
     - func_ff
     - setup
     - +275.4
     - +273.4
     - 
   * - whole block
     - func_ff
     - hold
     - +4.0
     - +4.5
     - estimate, SRAM on the path
   * - whole block
     - shift_ss
     - setup
     - +3356.3
     - +3289.5
     - 
   * - whole block
     - shift_ss
     - hold
     - +34.0
     - +34.0
     - estimate, SRAM on the path
   * - whole block
     - shift_tt
     - setup
     - +3546.4
     - +3509.4
     - 
   * - whole block
     - shift_tt
     - hold
     - +21.1
     - +22.5
     - 
   * - whole block
     - shift_ff
     - setup
     - +3655.7
     - +3634.9
     - 
   * - whole block
     - shift_ff
     - hold
     - +3.0
     - +4.5
     - estimate, SRAM on the path
   * - LMS loop, weight update to residual sign
     - func_ss
     - setup
     - +177.4
     - +121.8
     - 
   * - LMS loop, weight update to residual sign
     - func_ff
     - hold
     - +13.0
     - +12.6
     - 
   * - predictor gather of the 126 weights
     - func_ss
     - setup
     - +125.5
     - +101.1
     - 
   * - predictor gather of the 126 weights
     - func_ff
     - hold
     - +10.9
     - +10.8
     - 
   * - bus stage 1 to stage 2
     - func_ss
     - setup
     - +349.7
     - +257.8
     - 
   * - bus stage 1 to stage 2
     - func_ff
     - hold
     - +93.8
     - +113.9
     - 
   * - delay-line reads into the regenerator
     - func_ss
     - setup
     - +143.5
     - +135.6
     - 
   * - delay-line reads into the regenerator
     - func_ff
     - hold
     - +20.4
     - +20.4
     - 

Slack is the recovery's own reading. SLVT falls from 22.9% to 0.3% of the cells and RVT rises
from 68.4% to 93.8%, and the cells' leakage at TT falls from 186.5 to 15.4 uW. Setup at SS in the
functional mode gains 1.9 ps, because the first round undid the swaps that cost it and the rest
of the recovery sped up a side input of that path. The LMS loop keeps 121.8 ps of setup slack at
SS and the gather 101.1 ps, with 0.6% and 0.7% of their cells left in SLVT. The shift setup loses
up to 67 ps of its 3.4 ns. ``scripts/check_targets --leakage`` on the closed database of the same
run counted RVT 68.4%, LVT 8.6%, SLVT 22.9% of 77,995 cells and 186.6 uW in the cells.

Rounds::

    [INFO FLW-0353] round 1, pass 1: 1 setup and 0 hold endpoints below, 1 swaps undone
    [INFO FLW-0353] round 1, pass 2: 1 setup and 0 hold endpoints below, 1 swaps undone
    [INFO FLW-0353] round 1, pass 3: 1 setup and 0 hold endpoints below, 1 swaps undone
    [INFO FLW-0353] round 1, pass 4: 1 setup and 0 hold endpoints below, 5 swaps undone
    [INFO FLW-0348] round 1: 23451 swaps kept, 8 undone, 169.97 uW saved, setup 25.8 ps at func_ss, hold 4.5 ps at func_ff, after 10.2 min
    [INFO FLW-0348] round 2: 1302 swaps kept, 0 undone, 1.17 uW saved, setup 25.8 ps at func_ss, hold 4.5 ps at func_ff, after 11.0 min
    [INFO FLW-0348] round 3: 4 swaps kept, 0 undone, 0.00 uW saved, setup 25.8 ps at func_ss, hold 4.5 ps at func_ff, after 11.3 min

``make vt`` took 14 minutes with 4 threads, and 14 s more for the GDS.

Sign-off command
----------------

``signoff run signoff/quitman_vt.toml --record``, run by ``make signoff`` on the recovered
database with the closed database as the frozen start, took about 18 minutes and gave::

    PASS  frozen       25 of 25 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS quitman-vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted no change of logic, clock tree, placement, pins or any layer, and the
goals counted no cell added, removed or moved and no net rerouted.

.. list-table:: Sign-off figures in ps, or as stated
   :header-rows: 1

   * - Item
     - Closed (quitman)
     - Recovered (quitman-vt)
   * - setup/func/SS
     - +23.9
     - +25.8
   * - setup/func/TT
     - +220.1
     - +216.5
   * - setup/func/FF
     - +272.5
     - +270.5
   * - hold/func/SS
     - +34.0
     - +34.0
   * - hold/func/TT
     - +21.9
     - +23.2
   * - hold/func/FF
     - +1.7
     - +6.3
   * - slew at SS, worst pin
     - 295.1
     - 317.3
   * - port skew at TT, core_clk
     - 46.3
     - 46.3
   * - power in the workload at TT (mW)
     - 86.3
     - 85.4
   * - leakage at TT (mW), goal at most 1.345
     -
     - 1.177

Every other check passed in both, with the same bench, gate simulation, equivalence, DRC, LVS and
IR drop results (1.45% and 1.18% on the recovered database).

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
