.. ---------------------------------------------------------------------------
.. 014_trunk_and_fence.rst  Side runs of the fitted RC, clock trunk and fences
.. ---------------------------------------------------------------------------

============================================================
Runs 014 and 015: fitted RC, clock trunk and estimator fence
============================================================

1 Runs
======

Four side runs, each in a build folder of its own, tried the fitted layer
table per corner from placement on, the trunk-and-taps clock distribution
and a new place for the estimator. They ran on the RTL of commit 61e7e93 (run
011's) with run 013's synthesized netlist, on six threads. None went past
global route, and none was signed off. The machine that held their databases
was replaced before they were recorded, so the figures below are the ones
read off their logs at the time, and no report of them is committed.

=======  ===========================================  ========================================
Run      Change                                       Reached
=======  ===========================================  ========================================
014      fitted table per corner from placement on,   global route, stopped near pass 30 with
         placement density 0.50, the builder's own    overflow left
         clock tree
014c     run 014's placement, trunk-and-taps clock    global route, which failed with an
         tree, antenna ratio margin 10%               overflow of 326
015      as 014c, with the estimator fenced in the    global route, not finished when the
         channel between the symbol-B macros          session stopped
=======  ===========================================  ========================================

2 Placement
===========

On the fitted table, placement's ``repair_design`` put in 26,416 buffers
(10,148 in run 011 and 17,224 in run 013b), and the worst slack after it was
-2.532 ns at ``sts_code_lock``, an output that left a front-end register at
the west edge for a pin on the east edge. The RTL change of commit 3e91765
registers the lock flags again at the east edge for that reason.

3 Clock tree
============

The builder's own tree on the fitted table gave a mean insertion of 7.147 ns
and a spread of 0.938 ns over the registers at ss. The trunk-and-taps tree of
the flow document, section 12.2, on the same placement balanced its roots from
2.51 to 5.57 ns to between 5.32 and 5.63 ns in five rounds, as listed below.

======  ================  ==========  ==========  ==========  ===========
Corner  Tree              Min (ns)    Mean (ns)   Max (ns)    Spread (ns)
======  ================  ==========  ==========  ==========  ===========
ss      builder's own     6.885       7.147       7.823       0.938
ss      trunk and taps    5.362       5.540       5.961       0.600
ff      builder's own     2.526       2.608       2.855       0.329
ff      trunk and taps    1.967       2.049       2.285       0.318
======  ================  ==========  ==========  ==========  ===========

The SRAM clock pins reached 6.087 ns at ss. After the tree, setup was -2.683
ns (the ``sts_`` outputs, as at placement) and hold +0.369 ns at ss and
+0.057 ns at ff. In run 015 the tree's leaf trim delayed a net that also
drove clock buffers, so that a tap's whole branch came out late and the
spread rose to 1.143 ns; the trim now leaves such nets alone.

A probe on run 015's tree timed the clock on a three-pass global route. Its
arrivals rose from 5.76 ns at the west end to 6.3 ns at x 4,400 um, a spread
of 1.88 ns, since the routed trunk is slower than its estimate and more so
towards the east. The router also turned off the non-default rule of two
trunk nets for congestion (GRT-0273). The global-route stage therefore
balances the roots again on its own parasitics, and trims the early leaves
once more, before the port registers (commit 9065ccb).

4 Global route
==============

Run 014c's global route failed after 50 passes with an overflow of 326 (met3
167, met2 80, met1 39, met4 40). Most of it lay in one spot, x 3,000 to 3,600
um and y 400 to 800 um, at the west mouth of the channel between the
symbol-B macros (82, 59, 23 and 29 on met1 to met4). A second, smaller spot lay
at ``ext_hi``'s pin edge (x 1,400 to 1,800 um, 31).

A cut through run 014's placement at x 3,640 um, the channel's mouth, counted
692 nets across it, listed below by the unit that drives them.

================================  ======
Driving unit                      Nets
================================  ======
``u_regs``                        286
``u_decoder``                     167
``u_front_end.u_track``           100
symbol-B macros                   84
``u_apb_core``                    32
other                             23
================================  ======

All east-west traffic at that x has to pass the channel, about 300 um high,
since the macros block the lower metals. Most of the register file's nets were
the outputs of configuration registers, which the flow places beside their
loads, running back to the read multiplexer at the east end. The RTL change
of commit dcdb51f gives every configuration field a shadow in the register
file for the read-back, so that those outputs stay local. The estimator had
sat in the same spot in the middle strip, and run 015 fenced it into the
channel, next to the symbol-B data that it reads. Run 015's global route was
at pass 36 of 50 when the session stopped, and its result was lost.

5 Changes that followed
=======================

The fitted table per corner, the trunk-and-taps tree, the estimator fence,
a placement density of 0.50, an antenna ratio margin of 10% and a detailed
route of 30 iterations were committed together (commit 9065ccb), and the
configuration shadows in the RTL (commit dcdb51f). Run 016 is the first
``make signoff`` with all of them.
