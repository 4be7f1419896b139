R11 and R12: two full runs of the flow after run R10
====================================================

Both runs started from a clean clone with ``build/`` linked to an empty folder and 8 flow threads
on 15 cores, RTL of the freeze (fb0d5ab). Neither ended in SIGNOFF PASS. Their changes to the ECO
stage and the Vt recovery are described here; the release sign-off that followed is in the
record Release 1.0.

Run R11, stopped at the ECO stage
---------------------------------

Run R11 started in a clean clone of 3186ca5 (the flow of run R10, with the functional constraints
of a787b6a), and the Vt recovery's slew check (747fcbe) was brought in before its step. Synthesis,
floorplan and placement wrote databases of the same sizes as run R10's. The clock tree step
inserted 2,208 hold buffers where R10's had 2,089, with no change in its inputs but a comment in
its hook, and run R12 then inserted 2,128 from the same files: that step does not repeat exactly
at 8 threads, and each run's layout differs from there on. Global routing added 799
buffers on 369 nets for slew and 256 hold buffers, and detailed routing ended with no violation
in 37 minutes.

The routed database read setup -30.2 ps at SS on the bus inputs into stage 1
(``u_bus_pipe/stage1_sample[247]``), hold +11.7 ps, and the 17 slew pins on ``scan_mode`` seen
in R10. The ECO stage took setup to +4.3 ps with 16 flavour swaps and added the ``scan_mode``
port buffer, and its detailed routing of the 93 touched nets then stopped as it began::

    [ERROR DRT-1231] Pin u_lms/g_weight\[13\].weight\[7\]$_DFF_P_/SI does not have access point

That register had neither moved nor changed, and the database held a preferred access point for
each of its pins. Three changes were tried on the same routed database, each a new run of the
stage:

- Destroying the wires of that pin's net and routing again in the same session (73a28ea): the
  second routing stopped the same way at ``u_history/bank_word[98]$_SDFF_PP0_/SE``, and the third
  ended after 65 iterations with 103 violations (41 shorts, 40 end-of-line keep-outs), at the
  west-edge bus inputs, the south-edge register port and one corr_acc buffer.
- Keeping the wires of cells that only changed flavour in place (5ed6dae): 61 nets to route
  instead of 93, and the same stop at the same pin.
- Clearing the stored pin access before routing (tried from the clone's working tree, never
  committed): the router computed the same 607 unique cell patterns and 4,497 pins as the first
  detailed routing, and stopped at the same pin.

The first detailed routing of the block, from the same pin access, had ended clean. So the stage
now destroys every signal wire after its repairs and routes the whole block again from the kept
global routing guides, and a repair aims at 10 ps instead of 3, since the slack moves when the
whole block is routed again (90cc0ac). R11's stage was started once more with it and stopped
during its routing, to leave the cores to run R12, which had started beside it from 73a28ea and
had not reached its ECO stage.

Run R12: whole-block routing in the ECO stage
---------------------------------------------

Run R12 started in a clean clone of 73a28ea beside run R11, with ``build/`` linked to an empty
folder, and 5ed6dae and 90cc0ac were brought in before its ECO stage. Its clock tree differed
from both earlier runs (2,128 hold buffers after the tree); global routing added 828 buffers on
386 nets for slew and 432 hold buffers, and detailed routing ended with no violation in 43
minutes, beside R11's ECO runs.

.. list-table:: Flow stages
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 3
     - 73,282 cells and 9 macros
   * - floorplan, macros, taps, grid
     - 1
     - as in R10
   * - placement
     - 7
     - 154 buffers on 69 nets for slew
   * - clock tree
     - 6
     - 4,807 SI pins restitched, 303 isolated; 8 scan_out gates; 2,128 hold buffers
   * - global route
     - 21
     - no overflow; 828 buffers on 386 nets for slew; 432 hold buffers
   * - detailed route
     - 43
     - no violation
   * - ECO
     - 43
     - see below
   * - fill, final report, GDS
     - 5
     -

The routed database read setup +15.2 ps and hold +10.3 ps in the flow's own constraints, and the
17 slew pins on ``scan_mode`` of run R10. The ECO stage added the ``scan_mode`` port buffer (15
cells new or moved, 29 nets with new guides), destroyed the wires of all 78,533 signal nets and
routed the block again: no violation after the fifth iteration, 43 minutes for the stage.

``signoff run signoff/quitman.toml --record`` then failed on one hold endpoint, every check run
before it passing (lock, placement, size, grid, structure, design, crossings, macros, bench,
equiv, coverage, electrical, parasitics, corners)::

    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.001832 ns (at least 0), bus_in_sample[183] to u_bus_pipe/stage1_sample[183]$_SDFF_PP0_/D; 1 of 19574 endpoints miss, by 0.001832 ns in all
            fail hold/shift/FF: -0.001832 ns (at least 0), bus_in_sample[183] to u_bus_pipe/stage1_sample[183]$_SDFF_PP0_/D; 1 of 19584 endpoints miss, by 0.001832 ns in all

The stage triggers on the routed database's figures, where hold read +10.3 ps, and the new routing
of the whole block then took that input path below zero; the stage does not time the block again
after its own routing. The run was stopped after this check, so its clock, power, IR, DRC and
LVS checks, the own scripts and the Vt recovery did not run on it.
