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

The block is **not signed off**. The open items are listed below.
`signoff/pending` is not written yet, because no whole sign-off run has been
made. The picture shows the placement of run 010.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| decode latency at 12 iterations | at most 14,000 cycles | 13,563 cycles | testbench `workload`, `signoff run --only bench` on commit 72543a5 (sign-off's `goals` judges it) |
| cells | about 38,000 | 79,656 synthesized at `NUM_CORR` 8, the smallest bank | run 010 |
| setup at placement, ss 1.60 V 100 C | WNS no worse than -0.61 ns | +0.416 ns, TNS 0 | run 010 (commit 8068973) |
| setup and hold after the clock tree | met | setup +0.603 ns at ss; hold +0.314 ns at ss, +0.056 ns at ff | run 010 |
| global route | no overflow | no overflow after 42 passes | run 010 |
| setup and hold at global route | met | setup -2.107 ns at ss (8 endpoints), hold -0.080 ns at ff (18 endpoints) | run 010 |
| clock skew | within 0.7 ns | 0.527 ns over all sinks at ss with placement parasitics after the tree, 1.192 ns with global-route parasitics | run 010, `cts_clocks.rpt` and `grt_clocks.rpt` |
| detailed route | no marker | 3 markers after 64 iterations; after three antenna rounds no antenna net and 12 markers at the same three places | run 010 |
| utilization | 46% at the floorplan | 48.6% after placement repair | run 010 |
| scan chains | eight, balanced within 10% | 8 chains of 2,704 to 2,705 flops (21,638 scan flops), spread 0.0%; the scan flush passes every chain of the stitched placement in CI | run 010, `scan_chains.rpt` |
| coverage | 90% of lines and branches | 99.65% of lines, 99.26% of branches | `signoff run --only coverage`, commit 72543a5 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (before the Costas check of commit cf9859f) | `signoff run --only mutants`, commit 72543a5 |
| RTL against the netlist | pass | `rtl` 6 of 6 on the floorplan netlist of commit 1e2d66b | `signoff run --only rtl` |
| extracted timing, both modes, three corners | met at sign-off | setup -3.560 ns at ss (110 endpoints); hold -0.231, -0.248, -0.162 ns at ss, tt, ff in func and -3.250 ns at ss in scan_shift; port registers 0.849 ns from the mean clock arrival (at most 0.5); clock-root slew 3.41 ns | `signoff run --only timing` on run 010's final database (no ECO), not a whole run |
| placement, macros, grid, antenna | pass | 4 of 4, 11 of 11, 7 of 7, 1 of 1 | `signoff run --only` on run 010's final database |
| power, IR drop | IR drop within 3% per rail | 97.9 mW on the workload (SRAMs 48.3 mW, clock 17.1 mW); IR drop 0.088%, fed over every met5 pin shape, so an optimistic figure | `signoff run --only` on run 010's final database |
| routing | no marker, no short | 1 met4 short and 2 met4 spacing errors at the strap ends beside `sym_lo_b`'s `dout1` pins | `signoff run --only` on run 010's final database |
| DRC, LVS | clean at sign-off | not measured: no whole `signoff run` has been made | -- |

## Status

| Item | State |
|---|---|
| specification, interface, design review | `doc/`; review findings DR-1 to DR-13 each have a test or run |
| reference model | `model/turbo.py` (bit-exact decoder), AWGN check within 0.1 dB of floating-point log-MAP |
| RTL | complete at full size, `NUM_CORR` 8 |
| testbench | twelve runs in 28 to 32 s, all pass on RTL (`make bench`) and on the gate netlists |
| flow | synthesis, floorplan, power grid, scan, fenced global placement with configuration and SRAM read registers moved to their loads and pins, placement, clock tree, global route, detailed route with antenna rounds, ECO on the routed block, GDS |
| RTL freeze | declared at commit 48ba8df; later RTL changes need a reason from a report, a review or a failing test. One has followed: commit 61e7e93 registers the register file's write decode, because run 010's sign-off missed setup by 3.56 ns from `reg_addr` through the decode to `carr_freq` (the APB unit bench, 45 of 45, and the top-level bench, 16 of 16, pass on it) |

## Known weaknesses and open items

Each item below was found by a run, a test or a reading of the design, and
stays open until a run closes it.

| Item | State |
|---|---|
| setup at global route | `u_regs.carr_freq[2]` misses by 2.1 ns (run 010): its word's shared write enable stays at the APB end while the register moved to the front end, so the write path crosses the die twice; `u_decoder.u_read_address` misses by up to 0.87 ns. Moving shared logic after its registers overflowed global route on a side run, so the fix is open |
| clock tree | the wire from the pin buffer to the root buffer has no repeater: its slew at `clkbuf_0_clk_core/A` is 3.41 ns at ss after extraction (run 010), the mean insertion 6.89 ns and the port registers up to 0.849 ns from it. With global-route parasitics the spread over all sinks was 1.19 ns, against 0.53 ns with placement parasitics |
| ports and scan_shift hold | 71 ports meet logic with no buffer; in scan_shift the APB synchronizer, clocked from `clk_core` through the test multiplexer, misses hold by 3.25 ns at ss (run 010) |
| detailed route | 3 markers stayed from iteration 11 to the last of 64 (run 010), all where core met4 straps ended beside `sym_lo_b`'s `dout1` pins; the straps now stop 5 um short of the macros' long edges (commit 3d63dbf), which no routed run has used yet. 268 nets broke the antenna rule after the route; three antenna rounds (963 diodes) cleared them and left 12 markers at the same three places |
| whole sign-off | no whole `signoff run` has been made; DRC, LVS, IR drop, power, extracted timing, the fitted RC and the stage margins are not measured |
| size | 79,656 cells, 2.1 times the 38,000 of the requirements and above the 76,000 ceiling of the limits; the engines' window storage alone is 17,850 cells |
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
| `make signoff` | every stage to GDS, the whole `signoff run`, then the project's own checks: `flow-checks`, `scan-flush` on the final database and `four-state` |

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
| `doc/` | specification, interface, units, design review, flow, verification |
