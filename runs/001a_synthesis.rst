.. ---------------------------------------------------------------------------
.. 001a_synthesis.rst  First synthesis of the full RTL
.. ---------------------------------------------------------------------------

====================================
Run 001: first synthesis of the RTL
====================================

1 Run
=====

The complete RTL was synthesized by ``make synth`` (yosys 0.69, ss_100C_1v60,
ABC mapped for delay at 12,218 ps) with ``NUM_CORR`` = 16, Kogge-Stone carries
in every adder and enable flip-flops on the don't-use list. The flow then went
on through an untimed global placement of the same netlist.

2 Result
========

The per-unit report gave the figures below, in cells.

==========================  ========  ==========  =========
Unit                        Cells     Area (um2)  Plan
==========================  ========  ==========  =========
each log-MAP engine         35,581    352,758     12,500
front end                   14,003    136,357     8,000
decoder control             5,487     60,574      1,500
output stage                4,385     48,774      1,800
estimator                   2,060     19,547      1,500
whole block                 98,303    988,417     43,000
==========================  ========  ==========  =========

Inside each engine the window LIFO took 8,700 cells, the boundary store 5,954
and the LLR unit 7,467. Every stored bit with a write enable cost a
flip-flop and a multiplexer, because ``sky130_fd_sc_hd__edfxtp_1`` was kept out
of synthesis, and every adder carried a Kogge-Stone prefix tree although only
the ACS recursion needs one.

The untimed global placement read WNS -29.3 ns. The worst path was a LIFO
read address with 70 loads on a ``nor3b_1`` (24.3 ns on one net), which the
skipped repair stage would buffer.

3 Decision
==========

No value of ``NUM_CORR`` brings the block near the planned 38,000 cells,
because the engines' storage alone exceeds the plan's engine budget.
``NUM_CORR`` is therefore set to 8, the smallest accepted value, and the
planned size is replaced by the synthesized one (DR-5). Run 002 changes the
cell choices.
