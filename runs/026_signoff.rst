.. ---------------------------------------------------------------------------
.. 026_signoff.rst  make signoff of f4c2dbe: the table fitted to the estimate
.. ---------------------------------------------------------------------------

=====================================================================
Run 026: the RC fit passes; sign-off fails on 3 endpoints and 3 pins
=====================================================================

1 Run
=====

``make signoff`` ran a fresh clone of commit f4c2dbe from an empty build
folder, at the flow's fixed thread counts, from 19:44. The commit takes the
global-route rows of ``flow/rc/layer_rc.tcl`` from the fit to the estimate's
geometry of run 025 (``runs/025_rc_geometry.rst``); placement and the clock
tree keep their estimates, and their reports came out equal to run 024's.
GDS was written at 22:34, 2 h 50 min after the start.

==================  ==========  ===================================================
Stage               Minutes     Result
==================  ==========  ===================================================
to placement        4.2         as run 024
clock tree          7.6         as run 024
global route        6.9         setup +0.274 ns at ss (run 024: -0.071), hold
                                -0.069 ns at ff on 6 endpoints; 50 diodes
detailed route      57.7        no marker, 8 antenna nets
ECO                 90          repair, route 18 min; three rounds that all
                                routed, 15 to 20 min each
final, GDS          3
==================  ==========  ===================================================

2 ECO
=====

The lighter estimate left more for the ECO than in run 024
(``runs/reports/026_eco.rpt``): 225 slew or load pins over at ss before it
(80 in run 024), 321 drivers sized, 7 buffered, 1,426 nets rerouted (840),
and no setup endpoint failing. Each round found work: round 1 4 drivers over
the 0.735 ns trigger (27 sized), round 2 one (2 sized), round 3 two (2 sized,
1 buffered). The rounds stop at three, so round 3's route was judged by no
round.

3 Sign-off
==========

The whole ``signoff run`` gave **SIGNOFF FAIL** on two checks
(``runs/reports/026_signoff.txt``):

- ``slack``: setup -0.047 ns at ss in func, 3 of 59,087 endpoints, by
  0.078 ns in all, worst ``u_decoder.held_half`` to ``u_decoder.corr_c[6]``.
  The flow's own final timing gives the same -0.047 ns
  (``runs/reports/026_final_timing.rpt``). The path runs through
  ``u_decoder.cell1313``, an ``or4_1`` at 1.327 ns, and its capture clock
  arrives 0.57 ns before its launch clock. Round 3's extraction, before its
  route, had no setup endpoint failing.
- ``electrical``: 3 pins over 0.75 ns at ss in both modes, worst
  ``u_decoder.cell1251/A1`` and ``u_decoder.cell1305/A2`` at 0.806 ns, in
  the same part of the decoder.

Hold passed, at +0.045 ns at ff in the flow's final timing. Every other
check that applies passed, DRC, LVS, routing, antenna and IR among them.
After the sign-off, the scan flush passed 8 of 8 chains, the four-state
check passed, and ``make views`` built every view, whose checks passed 12 of
12. ``make signoff`` ended at 23:26, 3 h 42 min after its start, with 5 of
its 6 steps passed and exit status 2, the failed step being ``signoff-run``.

4 Project checks
================

``make``'s ``flow-checks`` passed 6 of 6 (``runs/reports/026_flowchecks.txt``):
utilization 46.48%, chains 0.0%, skew 0.364 ns after the tree and 0.668 ns
final at ss (0.272 ns at ff), the RC fit and the stage margins. The RC fit's
full report, ``runs/reports/026_rc_fit.rpt``, is from the same scripts run
outside ``make`` while the sign-off ran, with the same verdict line. It gives
met1 -0.7%, met2 +0.2%, met3 +0.1% and met4 +1.3% at ss (-0.6%, +0.2%, +0.1%, +1.1% at ff), the timer's total -2.2%
at ss and -1.5% at ff, and the 500 worst path delays at most +5.3% longer at
global route than extracted, none beyond 10%. The fit that the check wrote
moves no metal row by more than 1.3%.

The stage-margin check passed: at the 500 worst endpoints no stage
was better than sign-off less its margin, closest by 0.171 ns at placement,
0.128 ns after the tree and 1.297 ns at global route. The global-route
margin of 1.95 ns is thus about 1.3 ns larger than this run needed.

5 Cause and what followed
=========================

Both misses come from round 3's route, which no round judged: the rounds'
cap ended the stage with the last route unchecked, and the rounds repaired
slew and hold but only counted setup. The table fitted to the estimate gives
global route's repairs a lighter and truer load, so the routed block had
more slew pins left than run 024's, and the ECO needed all three rounds.

The commit that records this run also makes each round repair setup by sizing where it
fails, puts setup into the round's trigger, and has the rounds say when the
last one routed and no round judged that route. That commit has not yet made
a whole run. Left open for the next run: whether three rounds then converge
on this block, and whether global route's slew repair should keep a larger
margin now that its estimate is no longer pessimistic.
