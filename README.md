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
`signoff/pending`. The picture shows the placement of run 018; run 021 ran
the same code to placement, and its tree stage wrote the same reports as a
trial of that stage on run 018's placement. The clock tree of run 021 is
`doc/images/cecina_tcr_clock.png`.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it. Run 021 is the latest `make signoff` run
from an empty build folder: commit 6365671 in a fresh clone, through the ECO
stage, GDS, a whole `signoff run` in both modes and the project's own checks
(`runs/021_signoff.rst`). Run 022 is `make signoff` on commit fef3565 in a
clone whose build folder was a copy of run 021's: the stage stamps kept
every stage to detailed route, so it ran the reworked ECO stage, the final
stage, the whole sign-off, the flow checks, the scan flush and the
four-state check on run 021's routed block, without the views
(`runs/022_eco.rst`). Its sign-off failed on electrical alone, 27 checks
passing. `runs/signoff.csv` holds run 022's figures.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| decode latency at 12 iterations | at most 14,000 cycles | 13,563 cycles (bench figure); `goals` passes | run 021, whole `signoff run` |
| cells and area | about 38,000 cells | 85,711 synthesized at `NUM_CORR` 8, the smallest bank, with the LLR unit mapped for delay (the sign-off's size check counts 85,392 without buffers and ties); 1.453 mm2 of placed cells with taps, buffers and diodes; die 4,881.5 by 1,237.6 um (6.04 mm2) | runs 018 and 021 |
| setup after the clock tree | met | +0.390 ns at ss; hold +0.042 ns at ff | run 021 |
| global route | no overflow | no overflow after 13 of 50 passes, 1,597 antenna diodes | run 021 |
| setup and hold at global route | met | -0.071 ns setup at ss on 3 endpoints, -0.040 ns hold at ff on 2 | run 021 |
| detailed route | no marker | no marker after 18 iterations in 58 minutes; one antenna round (212 diodes) left 5 antenna nets, which the ECO takes on | run 021 |
| extracted timing, func and scan_shift, ss, tt and ff | met at sign-off | run 022: slack met in both modes at every corner (setup +0.336 ns at ss, hold +0.051 ns at ff), clock-pin slew met; 7 slew pins at ss on two nets, worst 0.787 ns (limit 0.75). Run 021, before the reworked ECO: scan_shift hold -0.031 ns at ff on 16 endpoints and 5 slew pins at up to 0.829 ns | run 022, whole `signoff run`; run 021 |
| DRC, LVS | clean at sign-off | clean: DRC, LVS, routing, parasitics and antenna pass. Run 021 failed antenna on one net at an SRAM address pin, which the reworked ECO buffers | run 022, whole `signoff run` |
| clock skew | within 0.7 ns | 0.598 ns over all registers at ss on the final extraction (pairs 0.509 ns), 0.228 ns at ff; after the tree 0.364 ns at ss. Both pass (run 018: 0.779 ns final, which failed) | run 021, `flow-checks` |
| power, IR drop | IR drop within 3% per rail | `ir` 2 of 2; power 108.6 mW on the workload (`power` 4 of 4) | run 021, whole `signoff run` |
| utilization | 46% at the floorplan | 46.48% by the check (cells, taps and macros over the core at the floorplan); 50.7% in the decoder core (limit 68%) | run 021, `flow-checks` |
| scan chains | eight, balanced within 10% | 8 chains of 2,762 to 2,763 flops (22,097 scan flops), spread 0.0%; the scan flush passes all 8 chains of the final netlist, and the four-state check passes | run 021, `flow-checks`, `scan-flush`, `four-state` |
| coverage | 90% of lines and branches | `coverage` 3 of 3 | run 021, whole `signoff run` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 caught (`mutants` 2 of 2) | run 021, whole `signoff run` |
| fitted layer RC | within 10% per layer and on path delay | fails: met1 -9.1%, met2 -4.5%, met3 +1.5% and met4 +10.2% at ss (+10.0% at ff); the timer's total wire capacitance at global route is +16.1% at ss and +17.8% at ff, most of it on short nets; 1 of the 500 worst path delays beyond 10% (+10.7%) | run 021, `flow-checks` |
| stage margins | no stage slack less its margin above sign-off's | fails: at placement 4 endpoints better by up to 0.046 ns, after the tree 12 by up to 0.187 ns, at global route 28 by up to 0.563 ns, all registers of the output stage on paths from the input `dec_ready`, which the ECO's hold repair gave a 1.17 ns delay cell | run 021, `flow-checks` |
| hand-off views | every view built and checked | `make views` and `views-check` 12 of 12; the Liberty models within 44 ps of the block's own timing at the ports | run 021 |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL on electrical alone, 27 checks pass (run 022). Run 021, the latest from an empty build folder: 24 pass; antenna, electrical and slack open | run 022 (`runs/reports/022_signoff.txt`); run 021 (`021_signoff.txt`) |

## Status

| Item | State |
|---|---|
| specification, interface, design review | `doc/`; review findings DR-1 to DR-13 each have a test or run |
| reference model | `model/turbo.py` (bit-exact decoder), AWGN check within 0.1 dB of floating-point log-MAP |
| RTL | complete at full size, `NUM_CORR` 8 |
| testbench | twelve runs, 14.7 s of simulation together, all pass on RTL (`make bench`) and on the gate netlists |
| flow | synthesis, floorplan, power grid, scan, fenced global placement with configuration registers, write enables and SRAM read registers moved toward their loads and pins, placement on the fitted per-corner wire RC, a trunk-and-taps clock tree with wide leaves split and branches, roots and leaves balanced, global route with antenna repair, detailed route to no marker with one antenna round, the ECO stage (sizing and hold repair, an incremental route with retries in new sessions, two antenna rounds), GDS, hand-off views |
| RTL freeze | declared at commit 48ba8df; later RTL changes need a reason from a report, a review or a failing test. Three have followed. Commit 61e7e93 registers the register file's write decode, because run 010's sign-off missed setup by 3.56 ns from `reg_addr` through the decode to `carr_freq` (the APB unit bench, 45 of 45, and the top-level bench, 16 of 16, pass on it). Commit 3e91765 copies every readable field into the register file ahead of the read multiplexer and registers the lock flag ports again at the east edge (one more cycle on `sts_code_lock` and `sts_carrier_lock`), because run 011's sign-off missed setup by 1.160 ns on the read-back from `u_decoder` and the output budget by 0.925 ns on `sts_carrier_lock`; the unit benches, the bench (16 of 16), coverage (99.65% of lines, 99.26% of branches), mutants (28 of 30, 19 of 20 in control) and the four-state check pass on it. Commit dcdb51f gives every configuration field a shadow register in the register file that feeds the read multiplexer, because 286 of the 692 nets across the symbol-B channel's mouth, where global route overflowed in run 014, were configuration registers' outputs running back to the read multiplexer; the APB unit bench (45 of 45) and the bench (16 of 16) pass on it |

## Known weaknesses and open items

Each item below was found by a run, a test or a reading of the design, and
stays open until a run closes it.

| Item | State |
|---|---|
| extracted timing | run 022 meets setup and hold in both modes at every corner. Run 021 had missed scan_shift hold by 0.031 ns at ff on 16 endpoints of `u_apb_core` reached from `u_apb`, which neither func nor the flow's SDC times; the ECO now repairs hold in a scan_shift session of its own (24 buffers, none left) |
| clock tree | the tree stage now hangs the trunk loads again after the build (the tree builder had moved the engine clock gate 780 um off its trunk segment), splits leaf nets wider than 300 um among drivers of the same depth, balances each tree's branches from the leaves up and trims the leaves against the upper quartile (commits e04c99b and 6365671). Run 021 met the clock-pin slew limit and the skew limit (0.598 ns final at ss), and the mean insertion at ss fell from 6.09 to 5.35 ns after the tree. The tree still fans some branch nets from the channels across the symbol macros (`doc/images/cecina_tcr_clock.png`); the root of `clk_tap_1` drives 2,490 um of wire to two pair-fed splits at the die's edges |
| stage margins and RC fit | run 021 fails both. The margins fail at every stage on the output stage's registers, whose paths from the input `dec_ready` pass a 1.17 ns hold delay cell that the ECO put behind that input; the check holds the stages before the ECO to the sign-off after it. Every layer fits within 10% but met4 (+10.2%), and the timer's total at global route counts 16 to 18% more capacitance than extraction; a probe of run 018 put half the excess on nets under 5 fF, the pattern of the estimate's wire from each pin to its gcell's centre |
| ECO stage | keeps the trunk whole, routes its changes to no marker in one session (21 minutes in run 022), repairs hold in func and scan_shift, sizes slew drivers and buffers the ones at their largest size, and buffers macro pins that break an antenna rule (run 022: three drivers, two SRAM pins; its antenna round then mended one new net). Left in run 022: 7 slew pins on two nets whose wires the ECO route laid longer after the sizing had judged them; the stage sizes once, before its route, and a pass after the route is not built |
| utilization | 46% at the floorplan | 46.48% by the check (cells, taps and macros over the core at the floorplan); 50.7% in the decoder core (limit 68%) | run 021, `flow-checks` |
| size | 85,711 cells (run 018, the LLR unit mapped for delay), 2.3 times the 38,000 of the requirements and above the 76,000 planned in the limits; sign-off's size check allows 114,000 and passes. The engines' window storage alone is 17,850 cells |
| mutant survivors | in run 019's sign-off: the max* zero-detect (equivalent over the reachable inputs, by reasoning) and the correlator bank's ready flag stuck on the epoch (equivalent by reasoning and scratch runs, not proved by a tool); the symbol accumulator's survivor is now caught by the `symbols` run |
| scan | three chains end on APB-clock flops; the crossing is listed as `other`, since the scan outputs carry shift data only |
| decode latency | counted by the testbench from the last sample of a block entering the design, an upper bound on the specification's count |
| flat timing | the block is one level, so there is no flat timing across a hierarchy to run |
| integration notes | `doc/integration.rst` gives run 021's views and figures; the clock-to-output check of the models with ideal clocks was last measured on run 016 |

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
