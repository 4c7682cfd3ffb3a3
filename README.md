<!-- ------------------------------------------------------------------------ -->
<!-- README.md  Cecina-TCR telecommand receiver block                          -->
<!-- ------------------------------------------------------------------------ -->

# Cecina-TCR

Cecina-TCR is the turbo-coded spread-spectrum telecommand receiver of a
deep-space transponder, implemented as one flat sky130hd block at 81.84 MHz.
It takes 8-bit I/Q samples at 20.46 Msps, acquires and tracks a 10.23 Mcps
BPSK uplink with a bank of code-phase correlators and Costas and delay-locked
loops, stores 6-bit LLRs in a ping-pong symbol buffer of four SRAM macros, and
decodes 1,024-bit blocks of the LTE rate-1/3 turbo code with two windowed
log-MAP engines over two extrinsic SRAM macros. Decoded bytes leave on a
valid/ready stream with a block status word. Configuration uses APB3 on its
own clock.

![Placed block](doc/images/cecina_tcr_placed.png)

The block is **not signed off**. The open items are listed below and in
`signoff/pending`. The picture shows the placement of run 018; the clock tree
of the same run is `doc/images/cecina_tcr_clock.png`.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it. Run 018 is the latest `make signoff` run
from an empty build folder: commit 87d1be9 in a fresh clone, through GDS and
a whole `signoff run` in both modes, with the ECO stage skipped
(`runs/018_signoff.rst`). Run 019 is `make signoff` on commit 0e684ce in a
clone whose build folder was a copy of run 018's: the stage stamps found
every stage to detailed route unchanged, so it ran the ECO stage, the final
stage, the whole sign-off and the project's checks on run 018's routed block
(`runs/019_eco.rst`). `runs/signoff.csv` holds run 019's figures.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| decode latency at 12 iterations | at most 14,000 cycles | 13,563 cycles (bench figure); `goals` passes | runs 018 and 019, whole `signoff run` |
| cells and area | about 38,000 cells | 85,711 synthesized at `NUM_CORR` 8, the smallest bank, with the LLR unit mapped for delay; 1.446 mm2 of placed cells with taps, buffers and diodes; die 4,881.5 by 1,237.6 um (6.04 mm2) | run 018 |
| setup after the clock tree | met | +0.402 ns at ss; hold +0.048 ns at ff | run 018 |
| global route | no overflow | no overflow after 13 of 50 passes, 1,644 antenna diodes | run 018 |
| setup and hold at global route | met | -0.248 ns setup at ss on 2 endpoints, -0.046 ns hold at ff on 4 | run 018 |
| detailed route | no marker | no marker after 22 of 30 iterations in 71 minutes; one antenna round (218 diodes) left one antenna net, a clock leaf | run 018 |
| extracted timing, func and scan_shift, ss, tt and ff | met at sign-off | setup met at every corner (+0.170 ns at ss; run 016 -0.737 ns). Run 018: hold in scan_shift -0.054 ns at ff on 43 APB inputs, 79 slew pins at ss (worst 1.428 ns), clock-pin slew 262 ps at tt on 87 pins. Run 019, after the ECO: the APB inputs and the antenna net met, setup +0.165 ns; hold -0.085 ns on 2 to 4 scan links of `sym_hi_b`'s read registers, 14 slew pins (worst 3.692 ns on a net that the ECO buffered) and one capacitance pin, clock-pin slew 279 ps at tt on 29 pins. Run 020, a side ECO of commit 064f6b6 on the same routed block signed off for antenna, parasitics, electrical, slack and clocks only: slack met in both modes at every corner (setup +0.164 ns, hold +0.052 ns at ff), 3 slew pins at 0.771 ns, one antenna net, clock-pin slew 262 ps | runs 018 and 019, whole `signoff run`; run 020 (`runs/020_eco.rst`) |
| DRC, LVS | clean at sign-off | clean: DRC, LVS, routing and parasitics pass; antenna passes after the ECO | runs 018 and 019, whole `signoff run` |
| clock skew | within 0.7 ns | 0.779 ns over all registers at ss on the final extraction (0.705 ns over launch and capture pairs), 0.371 ns at ff; after the tree 0.615 ns at ss, which passes. The ECO's leaf splits raised run 019's final skew to 1.278 ns at ss (`flow-checks`) | run 018, `flow-checks` |
| power, IR drop | IR drop within 3% per rail | `ir` 2 of 2; power 106.6 mW on the workload (`power` 4 of 4) | run 018, whole `signoff run` |
| utilization | 46% at the floorplan | 46.48% by the check (cells, taps and macros over the core at the floorplan); 50.6% in the decoder core (limit 68%) | run 018, `flow-checks` |
| scan chains | eight, balanced within 10% | 8 chains of 2,762 to 2,763 flops (22,097 scan flops), spread 0.0%; the scan flush passes all 8 chains of the final netlist, and the four-state check passes | run 018, `flow-checks`, `scan-flush`, `four-state` |
| coverage | 90% of lines and branches | `coverage` 3 of 3 | run 019, whole `signoff run` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 caught (`mutants` 2 of 2); the new `symbols` check catches survivor 4 | run 019, whole `signoff run` |
| fitted layer RC | within 10% per layer and on path delay | fails: every layer within 10% (met1 -8.7%, met2 -4.2%, met3 +1.4%, met4 +8.2% at ss), but the timer's total wire capacitance at global route is +16.0% at ss and +17.7% at ff, and 3 of the 500 worst path delays are beyond 10% (worst +10.7%) | run 018, `flow-checks` |
| stage margins | no stage slack less its margin above sign-off's | fails at global route only: 19 endpoints better by up to 0.216 ns (margin 0.25); placement and the tree hold. The global-route margin is 0.50 ns for the next run | run 018, `flow-checks` |
| hand-off views | every view built and checked | `make views` and `views-check` 12 of 12 | run 018 |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL. Run 018: 24 checks pass; antenna and slack fail, clocks and electrical open, and slack also fails on run 016's stale setup row. Run 019: 25 checks pass; slack and electrical fail and clocks is open, on the items above | runs 018 and 019 (`runs/reports/018_signoff.txt`, `019_signoff.txt`) |

## Status

| Item | State |
|---|---|
| specification, interface, design review | `doc/`; review findings DR-1 to DR-13 each have a test or run |
| reference model | `model/turbo.py` (bit-exact decoder), AWGN check within 0.1 dB of floating-point log-MAP |
| RTL | complete at full size, `NUM_CORR` 8 |
| testbench | twelve runs, 14.7 s of simulation together, all pass on RTL (`make bench`) and on the gate netlists |
| flow | synthesis, floorplan, power grid, scan, fenced global placement with configuration registers, write enables and SRAM read registers moved toward their loads and pins, placement on the fitted per-corner wire RC, a trunk-and-taps clock tree, global route with antenna repair, detailed route to no marker with one antenna round, the ECO stage (repair and an incremental route with retries in new sessions), GDS, hand-off views |
| RTL freeze | declared at commit 48ba8df; later RTL changes need a reason from a report, a review or a failing test. Three have followed. Commit 61e7e93 registers the register file's write decode, because run 010's sign-off missed setup by 3.56 ns from `reg_addr` through the decode to `carr_freq` (the APB unit bench, 45 of 45, and the top-level bench, 16 of 16, pass on it). Commit 3e91765 copies every readable field into the register file ahead of the read multiplexer and registers the lock flag ports again at the east edge (one more cycle on `sts_code_lock` and `sts_carrier_lock`), because run 011's sign-off missed setup by 1.160 ns on the read-back from `u_decoder` and the output budget by 0.925 ns on `sts_carrier_lock`; the unit benches, the bench (16 of 16), coverage (99.65% of lines, 99.26% of branches), mutants (28 of 30, 19 of 20 in control) and the four-state check pass on it. Commit dcdb51f gives every configuration field a shadow register in the register file that feeds the read multiplexer, because 286 of the 692 nets across the symbol-B channel's mouth, where global route overflowed in run 014, were configuration registers' outputs running back to the read multiplexer; the APB unit bench (45 of 45) and the bench (16 of 16) pass on it |

## Known weaknesses and open items

Each item below was found by a run, a test or a reading of the design, and
stays open until a run closes it.

| Item | State |
|---|---|
| extracted timing | run 018 meets setup everywhere and misses only scan_shift hold on the APB inputs (0.054 ns at ff), which the ECO stage mends with a 0.3 ns margin (run 019). The ECO of run 019 made new misses of its own, listed in the ECO row |
| clock slew and late leaves | 87 clock pins over 150 ps at tt in run 018 (262 ps), on leaf nets that drive SRAM read registers on both long edges of a macro from one `clkbuf_16`, 440 um apart. The same registers are the clock's late end, which sets the final skew (0.779 ns at ss). Splitting such nets in the ECO (run 019) kept 279 ps and made the spread worse; the fix belongs in the tree stage, which must give each macro edge its own leaf driver, and is not yet built |
| stage margins and RC fit | run 018 holds the placement and tree margins and misses at global route by 0.216 ns; the margin is now 0.50 ns, not yet judged. Every layer fits within 10%, but the timer's total at global route counts 16 to 18% more capacitance than extraction, which the layers do not explain; the flow's own reading is that the estimate adds pin connections inside each gcell, not yet confirmed |
| ECO stage | keeps the trunk whole (nets with a non-default rule are laid afresh), routes its changes to no marker in 37 minutes over two sessions (DRT-1231 recurs on `u_front_end.u_track.absolute_i[13]`'s reset pin) and mended hold, antenna and most slew in run 019. There `repair_design`, timing changed nets on wire load, put a `clkbuf_1` on a 712 um net that routed to 3.69 ns, and the leaf splits raised the spread; both are removed (commit 064f6b6). The side ECO of run 020 then met slack everywhere and left 3 slew pins 21 ps over and one antenna net; the stage now sizes to the limit less 10% and runs two antenna rounds, not yet run |
| utilization | 46.48% at the floorplan on run 017's netlist, at the top of the specification's 46% held to the nearest whole percent; the netlist cannot grow further on the fixed outline |
| size | 85,711 cells (run 018, the LLR unit mapped for delay), 2.3 times the 38,000 of the requirements and above the 76,000 planned in the limits; sign-off's size check allows 114,000 and passes. The engines' window storage alone is 17,850 cells |
| mutant survivors | in run 019's sign-off: the max* zero-detect (equivalent over the reachable inputs, by reasoning) and the correlator bank's ready flag stuck on the epoch (equivalent by reasoning and scratch runs, not proved by a tool); the symbol accumulator's survivor is now caught by the `symbols` run |
| scan | three chains end on APB-clock flops; the crossing is listed as `other`, since the scan outputs carry shift data only |
| decode latency | counted by the testbench from the last sample of a block entering the design, an upper bound on the specification's count |
| flat timing | the block is one level, so there is no flat timing across a hierarchy to run |
| integration notes | `doc/integration.rst` gives run 016's views and figures; runs 018 and 019 are not yet in them |

## Use

The project needs the installed tools below, all on the machine image:
the sign-off command `signoff`, OpenROAD with OpenSTA, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module, Python 3
with NumPy, and the sky130A kit under `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the test command: testbench and mutants through `signoff`, unit benches, the model check, the four-state check, the flow through global placement with its checks, the scan flush of that placement, and `signoff run --early`; ends with a pass/fail count |
| `make bench` | `signoff run signoff/cecina_tcr.toml --only lock,design,bench` |
| `make unit` | the engine, decoder, APB and front-end unit benches |
| `make place` | synthesis to the placed database under `build/flow/` |
| `make finish` | every stage to `build/flow/final.gds` |
| `make signoff` | every stage to GDS, the whole `signoff run`, then the project's own checks: `flow-checks`, `scan-flush` on the final database and `four-state`, and the hand-off views with their checks |
| `make views`, `make views-check` | the hand-off views from `final.odb` (GDS, DEF, LEF abstract, netlists, SPEF and Liberty at ss, tt and ff, SDC) and one check of each; `make views-bad` shows each check failing on a broken view |

`build/` holds every generated file and is never committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cecina_tcr.sv` |
| `tb/` | top-level testbench |
| `tests/unit/` | unit benches and their vector generators |
| `tests/scan/`, `tests/four_state/` | scan flush and four-state reset simulations |
| `tests/cases/` | injection vectors and the bad inputs of the project's checks |
| `model/` | reference model, channel and signal generator |
| `constraints/` | SDC for `func` and `scan_shift` |
| `flow/` | flow settings, cell lists, layer RC, stage margins, stage scripts |
| `scripts/` | the project's own checks (floorplan, utilization, chains, skew, RC fit, margins) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
| `doc/` | specification, interface, units, design review, flow, verification, integration notes |
