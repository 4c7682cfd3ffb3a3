.. ---------------------------------------------------------------------------
.. 012_eco.rst  The ECO stage on run 011's routed block
.. ---------------------------------------------------------------------------

================================================
Run 012: the ECO stage on run 011's routed block
================================================

1 Run
=====

Run 011 had skipped the ECO stage (``ECO_REPAIR=0``). Run 012 ran it on run
011's ``route.odb``, unchanged, with the stage of commit 4bdd1ef
(``flow/scripts/eco.tcl``, flow document section 12.5), on ten threads. The
stage's sessions ran by hand with the Makefile's command lines, because the
route was started again without the repair before it. Excerpts are in
``runs/reports/012_eco.txt``. The run was stopped in its route, for time, so
it wrote no ``eco.odb``, no GDS and no sign-off; run 011 stays the latest
whole sign-off.

2 Extraction and repair
=======================

Extraction with the kit's OpenRCX rules took about 3 minutes. Timed on it, the
routed block had the figures of run 011's sign-off: setup -1.160 ns and hold
-1.100 ns at ss, hold -0.451 ns at ff, 84 setup and 87 hold endpoints failing
and 7,616 pins over the slew or load limit.

The repair session took 9 minutes and did the following.

- One clock net over the 0.75 ns slew limit, ``clknet_5_7_0_clk_core_regs``
  (2.64 ns at its loads), was split in two: its 12 leaf buffers lie within
  351 um, 1.4 mm from their ``clkbuf_16``.
- ``repair_design`` found 1,963 slew and 2 load violations, resized 1,767
  cells and inserted 9 buffers, with none left in its own count.
- Setup repair started at -0.990 ns on 88 endpoints, after the split and
  ``repair_design``, and ended at -0.375 ns with one endpoint left,
  ``u_decoder.u_read_address.address[9]``, having resized 95 cells, swapped
  pins on 9 and cloned 3.
- Hold repair started at -0.261 ns on 61 endpoints, where the extracted block
  had been at -1.100 ns before the split, and ended at +0.055 ns with 51 delay
  cells.
- 111,817 cells were held in place while the new and resized ones were
  legalized; 3,970 nets whose pins changed or moved and 18 nets that the
  router's marker report names lost their wires.

These slacks are the resizer's own, on extracted parasitics for the nets that
it did not change and wire load models for those that it did (EST-0027); no
extraction of the repaired block has been made.

3 Route
=======

The route did not finish, as listed below.

==========  =========================================================================
Try         Result
==========  =========================================================================
1           Stopped 16 minutes into iteration 0 with DRT-1231: no access point for
            ``u_front_end.u_symbols.sum_q[3]$_DFFE_PN0P_/RESET_B``, whose reset
            net had lost its wires; every cell could move in that try
2           The same error at the same pin, with every unchanged cell held in
            place; the flop had neither moved nor had a neighbour move
            (``eco_repaired.odb`` against ``route.odb``). Stopped by hand
3, first    The route session on ``eco_repaired.odb``: the same error in
            iteration 0
3, retry    The stage cleared the wires of the cell's nets and of every net whose
            guide covers it (52 nets) and started again. Pin access took 8
            minutes and iteration 0 went past the pin in 34 minutes, with
            115,227 violations at its end. Stopped by hand early in iteration 1
==========  =========================================================================

Iteration 0 counted as many violations as a route from nothing (89,782 in run
011), although only 3,988 nets had lost their wires, so the ECO route costs
about what the route stage costs (2 h 22 min for 15 iterations in run 011).
That could not be spent within the session ahead of a whole sign-off of 98
minutes, and the route was stopped.

4 Findings
==========

- The clock split and hold repair do what run 011's sign-off asked for: the
  hold misses came from the leaves behind one slow branch net, and splitting
  it took the worst hold from -1.100 to -0.261 ns before a delay cell went in.
- An ECO route on this block is a full route in time. Misses should be closed
  before detailed route, and the ECO stage kept for a few last violations;
  its antenna round, a second route, would double that time again.
- DRT-1231 on an untouched cell is real on this block and the stage's retry
  passes it, at the cost of one more pin-access pass and iteration 0.
