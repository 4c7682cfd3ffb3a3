.. ---------------------------------------------------------------------------
.. 006_route_first_pass.rst  Clock tree and global route of the full block
.. ---------------------------------------------------------------------------

===========================================================
Run 006: clock tree and global route of the full block
===========================================================

1 Run
=====

``make finish`` ran on commit aa459f1 from synthesis (79,536 cells) with the
ACS guides at 45% density, on eight threads. Placement gave WNS +0.388 ns and
TNS 0 at ss (section 3 of run 005 lists the groups). The clock tree and its
repairs then met setup and hold at both corners, and global route stopped on
overflow after its 50 passes.

2 Clock tree
============

The tree has 1,313 ``clkbuf_16`` over 21,640 sinks, with the SRAM clock pins
on the nearest register-tree leaf and a root buffer at the ``clk_core`` pin.
Setup repair left six endpoints unrepaired on the first try and fixed them
with 7 buffers and 6 resizes; hold repair inserted 99 delay cells. The
arrival of the clock at its sinks, with placement parasitics, is listed
below (``build/flow/cts_clocks.rpt``).

==========  ======  ==========  =====  ========  ========  ========  ==========
Clock       Corner  Sinks       Count  Min (ns)  Mean      Max       Spread
==========  ======  ==========  =====  ========  ========  ========  ==========
clk_core    slow    registers   21546  3.498     3.815     3.993     0.495
clk_core    slow    SRAM        12     3.586     3.721     3.848     0.261
clk_core    fast    registers   21546  1.405     1.522     1.588     0.183
pclk_mux    slow    registers   92     0.988     1.007     1.029     0.040
==========  ======  ==========  =====  ========  ========  ========  ==========

The timing after the tree is listed below (``cts_timing.rpt``).

======  =====  ========  ========
Corner  Check  WNS (ns)  TNS (ns)
======  =====  ========  ========
slow    setup  +0.185    0
slow    hold   +0.362    0
fast    setup  +3.805    0
fast    hold   +0.051    0
======  =====  ========  ========

3 Global route
==============

Global route did not converge. Three passes on the placement of run 005 (ACS
guides at 60%) left 21,876 overflow; at 45% they left 6,527, ten passes
4,439 and the stage's full 50 passes 10,939, as the router detoured more
wires into the same spots. The overflow of the last pass, summed in 200 um
bins, is listed below (``grt_congestion_map.rpt``); x runs west to east.

.. code-block:: text

     y (um)   ...  2000   2200  ...  2800   3000   3200  ...
     1000           445    157         66    126     18
      800          1515    805        169    142     82
      600            26      0        186    407    274
      400            24      0        170    380    193
      200          1450    218        244    535     34
        0            32      0        288    585      0

The four hot spots are the ACS guides (alpha near x = 2,050 to 2,290 um, beta
near 2,890 to 3,180 um) and the space around them, where the metrics leave
for the LIFO, the boundary store and the LLR unit. The symbol channels carry
a further 100 to 280 per bin along y = 400 um. Total usage is 44%, so the
block is not short of tracks overall: the demand is concentrated by the
guides.

4 Next
======

The guides need less density or another shape (a strip along the engine's
storage rather than a square), and the LLR unit and LIFO should be fenced
beside them, before a clean global route can be expected. The stage margins
and the fitted RC need a clean global route too.

The first pass through detailed route, finish and sign-off continues from the
same clock-tree database with ``GRT_ALLOW_OVERFLOW=1 ROUTE_KEEP_MARKERS=1``
(run 007).
