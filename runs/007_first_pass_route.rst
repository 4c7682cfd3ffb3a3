.. ---------------------------------------------------------------------------
.. 007_first_pass_route.rst  First pass through detailed route, over overflow
.. ---------------------------------------------------------------------------

=====================================================
Run 007: first pass through detailed route (unclean)
=====================================================

1 Run
=====

The first pass continued from run 006's clock-tree database with
``GRT_ALLOW_OVERFLOW=1 ROUTE_KEEP_MARKERS=1`` on the scripts of commit
895bd01, eight threads, calling ``grt.tcl`` and ``route.tcl`` as the Makefile
does. Its aim was to reach a GDS however dirty and show every miss at
sign-off. It did not get that far in this session.

2 Result
========

The figures of the stages that ran are listed below.

=======================================  ====================================
Step                                     Result
=======================================  ====================================
global route, ten passes                 4,439 overflow (met1 715, met2
                                         1,470, met3 1,474, met4 780), 11 min
antenna check on the global route        2,174 nets, 2,406 pins in violation
detailed route, pin access and setup     14 min
detailed route, iteration 0              89,480 markers, 28 min, 10.9 GB
detailed route, iteration 1              97,181 markers at half way, 17 min
                                         to that point
=======================================  ====================================

The earlier trial with the global-route repairs and the antenna repair kept
(``build/hedge``) was stopped after ``repair_design`` had not finished its
first pass in 20 minutes, and a second one after the antenna repair's first
iteration had not finished in 40 minutes. Both steps are skipped in a first
pass since then.

3 Diagnosis
===========

The markers follow the global-route overflow: the router cannot mend demand
that exceeds the tracks around the ACS guides by a factor of two to four. No
detailed-route setting changes that, so the pass stops being useful before a
GDS. Closure needs the placement change of run 006's section 4 first.

4 Not run
=========

Finish (fill, extraction, final timing), the GDS and the whole sign-off run,
with DRC, LVS, IR drop, power and extracted timing in both modes, were not
reached. The fitted layer RC and the stage margins need a clean global
route and a sign-off timing run, and were not computed on the block.
