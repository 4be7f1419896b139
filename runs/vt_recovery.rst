Vt recovery on the routed database of run R07
==============================================

The closed layout takes LVT and SLVT freely in synthesis and repair. The recovery then swaps each
cell of the routed database to the slowest flavour of the same cell that timing allows, and
writes a database, netlist and GDS of its own. ``make vt`` runs it (``flow/vt_recovery.tcl``)
and streams the GDS with the flow's own final step, merged with the cell GDS of all three
flavours. ``signoff/quitman_vt.toml`` judges the result against the closed database.

This run took the routed database of run R07 (``6_final.odb`` with the flow's ``6_final.spef``),
with ``FLOW_WORK`` and ``VT_WORK`` pointed at folders outside the checkout, and the recovery as it
is committed with this record. Run R07 was not signed off, so the recovery is to run again on the
database of the run that is.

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

On the closed database the recovery's timer and the sign-off command differ by at most 3.0 ps
in the functional mode (setup at SS on ``bus_out_sample[142]``, -3.8 ps here and -0.9 ps in
sign-off, from the reference register of the port budget) and by 0.2 ps for hold at FF. In the
shift mode the outputs at FF differ by 7 ps, 3.6 ns from the limit. The setup margin of 15 ps is
five times the functional difference. The hold margin of 10 ps also leaves room for the few ps
by which hold inside the block can read worse when the transceiver is timed flat with its eight
copies. An endpoint below a margin at the start may lose at most 0.01 ps. The first run of the
recovery allowed 0.1 ps and took 0.03 ps from the hold endpoint at FF that starts at 1.28 ps. The
run below undid the swap that took it.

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
beside its database. Leakage is OpenSTA's at TT with the libraries of each flavour.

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
     - 53,109
     - 68.7
     - 6.3
     - 72,876
     - 94.3
     - 8.3
   * - LVT
     - 6,408
     - 8.3
     - 6.5
     - 4,216
     - 5.5
     - 4.3
   * - SLVT
     - 17,791
     - 23.0
     - 172.5
     - 216
     - 0.3
     - 2.1
   * - all
     - 77,308
     - 100.0
     - 185.4
     - 77,308
     - 100.0
     - 14.7

23,191 cells changed flavour: 14,151 from SLVT to RVT, 3,424 from SLVT to LVT and 5,616 from LVT
to RVT. Leakage of the standard cells fell from 185.4 to 14.7 uW. The nine SRAMs leak 1,160.1 uW
in both, an estimate from their typical-only models. ``scripts/check_targets --leakage`` counts
the same mix (RVT 68.7% to 94.3%, SLVT 23.0% to 0.3% of 77,308 cells) and a leakage of 184.6 and
14.7 uW in the cells, with no constraints read.

.. list-table:: Flavours and leakage at TT by unit
   :header-rows: 1

   * - Unit
     - Cells
     - RVT (%), closed / recovered
     - LVT (%), closed / recovered
     - SLVT (%), closed / recovered
     - Leakage (uW), closed / recovered
   * - u_bus_pipe
     - 2,981
     - 55.5 / 86.2
     - 31.7 / 13.0
     - 12.8 / 0.8
     - 6.0 / 1.2
   * - u_core_reset
     - 8
     - 75.0 / 87.5
     - 0.0 / 0.0
     - 25.0 / 12.5
     - 0.0 / 0.0
   * - u_corr_acc
     - 19,279
     - 74.4 / 97.9
     - 5.7 / 2.1
     - 19.9 / 0.0
     - 39.2 / 2.4
   * - u_ctrl
     - 883
     - 79.2 / 81.8
     - 4.3 / 11.1
     - 16.5 / 7.1
     - 1.4 / 0.7
   * - u_dither_corr
     - 4,814
     - 81.2 / 94.0
     - 2.8 / 5.8
     - 16.0 / 0.2
     - 7.4 / 0.9
   * - u_history
     - 3,386
     - 85.2 / 98.0
     - 7.9 / 2.0
     - 6.9 / 0.0
     - 3.0 / 0.5
   * - u_lms
     - 21,712
     - 66.6 / 97.6
     - 5.9 / 2.2
     - 27.5 / 0.2
     - 57.5 / 3.1
   * - u_predictor
     - 13,217
     - 63.2 / 89.3
     - 4.5 / 10.6
     - 32.3 / 0.1
     - 48.8 / 3.1
   * - u_reg_file
     - 2,222
     - 69.8 / 95.5
     - 11.0 / 4.4
     - 19.3 / 0.1
     - 3.9 / 0.3
   * - u_reg_port
     - 532
     - 77.8 / 100.0
     - 1.5 / 0.0
     - 20.7 / 0.0
     - 0.9 / 0.1
   * - u_regen
     - 4,633
     - 57.7 / 80.3
     - 6.9 / 19.0
     - 35.4 / 0.8
     - 15.2 / 1.5
   * - top level
     - 3,641
     - 59.2 / 96.0
     - 40.3 / 3.5
     - 0.4 / 0.4
     - 2.1 / 0.9


.. list-table:: Flavours and leakage at TT of the cells on the known-risk paths
   :header-rows: 1

   * - Paths
     - Cells
     - RVT (%), closed / recovered
     - LVT (%), closed / recovered
     - SLVT (%), closed / recovered
     - Leakage (uW), closed / recovered
   * - LMS loop, weight update to residual sign
     - 8,235
     - 65.1 / 94.8
     - 2.9 / 4.7
     - 32.0 / 0.6
     - 27.3 / 2.0
   * - predictor gather of the 126 weights
     - 3,421
     - 55.9 / 84.7
     - 3.2 / 15.2
     - 40.8 / 0.1
     - 15.6 / 1.1
   * - bus stage 1 to stage 2
     - 1,724
     - 42.5 / 91.3
     - 52.3 / 8.6
     - 5.2 / 0.1
     - 2.2 / 0.4
   * - delay-line reads into the regenerator
     - 837
     - 88.2 / 91.6
     - 1.1 / 7.3
     - 10.8 / 1.1
     - 1.1 / 0.3


The LMS loop keeps 115.2 ps of setup slack at SS and the gather 126.6 ps, and both are now
RVT and LVT but for 0.6% and 0.1% of their cells. The SLVT cells that remain in the block lie on
paths whose slack, shared over their depth, is smaller than a swap costs.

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
     - -3.8
     - -3.8
     - 
   * - whole block
     - func_ss
     - hold
     - +20.8
     - +20.8
     - estimate, SRAM on the path
   * - whole block
     - func_tt
     - setup
     - +151.7
     - +151.7
     - 
   * - whole block
     - func_tt
     - hold
     - +16.8
     - +16.8
     - 
   * - whole block
     - func_ff
     - setup
     - +242.7
     - +242.7
     - 
   * - whole block
     - func_ff
     - hold
     - +1.3
     - +1.3
     - 
   * - whole block
     - shift_ss
     - setup
     - +3380.0
     - +3314.7
     - 
   * - whole block
     - shift_ss
     - hold
     - +20.8
     - +20.8
     - estimate, SRAM on the path
   * - whole block
     - shift_tt
     - setup
     - +3562.2
     - +3526.1
     - 
   * - whole block
     - shift_tt
     - hold
     - +16.8
     - +16.8
     - 
   * - whole block
     - shift_ff
     - setup
     - +3665.4
     - +3645.0
     - 
   * - whole block
     - shift_ff
     - hold
     - +1.3
     - +1.3
     - 
   * - LMS loop, weight update to residual sign
     - func_ss
     - setup
     - +115.3
     - +115.2
     - 
   * - LMS loop, weight update to residual sign
     - func_ff
     - hold
     - +17.4
     - +16.9
     - 
   * - predictor gather of the 126 weights
     - func_ss
     - setup
     - +181.8
     - +126.6
     - 
   * - predictor gather of the 126 weights
     - func_ff
     - hold
     - +19.3
     - +19.0
     - 
   * - bus stage 1 to stage 2
     - func_ss
     - setup
     - +299.8
     - +209.2
     - 
   * - bus stage 1 to stage 2
     - func_ff
     - hold
     - +82.8
     - +100.0
     - 
   * - delay-line reads into the regenerator
     - func_ss
     - setup
     - +143.8
     - +126.3
     - 
   * - delay-line reads into the regenerator
     - func_ss
     - hold
     - +20.8
     - +20.8
     - estimate, SRAM on the path

Slack is the recovery's own reading. Setup in the functional mode and hold are unchanged at every
corner. The shift setup loses up to 65 ps of its 3.3 ns.

Rounds::

    [INFO FLW-0353] round 1, pass 1: 0 setup and 1 hold endpoints below, 1 swaps undone
    [INFO FLW-0348] round 1: 23189 swaps kept, 1 undone, 169.48 uW saved, setup -3.8 ps at func_ss, hold 1.3 ps at func_ff, after 11.0 min
    [INFO FLW-0348] round 2: 1352 swaps kept, 0 undone, 1.22 uW saved, setup -3.8 ps at func_ss, hold 1.3 ps at func_ff, after 11.7 min
    [INFO FLW-0348] round 3: 3 swaps kept, 0 undone, 0.00 uW saved, setup -3.8 ps at func_ss, hold 1.3 ps at func_ff, after 11.9 min

``make vt`` took 14.8 minutes with 4 threads: 2.7 to load the libraries, the layout and both
modes, 2.8 to time the known-risk paths, 0.3 to order the logic cells, 4.1 to time every
candidate in its three flavours, 2.0 for the three rounds, 2.6 for the closing figures and the
database, DEF and netlist, and 14 s for the GDS.

Sign-off command
----------------

``signoff run`` with a copy of ``signoff/quitman_vt.toml`` that named the two databases by their
paths outside the checkout ran ``--only frozen,slack`` on the recovered database and ``--only
slack,clocks`` on the closed one, each with 4 cores::

    PASS  frozen       25 of 25 items passed, 134 s
    FAIL  slack        41 of 42 items passed, 373 s
            fail output_setup/func/SS: -0.000882 ns (at least 0), u_bus_pipe/bus_out_sample[142]$_SDFF_PP0_/QN to bus_out_sample[142]; 1 of 313 endpoints miss, by 0.000882 ns in all

The frozen check counted 23,191 cells resized and none added, removed or moved, and no net
rerouted.

.. list-table:: Sign-off slack in ps
   :header-rows: 1

   * - Item
     - Closed
     - Recovered
   * - setup/func/SS, registers
     - +18.0
     - +19.6
   * - output_setup/func/SS
     - -0.9
     - -0.9
   * - setup/func/TT, registers
     - +212.6
     - +208.5
   * - setup/func/FF, registers
     - +265.2
     - +262.8
   * - hold/func/SS
     - +20.8
     - +20.8
   * - hold/func/TT
     - +17.0
     - +17.0
   * - hold/func/FF
     - +1.1
     - +1.1
   * - hold/shift/FF
     - +1.1
     - +1.1
   * - output_setup/shift/SS
     - +3,380.6
     - +3,315.4

The one miss, 0.9 ps at ``bus_out_sample[142]``, is the closed database's own (run R07 records
it at -16.4 ps with the flow's constraints). Its path runs from a stage 2 flop through an RVT
``INVx1`` and an LVT port buffer, none of which the recovery touches. The clock check ran on the
first run of the recovery, one swap apart from this one, and gave the same figures as on the
closed database: latency 512 ps, skew 139 ps, port skew 90.6 ps, and one clock pin over the
60 ps slew limit at TT (113 ps at ``u_lms/delay_line[222]``) in both.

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

Not run
-------

The rest of the sign-off configuration was not run on the recovered database: bench, gate
simulation, equivalence, structure, crossings, placement, routing, DRC, LVS, power, IR drop and
the goals (only the lock check passed, on the configuration alone). The leakage goal of 1.345 mW
rests on the recovery's own count of the closed database, not on the sign-off command's power
check, which was not run on either database. ``runs/signoff.csv`` has no figures of
``quitman-vt`` yet, so its record check will fail until a run with ``--record``.
