R02: first placement at 1.0 GHz
===============================

The flow ran from the RTL of commit 156fb36 (LAGS = 16) through detailed placement at 8 threads,
with the floorplan, macro, pin and grid scripts of commit e66a0d0 and the flow SDC as it stood
before that commit. Runtime was 27 minutes (synthesis 5, floorplan 3, global placement 10, resize
and detailed placement 7).

.. list-table:: Floorplan
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 78,578 (8,397 flops swapped to scan flops)
   * - Die
     - 202.608 x 126.630 um (1.600:1)
   * - Core
     - 198.288 x 122.310 um
   * - Utilization at the start
     - 51.93%
   * - Vt of the placed cells
     - RVT 64.7%, LVT 9.2%, SLVT 26.0%
   * - Scan chains
     - 8, of 1,049 to 1,050 flops
   * - Trial global route
     - no overflow (M2 50%, all layers 30%)

Placed timing at the slow corner missed::

    detailed place report_wns
    wns max -169.53
    detailed place report_tns
    tns max -5026.97

All 56 failing endpoints start at ``scan_mode``, which the flow SDC left free and timed at 300 ps,
and run through the scan bypass of the core reset synchronizer into the reset tree of about 9,000
flops. The worst also crosses the unbuffered neutral-word multiplexer (a NOR2x1 of 275 ps) into
stage 2. In functional mode ``scan_mode`` is 0 by case analysis, and the shift mode times the
bypass at 10 ns, so these paths do not exist at either corner of sign-off.

Fix: the flow SDC now holds ``scan_mode`` at 0, as it holds in every test (commit e66a0d0).
``scan_en`` stays free so that repair also closes the shift paths. Before that fix, ORFS's
optional post-placement repair (``place_repair_timing``, 45 s) had already brought WNS to
+7.6 ps, adding 132 hold buffers before the clock tree.

Without fences, the placer had put every stage-2 register beside stage 1 in the west band (worst
slack then +11 ps), which defeats the plan's bus crossing. The bus stages are now traced from the
bus ports and held in their own band by inclusive regions.

Not run: clock tree, routing and every later check.
