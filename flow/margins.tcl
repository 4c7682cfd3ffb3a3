# ----------------------------------------------------------------------------
# margins.tcl  Setup and hold margins by stage
# ----------------------------------------------------------------------------
# Slack at a stage less its margin must not be better than the sign-off slack.
# The SRAM arcs use the same typical view and 10% derate as sign-off, so no
# part of a margin covers the SRAM model itself.

set setup_margin_place   0.45   ;# ideal clocks, Steiner wires, repair to come
set setup_margin_cts     0.60   ;# propagated clocks, Steiner wires; 0.25 left -0.55 ns at global route
set setup_margin_grt     0.10   ;# global-route parasitics
set hold_margin          0.05   ;# every stage that repairs hold
