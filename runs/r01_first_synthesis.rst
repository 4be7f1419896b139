R01: first synthesis and the choice of LAGS
===========================================

The RTL at its first complete state (commit 25e3189, LAGS = 32) was synthesized with its
hierarchy kept, by Yosys with ``abc -D 1000`` onto the RVT libraries at SS, the macros as Liberty
black boxes. The count per unit was taken from ``stat`` of each module.

.. list-table:: Cells at LAGS = 32, against the plan's estimate
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Plan
   * - lms
     - 14,878
     - 2,646
     - 10,500
   * - predictor
     - 14,394
     - 559
     - 12,000
   * - corr_acc
     - 13,574
     - 2,520
     - 6,500
   * - dither_corr
     - 7,806
     - 1,167
     - 4,320
   * - regen
     - 2,831
     - 258
     - 3,500
   * - history
     - 2,574
     - 756
     - 1,200
   * - reg_file
     - 1,653
     - 153
     - 3,000
   * - bus_pipe
     - 1,115
     - 549
     - 1,100
   * - ctrl
     - 710
     - 139
     - 500
   * - reg_port
     - 480
     - 164
     - 300
   * - clock gates, synchronizers
     - 168
     - 20
     -
   * - total
     - 60,192
     - 8,931
     - 43,000

The dither correlator alone gave 4,042 cells at LAGS = 16, 7,899 at 32 and 15,311 at 64, about 235
cells a lag against the plan's 135. The design is already 20% over the planned 50,000 at the
planned LAGS, so LAGS is set to 16, the smallest value allowed and the one nearest 50,000. The
plan underestimated the weights (about 85 cells a weight with its saturating update, clock gate
and reset), the correlation unit (partial counters, boundary copies and the sweep's
read-modify-write) and the correlator. Nothing was padded or cut.

The flow's own synthesis (SYNTH_ARGS = -noabc, no adder map, RVT, LVT and SLVT) of the same RTL
at LAGS = 16 gives 78,578 cells, because without ABC the logic is mapped to simple gates. Its
cell area is 12,593 um2 with the scan flops counted, so the outline grows from the plan's
19,300 um2 of core to 24,217 um2 (run R02).
