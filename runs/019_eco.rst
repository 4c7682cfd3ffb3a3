.. ---------------------------------------------------------------------------
.. 019_eco.rst  make signoff with the ECO stage on run 018's route
.. ---------------------------------------------------------------------------

=====================================================
Run 019: make signoff with the ECO on run 018's route
=====================================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 0e684ce whose build folder was
a copy of run 018's. The stage stamps found every stage up to detailed route
unchanged, since ``flow.sdc``, the settings and the stage scripts were those
of commit 87d1be9, so the make ran the ECO stage (ten threads), the final
stage, the sign-off command and the project's own checks on run 018's routed
block. The ECO stage was that of commits a864f60 to 0e684ce: trunk nets laid
afresh, leaf clock nets split over 0.20 ns at ss, ``repair_design`` followed
by driver sizing, setup by sizing alone and the APB inputs' hold with a 0.3
ns margin.

2 ECO stage
===========

The repair session found no setup endpoint, 47 hold endpoints (the APB inputs
under the margin) and 79 slew pins. It split 10 leaf clock nets, repaired the
slew to no pin left (with 9 drivers sized up after ``repair_design``) and
the hold with 59 delay cells, and sent 925 nets to the router without wires,
7 of them the trunk's. The first route session stopped with DRT-1231 on the
reset pin of ``u_front_end.u_track.absolute_i[13]``, a flop that had not
moved; the second started at 4,808 violations, reached none after six
iterations, and after an antenna round of 38 diodes left no marker and no
antenna net. The route took 37 minutes (``runs/reports/019_eco.rpt``).

3 Sign-off
==========

The whole ``signoff run`` took about 55 minutes. Its open items are listed
below against run 018's (``runs/reports/019_signoff.txt``).

==========================  ==============================  ==============================
Item                        Run 018, routed                 Run 019, after the ECO
==========================  ==============================  ==============================
setup, every corner         met, +0.170 ns at ss            met, +0.165 ns at ss
hold, scan_shift            -0.054 ns at ff, 43 APB inputs  APB inputs met; -0.085 ns at
                                                            tt on 2 scan links
hold, func                  met                             -0.081 ns at ff on 4 endpoints,
                                                            ``sym_hi_b.p1_rdata`` scan links
slew pins at ss             79, worst 1.428 ns              14, worst 3.692 ns
capacitance                 met                             1 pin, 203 fF (limit 81)
clock-pin slew at tt        262 ps, 87 pins                 279 ps, 29 pins
antenna                     1 net                           none
parasitics, routing, LVS    clean                           clean
==========================  ==============================  ==============================

The ECO mended the APB inputs' hold, the antenna net and most of the slew
pins, and it left the trunk whole. It also made three new misses, each from
one of its own steps:

* ``repair_design`` buffered ``net19900``, which runs 712 um from
  ``u_engine0.u_llr.cell3111`` to ``u_engine0.beta_relative_q[51]``, with a
  ``clkbuf_1`` that it timed on wire load; routed, the net was 990 um long,
  took six antenna diodes and reached 3.69 ns of slew at ss.
* The clock split put a buffer between the driver and the far group of each
  leaf net. The registers behind it came up to 0.49 ns later, so that the
  spread of the registers at ss rose from 0.769 to 1.278 ns on the final
  stage's report, and the worst clock pin, ``sym_hi_b.p1_rdata[24]``, still
  had 279 ps at tt.
* Adjacent SRAM read registers on one scan chain fell into different groups,
  and their scan links missed hold by 0.08 ns.

Commit 064f6b6 therefore repairs slew in the ECO by driver sizing alone and
splits a clock net only over the SDC's 0.75 ns. The bench (16 of 16, with
the new ``symbols`` check), coverage, mutants (29 of 30 and 19 of 20, where
run 018 had 28 of 30), gate simulation, equivalence, IR drop and power pass.

4 Flow checks
=============

``flow-checks`` on the ECO'd block gave the verdicts below. Utilization and
the chains pass as in run 018. The final skew is 1.278 ns at ss (5.717 to
6.995 ns; pairs 1.040 ns) and 0.520 ns at ff, from the leaf splits. The RC
fit fails with 14 of the 500 worst path delays beyond 10% (worst -12.2%), and
the margins fail at placement (11 endpoints, most +1.952 ns), after the tree
(11, +2.296 ns) and at global route (36, +2.315 ns). Both follow from the
ECO's changes, which no stage before it saw, chiefly the 3.69 ns net, so they
judge the ECO rather than the stage estimates; run 018's figures stand for
those (``runs/018_signoff.rst``, section 4).

The scan flush passed all eight chains of the ECO'd netlist, the four-state
check passed, and ``make views`` with its checks passed 12 of 12, the
Liberty models within 19 to 44 ps of the block's own timing.
