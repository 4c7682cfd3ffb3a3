.. ---------------------------------------------------------------------------
.. 017_setup_fixes.rst  Side run of run 016's setup fixes to global route
.. ---------------------------------------------------------------------------

==============================================================
Run 017: side run of run 016's setup fixes, to global route
==============================================================

1 Run
=====

Run 016 missed setup by 1.108 ns at global route on 212 endpoints, in three
groups: the write data to the configuration fields, the write enables, and
the LLR unit's path sums (``runs/016_signoff.rst``, section 4). Commit 1913e11
answers each:

- ``u_apb_core.reg_wdata`` gets two cycles to the register file's flops
  (``func.sdc``), which the APB unit bench checks in every cycle
  (``unit-apb-bad`` shows the check failing on a core port that changes the
  data after the strobe);
- a write enable whose fields lie over 1 mm away moves half way from its
  decode to them (13 of 15 moved, by about 1.9 mm);
- the LLR unit is mapped by the classic delay mapper, which keeps its
  prefix adders (7,959 cells a unit in place of 5,391).

The run went from an empty folder (``BUILD=build/run017``) to global route on
three threads (``FLOW_THREADS=3``), beside run 016's route. It is a side run:
its figures show the fixes, and the closing run must repeat it on the pinned
eight threads.

2 Figures
=========

The figures are listed below against run 016.

=================================  ==================  ==================
Figure                             Run 016             Run 017
=================================  ==================  ==================
synthesized cells                  80,274              85,410
utilization at the floorplan       46.25%              46.50% (46.48% by
                                                       the check)
placement repair buffers           19,802              20,121
placement WNS after repair         -0.362 ns           +0.355 ns
clock tree WNS, repaired           -0.328 ns           +0.207 ns
clock tree hold, ss / ff           +0.344 / +0.050     +0.368 / +0.051
clock spread after the tree, ss    0.908 ns            0.650 ns
global route overflow              none (13 passes)    none
global route WNS before repair     -1.132 ns (171)     -0.319 ns
global route WNS, final            -1.108 ns (212)     -0.249 ns (15)
global route hold ff, final        -0.032 ns (2)       -0.015 ns (2)
clock mean / spread at global      7.339 / 0.782 ns    6.900 / 1.009 ns
route, ss
antenna diodes, nets left          1,378, none         1,663, one
=================================  ==================  ==================

The write-data and LLR paths no longer appear among the misses. The 15 left
at global route are the decoder's own control paths, ``half_index`` to the
read address (-0.249 ns) and ``held_half`` to ``corr_c`` (-0.201 ns), and two
outputs within 15 ps. The utilization at the floorplan is now at the top of
the specification's 46% held to the nearest whole percent, since the LLR
units grew by 14,400 um2; any further growth of the netlist must be paid for
elsewhere.

3 Open
======

The clock's spread on global-route parasitics rose to 1.009 ns at ss: global
route's own leaf trim delayed 68 early leaves, and the late end (7.63 ns) is
leaves that the trim cannot speed up. The skew check is on the extraction of
the routed block, so this run cannot judge it. The run was not routed.
