# Quitman-SME

Quitman-SME is a flat ASAP7 hard macro that sits on the sample bus between an upconverter and one
RF DAC. It passes the 272-bit bus (16 samples of 16 bits and 16 dither flags) through two pipeline
stages at 1.0 GHz and, in the background, estimates the level and transition error of each of the
DAC's 63 unary segments by sign-sign LMS against a decimated observation of the DAC output. A
delay search correlates the observation with the dither to find the observation lag. The block
holds nine SRAMs: four history register files, four correlation register files and one profile
RAM. It is configured over a 250 MHz register port and carries eight scan chains.

![Routed layout, run R21](runs/r21_final.png)

The picture shows the routed design of run R21 (200.9 x 125.6 um), with cells coloured by unit and
the clock tree, repair and hold buffers in grey. The bus stages sit in bands at the west and east
edges, the history macros beside stage 1, the correlation macros beside stage 2, the profile SRAM
in the north-east corner with the dither correlator west of it, and the predictor, weights and
engine control in the middle.

**Status: signed off from a clean checkout (run R21).** Run R21 ran `make signoff` in a clean
clone of f5b30e6, with the locked limits beside it; its `make` was stopped once during detailed
routing while the router's own process went on, and was started again from the ECO stage (run
record R20 to R22). It gave SIGNOFF PASS for the closed database (`quitman`, 28 passed) and for
the database after the Vt recovery (`quitman-vt`, 29 passed), with `lock` passing, and the scan
shift simulation, the four-state reset check, the target check and the Vt report passed. Run R22,
a second clean clone of f5b30e6 run without a stop, built another tree, in which the ECO stage's
clock repair acted, and passed the same way (`quitman` 28, `quitman-vt` 29, every own step). Release 1.0 (tag `v1.0`) remains run R10's layout, signed off in run
R13 (run record Release 1.0), and the integration notes give its figures. R21's layout is signed
off but not released: `signoff run --release` was not run on it, and no tag names it.

The clock tree step does not repeat exactly at 8 threads, so every full run builds its own
layout from the tree on. Built from a clean checkout of 2c1bcc7 on two other machines, the layout
failed sign-off's `clocks` check (port registers 51.4 ps from the mean clock arrival at SS, one
clock pin at 62.97 ps of slew at TT); run R20, the same commit here, passed it with 38.1 and 47.9
ps. Since f5b30e6 the ECO stage repairs the clock leaves toward tighter targets of its own before
each round (see Building and testing). R14 to R22 passed the sign-off command, run R12 missed hold
by 1.8 ps at FF, and R16 and R18 passed with 3.3 and 4.1 ps of hold at FF.

## RTL freeze

RTL freeze is declared at commit fb0d5ab with LAGS = 16. The flow synthesizes it to 73,282
standard cells and 9 macros (11,668 um2, runs R05 and R08). The 52% starting
utilization then gives a core of 196.560 x 121.230 um (23,829 um2) inside a die of 200.880 x
125.550 um (25,220 um2), 1.600:1 with the long side east-west. This outline is now a goal of the
locked limits (die_area_um2 at most 25,221), and the floorplan keeps it rather than solving it
again from the netlist. CI runs coverage from here on, and every RTL change needs a reason from a report, a
review or a failing test, recorded in `runs/`.

One change has gone into `rtl/` since the freeze. In 6f715dd the core's view of the configuration
reset, which asserts at any point of a core cycle, stopped reaching the configuration registers
and clock gate enables through the write and read strobes, which could tear a write as it
landed. The reset cone check found 183 such register and gate inputs before it and none after
(run record R18 and R19). The RTL of 6f715dd synthesizes to 72,324 cells and 9 macros (runs R18 and R19), 0.987 times
the plan, which stays at 73,282.

## Targets and results

Figures are from run R21 (clean checkout of f5b30e6, RTL of 6f715dd, Vt recovery of 747fcbe).
Timing is extracted, with 5% OCV and the SRAMs' typical-only views taken 10% each way, so paths
through the SRAMs are estimates.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C | +64.3 ps at SS, +199 ps at TT, +275 ps at FF |
| Hold | met at every corner | +18.6 ps at SS, +22.2 ps at TT, +9.9 ps at FF |
| Port registers | within 50 ps of the mean clock arrival | 24.1 ps at worst (24.1 at SS, 22.3 at TT, 21.1 at FF); mean arrival 486 ps at SS |
| Clock slew | 60 ps at TT | 53.9 ps |
| Sample bus latency | exactly 2 cycles | 2 (bench) |
| Observation samples consumed | 1,000 per 1,000 cycles | 1,000 (bench) |
| LMS loop | at most 5 cycles | 5 (bench) |
| Cells | about 50,000 (estimate), corrected to 73,282 at RTL freeze | 72,324 after synthesis (0.987 times), 75,792 in the final layout (1.034 times), both within their bars |
| Starting utilization | 52% | 51.80% |
| Outline | 1.6:1, long side east-west | 200.880 x 125.550 um, 1.600:1 (die 25,220 um2, goal at most 25,221) |
| Pin sides | bus west and east, observation north, register port south | as specified |
| Routing | M1 to M7 for signals, M8 and M9 for power | routed with no violation; DRC and LVS pass |
| Scan | full scan, eight chains | 8 chains of 1,174 to 1,175 flops; shift simulation of the final netlist: no mismatch |
| Vt mix | SLVT at most 28%, RVT at least 30% | closed: RVT 67.5%, LVT 8.6%, SLVT 23.9% of 75,792 cells, 188.2 uW of cell leakage at TT; after the Vt recovery: RVT 94.7%, LVT 5.2%, SLVT 0.1%, 13.2 uW, with 49.5 ps of setup at SS |
| Static IR drop | within 3% per rail | 1.38% on VDD, 1.20% on VSS |
| Electrical | Liberty's limits, a buffer at each switching port | no pin over a limit: worst slew 278.8 ps at SS closed, 286.7 ps after the Vt recovery (limit 320); every switching port buffered |
| Power | (estimate) | 85.8 mW at TT in the workload, the SRAMs' part from their typical-only models; 84.8 mW after the Vt recovery |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 30 of 30, 16 of 20 |
| Leakage after the Vt recovery | below the closed database's 1.361 mW (goal at most 1.345) | 1.174 mW (quitman-vt) |
| Sign-off | SIGNOFF PASS | quitman: SIGNOFF PASS (28 passed in `make signoff`, `lock` passing); quitman-vt: SIGNOFF PASS (29) |

The cell count is 47% over the estimate of 50,000, so the plan's size is corrected to the flow's
synthesis at RTL freeze, with a band for synthesis and one for the final layout (Quitman-SME
floorplan and clocking, section Cell count). The first synthesis (run R01) showed the weights, the
correlation unit and the dither correlator well above their estimates, and LAGS is at 16, the
smallest value allowed. The flow's synthesis settings add cells. Its generic pass runs with
`-noabc`, which leaves out only the generic `abc` of Yosys's `synth` script, and maps carry chains
to Kogge-Stone prefix trees. No adder map is given, so full adders are not extracted. ORFS then
maps each module with its own ABC step, the speed script at a 1000 ps target (`abc -D 1000`), onto
the RVT, LVT and SLVT libraries at SS. The log of the R07 development synthesis (RTL of fb0d5ab)
shows this step on 163 modules and no other ABC run. On the RTL of run R01 at LAGS = 16 these
settings gave 78,578 cells. R01's own script (`abc -D 1000` onto the RVT libraries alone) gave
60,192 at LAGS = 32, or about 56,300 at 16 once the 3,857 cells of the other 16 lags are taken out
of the dither correlator, so the settings cost about 40%. Nothing has been padded or cut.

## Building and testing

The test command is

    make ci

which runs the model tests, `signoff run signoff/quitman.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check, the reset cone check on the
RTL and on a broken input, the flow through global
placement, the floorplan check on the placed design and on a broken input, the target check on a
broken input, and `signoff run --early` on the placed database. It takes about 30 minutes on 15
cores. `.ci/run` installs what is missing and calls it.

    make signoff

rebuilds the layout from the committed files to GDS (`make finish`), draws the layout picture,
runs `signoff run signoff/quitman.toml --record` in full (both modes, slow, typical and fast
corners), then the scan shift simulation and the four-state reset check on the final netlist,
`make check-targets`, the Vt recovery (`make vt`, a swap-only ECO on the routed database into
`build/vt`, and `make vt-report`), its own sign-off (`signoff run signoff/quitman_vt.toml
--record`, with the closed database as the frozen start) and `make handoff` from the recovered
database. Every step runs even when an earlier one fails, and the last line counts them. In run
R09 the flow took about 1 hour 35 minutes to GDS on 15 shared cores with 8 flow threads, the
sign-off command about 15 minutes, the Vt recovery 14 minutes and its sign-off about 20, and
`make signoff` 2 hours 51 minutes in all. In run R14, beside two other runs of the flow, the
flow took 2 hours 35 minutes to GDS (the ECO stage 62 minutes of it), the sign-off command 26
minutes, the Vt recovery 21 and its sign-off 23. In runs R16 and R17, side by side, the flow
took 2 hours 25 minutes to GDS (detailed routing about 85 minutes, the ECO stage 4 with nothing
to repair), the sign-off command about 46 minutes, the Vt recovery 20 and its sign-off about 49.
In runs R18 and R19, side by side, the flow took 1 hour 36 minutes to GDS (detailed routing about
36 minutes, the ECO stage about 35 with one round of repair), the sign-off command about 17
minutes, the Vt recovery 11 and its sign-off 22, the hand-off 9, and `make signoff` 2 hours 38
minutes in all. In run R22, beside R21 and a trial, the flow took 1 hour 48 minutes to GDS (the
ECO stage 36 minutes with one round of repair; each pass of its clock repair about 1 to 2
minutes) and the sign-off command 20 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make finish` (routed, ECO stage, filled and streamed), `make handoff` (GDS, LEF,
Liberty at SS and FF, netlist, SPEF at SS, TT and FF, and SDC for each mode and corner with the
port budgets as numbers, each written in a session of its own and read back in a tool, under
`build/handoff`; `HANDOFF_ODB`, `HANDOFF_GDS` and `HANDOFF_NETLIST` choose the layout), and the
layout pictures `make place-image` and `make final-image`. Results go under `build/flow`.

The ECO stage (`flow/eco.tcl`, ahead of the fill) extracts the routed database in a session of
its own and reads the parasitics at both corners before the flow constraints, so that the port
budgets count from the register nearest the mean clock arrival of the routed tree, as in
sign-off. Where setup or hold is below 3 ps or a pin is over a slew or capacitance limit, a round
first gives the driver of each pin over the slew limit the next faster flavour, which keeps every
wire; if anything still misses, it repairs every endpoint below 10 ps (setup by sizing alone),
buffers a signal input that meets logic directly, legalizes with the cells on nets routed above M4
held in place, destroys every signal wire and routes the whole block again from the kept global
routing guides, then extracts and times the new routing and repairs once more if needed, two
rounds at most. Run record R14 and R15 has the trial of the stage on run R12's database and what
each form of it did.

Before each round the ECO stage also repairs the clock tree toward sign-off's `clocks` limits,
since the tree is balanced on placement estimates and its routed arrivals differ from them (on
run R20's routed database the stage 1 leaves came 28 to 35 ps later against the mean clock
arrival at SS than the tree step had estimated). It writes the database and times it at SS, TT
and FF, each in an openroad session of its own on the stage's extracted parasitics
(`flow/clock_check.tcl`). A clock leaf whose net has a register on a port path more than 30 ps
after the mean clock arrival at any corner gets a faster flavour of its driver (RVT to LVT to
SLVT, then the buffer above it), one with such a register more than 30 ps before the mean a slower
flavour where there is one (an RVT driver has none, and is only reported), and both keep every
wire; this repeats up to three times. A leaf with a clock pin over
54 ps of slew at TT gets the next larger buffer in the round's repairs, which route the block
again, or in the last round a faster flavour. These targets are the stage's own, inside sign-off's
50 ps and 60 ps; sign-off judges the result. On run R20's final routing the script's figures
equalled those of sign-off's `clocks` check (38.09 ps of port skew at SS, 33.90 at TT, 47.89 ps
of slew at TT, mean arrival 488.35 ps at SS).

Tools needed: the `signoff` command (the project's sign-off; only its SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout and its Python module (`$PYTHON_EXE`) and
Python 3.

## Own checks

`signoff` does not measure these, so short scripts do:

| Script | Checks | Seen to fail on |
|---|---|---|
| `scripts/check_floorplan.py` | utilization, outline, keep-outs, pin sides, bus bit alignment, clock pin, macro orientation, bus stage bands, scan chains, routing layers, supply layers | `tests/cases/floorplan_bad` |
| `scripts/scan_shift_sim` | a pattern flushed through every chain of a netlist in shift mode | `tests/cases/scan_shift_broken` |
| `scripts/check_x_after_reset` | no control output unknown after either reset (Icarus, four-state, flops with a clock-to-output delay) | `tests/cases/x_after_reset_bad` (RTL and netlist) |
| `scripts/check_reset_cones` | no asynchronously asserted reset view reaches, through logic alone, a register, clock gate enable or SRAM input that it does not force (three-valued evaluation of the RTL's gate netlist with the reset at 1) | `tests/cases/reset_cones_bad` |
| `scripts/check_targets` | starting and final utilization, outline, pin sides, cell count against the synthesis at RTL freeze (73,282), Vt mix, leakage at TT | `tests/cases/targets_bad` |

Skew and insertion delay at the port registers and the clock-pin slew are judged by the sign-off
command's `clocks` check (figures `port_skew_ns`, `clock_latency_ns` and `clock_slew_ps`). The
ECO stage measures the port registers' offsets and the clock-pin slew only to steer its clock
repair; it passes or fails nothing, and no script of the project judges them.

## Known weaknesses

- Four control mutants of the sign-off draw survive the bench in run R21 (16 of 20 caught, bar
  14; all 30 of the general draw are caught). Three cannot change what the ports show, and the fourth
  changes only clock activity inside the block:
  - `rtl/corr_acc.sv:227`, the enable of the partial-counter clock gate stuck at 1: while the
    sweep is idle and update, abandon and reset are low, no counter is counting and none is
    taken, and window_end is low, so every extra clock edge reloads each counter with its own
    value. Only the gate's clock activity changes. The mutants check simulates a flattened
    netlist of the mutant, in which the gate has no hierarchical name that the bench could
    watch, so no bench assertion can see it.
  - `rtl/reg_port.sv:107`, the stale-tag compare stuck at 0: the core takes the tag when it
    accepts the request it answers. After a reset on either side the port starts no request
    until it has seen the core unblocked with its answer low, and the core gets there only after
    it has seen the old request withdrawn, so an answer seen while a request waits always
    carries that request's tag. Only a scan-mode reset pulse over a cfg_clk edge but no core_clk
    edge, which the specification forbids, would show it.
  - `rtl/reg_file.sv:223`, the profile request stuck at 1 in its completion: a profile answer
    arrives without its request only when a configuration reset cancels a read already issued
    to the profile RAM. The extra response reaches the port within four core cycles of the
    cancel, when the same cancel has already cleared the port's core side, and no new request is
    accepted until the port has seen the core unblocked, so the response is dropped.
  - `rtl/reg_port.sv:201`, the request's direction, address, data and tag loaded into the core
    side in every cycle instead of at accept: the port changes those registers only when it
    starts a request, and it starts one only after it has seen the core's answer to the previous
    one fall, which the core lowers only after it has responded and seen that request withdrawn.
    The fields therefore hold one request from before its accept until after its answer, and
    each extra load repeats what the core side already holds. At a configuration reset the
    cancel drops the transfer no later than the edge at which the port's cleared fields could
    first reach the core side. In silicon the extra loads would sample the fields while they
    change, which a zero-delay simulation does not show.
  - `rtl/corr_acc.sv:132`, the held bank loaded in every cycle instead of at the swap, which
    survived earlier draws, is now set aside by the command (not proved) as a change seen only
    at a RAM's pins or in reads that no output uses.
- The layout is not reproducible run to run: the clock tree step gave 2,089, 2,208, 2,128,
  1,896, 1,955, 2,080, 2,142, 1,775, 1,973, 1,607, 1,973 and 1,996 hold buffers in runs R10,
  R11, R12, R14, R15, R16, R17, R18, R19, R20, R21 and R22. R16 and R17 were clones of one
  commit, as were R18 and R19, R20 (2c1bcc7) had the same design files, and R21 and R22 were
  clones of f5b30e6; R21 built R19's tree, the others differed. Each clean-checkout `make
  signoff` builds its own layout: R14's to R22's passed the sign-off command, R12's missed hold
  by 1.8 ps at FF, R16's passed with hold +3.3 ps at FF and its port registers 45.9 ps from the
  mean (bar 50), and R18's with hold +4.1 ps at FF. Built from a clean checkout of 2c1bcc7 on two
  other machines, the layout failed the `clocks` check (port registers 51.4 ps from the mean at
  SS, 30 of 558 over; one clock pin at 62.97 ps of slew at TT), a tree that was not reproduced
  here (run record R20 to R22). The ECO stage starts a repair only below 3 ps and repairs every
  endpoint below 10 ps, but R18's round, which found hold at +0.5 ps, ended at +4.1 ps once
  routed again, so a layout can reach GDS with a few picoseconds of margin.
- The ECO stage's clock repair has acted in R22 (ten leaf drivers RVT to LVT, port registers
  from +32.5 to +29.6 ps at SS before routing again) and in a trial on R20's routed database; it
  changed nothing in R21. Its upsizing of a leaf driver for clock-pin slew ran in a trial on
  R20's routed database only as far as the detailed routing of the block, so the slew that a
  larger buffer leaves has not been measured, and in the last round, which does not route, a
  faster flavour took only 3.6 ps off a 48.1 ps pin in the trial. A leaf with port registers
  more than 30 ps early and an RVT driver is only reported, since it has no slower flavour. The
  repair times the port registers against the mean at every corner but leaves hold to the
  round's repairs: a change in the last round is not followed by hold repair, and sign-off
  alone judges it.
- The stages before the ECO stage time the input and output paths from the reference register
  that the clock tree step chose when it read the constraints, on placement estimates; global
  routing reads the constraints that step wrote. On run R12's routed database the ECO stage,
  reading them before the extracted parasitics, saw hold 13 ps better than sign-off's constraints
  on an input path. Only the ECO stage reads them after extraction, so the hold repair of global
  routing is aimed with that error.
- The ECO stage's repair round ran in both uninterrupted runs R18 and R19 (R18: 56 hold
  buffers; R19: one driver made faster for four slew pins, one flavour swap for setup and 7 hold
  buffers), each followed by a second round with nothing to repair. A second round with repairs
  has run only in the trial on run R12's database, in the form that did not yet hold cells in
  place, where it left six slew pins (446 ps) on bus repeaters that legalization had moved.
- In the trial on run R12's database, incremental global routing in the ECO stage took bus
  crossing nets from M6 to M2 and M3 (slew up to 514 ps), three of four of them with no pin
  moved. R18 and R19 inserted hold buffers in the stage and gave 632 and 279 nets new global
  routing, and their worst slew after it was 314.2 and 283.1 ps (limit 320). R18's worst pin sits
  on a bus crossing net of 112 um that ran partly on M2 to M4 before the stage as well; whether
  the stage moved other crossing nets to lower layers was not measured.
- A cell that changes flavour inside incremental global routing loses the wires of its nets
  (run R15), so a round whose repairs swap any flavour routes the whole block again, as in run
  R14 for one swap, where a swap outside it would keep the routing.
- The ECO stage's routing of only the touched nets stopped in run R11 at an untouched register
  pin without an access point (DRT-1231), and a second routing in the same session left 103
  violations. The cause inside the router was not found; the stage routes the whole block, and
  took 43 minutes in run R12 and 62 in run R14 where the earlier form took about 25.
- The four-state reset check failed on run R16's netlist in one compile and passed on it in
  five others: Icarus 13's `$isunknown` read a known 272-bit concatenation as unknown. The check
  now uses the reduction operator and passed three times on each of R16's and R17's netlists
  and once on each of R18's and R19's;
  why Icarus read it so was not found. No other file of the project calls `$isunknown`.
- The reset cone check reads the RTL mapped to generic gates by Yosys, not the final netlist
  with its scan muxes, and it does not follow a reset into a register's clock pin. No bench test shows a torn write, because in a zero-delay simulation
  every bit sees the reset at the same instant, and a bench that watched the write strobe inside
  the design would break the sign-off command's rule against reaching inside it.
- The Vt recovery's slew check holds pins 32 ps under the limit (or where they started); its
  parser of the timer's report was seen to stop on a line without its four fields and on a
  heading without its column titles, in a tclsh run, not in a test that CI runs.
- `duplicates` still lists the registered level loop shared by `history.sv` and `regen.sv` and
  the per-group flag copies of `corr_acc.sv` and `lms.sv`. Each holds named registers (some kept
  for timing), so folding them would need a new module and new register names; RTL freeze now
  stands in the way.

## Documents

- `doc/specification.rst`: function, formats, pipeline, resets, modes
- `doc/interface.rst`: ports, registers and collisions
- `doc/floorplan.rst`: floorplan, clocking and budgets
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and their tests
- `runs/runs.rst`: the table of runs, with a record of each

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, DAC model, register master, and the project's models of the three SRAMs |
| `model/` | reference model in Python and its tests |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | ORFS configuration, floorplan, pin, macro, grid, scan, clock tree, routing and hand-off scripts |
| `scripts/` | CI driver and own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, records, `signoff.csv` (the recorded sign-off figures) and the layout pictures |
