R03: placement with scan_mode held at 0
=======================================

The flow ran from a clean checkout of commit 2a85834 (RTL of commit 156fb36, LAGS = 16) through
detailed placement at 8 threads, the same floorplan as R02 and the flow SDC with ``scan_mode``
held at 0. Runtime was 28 minutes: synthesis 6, floorplan 4, global placement 11, resize 4,
detailed placement 4.

Placed timing at the slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty, scan flops
and clock gates in, ideal clocks, placement parasitics)::

    detailed place report_wns
    wns max -32.07
    detailed place report_tns
    tns max -996.90

.. list-table:: Failing endpoints by unit
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Endpoints
     - Path
   * - bus_pipe
     - -32.07
     - 34
     - stage 1 in the west band to stage 2 in the east band, 185 um of wire
   * - lms
     - -27.71
     - 4
     - residual sign and regressor into the saturating update of weight 44
   * - every other unit
     - met
     - 0
     -

The worst path is the planned bus crossing. Repair before the clock tree only sized the cells, and
the crossing needs repeaters along the wire, which timing repair after the clock tree inserts.
WNS is within the 50 ps that the plan allows before routing starts. Every path of the
observation input, the register port and the estimator pipeline met timing.

.. list-table:: Floorplan and checks of this run
   :header-rows: 1

   * - Item
     - Value
   * - Die, core
     - 202.608 x 126.630 um, 198.288 x 122.310 um (1.600:1)
   * - Utilization
     - 51.93% at the start, 51.13% after global placement
   * - Placed design area
     - 12,527 um2
   * - Scan chains
     - 8, of 1,049 to 1,050 flops, each flushed with no mismatch by ``scripts/scan_shift_sim`` on
       the placed netlist written from ``3_place.odb``
   * - Floorplan check
     - 11 passed, 0 failed
   * - ``signoff run --early`` on the placed database
     - PARTIAL: lock, placement, constrained, exceptions and sdc passed

The placement picture is ``r03_placed.png``. Each unit has its own colour: the bus stages (orange)
at the west and east edges, the history macros with their registers (pink) beside stage 1, the
weights and update logic (grey) and the predictor tree (olive) in the middle, the correlation
unit (red) around its macros in the east, the dither correlator (brown) in the north beside the
profile SRAM.

Not run: clock tree, routing, and every check after placement.
