.. ---------------------------------------------------------------------------
.. 027_eco_probe.rst  The ECO of 6bc4453 on run 026's routed block
.. ---------------------------------------------------------------------------

==================================================================
Run 027: five ECO rounds on run 026's routed block; no check fails
==================================================================

1 Run
=====

Run 026's build folder held its routed database. Commit 6bc4453 changes,
ahead of the ECO stage, only ``flow/margins.tcl``, and that file changes
only the global-route margin, which no stage reads: only the margin check
does. The clone of run 026 was moved to 6bc4453 with ``flow/margins.tcl``
kept at f4c2dbe, so that every stage stamp before the ECO stayed the same,
and ``make signoff`` ran from 00:17. It redid the ECO, the final database,
GDS and the whole sign-off, and then the project checks, the scan flush, the
four-state check and the views. The ECO stage ran at its fixed ten threads
on the same database as run 026's, so it is the ECO that a ``make signoff``
of 6bc4453 from an empty build folder runs; run 028 is that run, and its
global-route and routed databases came out byte for byte equal to run
026's.

2 ECO
=====

The repair session and the first three rounds did what run 026's did
(``runs/reports/027_eco.rpt``): 225 slew or load pins before the ECO, 321
drivers sized, 7 buffered, then 4, 1 and 2 drivers over the 0.735 ns
trigger in rounds 1 to 3. Round 4 judged round 3's route, which no round had
judged in run 026. It found what run 026's sign-off found: one driver over
the trigger and 3 setup endpoints failing.

- ``u_decoder.cell1249``, an ``a211oi_4`` at its largest size, drives
  ``u_decoder.cell1251/A1`` and ``u_decoder.cell1305/A2`` 30 to 50 um away.
  Its twin ``u_decoder.cell1250`` had been buffered in round 3, and round
  3's route reached 0.806 ns on this net. Round 4 put ``eco_round4_drive_0``
  (``buf_8``) beside it to take both loads.
- ``repair_timing`` resized 3 cells, and no setup endpoint was left failing.

Round 5 found no driver over the trigger, and no setup or hold endpoint
failing, and ended the stage. The ECO took from 00:17 to 02:36, with the
machine shared with run 028; the five routes took 1,118 to 1,628 s each.

3 Sign-off
==========

The whole ``signoff run`` (``runs/reports/027_signoff.txt``) gave **SIGNOFF
FAIL** on ``slack`` and ``electrical``, each only because of a pending row
under which nothing failed any more. Each gave "nothing fails under the
pending row ...: remove the row". The other 26 checks that apply passed:
DRC, LVS, routing, antenna, IR, equivalence, bench, gate simulation and
mutants among them. The sign-off figures are:

- setup +0.141 ns;
- hold +0.039 ns;
- cell area 1,450,970 um2;
- wire 6,166,130 um.

The flow's own final timing gives +0.141 ns at ss and +0.045 ns hold at ff.
The rows were removed in commit 9e62cd4.

4 Project checks
================

``flow-checks`` passed 6 of 6, judged on f4c2dbe's margins:

- utilization 46.48%;
- chains 0.0%;
- skew 0.668 ns final at ss (0.271 ns at ff);
- RC fit, total -2.2%, paths at most +5.3%;
- margins closest by 0.172, 0.128 and 1.296 ns.

On 6bc4453's global-route margin of 0.75 ns, the global-route figure is
-0.096 ns, so that margin holds too. The scan flush passed 8 of 8 chains, the
four-state check passed, and ``views-check`` passed 12 of 12.

5 What it shows
===============

This build runs the ECO with setup repaired in the rounds, and the rounds
converge here in four routes. Run 026's two misses, which its third round
left, are mended by the fourth. The run itself is not the closing run:
its clone carried an older ``flow/margins.tcl`` than its commit, and its
stages before the ECO were those of run 026.
