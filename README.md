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
`signoff/pending`. The picture shows the placement of run 016; the clock tree
of the same run is `doc/images/cecina_tcr_clock.png`.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it. Run 016 is the latest `make signoff` run:
from an empty build folder on commit dcdb51f, through GDS and a whole
`signoff run` in both modes on the constraints of commit 1913e11, with the ECO
stage skipped (`runs/016_signoff.rst`, `runs/signoff.csv`). Run 017 is a side
run of commit 1913e11 to global route (`runs/017_setup_fixes.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| decode latency at 12 iterations | at most 14,000 cycles | 13,563 cycles (bench figure); `goals` passes | run 016, whole `signoff run` |
| cells and area | about 38,000 cells | 80,274 synthesized at `NUM_CORR` 8, the smallest bank (85,410 with the LLR unit mapped for delay, run 017); 1.455 mm2 of placed cells with taps, buffers and 1,525 antenna diodes; die 4,881.5 by 1,237.6 um (6.04 mm2) | run 016 |
| setup at placement, ss 1.60 V 100 C | WNS no worse than -0.61 ns | -0.325 ns, TNS -1.565 ns | run 016 |
| setup and hold after the clock tree | met | setup -0.328 ns at ss (26 endpoints); hold +0.344 ns at ss, +0.050 ns at ff. Run 017: setup +0.207 ns, hold +0.051 ns at ff | runs 016 and 017 |
| global route | no overflow | no overflow after 13 of 50 passes, 1,378 antenna diodes, no antenna net left | run 016 |
| setup and hold at global route | met | -1.108 ns setup at ss on 212 endpoints, -0.032 ns hold at ff on 2; run 017, with the write data on two cycles, the write enables half way and the LLR unit mapped for delay: -0.249 ns on 15, -0.015 ns on 2 | runs 016 and 017 |
| clock skew | within 0.7 ns | 0.853 ns over all registers at ss on the final extraction (insertion 6.170 to 7.022 ns; 0.692 ns over launch and capture pairs), 0.406 ns at ff. Fails, where run 011 had 2.209 ns. After the tree, on placement parasitics, 0.908 ns at ss | run 016, `flow-checks` |
| detailed route | no marker | no marker after 15 of 30 iterations; one antenna round (147 diodes) left no antenna net | run 016 |
| extracted timing, func and scan_shift, ss, tt and ff | met at sign-off | fails. Setup -0.737 ns at ss in func on 16 endpoints, all the LLR path sums of engine 1; hold -0.020 ns at ff in func on 8 scan links, and -0.116 ns at tt in scan_shift on 43 APB inputs; outputs met, port registers within their limit; clock slew 444 ps at tt on 125 of 22,097 clock pins; 39 pins over the slew limit at ss (worst 1.014 ns) | run 016, whole `signoff run` |
| DRC, LVS | clean at sign-off | clean: the DRC deck, LVS, routing and antenna checks pass on their items, and fail only because `signoff/pending` still held run 011's rows for them | run 016, whole `signoff run` |
| power, IR drop | IR drop within 3% per rail | `ir` 2 of 2, fed at both ends of each die-long met5 strap; power 106.8 mW on the workload (`power` 4 of 4) | run 016, whole `signoff run` |
| utilization | 46% at the floorplan | 46.23% by the check (cells, taps and macros over the core at the floorplan); placed, 36.9% of the core less macros and halos and 50.5% in the decoder core (limit 68%) | run 016, `flow-checks` |
| scan chains | eight, balanced within 10% | 8 chains of 2,762 to 2,763 flops (22,097 scan flops), spread 0.0%; the scan flush passes all 8 chains of the final netlist, and the four-state check passes | run 016, `flow-checks`, `scan-flush`, `four-state` |
| coverage | 90% of lines and branches | `coverage` 3 of 3 | run 016, whole `signoff run` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 killed (`mutants` 2 of 2) | run 016, whole `signoff run` |
| fitted layer RC | within 10% per layer and on path delay | fails: met1 and met2 within 5%, met3 +13.0% and met4 +12.6% at ss against OpenRCX (the table was fitted on run 011's block); the timer's total wire capacitance +23.8% at ss and +24.8% at ff; 28 of the 500 worst path delays beyond 10% (worst +12.6%). Run 016's own fit is adopted for the next run | run 016, `flow-checks` |
| stage margins | no stage slack less its margin above sign-off's | fails at the 500 worst endpoints: placement 151 better (most +1.317 ns, margin 0.45), after the tree 31 (+0.460 ns, margin 0.60), global route 8 (+0.122 ns, margin 0.10); run 011 had 497, 494 and 485 (up to +5.55 ns) | run 016, `flow-checks` |
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; slack, clocks and electrical fail on the items above, and routing, antenna, DRC and LVS only on run 011's pending rows, which are now removed. The run took 78 minutes on eight cores | run 016, whole `signoff run` (`runs/reports/016_signoff.txt`) |

The ECO stage, run by hand on run 016's routed block in a folder of its own,
routed its 469 nets to no marker in two route sessions (48 minutes, the first
stopped by DRT-1231), where run 012's ECO route started at 115,227 violations.
Its sign-off, however, found three clock-trunk nets open, setup at -0.709 ns,
45 slew pins and scan_shift hold at -0.184 ns (`runs/016_signoff.rst`,
section 8).

## Status

| Item | State |
|---|---|
| specification, interface, design review | `doc/`; review findings DR-1 to DR-13 each have a test or run |
| reference model | `model/turbo.py` (bit-exact decoder), AWGN check within 0.1 dB of floating-point log-MAP |
| RTL | complete at full size, `NUM_CORR` 8 |
| testbench | twelve runs in 28 to 32 s, all pass on RTL (`make bench`) and on the gate netlists |
| flow | synthesis, floorplan, power grid, scan, fenced global placement with configuration registers, write enables and SRAM read registers moved toward their loads and pins, placement on the fitted per-corner wire RC, a trunk-and-taps clock tree, global route with antenna repair, detailed route to no marker with one antenna round, the ECO stage (repair and an incremental route with retries in new sessions), GDS, hand-off views |
| RTL freeze | declared at commit 48ba8df; later RTL changes need a reason from a report, a review or a failing test. Three have followed. Commit 61e7e93 registers the register file's write decode, because run 010's sign-off missed setup by 3.56 ns from `reg_addr` through the decode to `carr_freq` (the APB unit bench, 45 of 45, and the top-level bench, 16 of 16, pass on it). Commit 3e91765 copies every readable field into the register file ahead of the read multiplexer and registers the lock flag ports again at the east edge (one more cycle on `sts_code_lock` and `sts_carrier_lock`), because run 011's sign-off missed setup by 1.160 ns on the read-back from `u_decoder` and the output budget by 0.925 ns on `sts_carrier_lock`; the unit benches, the bench (16 of 16), coverage (99.65% of lines, 99.26% of branches), mutants (28 of 30, 19 of 20 in control) and the four-state check pass on it. Commit dcdb51f gives every configuration field a shadow register in the register file that feeds the read multiplexer, because 286 of the 692 nets across the symbol-B channel's mouth, where global route overflowed in run 014, were configuration registers' outputs running back to the read multiplexer; the APB unit bench (45 of 45) and the bench (16 of 16) pass on it |

## Known weaknesses and open items

Each item below was found by a run, a test or a reading of the design, and
stays open until a run closes it.

| Item | State |
|---|---|
| extracted timing | run 016 misses setup by 0.737 ns on the LLR path sums of engine 1, which run 017's mapping removes; func hold by 0.020 ns at ff on 8 scan links and 39 slew pins, both of which the ECO stage fixed on the same block; and scan_shift hold by 0.116 ns at tt on the APB inputs, which `flow.sdc` leaves untimed in test clocking. The tree stage now clocks the APB registers 0.2 ns ahead of the mean in test mode; not yet run |
| clock slew and late leaves | 125 clock pins over 150 ps at tt in run 016 (444 ps), on leaf nets that the tree builder drove from the channels between the macros to the SRAM read registers on their far edges, up to 540 um away. The tree stage now moves such drivers to their registers (nine on run 017's placement); not yet routed. The same registers are the clock's late end (spread 0.78 to 1.01 ns at ss on global-route parasitics), which three probes did not move (flow document, section 15) |
| stage margins and RC fit | both fail on run 016 (above). The margins for the next run are set from run 016's differences, and the layer table is run 016's fit; neither has been judged by a run yet |
| ECO stage | its route is now incremental in violations (1,400 after iteration 0 on run 016's block, against 115,227 in run 012), but every iteration still visits the whole block (about 4.5 minutes), and DRT-1231 on an untouched reset pin recurs, each retry costing a new pin access (10 minutes). On run 016's block it left three segments of the clock trunk, which carry a non-default rule, open without a marker, and its repair's figures did not hold on the new extraction; not usable until both are mended |
| utilization | 46.48% at the floorplan on run 017's netlist, at the top of the specification's 46% held to the nearest whole percent; the netlist cannot grow further on the fixed outline |
| size | 80,274 cells (run 016), 85,410 with the LLR unit mapped for delay, 2.1 to 2.2 times the 38,000 of the requirements and above the 76,000 planned in the limits; sign-off's size check allows 114,000 and passes. The engines' window storage alone is 17,850 cells |
| mutant survivors | in run 016's sign-off: the symbol accumulator's `transitions[47]` stuck at 0 (bit 5 of 7; no test yet reaches it), the max* zero-detect (equivalent over the reachable inputs) and the correlator bank's ready flag stuck on the epoch (equivalent in every run seen, not proved) |
| scan | three chains end on APB-clock flops; the crossing is listed as `other`, since the scan outputs carry shift data only |
| decode latency | counted by the testbench from the last sample of a block entering the design, an upper bound on the specification's count |
| flat timing | the block is one level, so there is no flat timing across a hierarchy to run |
| integration notes | `doc/integration.rst` gives run 016's views and figures; run 017 and later changes are not yet in them |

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
