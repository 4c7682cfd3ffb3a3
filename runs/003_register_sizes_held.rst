.. ---------------------------------------------------------------------------
.. 003_register_sizes_held.rst  Placement repair with register sizes held
.. ---------------------------------------------------------------------------

==================================================
Run 003: placement repair with register sizes held
==================================================

1 Run
=====

The repair of run 002 was repeated by hand on its legalized global placement
(``build/flow/global_place.odb``, the netlist of run 002), with ``func.sdc``,
to find why ``repair_design`` stalled. Stack samples of the stalled process
showed the time inside the incremental timer and the parasitic estimator:

.. code-block:: text

   #0 sta::VertexInEdgeIterator::next()
   #1 sta::Search::isEndpoint(...)
   #2 sta::Search::tnsInvalid(sta::Vertex*)
   #3 sta::Search::requiredInvalid(sta::Vertex*)
   #4 sta::GraphDelayCalc::findDelays(int)
   #5 rsz::RepairDesign::repairNet(...)

and, without constraints,

.. code-block:: text

   #1 pdr::primDijkstra(...)
   #4 est::EstimateParasitics::makeSteinerTree(sta::Pin const*)
   #6 est::EstimateParasitics::updateParasitics()
   #7 rsz::RepairDesign::repairNet(...)

2 Diagnosis
===========

The drivers that ``repair_design`` reaches last are the registers. Resizing a
register changes a pin of its clock net, and before the clock tree the engines'
gated clock is one net of about 15,000 sinks and ``clk_core`` one of about
5,300. Every such change made the estimator build that net's Steiner tree
again and the timer invalidate the required times of all its sinks.

3 Fix
=====

Register sizes above the smallest are kept out of the placement repair
(``register_upsizes`` in ``flow/settings.tcl``, applied in
``flow/scripts/place.tcl``), so the repair buffers register outputs instead of
resizing the registers. Sizing registers is left to the stages after the
clock tree.

4 Result
========

The table below gives the figures at ss_100C_1v60 with 5% OCV and 0.37 ns
setup uncertainty, estimated placement parasitics.

=============================  ===============  ===============  ===========
Step                           Wall time        WNS (ns)         TNS (ns)
=============================  ===============  ===============  ===========
legalized global placement     --               -10.49           -48,524
``repair_design``              stalled, 26 min  --               --
``repair_design``, sizes held  1.9 min          -5.84            --
``repair_timing -setup``       about 10 min     -2.63            -730
=============================  ===============  ===============  ===========

The repair inserted 9,301 buffers in 3,337 nets and resized 2,431 cells. The
result was not legalized and is not the committed ``make place`` output, so it
stands as a measurement of the repair only.

5 Remaining worst path
======================

After ``repair_design`` the worst path ran from the backward recursion's
metric register to the window LIFO of engine 0:

.. code-block:: text

   0.909  u_engine0.u_beta_acs.metric[0]/Q (sedfxtp_1)
   5.881  after 14 repeaters on one net (about 5 ns of wire)
  10.785  u_engine0 normalization adder (maj3 chain)
  13.696  u_engine0.u_lifo.metric_entry[23][35]/D after 8 more repeaters
  -2.815  slack

Most of the delay is wire. The ACS guides of engine 0 sit about 1,000 um
apart (forward at x = 2,245 um, backward at x = 3,314 um), and the squeeze into
them pulled the ACS units away from the LIFO and boundary store that they
feed. The next run places each guide beside its engine's storage, and keeps
the metric registers plain flip-flops as the synthesis now does.

6 Layout
========

The picture of the legalized global placement
(``doc/images/cecina_tcr_placed.png``, made by ``make placement_picture``)
colours each cell by its unit. It shows two faults of the placement beyond the
guides. The front end lies at the east edge, beside the register file that
drives its configuration, instead of at the west pins, and the engines' LIFO
and boundary store spread over the west region. Both lengthen the paths above.
The next run needs placement regions for the front end (west of symbol buffer
A) and for each engine (the decoder core), with the guides inside them.
