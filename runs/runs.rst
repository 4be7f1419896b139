Runs
====

Timing is at the slow corner with 5% OCV and 30 ps setup uncertainty. Hold, overflow and DRC are
given only where the run reached the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - 25e3189
     - synthesis (own script, ABC)
     -
     -
     -
     -
     -
     -
     - first synthesis and the choice of LAGS
   * - R02
     - 156fb36
     - detailed placement
     - -169.5
     - -5,027
     - not timed
     - 0 (trial global route)
     -
     - 12,593 cells, 24,253 core
     - first placement at 1.0 GHz
   * - R03
     - 2a85834
     - detailed placement
     - -32.1
     - -997
     - not timed
     - not run
     -
     - 12,527 cells, 24,253 core
     - placement with scan_mode held at 0
   * - R04
     - fb0d5ab to f4a671a
     - GDS, sign-off FAIL
     - +3.1
     - 0
     - -3.7 at FF (8 endpoints)
     - 0
     - 0
     - 10,557 cells, 23,514 core
     - first clock tree, global route and routed sign-off
   * - R05
     - 4df44c1
     - GDS, sign-off OPEN
     - +50.0
     - 0
     - -44.4 at FF (5 endpoints)
     - 0
     - 0
     - 10,845 cells, 23,829 core
     - first full sign-off run from a clean checkout
   * - R06
     - 5e7ff4b
     - RTL bench, coverage and mutants
     -
     -
     -
     -
     -
     -
     - delay search cut by TRACK and the last sample before a change
   * - R07
     - 6d48a10 to 8319964
     - GDS with the ECO, not signed off
     - -16.4 (flow)
     -
     - +1.1 (flow)
     - 0
     - 0
     -
     - closure development: leaf split, restitch, ECO
   * - R08
     - 215759d to 129fd4e
     - GDS, sign-off FAIL
     - -0.2
     - -0.2
     - -2.4 at FF (5 endpoints)
     - 0
     - 0
     - 10,468 cells, 23,829 core
     - second full sign-off run; power grid in the bus band
   * - R09
     - 630800a to a54f1e5
     - GDS, SIGNOFF PASS
     - +23.9
     - 0
     - +1.7 at FF
     - 0
     - 0
     - 10,556 cells, 23,829 core
     - full sign-off from a clean checkout; scan port buffers, slew margins, ECO stage
   * - R10
     - fe1476d to dc83956
     - GDS, SIGNOFF PASS
     - +7.8
     - 0
     - +11.2 at FF
     - 0
     - 0
     - 10,459 cells, 23,829 core
     - scan outputs held low outside scan test; ECO port buffer on scan_mode; quitman-vt one slew pin
   * - R11
     - 3186ca5 to 90cc0ac
     - detailed route, ECO stopped
     - -30.2 (routed)
     -
     - +11.7 (routed)
     - 0
     - 103 after the ECO
     -
     - stopped: ECO routing stopped at a pin without an access point (record R11 and R12)
   * - R12
     - 73a28ea to 90cc0ac
     - GDS, sign-off FAIL (slack)
     - +15.2 (routed)
     -
     - -1.8 at FF (1 endpoint)
     - 0
     - 0 (router)
     -
     - ECO routes the whole block again; one bus input misses hold (record R11 and R12)
   * - R13
     - 90cc0ac, layout of R10
     - sign-off and release of R10's layout
     - +7.8
     - 0
     - +11.2 at FF
     - 0
     - 0
     - 10,459 cells, 23,829 core
     - release 1.0: quitman and quitman-vt SIGNOFF PASS, both with --release (record Release 1.0)
   * - R14
     - 7381eed, ECO stage of 5a1af3b
     - GDS, SIGNOFF PASS
     - +16.1
     - 0
     - +10.5 at FF
     - 0
     - 0
     - 10,403 cells, 23,829 core
     - first uninterrupted clean-checkout ``make signoff`` to pass; ECO constraints read after the parasitics (record R14 and R15)
   * - R15
     - 7381eed, ECO stage to 3284418
     - GDS, SIGNOFF PASS (ECO stage run three times)
     - +22.3
     - 0
     - +12.1 at FF
     - 0
     - 0
     - 10,395 cells, 23,829 core
     - ECO stopped (RSZ-0074), then left two nets open; faster driver outside incremental routing (record R14 and R15)
   * - R16
     - b6b202b (code of 3284418)
     - GDS, SIGNOFF PASS; own four-state check failed (Icarus, fixed in 978c6c8)
     - +4.0
     - 0
     - +3.3 at FF
     - 0
     - 0
     - 10,485 cells, 23,829 core
     - uninterrupted clean-checkout run beside R17; ECO stage had nothing to repair (record R16 and R17)
   * - R17
     - b6b202b (code of 3284418)
     - GDS, SIGNOFF PASS, every own step passing
     - +31.1
     - 0
     - +12.1 at FF
     - 0
     - 0
     - 10,474 cells, 23,829 core
     - uninterrupted clean-checkout run; the recorded sign-off up to R19 (record R16 and R17)
   * - R18
     - 6f715dd
     - GDS, SIGNOFF PASS, every own step passing
     - +63.0
     - 0
     - +4.1 at FF
     - 0
     - 0
     - 10,393 cells, 23,829 core
     - RTL of the configuration reset mend, beside R19; ECO stage added 56 hold buffers (record R18 and R19)
   * - R19
     - 6f715dd
     - GDS, SIGNOFF PASS, every own step passing
     - +59.3
     - 0
     - +9.9 at FF
     - 0
     - 0
     - 10,381 cells, 23,829 core
     - uninterrupted clean-checkout run; the recorded sign-off (record R18 and R19)
   * - R20
     - 2c1bcc7
     - GDS, SIGNOFF PASS (quitman); stopped by hand after it
     - +54.4
     - 0
     - +8.6 at FF
     - 0
     - 0
     - 10,368 cells, 23,829 core
     - clean clone of the commit that failed the clocks check elsewhere; port registers 38.1 ps, clock slew 47.9 ps (record R20 to R22)
   * - R21
     - f5b30e6
     - GDS, SIGNOFF PASS, every own step passing
     - +64.3
     - 0
     - +9.9 at FF
     - 0
     - 0
     - 10,381 cells, 23,829 core
     - ECO stage's clock repair, changing nothing; make stopped once in detailed routing and started again; the recorded sign-off (record R20 to R22)
   * - R22
     - f5b30e6
     - GDS, SIGNOFF PASS, every own step passing
     - +36.8
     - 0
     - +8.9 at FF
     - 0
     - 0
     - 10,442 cells, 23,829 core
     - uninterrupted, beside R21; clock repair gave ten leaf drivers LVT (record R20 to R22)
