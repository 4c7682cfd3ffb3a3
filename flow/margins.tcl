# ----------------------------------------------------------------------------
# margins.tcl  Setup and hold margins by stage
# ----------------------------------------------------------------------------
# Slack at a stage less its margin must not be better than the sign-off slack
# at any of the 500 worst endpoints. The SRAM arcs use the same typical view
# and 10% derate as sign-off, so no part of a margin covers the SRAM model
# itself. Each margin is the largest difference that run 016, 018 or 021
# measured at its stage, with its own margin added back, rounded up to
# 0.05 ns. Run 021's differences all lie behind the input dec_ready, where
# the ECO's hold repair put a 1.17 ns delay cell that no stage before it
# sees; the margins count that cost as the stages' optimism on such paths.
# The global-route margin is run 030's largest difference at that stage
# outside the paths from dec_ready, 0.732 ns at u_output.sts_code_lock on the
# table fitted to the estimate's geometry (flow/rc/layer_rc.tcl), plus 0.05 ns,
# the ECO's own setup margin, by which its rounds' setup repair may move
# sign-off slack, rounded up to 0.05 ns. The paths from dec_ready are left out
# because their difference was the ECO's hold cell, which the global-route
# stage now places itself (port_hold_margin below).
set setup_margin_place   1.85   ;# ideal clocks: run 021 +0.046 over 1.80, at u_output.dec_data[0]
set setup_margin_cts     1.30   ;# propagated clocks, Steiner wires: run 021 +0.187 over 1.10, at u_output.byte_index[3]
set setup_margin_grt     0.80   ;# global-route parasitics: run 030 0.732 plus the ECO's 0.05

# Each stage repairs setup to a target of its own. Repaired to its margin,
# placement would work for 1.8 ns on every path, while the difference is
# largest on few endpoints.
set setup_repair_place   0.45
set setup_repair_cts     0.60
set setup_repair_grt     0.10
set hold_margin          0.05   ;# every stage that repairs hold

# The clk_core data inputs count their hold from the mean clock arrival, and
# the output stage's registers are clocked after it, so those paths end near
# hold_margin, and the global-route stage's clock trims after its hold repair
# take up to 0.04 ns more. The ECO's hold repair then lays a delay cell behind
# the input that the stages before it never time (runs 021, 029 and 030: a
# dlygate4sd3_1 behind dec_ready, 1.1 ns at ss). The global-route stage
# therefore repairs these inputs' hold to this much more than hold_margin
# (flow.sdc), so that the cell stands in the estimate that the stage margins
# judge, and the ECO finds the paths clear.
set port_hold_margin     0.10
