# ----------------------------------------------------------------------------
# cecina_tcr.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = "signoff/cecina_tcr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/flow/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name   = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the kit limits these SRAM inputs to a 0.04 ns transition, which no cell meets at ss; they are held to the SDC's limit"

# ----------------------------------------------------------------------------
# Clocks and ports beyond the locked limits
# ----------------------------------------------------------------------------
# The APB clock passes the test clock multiplexer; in func it is pclk itself.
[[timing.clock]]
name           = ["pclk_mux"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan ports carry no traffic in func; they keep 40% of the period each way.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_ns   = [0.0, 4.8]
output_ns  = [0.0, 4.8]

# Scan shift at 20 MHz gives every port 20 ns each way.
[[timing.port]]
name       = "*"
modes      = ["scan_shift"]
input_ns   = [0.0, 20.0]
output_ns  = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement; the RTL ties scan_out low"
