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
`signoff/pending`. The picture shows the placement of run 011.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it. Run 011 is the first `make signoff` run: from
synthesis to GDS and a whole `signoff run` in both modes
(`runs/011_signoff.rst`, `runs/signoff.csv`). Runs 012 and 013 came after it
and reached no sign-off: the ECO stage on run 011's routed block
(`runs/012_eco.rst`) and side runs of the pre-route wire RC
(`runs/013_wire_rc.rst`); their figures stand under the open items below.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| decode latency at 12 iterations | at most 14,000 cycles | 13,563 cycles (bench figure); `goals` judges it | run 011, sign-off's `bench` and `goals` |
| cells and area | about 38,000 cells | 79,947 synthesized at `NUM_CORR` 8, the smallest bank; 113,660 placed with taps, buffers and 17,302 antenna diodes, 1.355 mm2 of cells, die 4,881.5 by 1,237.6 um (6.04 mm2) | run 011, whole `signoff run` |
| setup at placement, ss 1.60 V 100 C | WNS no worse than -0.61 ns | +0.506 ns, TNS 0 | run 011 |
| setup and hold after the clock tree | met | setup +0.623 ns at ss; hold +0.386 ns at ss, +0.050 ns at ff | run 011 |
| global route | no overflow | no overflow | run 011 |
| setup and hold at global route | met | -0.438 ns setup at ss (18 endpoints), -0.808 ns hold at ss (65 endpoints), after the port buffers and 17,302 antenna diodes that follow the repair | run 011 |
| clock skew | within 0.7 ns | 2.209 ns over all sinks at ss on the final extraction (insertion 6.86 to 9.07 ns), 0.750 ns at ff; 0.40 ns at ss after the tree on placement parasitics. Fails | run 011, `flow-checks` |
| detailed route | no marker | 64 markers after 15 iterations (44 shorts, 20 spacing, met1 and met2, in two spots of the middle channel), none at the strap ends; 266 antenna nets, no antenna round run | run 011 |
| extracted timing, func and scan_shift, ss, tt, ff | met at sign-off | fails. Setup -1.160 ns at ss in func (72 endpoints, worst `u_decoder.block_phase[5]` to `u_apb_core.response_rdata[8]`), outputs -0.925 ns (`sts_carrier_lock`); hold -1.100, -0.760 and -0.451 ns at ss, tt and ff in both modes (scan links into late decoder leaves); scan_shift setup met and the APB synchronizer no longer fails hold (run 010: -3.25 ns). Port registers up to 0.882 ns from the mean arrival, 7 of 67 over 0.5 (run 010: 62 of 66); clock slew 345 ps at tt on 49 pins; 7,602 pins over the slew limit at ss, worst 3.43 ns on a net with 36 antenna diodes | run 011, whole `signoff run`; WNS and TNS per mode and corner in `runs/011_signoff.rst`, section 3 |
| DRC, LVS | clean at sign-off | DRC: 21 errors, all at the router's leftover markers in the two routing spots (18 m1.2, 2 m1.1, 1 m2.2); LVS: 8 shorts in the same spots (10 of 11 items). No error at a strap end (run 010 had 4 there) | run 011, whole `signoff run` |
| power, IR drop | IR drop within 3% per rail | IR drop 0.53% (`ir` 2 of 2), fed only at both ends of each die-long met5 strap; power 98.8 mW on the workload (`power` 4 of 4) | run 011, whole `signoff run` |
| utilization | 46% at the floorplan | 34.5% of the core less macros and halos, 48.8% in the decoder core (limit 68%), taps counted, fill not | run 011 |
| scan chains | eight, balanced within 10% | 8 chains of 2,706 to 2,707 flops (21,653 scan flops), spread 0.0%; the scan flush passes all 8 chains of the final netlist | run 011, `flow-checks` and `scan-flush` |
| coverage | 90% of lines and branches | 99.66% of lines, 99.26% of branches (`coverage` 3 of 3) | run 011, whole `signoff run` |
| mutants | 26 of 30, 14 of 20 in control | 93.3% killed, 95.0% in control (`mutants` 2 of 2) | run 011, whole `signoff run` |
| fitted layer RC | within 10% per layer and on path delay | fails: the table's layer capacitance is 26 to 36% below OpenRCX's (fast met1 -36.2%), 188 of the 500 worst path delays differ by more than 10% (worst -16.0%) | run 011, `flow-checks` |
| stage margins | no stage slack less its margin above sign-off's | fails against the sign-off slack at its 500 worst endpoints: placement 497 better (most +5.55 ns), after the tree 494 (+5.35 ns), global route 485 (+2.13 ns), with margins of 0.45, 0.60 and 0.10 ns | run 011, `flow-checks` |
| whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; antenna, electrical, slack, clocks, lvs, routing and drc are open, each under rows of `signoff/pending`. The whole run took 98 minutes on 8 cores, the DRC deck 5,882 s of it; its figures are the row of `runs/signoff.csv` | run 011, whole `signoff run` (`runs/reports/011_signoff.txt`) |

## Status

| Item | State |
|---|---|
| specification, interface, design review | `doc/`; review findings DR-1 to DR-13 each have a test or run |
| reference model | `model/turbo.py` (bit-exact decoder), AWGN check within 0.1 dB of floating-point log-MAP |
| RTL | complete at full size, `NUM_CORR` 8 |
| testbench | twelve runs in 28 to 32 s, all pass on RTL (`make bench`) and on the gate netlists |
| flow | synthesis, floorplan, power grid, scan, fenced global placement with configuration and SRAM read registers moved to their loads and pins, placement, clock tree, global route with antenna repair, detailed route (its antenna rounds set to none since run 011), the ECO stage on the routed block (its repair ran on run 011's block, its route has not yet finished), GDS. The per-corner pre-route wire RC (commit e32b3dc) has run only to global route, in side run 013b |
| RTL freeze | declared at commit 48ba8df; later RTL changes need a reason from a report, a review or a failing test. Three have followed. Commit 61e7e93 registers the register file's write decode, because run 010's sign-off missed setup by 3.56 ns from `reg_addr` through the decode to `carr_freq` (the APB unit bench, 45 of 45, and the top-level bench, 16 of 16, pass on it). Commit 3e91765 copies every readable field into the register file ahead of the read multiplexer and registers the lock flag ports again at the east edge (one more cycle on `sts_code_lock` and `sts_carrier_lock`), because run 011's sign-off missed setup by 1.160 ns on the read-back from `u_decoder` and the output budget by 0.925 ns on `sts_carrier_lock`; the unit benches, the bench (16 of 16), coverage (99.65% of lines, 99.26% of branches), mutants (28 of 30, 19 of 20 in control) and the four-state check pass on it. Commit dcdb51f gives every configuration field a shadow register in the register file that feeds the read multiplexer, because 286 of the 692 nets across the symbol-B channel's mouth, where global route overflowed in run 014, were configuration registers' outputs running back to the read multiplexer; the APB unit bench (45 of 45) and the bench (16 of 16) pass on it |

## Known weaknesses and open items

Each item below was found by a run, a test or a reading of the design, and
stays open until a run closes it.

| Item | State |
|---|---|
| extracted timing and clocks | run 011 fails setup by 1.16 ns, outputs by 0.93 ns and hold by 1.10 ns at ss after extraction, with the ECO stage skipped; the clock tree spreads 2.2 ns at ss after extraction (0.40 ns on placement parasitics), and global route's antenna repair left a net with 36 diodes and a 3.43 ns slew. Every item is a row of `signoff/pending` |
| clock tree estimates | with placement parasitics the tree's mean insertion was 4.93 ns at ss and its spread 0.40 ns; with global-route parasitics 6.83 and 1.75 ns, and 2.21 ns of spread after extraction (run 011). Cause found: `set_wire_rc -layers` took the technology's wire values, not the layer table, so placement and the tree saw wires about half as heavy as extracted. The flow now sets the pre-route wire RC per corner from the table; on a side run (run 013b) the tree then came out at a mean of 5.61 ns and a spread of 0.78 ns at ss, with setup -0.089 ns after it (flow document, section 4). No run has yet gone past global route with it |
| layer RC table | the table's layer capacitance is 26 to 36% below OpenRCX's on run 011's routed block, and 188 of the 500 worst path delays differ by more than 10% (`flow-checks`, run 011). The fitted table that the check writes is not adopted: with it in place of the start values a side run overflowed global route by 106 (95 on met3) where run 011 had none (run 013) |
| antennas | global route's repair at a 50% ratio margin put in 17,302 diodes over five iterations (about 70 minutes) and left 15 nets (run 011); the router then ran no antenna round, for time. Sign-off's antenna check fails on 266 nets after routing, as run 010 had 268 before its three rounds: the diodes of global route do not reach what the router builds, so the router's own antenna rounds are needed again |
| ECO stage | runs in three sessions (extract, repair, route). On run 011's routed block (run 012) the repair split the one slow clock branch and took the resizer's hold from -1.10 to +0.055 ns and setup from -1.16 to -0.375 ns, but its route, although only 3,988 nets had lost their wires, counted 115,227 violations after iteration 0, as a route from nothing does, and was stopped for time: an ECO route costs about what the route stage costs, 2 h 22 min here. The stage has not yet produced a routed database; a DRT-1231 stop on an untouched reset pin is retried with the cell's nets cleared, which passed it |
| detailed route | run 011's router stopped after 15 iterations (30 in the settings, 64 before) and ran no antenna round: 64 markers remain in two met1 spots of the middle channel (run 011), and were still falling by about 10 an iteration |
| routing hot spots | global route is near its limit: run 011 needed 37 of 50 passes to clear overflow, and both side runs of run 013 overflowed (106 and 207), most of it at x 3,000 to 3,600 um, y 400 to 800 um in the estimator's part of the middle channel, where run 011's router also left its 64 markers, and beside the extrinsic SRAMs at x 1,400 to 1,800 um. Both are crowded with wires, not cells (57% and 6% of their area filled on run 011's placement): the middle channel's traffic along the die and the pins of `ext_hi`. Not yet mended |
| size | 79,947 cells (run 011), 2.1 times the 38,000 of the requirements and above the 76,000 planned in the limits; sign-off's size check allows 114,000 and passes. The engines' window storage alone is 17,850 cells |
| mutant survivors | the boundary search's counter bit 5 at offset 6 (no port-level test places the boundary on that offset) and the correlator bank's ready flag stuck on the epoch (equivalent in every run seen, not proved); the max* zero-detect survivor is equivalent over the reachable inputs |
| scan | three chains end on APB-clock flops; the crossing is listed as `other`, since the scan outputs carry shift data only |
| decode latency | counted by the testbench from the last sample of a block entering the design, an upper bound on the specification's count |
| flat timing | the block is one level, so there is no flat timing across a hierarchy to run |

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
