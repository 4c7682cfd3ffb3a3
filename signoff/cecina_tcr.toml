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
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words; the bridge decodes paddr[11:2] and the byte offset is not used"

# ----------------------------------------------------------------------------
# Crossings between clk_core and the APB clock
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request"]
reason = "four-phase request, a level from one flop into two stages in clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_core.acknowledge"]
reason = "four-phase acknowledge, a level from one flop into two stages in the APB clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_core_capture.capture"]
reason = "the APB side's capture of rst_n, read in clk_core as the slave's report that it has seen the core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_core.u_apb_capture.capture"]
reason = "the core side's capture of presetn, read in the APB clock as the port's report that it is ready"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
to     = ["u_apb_core.access_write", "u_apb_core.reg_addr", "u_apb_core.reg_wdata"]
reason = "held by the slave while the request is high; the core end takes them on serve, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_core.response_rdata", "u_apb_core.response_error"]
to     = ["u_apb.prdata", "u_apb.pslverr"]
reason = "held by the core end while the acknowledge is high; the slave takes them on finish, which follows from the synchronized acknowledge"

# Each reset is asserted asynchronously and released through its own domain's
# synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_core.stage1", "u_reset_core.stage2"]
reason = "rst_n: clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_apb.stage1", "u_reset_apb.stage2"]
reason = "presetn: APB reset synchronizer"

# Into the other domain each reset reaches only that domain's capture flop. The
# flop holds itself until its own synchronizer has seen the reset, and both
# domains read it only through two-flop synchronizers, which is not the
# reset scheme's plain chain. The APB unit bench's reset-isolation monitor
# checks that no handshake flop changes off its own clock or reset.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_apb.u_core_capture.capture"]
reason = "rst_n clears the APB side's capture flop, which both clocks read only through two-flop synchronizers"

[[crossing]]
scheme = "other"
from   = ["presetn"]
to     = ["u_apb_core.u_apb_capture.capture"]
reason = "presetn clears the core side's capture flop, which both clocks read only through two-flop synchronizers"

# Scan chains are stitched by place, so some end on an APB-clock flop. The
# scan outputs carry shift data only and have no receiver in functional mode.
[[crossing]]
scheme = "other"
from   = ["u_apb.*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "chain ends on APB-clock flops; scan_out is read only in scan shift, where test_mode clocks the APB domain from clk_core"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Static drop: feed points
# ----------------------------------------------------------------------------
# Each supply is fed only at both ends of its die-long met5 straps, as a ring
# round the block would feed it, not over every met5 shape.
[power]
# Generated by flow/scripts/power_sources.py: both ends of each met5 strap.
sources.VPWR = [["met5", 12.12, 51.68], ["met5", 4868.94, 51.68], ["met5", 12.12, 106.08], ["met5", 4868.94, 106.08], ["met5", 12.12, 160.48], ["met5", 4868.94, 160.48], ["met5", 12.12, 214.88], ["met5", 4868.94, 214.88], ["met5", 12.12, 269.28], ["met5", 4868.94, 269.28], ["met5", 12.12, 323.68], ["met5", 4868.94, 323.68], ["met5", 12.12, 378.08], ["met5", 4868.94, 378.08], ["met5", 12.12, 432.48], ["met5", 4868.94, 432.48], ["met5", 12.12, 486.88], ["met5", 4868.94, 486.88], ["met5", 12.12, 541.28], ["met5", 4868.94, 541.28], ["met5", 12.12, 595.68], ["met5", 4868.94, 595.68], ["met5", 12.12, 650.08], ["met5", 4868.94, 650.08], ["met5", 12.12, 704.48], ["met5", 4868.94, 704.48], ["met5", 12.12, 758.88], ["met5", 4868.94, 758.88], ["met5", 12.12, 813.28], ["met5", 4868.94, 813.28], ["met5", 12.12, 867.68], ["met5", 4868.94, 867.68], ["met5", 12.12, 922.08], ["met5", 4868.94, 922.08], ["met5", 12.12, 976.48], ["met5", 4868.94, 976.48], ["met5", 12.12, 1030.88], ["met5", 4868.94, 1030.88], ["met5", 12.12, 1085.28], ["met5", 4868.94, 1085.28], ["met5", 12.12, 1139.68], ["met5", 4868.94, 1139.68], ["met5", 12.12, 1194.08], ["met5", 4868.94, 1194.08]]
sources.VGND = [["met5", 12.12, 24.48], ["met5", 4868.94, 24.48], ["met5", 12.12, 78.88], ["met5", 4868.94, 78.88], ["met5", 12.12, 133.28], ["met5", 4868.94, 133.28], ["met5", 12.12, 187.68], ["met5", 4868.94, 187.68], ["met5", 12.12, 242.08], ["met5", 4868.94, 242.08], ["met5", 12.12, 296.48], ["met5", 4868.94, 296.48], ["met5", 12.12, 350.88], ["met5", 4868.94, 350.88], ["met5", 12.12, 405.28], ["met5", 4868.94, 405.28], ["met5", 12.12, 459.68], ["met5", 4868.94, 459.68], ["met5", 12.12, 514.08], ["met5", 4868.94, 514.08], ["met5", 12.12, 568.48], ["met5", 4868.94, 568.48], ["met5", 12.12, 622.88], ["met5", 4868.94, 622.88], ["met5", 12.12, 677.28], ["met5", 4868.94, 677.28], ["met5", 12.12, 731.68], ["met5", 4868.94, 731.68], ["met5", 12.12, 786.08], ["met5", 4868.94, 786.08], ["met5", 12.12, 840.48], ["met5", 4868.94, 840.48], ["met5", 12.12, 894.88], ["met5", 4868.94, 894.88], ["met5", 12.12, 949.28], ["met5", 4868.94, 949.28], ["met5", 12.12, 1003.68], ["met5", 4868.94, 1003.68], ["met5", 12.12, 1058.08], ["met5", 4868.94, 1058.08], ["met5", 12.12, 1112.48], ["met5", 4868.94, 1112.48], ["met5", 12.12, 1166.88], ["met5", 4868.94, 1166.88], ["met5", 12.12, 1221.28], ["met5", 4868.94, 1221.28]]
