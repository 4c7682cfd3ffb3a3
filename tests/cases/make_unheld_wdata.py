#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_unheld_wdata.py  Core port copy that changes reg_wdata after a strobe
# ----------------------------------------------------------------------------
from rtl_fault import write_fault_copy

# The copy loads reg_wdata again in the strobe cycle, inverted, so that it
# changes while the write enable is high.
GOOD = "      reg_wdata    <= request_wdata;\n"
write_fault_copy("make_unheld_wdata", "the reg_wdata load", GOOD,
                 GOOD + "    end else if (strobe) begin\n      reg_wdata    <= ~request_wdata;\n")
