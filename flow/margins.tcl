# ----------------------------------------------------------------------------
# margins.tcl  Setup and hold margins by stage
# ----------------------------------------------------------------------------
# Slack at a stage less its margin must not be better than the sign-off slack
# at any of the 500 worst endpoints. The SRAM arcs use the same typical view
# and 10% derate as sign-off, so no part of a margin covers the SRAM model
# itself. Each margin is the largest difference that run 016 or run 018
# measured at its stage, with its own margin added back, rounded up.
set setup_margin_place   1.80   ;# ideal clocks: run 016 +1.317 over 0.45, at u_output.byte_index[6]; run 018 held
set setup_margin_cts     1.10   ;# propagated clocks, Steiner wires: run 016 +0.460 over 0.60, at u_estimator.word[2]; run 018 held
set setup_margin_grt     0.50   ;# global-route parasitics: run 018 +0.216 over 0.25, at u_output.sts_code_lock

# Each stage repairs setup to a target of its own. Repaired to its margin,
# placement would work for 1.8 ns on every path, while the difference is
# largest on few endpoints.
set setup_repair_place   0.45
set setup_repair_cts     0.60
set setup_repair_grt     0.10
set hold_margin          0.05   ;# every stage that repairs hold
