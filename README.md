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

The block is **signed off**: run 024, one `make signoff` of commit 13db595
from an empty build folder in a fresh clone, ended **SIGNOFF PASS** (28
checks pass, the rest not applicable), and `signoff run --release` on the
same build passed too (29 checks; `runs/reports/024_signoff.txt`,
`024_release.txt`). That release, tagged `v1.0`, fails one of the
project's own checks: the fit of the wire estimate. Run 026, one
`make signoff` of commit f4c2dbe from an empty build folder, put global
route on a table fitted to what the estimate lays and passed the RC fit, but
ended **SIGNOFF FAIL** on 3 setup endpoints (-0.047 ns) and 3 slew pins
(0.806 ns) that the ECO's last round left; `signoff/pending` lists both. The
flow at the head of main carries that table and a fix of the ECO's rounds,
which has not yet made a whole run. The picture shows the
placement of run 018; runs 021 and 024 ran the same code to placement. The
clock tree is `doc/images/cecina_tcr_clock.png`.

## Targets and results

Every figure below is run 024's (release `v1.0`) unless the row says
otherwise. Run 024 took
2 h 50 min in all, 2 h 10 min to GDS; its record is `runs/024_signoff.rst`
and `runs/signoff.csv` holds its figures.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| decode latency at 12 iterations | at most 14,000 cycles | 13,563 cycles (bench figure); `goals` passes | run 024, whole `signoff run` |
| cells and area | about 38,000 cells | 85,404 synthesized cells counted by the size check at `NUM_CORR` 8, the smallest bank; 1.453 mm2 of placed cells; die 4,881.5 by 1,237.6 um (6.04 mm2) | run 024 |
| extracted timing, func and scan_shift, ss, tt and ff | met at sign-off | setup +0.343 ns at ss, hold +0.051 ns at ff; no slew, load or fanout pin over its limit; clock-pin slew 100.7 ps at tt | run 024, whole `signoff run` |
| DRC, LVS | clean at sign-off | DRC, LVS, routing, parasitics and antenna pass | run 024 |
| clock skew | within 0.7 ns | 0.599 ns at ss on the final extraction (pairs 0.507), 0.227 ns at ff; after the tree 0.364 ns at ss (run 026: 0.668 ns final at ss) | run 024, `flow-checks` |
| power, IR drop | IR drop within 3% per rail | 0.55% worst (VGND); 108.6 mW on the workload | run 024 |
| utilization | 46% at the floorplan | 46.48% (cells, taps and macros over the core at the floorplan); 50.7% in the decoder core (limit 68%) | run 024, `flow-checks` |
| scan chains | eight, balanced within 10% | 8 chains of 2,762 to 2,763 flops, spread 0.0%; scan flush 8 of 8 chains and the four-state check pass | run 024 |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | `coverage` 3 of 3, `mutants` 2 of 2 | run 024 |
| fitted layer RC | within 10% per layer and on path delay | run 026: **passes**, met1 -0.7%, met2 +0.2%, met3 +0.1%, met4 +1.3% at ss (within 1.1% at ff); the timer's total -2.2% at ss and -1.5% at ff; the 500 worst path delays at most +5.3%. Run 024 **fails**: met1 -9.1% on guide lengths, +58% as the estimate's own share (run 025's measure of the same flow); total +16.0% at ss and +17.8% at ff; 1 path at +10.6% | runs 026 and 024, `flow-checks` |
| stage margins | no stage slack less its margin above sign-off's | pass: closest at placement -0.006 ns, after the tree -0.015 ns, at global route -0.039 ns, on margins taken from run 021 | run 024, `flow-checks` |
| hand-off views | every view built and checked | `make views` and `views-check` 12 of 12; the Liberty models within 44 ps of the block's own timing at the ports | run 024 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` SIGNOFF PASS, 29 checks | run 024 |

## Status

| Item | State |
|---|---|
| specification, interface, design review | `doc/`; review findings DR-1 to DR-13 each have a test or run |
| reference model | `model/turbo.py` (bit-exact decoder), AWGN check within 0.1 dB of floating-point log-MAP |
| RTL | complete at full size, `NUM_CORR` 8 |
| testbench | twelve runs, 14.7 s of simulation together, all pass on RTL (`make bench`) and on the gate netlists |
| flow | synthesis, floorplan, power grid, scan, fenced global placement with configuration registers, write enables and SRAM read registers moved toward their loads and pins, placement on the fitted per-corner wire RC, a trunk-and-taps clock tree with wide leaves split and branches, roots and leaves balanced, global route with antenna repair, detailed route to no marker with one antenna round, the ECO stage (sizing and hold repair in func and scan_shift, an incremental route with retries in new sessions, antenna rounds, and electrical rounds after its route), GDS, hand-off views |
| RTL freeze | declared at commit 48ba8df; later RTL changes need a reason from a report, a review or a failing test. Three have followed. Commit 61e7e93 registers the register file's write decode, because run 010's sign-off missed setup by 3.56 ns from `reg_addr` through the decode to `carr_freq` (the APB unit bench, 45 of 45, and the top-level bench, 16 of 16, pass on it). Commit 3e91765 copies every readable field into the register file ahead of the read multiplexer and registers the lock flag ports again at the east edge (one more cycle on `sts_code_lock` and `sts_carrier_lock`), because run 011's sign-off missed setup by 1.160 ns on the read-back from `u_decoder` and the output budget by 0.925 ns on `sts_carrier_lock`; the unit benches, the bench (16 of 16), coverage (99.65% of lines, 99.26% of branches), mutants (28 of 30, 19 of 20 in control) and the four-state check pass on it. Commit dcdb51f gives every configuration field a shadow register in the register file that feeds the read multiplexer, because 286 of the 692 nets across the symbol-B channel's mouth, where global route overflowed in run 014, were configuration registers' outputs running back to the read multiplexer; the APB unit bench (45 of 45) and the bench (16 of 16) pass on it |

## Known weaknesses and open items

Each item below was found by a run, a test or a reading of the design, and
stays open until a run closes it.

| Item | State |
|---|---|
| wire estimate (RC fit) and the closing run | three fits were made. Run 011's and run 016's routed-length fits failed (runs 018 to 024: the timer's total +16 to +18%). Run 025 found that the global-route estimate lays a wire from each pin to its gcell's centre on met1 (1,419,000 um, 42% of its met1), which the check's guide lengths had left out, so met1 was +58% and not -9%; the gcell size follows the tracks and cannot be set. The third fit, to the estimate's own geometry, passes in run 026. Run 026 is not signed off: the ECO's third round routed last and no round judged it, leaving 3 setup endpoints and 3 slew pins in `u_decoder` (`runs/026_signoff.rst`). The rounds now repair setup and say when their last route is unjudged; that change has not made a whole run, and the flow at the head of main is therefore not signed off. Release `v1.0` (run 024) is |
| hold margin | run 024's hold at ff is +0.051 ns, the ECO's 0.05 ns repair target. Each ECO route lays the clock trunks again (the router breaks them when it reads them back), which moves the taps' arrivals by tens of picoseconds: in run 023's first trial one route left 28 endpoints at down to -0.042 ns. The ECO's rounds therefore judge hold again after each route and stop only at a round with nothing to do |
| ECO rounds | the ECO's route moves what its sizing judged (resized loads legalized up to 14 um away), so up to three rounds of extraction, sizing, hold repair and route follow it; run 024 needed two, 22 minutes, and its ECO stage took 46 minutes. Run 026, on the lighter global-route estimate, needed all three (90 minutes), and its last route was left unjudged |
| clock tree | the tree still fans some branch nets from the channels across the symbol macros (`doc/images/cecina_tcr_clock.png`); the root of `clk_tap_1` drives 2,490 um of wire to two pair-fed splits at the die's edges |
| stage margins | pass in run 024, on margins taken from run 021's differences; run 026 held on a global-route margin of 1.95 ns (run 024's largest difference plus the 0.85 ns that the lighter table adds at global route, run 025), closest by 1.297 ns; the global-route margin is now 0.75 ns, run 026's largest difference of 0.653 ns plus the ECO's 0.05 ns setup margin; in runs 021 to 024 the global-route margin of 1.10 ns covered the 1.17 ns hold delay cell that the ECO puts behind the input `dec_ready`, a hold miss that the global-route estimate does not show and that is not mended |
| size | 85,711 cells (run 018, the LLR unit mapped for delay), 2.3 times the 38,000 of the requirements and above the 76,000 planned in the limits; sign-off's size check allows 114,000 and passes. The engines' window storage alone is 17,850 cells |
| mutant survivors | in run 019's sign-off: the max* zero-detect (equivalent over the reachable inputs, by reasoning) and the correlator bank's ready flag stuck on the epoch (equivalent by reasoning and scratch runs, not proved by a tool); the symbol accumulator's survivor is now caught by the `symbols` run |
| scan | three chains end on APB-clock flops; the crossing is listed as `other`, since the scan outputs carry shift data only |
| decode latency | counted by the testbench from the last sample of a block entering the design, an upper bound on the specification's count |
| flat timing | the block is one level, so there is no flat timing across a hierarchy to run |
| integration notes | `doc/integration.rst` gives run 024's views and figures; the clock-to-output check of the models with ideal clocks was last measured on run 016 |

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
