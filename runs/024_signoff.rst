.. ---------------------------------------------------------------------------
.. 024_signoff.rst  make signoff of 13db595 from an empty build folder
.. ---------------------------------------------------------------------------

=====================================================================
Run 024: make signoff from an empty build folder, SIGNOFF PASS
=====================================================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 13db595 whose build folder was
a new, empty folder, at the flow's fixed thread counts. It started at 06:45
and ended at 09:36: 2 h 10 min to GDS and 2 h 50 min in all, with the whole
sign-off, the flow checks, the scan flush, the four-state check, the views
and their checks. ``signoff run --release`` then ran on the same build
(``runs/reports/024_release.txt``).

2 Stages
========

==================  ==========  ===================================================
Stage               Minutes     Result
==================  ==========  ===================================================
to placement        4.6         as run 021 (same synthesis netlist)
clock tree          9.2         tree report equal to run 021's
global route        7.4
detailed route      61          no marker
ECO                 45.8        repair 3.2, route 18.8, round 1 11.6, round 2 9.9,
                                round 3 2.3 (nothing to do)
final, GDS          2
==================  ==========  ===================================================

The ECO's repair and its route gave run 022's counts, and its rounds gave
run 023's second trial's: round 1 sized 10 drivers and buffered one, round 2
sized 2, and round 3 found no pin over 0.735 ns and no hold endpoint failing
in either mode (``runs/reports/024_eco.rpt``). The stages repeat at their
fixed thread counts.

3 Sign-off
==========

The whole ``signoff run`` gave **SIGNOFF PASS**: 28 checks passed, and lock,
frozen, rebuilt, levels, faults and record were not applicable (lock has no
locked copy in a clone; ``signoff run --only lock`` in the project's own
checkout compares it). Setup +0.343 ns at ss, hold +0.051 ns at ff, worst
signal slew 0.551 ns at ss, clock-pin slew 100.7 ps at tt, IR drop 0.55%,
108.6 mW on the workload (``runs/reports/024_signoff.txt``,
``runs/signoff.csv``). ``signoff run --release`` gave SIGNOFF PASS with 29
checks, record included.

4 Project checks
================

``flow-checks`` passed 5 of 6 (``runs/reports/024_flowchecks.txt``):
utilization 46.48%, chains 0.0%, skew 0.364 ns after the tree and 0.599 ns
final at ss, and the stage margins (closest -0.006 ns at placement, -0.015 ns
after the tree, -0.039 ns at global route, on the margins taken from run
021). The RC fit failed: met4 +10.4% at ss and +10.2% at ff, the timer's total
+16.0% and +17.8%, one of the 500 worst path delays +10.6%. The scan flush
passed 8 of 8 chains, the four-state check passed, and the views' checks
passed 12 of 12. ``make signoff`` therefore ended with 5 of its 6 steps
passed and exit status 2, the failed step being ``flow-checks``.
