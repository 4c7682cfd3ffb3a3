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

The block is **not signed off**. The flow reaches placement; clock tree,
routing, GDS and the whole sign-off run are not done yet (see Status).

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that made it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| decode latency at 12 iterations | at most 14,000 cycles | 13,513 cycles | testbench `workload` under `signoff run --only bench` |
| cells | about 38,000 planned, 76,000 ceiling | 71,996 synthesized (0.918 mm2), `NUM_CORR` = 8 | run 002 (`runs/002a_synthesis.rst`) |
| setup at ss, 1.60 V, 100 C, clk_core 12.218 ns | met at sign-off (placement goal -0.61 ns) | WNS -3.105 ns, TNS -840.9 ns at placement; ACS loop +2.127 ns, SRAM read +2.664 ns, ports in +0.891 ns and out +4.010 ns | run 004 (`make place`) |
| utilization | 46% | 46.8% at global placement, 48.6% after placement repair, core 4,800.1 x 1,202.2 um | run 004 |
| scan chains | eight, balanced within 10% | 8 chains of 2,580 flops each | run 002 |
| hold at ff, skew, IR drop, DRC, LVS | met at sign-off | not measured yet | none |
| fitted layer RC, stage margins | within 10%, margins hold | not measured yet | none |

## Status

| Item | State |
|---|---|
| specification, interface, design review | `doc/` |
| reference model | `model/turbo.py` (bit-exact decoder), AWGN check within 0.1 dB of floating-point log-MAP |
| RTL | complete at full size, `NUM_CORR` = 8 |
| testbench | twelve runs, all pass on RTL (`make bench`) |
| mutants | pass: 29 of 30 caught over all modules, 19 of 20 in control logic; the two survivors are in the correlator bank (see Known weaknesses) |
| flow | synthesis, floorplan, power grid, scan, global placement and placement |
| RTL freeze | not declared |
| sign-off | not run in full; open items in `signoff/pending` |

## Known weaknesses and open items

Each item below was found by a run, a test or a reading of the design, and
stays open until a run closes it.

| Item | State |
|---|---|
| placed timing | WNS -3.105 ns at placement (run 004), short of the -0.61 ns goal. The worst paths are the front end's Costas integrator and wire: the placement picture shows the front end pulled to the east edge beside the register file and the engines' storage spread over the west region (runs 003 and 004) |
| `make place` | completes in 16 minutes on eight threads (run 004); `repair_timing` ends with RSZ-0062, and slew violations of up to 0.16 ns remain in the LLR units |
| size | 71,996 cells against the planned 38,000 (ceiling 76,000); storage in the two engines is 16,840 cells |
| mutant survivors | a dump condition of correlator 6 of the bank, and the bank's ready flag stuck on the epoch; in one run also the APB core port's strobe without its reset; no test at the ports separates them yet |
| latency figure | the workload counts from the last sample of a block entering the design, an upper bound on the specification's count from the last stored symbol |
| four-state simulation | Icarus rejects `inside` in `decoder_control.sv` and the property syntax of `logmap_engine.sv`; the short four-state reset check is not written |
| clock tree, routing, GDS, whole sign-off | not done; the `cts`, `grt`, `route` and `finish` targets fail until their scripts exist |
| flat timing | the block is one level, so there is no flat timing across a hierarchy to run |

RTL freeze is not declared.

## Use

The project needs the installed tools below, all on the machine image:
the sign-off command `signoff`, OpenROAD with OpenSTA, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and the
sky130A kit under `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the test command: testbench and mutants through `signoff`, unit benches, the model check, the flow through global placement with its checks, and `signoff run --early`; ends with a pass/fail count |
| `make bench` | `signoff run signoff/cecina_tcr.toml --only lock,design,bench` |
| `make unit` | the engine, decoder, APB and front-end unit benches |
| `make place` | synthesis to the placed database under `build/flow/` |
| `make signoff` | the whole sign-off run (needs the stages not yet written) |

`build/` holds every generated file and is never committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cecina_tcr.sv` |
| `tb/` | top-level testbench |
| `tests/unit/` | unit benches and their vector generators |
| `tests/cases/` | injection vectors written by `model/make_cases.py` |
| `model/` | reference model, channel and signal generator |
| `constraints/` | SDC for `func` and `scan_shift` |
| `flow/` | flow settings, cell lists, layer RC, stage margins, stage scripts |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
| `doc/` | specification, interface, units, design review, flow |
