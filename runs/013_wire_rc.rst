.. ---------------------------------------------------------------------------
.. 013_wire_rc.rst  Side runs of the pre-route wire RC
.. ---------------------------------------------------------------------------

===========================================
Run 013: side runs of the pre-route wire RC
===========================================

1 Runs
======

Run 011's flow checks found the layer table's capacitance 26 to 36% below
OpenRCX's, and every stage's slack far above sign-off's (``runs/011_signoff.rst``,
section 3). Two side runs tried the remedy in a build folder of their own
(``BUILD=build/flow013``), on the RTL and flow of run 011 otherwise. Neither
went past global route, and neither was signed off.

============  ===================================  =======  ===================================
Run           Change against run 011               Threads  Reached
============  ===================================  =======  ===================================
013a          the table fitted on run 011's        8        global route, which overflowed
              routed block in place of the start
              values (``set_wire_rc -layers``
              as before)
013b          the start table, with the pre-route  4        global route, which overflowed
              wire RC set per corner from it
              (``set_wire_rc -corner``); commit
              e32b3dc
============  ===================================  =======  ===================================

2 The table did not reach placement
===================================

Run 013a placed the block and built the tree with the same figures as run 011
to the last digit: 10,148 repair buffers and 1,595 resized cells at placement,
WNS +0.506 ns after it, and +0.623 ns setup, +0.050 ns hold at ff and a clock
mean of 4.933 ns with a spread of 0.403 ns at ss after the tree. A probe on
run 011's ``place.odb`` found why. The estimate of
``u_decoder.block_phase[5]`` was 14.0 fF of wire with the start table and
still 14.0 fF after the fitted table was sourced; an explicit
``set_wire_rc -corner slow -signal -resistance 1.0e-03 -capacitance 2.0e-04``
gave 34.0 fF, and the worst slack fell from +0.51 to -1.86 ns.
``set_wire_rc -layers`` takes the technology's values, not the corner tables
of ``set_layer_rc -corner``, so up to run 011 placement, the tree and their
repairs worked on wires about half as heavy as extracted, and only the
global-route estimates read the table.

Run 013a's global route, on the same tree, overflowed by 106 (95 on met3, 9
on met4) after its 50 passes, where run 011 had none; the fitted table
changes the router's choices too. The run stopped there, and the fitted table
was not adopted.

3 Per-corner wire RC
====================

Run 013b sets ``set_wire_rc -corner`` for signals (mean of met2 and met3) and
clocks (mean of met3 and met4) at each corner from the start table; the
RC-fit check now writes its fitted table in the same form. Its figures are
listed below against run 011.

=============================  ==================  ==================
Figure                         Run 011             Run 013b
=============================  ==================  ==================
repair buffers at placement    10,148              17,224
cells resized at placement     1,595               2,267
placement WNS / TNS (ns)       +0.506 / 0          -0.062 / -0.123
placement density, mean        46.0%               48.3%
densest placement bin          94.6%               98.5%
clock tree setup WNS (ns)      +0.623              -0.089 (2 endpoints)
clock tree hold, ss / ff (ns)  +0.386 / +0.050     +0.302 / +0.052
hold buffers at the tree       55                  79
clock mean at ss (ns)          4.933               5.612
clock spread at ss (ns)        0.403               0.777
clock mean / spread at ff      --                  2.033 / 0.252
global route overflow          none (37 passes)    207 (50 passes)
=============================  ==================  ==================

Placement now misses by 0.062 ns, at the output ``sts_carrier_lock``, inside
the specification's -0.61 ns for placement. After the tree, the clock's mean
and spread at ss are nearer what global route and extraction showed in run
011 (6.83 and 1.75 ns; 2.21 ns of spread extracted), so the tree and the port
balance now work on figures closer to the routed block's.

Global route then overflowed by 207 after its 50 passes (132 on met3, 47 on
met2, 16 on met4, 12 on met1), more than run 013a's 106, and the run stopped
there. Summed in 200 um bins, the congestion map (``grt_congestion_map.rpt``)
counts 125 of the overflow: 78 at x 3,000 to 3,600 um and y 400 to 800 um, the
estimator's spot of the middle channel where run 011's router left its
markers, 34 at x 1,400 to 1,800 um and y 400 to 600 um, beside the extrinsic
SRAMs, and 13 elsewhere. Run 011's global route had needed 37 of its 50
passes to clear its overflow, so the route is near its limit, and in both side
runs a change of the estimates tipped it over. Those two spots, not the wire
RC, are the next thing to mend: the per-corner wire RC is kept, since it makes
placement and the tree judge the wires that extraction finds.

The two spots are crowded with wires rather than cells. On run 011's
``place.odb``, a probe (cell area by unit inside each box) found the first
box, x 3,000 to 3,600 um and y 400 to 800 um, 56.9% filled, and its core, x
3,200 to 3,600 um and y 550 to 750 um, 54.5% filled, 42% of it estimator
cells and 35% decoder cells, in the middle channel that also carries the
engines' and the decoder's traffic along the die. The second box, x 1,400 to
1,800 um and y 400 to 600 um, holds only 6.2% of cells, almost all repair
buffers: it lies at the top edge of ``ext_hi``, whose pins face the channel.

