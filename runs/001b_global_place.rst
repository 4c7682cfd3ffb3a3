.. ---------------------------------------------------------------------------
.. 001b_global_place.rst  First netlist placed without timing
.. ---------------------------------------------------------------------------

=====================================================
Run 001: first full netlist, untimed global placement
=====================================================

1 Run
=====

The first full netlist (``NUM_CORR`` = 16, all enable flops mapped to a plain
flop and a hold multiplexer, Kogge-Stone carries in every module) was taken
through the flow to the legalized global placement. Timing-driven global
placement was stopped after 17 minutes in its first repair pass. The run was
completed with a plain global placement, so no repair ran, and the timing
below is that of the unbuffered netlist.

The placer's own lines are listed below.

.. code-block:: text

   [INFO GPL-0007] Movable instances:               98894
   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
           0 |     +0.0% |       0 |       0 |             0 |     99860
   [INFO GPL-1001] Global placement finished at iteration 495
   [INFO GPL-1002] Placed Cell Area            1167318.7870

2 Diagnosis
===========

The worst path of each group at ss_100C_1v60 with ``func.sdc`` is listed below.

==============  ==========  ==============================================================
Group           Slack (ns)  Cause
==============  ==========  ==============================================================
clk_core        -29.281     LIFO read select on a ``nor3b_1`` with 70 loads (0.63 pF,
                            30.8 ns slew)
acs_loop        -9.377      metric register Q with 16 loads and 0.31 pF on ``sdfxtp_1``,
                            ACS output with 0.29 pF to the LIFO and the boundary store
port_in         -6.650      ``dec_ready`` to ``dec_status`` through an ``a21oi_1`` with
                            8 loads and a ``nor2_1`` with 18 loads
sram_read       3.832
port_out        2.754
==============  ==========  ==============================================================

Every failing path is an unrepaired net. The netlist was also larger than the
block needs: storage took a flop and a multiplexer per bit, and the prefix
adders of every module cost area where no path needs them.

3 Fix
=====

The next run takes ``NUM_CORR`` = 8, enable flops (``edfxtp_1``, swapped to
``sedfxtp_1``), Kogge-Stone carries only in ``acs``, ``acs_candidate`` and
``state_metric_unit``, and the delay-driven ABC script only in ``acs`` and
``state_metric_unit``. Global placement is no longer timing-driven, and the
electrical and setup repair is left to the placement stage.

============================  ============  ============
Figure                        Run 001       Run 002
============================  ============  ============
cells after synthesis         98,726        72,030
cell area after synthesis     995,686 um2   917,935 um2
============================  ============  ============

4 Not checked
=============

No repair ran, so the slacks above say nothing about the paths after
buffering. Hold was not timed.
