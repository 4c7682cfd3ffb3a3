.. ---------------------------------------------------------------------------
.. 018_signoff.rst  make signoff on the setup fixes and the new margins
.. ---------------------------------------------------------------------------

=========================================================
Run 018: make signoff on the setup fixes and new margins
=========================================================

1 Run
=====

``make signoff ECO_REPAIR=0`` ran from an empty build folder in a fresh clone
of commit 87d1be9, on eight threads (the router on its twelve). It is the
first full run with the fixes of run 017 (two-cycle ``reg_wdata``, write
enables half way to their fields, the LLR unit on the delay mapper), the leaf
drivers moved to their registers, the APB test clock 0.2 ns ahead of the
mean, the fitted table of run 016 and the margins set from run 016's
differences. The flow took 96 minutes from synthesis to GDS and the sign-off
command 51 minutes.

2 Stages
========

The stage reports give the figures below (``runs/reports/018_*``).

=======================  =========  =========  ===============  =======================
Stage                    WNS (ns)   TNS (ns)   Hold (ns)        Notes
=======================  =========  =========  ===============  =======================
synthesis                --         --         --               85,711 cells
floorplan                --         --         --               46.50% utilization
placement, repair        +0.250     --         --               18,947 buffers; repair's view
clock tree, before       -0.184     -0.184     -0.400 ss        1 setup, 41 hold
clock tree, repaired     +0.402     0          +0.048 ff        spread 0.521 ns at ss
global route, before     -0.214     -0.648     -0.029 ff        6 setup, 1 hold
global route, final      -0.248     -0.264     -0.046 ff        2 setup, 4 hold
final, extracted         +0.170     0          +0.009 ff        flow.sdc
=======================  =========  =========  ===============  =======================

Placement's timing repair took its 66 endpoints from -3.099 ns to +0.250 ns
as its own report counts them, with the stage margin applied. Global route
converged with no overflow after 13 of its 50 extra passes and
put in 1,644 diodes. Its two setup endpoints were the code generator's
``register1`` (-0.248 ns, a carry chain with a 0.88 ns hold delay cell in
it) and the decoder's ``corr_s`` (-0.016 ns). Detailed route reached no
marker after 22 iterations, and one antenna round put in 218 diodes, after
which the second route again ended with no marker but one antenna net, a
clock leaf. The route took 71 minutes (4,287 s); run 016's took 140 on the
same thread count while other jobs shared the machine.

3 Sign-off
==========

The whole ``signoff run`` gave **SIGNOFF FAIL**: 24 checks passed
(``runs/reports/018_signoff.txt``, ``runs/signoff.csv``). The open items are
listed below.

=============  =========================================================================
Check          Result
=============  =========================================================================
slack          setup met at every corner (+0.170 ns at ss), so the pending row of run
               016 fails as stale; hold in scan_shift -0.043 ns at tt and -0.054 ns
               at ff on 43 endpoints, ``pwdata`` and ``paddr`` to
               ``u_apb.request_*`` (run 016: -0.116 ns); func hold met
clocks         clock-pin slew 262 ps at tt on ``sym_hi_a.p0_rdata[18]``, 87 of 22,097
               pins over 150 ps (run 016: 444 ps, 125 pins)
electrical     79 pins over the slew limit at ss, worst 1.428 ns at an ``a311oi_1`` in
               ``u_engine0.u_beta_acs``; 3 at tt
antenna        one clock leaf, ``clknet_4_7__leaf_clk_tap_4``, at ratio 442 (limit 400)
=============  =========================================================================

The lock check was not applicable in the clone, and its line is left out of
the excerpt. Routing, DRC and LVS are clean, as are the bench (16 of 16), coverage,
mutants (28 of 30, 19 of 20 in control, on the bench of commit 87d1be9),
gate simulation, equivalence, crossings, IR drop and power (106.6 mW).

4 Flow checks
=============

``flow-checks`` on the final database gave the verdicts below.

==============  ======  =================================================================
Check           Result  Figure
==============  ======  =================================================================
utilization     pass    46.48% at the floorplan; 50.6% in the decoder core (limit 68%)
scan chains     pass    8 chains of 2,762 to 2,763 flops, spread 0.0%
skew, tree      pass    0.615 ns at ss, 0.345 ns at ff
skew, final     fail    0.779 ns at ss (5.725 to 6.504 ns; pairs 0.705 ns), 0.371 ns at ff
RC fit          fail    met1 -8.7%, met2 -4.2%, met3 +1.4%, met4 +8.2% at ss; the timer's
                        total +16.0% at ss and +17.7% at ff; 3 of the 500 worst path
                        delays beyond 10%, worst +10.7%
margins         fail    placement 0 and tree 0 endpoints better; global route 19 better,
                        most +0.216 ns at ``u_output.sts_code_lock``, against 0.25 ns
==============  ======  =================================================================

Against run 016 the layers now fit within 10% each, the tree's spread meets
its limit and the placement and tree margins hold. The latest final sink is
``sym_hi_a``'s read clock and the earliest the APB read registers. The
timer's total still counts 16 to 18% more capacitance at global route than
after extraction, more than the four layers explain.

5 What the run left to the ECO
==============================

The misses are each of a kind that the ECO stage mends on the routed block,
so commit 859d49b, with commit 0e684ce, changed the stage as follows and run
019 takes this run's routed database up with it:

* the slew misses that ``repair_design`` leaves, because it judges changed
  nets on wire load, are fixed by sizing their drivers up on the extracted
  wires;
* leaf clock nets over 0.20 ns at ss are split, the group nearest the driver
  staying on it, for the 150 ps limit at tt;
* the repair gives the APB inputs 0.3 ns more hold than func needs, for the
  scan_shift check;
* setup repair no longer swaps pins.
