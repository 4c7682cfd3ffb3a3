.. ---------------------------------------------------------------------------
.. 002a_synthesis.rst  Enable flops and adder choice per unit
.. ---------------------------------------------------------------------------

==========================================
Run 002: enable flops and adders per unit
==========================================

1 Run
=====

The synthesis script of run 001 was run again with three changes:
``NUM_CORR`` = 8, ``sky130_fd_sc_hd__edfxtp_1`` allowed (its scan twin
``sedfxtp_1`` is swapped in after the floorplan), and Kogge-Stone carries with
the delay-driven ABC script kept to the ACS recursion (``acs``,
``acs_candidate``, ``state_metric_unit``). Every other adder takes the default
Brent-Kung map.

2 Result
========

The table below compares the two runs, in cells.

==========================  ========  ========
Unit                        Run 001   Run 002
==========================  ========  ========
each log-MAP engine         35,581    24,806
front end                   14,003    10,012
decoder control             5,487     5,235
output stage                4,385     3,548
estimator                   2,060     1,974
whole block                 98,303    71,732
cell area (um2)             988,417   910,844
==========================  ========  ========

The LIFO fell from 8,700 to 5,346 cells, the boundary store from 5,954 to
3,074 and the LLR unit from 7,467 to 4,106. The two ACS groups of an engine
take 4,899 cells each.

3 Decision
==========

The flow takes these cell choices. The block stays about 1.9 times the planned
38,000 cells but below the specification's ceiling of 76,000. Timing of the
ACS loop with these choices is judged at placement.
