.. ---------------------------------------------------------------------------
.. 022_eco.rst  make signoff with the new ECO steps on run 021's route
.. ---------------------------------------------------------------------------

=====================================================================
Run 022: make signoff with the new ECO steps on run 021's routed block
=====================================================================

1 Run
=====

``make signoff SIGNOFF_STEPS="signoff-run flow-checks scan-flush
four-state"`` ran in a fresh clone of commit fef3565 whose build folder was a
copy of run 021's. The stage stamps found every stage up to detailed route
unchanged, since of the flow's files only ``eco.tcl`` and the Makefile's ECO
recipe had changed since commit 6365671, so the make ran the ECO
stage (ten threads), the final stage, the whole sign-off and the project's
own checks on run 021's routed block. The views were left out to finish
within the session; they are unchanged in kind from run 021's, which passed
12 of 12. A first start of the sign-off on commit 2c78037 was stopped after
three minutes, because run 021's pending rows would have failed as stale
had their items passed; commit fef3565 removed them and the sign-off ran
again from the start.

The ECO stage is that of commits 07188d8 and 2c78037: after run 021's
sizing and hold repair, a ``buf_8`` beside each slew driver that has no larger
size, a ``buf_4`` beside each macro pin that breaks an antenna rule on the
routed block, and a session that repairs hold with ``scan_shift.sdc``.

2 ECO stage
===========

The repair session found what run 021's had: no setup endpoint, 50 hold
endpoints and 80 slew or load pins, 154 drivers sized up and 8 pins left. It
then buffered three drivers at their largest size (``u_decoder.cell750``, an
``o21ai_4``, ``u_engine0.u_llr.cell4026`` and ``u_regs.cell164``; the fourth,
``clkbuf_0_clk_tap_1``, drives a clock net and was left) and two SRAM pins that
broke an antenna rule on the routed block, ``ext_hi``'s ``addr1[0]`` and
``addr1[1]``. The scan_shift session found the same 16 hold endpoints as run
021's sign-off and left none, with 24 hold buffers on 49 nets. The route took
840 nets to no marker in one session, which with its antenna round took 21
minutes (1,277 s); its antenna check after the route found one net, ``net3891`` at ``ext_hi``'s ``addr1[6]`` on met3 (side-area
ratio 4,812 against 4,339), which the first antenna round mended. The final
stage's timing on ``flow.sdc`` gave setup +0.336 ns at ss and hold +0.051 ns
at ff (``runs/reports/022_eco.rpt``, ``022_final_timing.rpt``).

3 Sign-off
==========

The whole ``signoff run`` gave **SIGNOFF FAIL** on one check, electrical,
with 27 checks passed (``runs/reports/022_signoff.txt``, ``runs/signoff.csv``).
It took 28 minutes. The lock check was not applicable in the clone, and its
line is left out of the excerpt.

==========================  ==============================  ==============================
Item                        Run 021                         Run 022
==========================  ==============================  ==============================
setup, every corner         met, +0.308 ns at ss            met, +0.336 ns at ss
hold, func                  met                             met
hold, scan_shift            -0.031 ns at ff, 16 endpoints   met (+0.051 ns at ff is the
                                                            worst hold of both modes)
slew pins at ss             5, worst 0.829 ns               7 on two nets, worst 0.787 ns
clock-pin slew at tt        met                             met
antenna                     1 net at an SRAM pin            none
parasitics, routing, DRC,   clean                           clean
LVS, equivalence
==========================  ==============================  ==============================

The three changes did what they were made for: the scan_shift hold, the
antenna net and the five slew pins on drivers at their largest size are all
gone, and equivalence, gate simulation, LVS and the rest still pass. The
seven new slew pins sit on two nets that the first sizing did not flag:
``u_engine1.u_beta_acs.g_state[0].u_acs.u_candidate_b.cell14``'s (0.787 ns;
0.783 ns already in run 021) and ``u_decoder.cell1462``'s, an ``a21oi_1`` whose
net the ECO route laid at 48 um where the detailed route had laid 28 um
(0.753 ns). The stage sizes once, on the routed block's wires, before its
own route; nets that its route lays longer are not judged again. A sizing
pass on the ECO's own extraction after its route, with a short route of what
it changes, is the next step; it is not built.

4 Flow checks
=============

``flow-checks`` gave the verdicts of run 021, as the stages before the ECO
are the same (``runs/reports/022_flowchecks.txt``): utilization 46.48%,
chains 0.0%, skew 0.364 ns after the tree and 0.598 ns final at ss pass; RC
fit fails as in run 021 (met4 +10.2%, the timer's total +17.8% at ff, one
path +10.6%), and so do the margins, with the same endpoints behind the
ECO's hold delay cell on ``dec_ready``. The scan flush (8 of 8 chains) and the
four-state check pass on run 022's final netlist. ``make signoff`` ended
with 2 of its 4 steps passed. The ECO stage took 25 minutes (extraction 1,
repair 2, scan_shift hold 1, route 21), the final stage 2, and the four
steps 35 (the sign-off 28).
