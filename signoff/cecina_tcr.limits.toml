# Cecina-TCR limits from the requirements (flat block, one level)
kind = "block"
kit = "sky130hd"
cells = 76000                      # ceiling, twice the planned 38,000 placed cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.218                 # 81.84 MHz, rounded down
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["clk_core"]
modes = ["scan_shift"]
period_ns = 50.0                   # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["dec_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 27.5]
output_ns = [0.0, 27.5]

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[limits]
ir_drop_pct = 3

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0

[[goal]]
figure = "bench_decode_latency_cycles"
max = 14000

# The outline that the specification's 46% utilization gives at RTL freeze
# (cells, taps and macros over the core at floorplan; 6.04 mm2 of die on the
# frozen netlist), with 0.3% for row snapping and the changes that reports call for.
[[goal]]
figure = "die_area_um2"
max = 6060000
