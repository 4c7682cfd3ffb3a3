.. ---------------------------------------------------------------------------
.. 028_signoff.rst  make signoff of 9e62cd4 from an empty build folder
.. ---------------------------------------------------------------------------

=====================================================================
Run 028: make signoff from an empty build folder, SIGNOFF PASS
=====================================================================

1 Run
=====

``make signoff`` ran from 00:16 in a fresh clone of commit 6bc4453, whose
build folder was a new, empty folder, at the flow's fixed thread counts.
That commit caps the ECO's rounds at five and sets the global-route margin
to 0.75 ns (``runs/027_eco_probe.rst``). At 03:18, during the ECO's fourth
round, the clone was moved forward to commit 9e62cd4. That commit changes
only ``signoff/pending``, the read-me and the flow document. No stage
before ``signoff-run`` reads any of the three, so every stage stamp stayed
the same. The sign-off then read the pending file without run 026's two
rows. Run 027 had shown, on the same ECO, that nothing fails under those
rows any more, and with the rows left in, sign-off fails them as stale. The
flow's files in this run are therefore those of 9e62cd4, from the empty
folder on.

GDS was written at 03:54, 3 h 38 min after the start. For most of that time
the machine also ran run 027's ECO and sign-off, and for 26 minutes CI.
The whole sign-off ended at 04:40, and the flow checks at 04:44.

2 Stages
========

==================  ==========  ===================================================
Stage               Minutes     Result
==================  ==========  ===================================================
to placement        4.5         as runs 024 and 026
clock tree          7.9         as run 026
global route        6.9         database byte for byte equal to run 026's
detailed route      67.5        database byte for byte equal to run 026's; no
                                marker, 8 antenna nets
ECO                 127         repair, route 20 min, five rounds (four routed,
                                16 to 28 min each; the fifth had nothing to do)
final, GDS          3.5         setup +0.141 ns at ss, hold +0.045 ns at ff
==================  ==========  ===================================================

The ECO (``runs/reports/028_eco.rpt``) equals run 027's in every count, and
its final DEF is byte for byte equal to run 027's. Before the ECO, 225 slew
or load pins were over at ss. The repair sized 321 drivers, buffered 7 and
rerouted 1,426 nets. Rounds 1 to 3 found 4, 1 and 2 drivers over the
0.735 ns trigger. Round 4 judged round 3's route:

- it buffered ``u_decoder.cell1249``;
- ``repair_timing`` resized 3 cells for 3 setup endpoints, the worst at
  -0.047 ns.

Round 5 found nothing to do. The flow's final timing
(``runs/reports/028_final_timing.rpt``) has no setup or hold violator at
either corner.

3 Sign-off
==========

The whole ``signoff run`` gave **SIGNOFF PASS** (``runs/reports/028_signoff.txt``):
28 checks passed. Not applicable were:

- ``lock``: the clone has no locked limits beside it;
- ``frozen``, ``rebuilt``, ``levels`` and ``faults``: nothing listed;
- ``record``: figures written.

The sign-off figures, which ``runs/signoff.csv`` holds:

- setup +0.141 ns;
- hold +0.039 ns;
- die 6,041,370 um2;
- cell area 1,450,970 um2;
- 6,166,130 um of wire;
- 108.6 mW;
- decode latency 13,563 cycles;
- 85,404 synthesized cells.

DRC, LVS, routing, antenna, IR, equivalence, the bench, gate simulation,
coverage and mutants all pass. ``signoff run --release`` then ran on the
same build, from the main checkout at commit e7dd8cc, which has the
locked limits beside it. That commit differs from 9e62cd4 only in records,
the pictures' scripts, the Makefile's picture target and a flow-check test
case; the RTL, the constraints and the sign-off configuration are the same. It gave **SIGNOFF PASS** with 30 checks, since ``lock`` and
``record`` were compared as well (``runs/reports/028_release.txt``). It
took 41 minutes.

4 Project checks
================

``make``'s ``flow-checks`` passed 6 of 6 (``runs/reports/028_flowchecks.txt``):

- utilization 46.48% at the floorplan;
- chains 0.0%;
- skew 0.364 ns after the tree and 0.668 ns final at ss (0.271 ns at ff);
- the RC fit (``runs/reports/028_rc_fit.rpt``);
- the stage margins (``runs/reports/028_margins.rpt``).

The RC fit gives these differences:

======  ======  ======
layer   ss      ff
======  ======  ======
met1    -0.7%   -0.7%
met2    +0.2%   +0.2%
met3    +0.1%   +0.1%
met4    +1.3%   +1.1%
total   -2.2%   -1.6%
======  ======  ======

The 500 worst path delays are at most +5.3% longer at global route than
extracted, and none is beyond 10%.

The margins held at every stage. The closest were:

- placement: 0.172 ns under its 1.85 ns margin;
- after the tree: 0.128 ns under 1.30 ns;
- global route: 0.096 ns under 0.75 ns, the margin that run 026's
  differences set before this run.

After the sign-off and the flow checks:

- the scan flush passed 8 of 8 chains;
- the four-state check passed, with 10 ports known in every cycle;
- ``make views`` built every view, and ``views-check`` passed 12 of 12.

``make signoff`` ended at 04:52 with exit status 0, 4 h 35 min after its
start, and every one of its steps passed.

5 What closed, and what stays open
==================================

Run 026's two misses were left by an ECO round's route that no round
judged. Both close here. The rounds now repair setup as well as slew and
hold, and the cap of five let a fourth round judge the third's route. On
this block the rounds converge in four routes. Each of them found one to
four drivers newly over the trigger, so the cap is a bound found on one
block, not a proof. The final skew at ss is 0.668 ns, under the 0.7 ns limit
by 0.032 ns, and hold at ff ends at the ECO's 0.05 ns repair target less
11 ps. ``make flow-checks-bad`` then ran on this build
(``runs/reports/028_flow_checks_bad.txt``).
