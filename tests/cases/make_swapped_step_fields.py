#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_swapped_step_fields.py  Symbol writer copy with two step-word fields swapped
# ----------------------------------------------------------------------------
from rtl_fault import write_fault_copy

# The copy stores the parity LLR in the systematic field of the step word and
# the systematic LLR in the parity field.
write_fault_copy("make_swapped_step_fields", "the step word",
                 "sym_x, parity, systematic};", "sym_x, systematic, parity};")
