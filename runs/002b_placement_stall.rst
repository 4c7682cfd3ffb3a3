.. ---------------------------------------------------------------------------
.. 002b_placement_stall.rst  Smaller netlist, placement repair stalls
.. ---------------------------------------------------------------------------

=====================================================
Run 002: smaller netlist, placement repair too slow
=====================================================

1 Run
=====

The netlist was rebuilt at ``NUM_CORR`` = 8 with enable flops allowed
(``edfxtp_1``, swapped to ``sedfxtp_1``), Kogge-Stone carries only in ``acs``,
``acs_candidate`` and ``state_metric_unit``, and the delay-driven ABC script
only in ``acs`` and ``state_metric_unit``. Global placement ran without its
timing-driven passes, and nets with more than 32 loads got fan-out trees. The
run was made with ``make place`` and stopped in ``repair_design`` after 26
minutes, so the figures below come from the legalized global placement
(``build/flow/global_place.odb``), timed by ``flow/scripts/reports.tcl`` and
``flow/scripts/place_report.py`` with ``func.sdc``.

==========================  ===========  ======================================
Step                        Wall time    Result
==========================  ===========  ======================================
synthesis                   2.6 min      72,030 cells, 917,935 um2
floorplan to legalization   8 min        core 4,803.78 by 1,202.24 um, 46.8%
``ci-checks``               1.5 min      all three checks clean
``place`` (stopped)         26 min       no progress row from ``repair_design``
==========================  ===========  ======================================

2 Timing before repair
======================

The worst path of each group is listed below (ss_100C_1v60, 5% OCV, 0.37 ns
uncertainty, no repair).

==============  ============  ============
Group           Run 001 (ns)  Run 002 (ns)
==============  ============  ============
clk_core        -29.281       -10.472
acs_loop        -9.377        -9.653
port_in         -6.650        -5.017
sram_read       3.832         3.759
port_out        2.754         3.995
WNS             -29.281       -10.472
TNS             -126,985.7    -48,523.8
==============  ============  ============

The ACS loop is still the unbuffered metric register (14 loads, 0.30 pF, 4.1 ns
slew) and the ACS output that also drives the LIFO and the boundary store
(0.29 pF, 9.2 ns slew). Both are repair work. The loop's capture flop showed
one cost of the enable flops, though:

.. code-block:: text

   run 001  -0.317   11.531   library setup time   (sdfxtp_1)
   run 002  -0.635   11.213   library setup time   (sedfxtp_1)

The enable flop saved no gate in front of D, because the load multiplexer
stays, so the metric registers are now kept as plain flops
(``synth_plain_flop_modules`` in ``flow/settings.tcl``). A synthesis with that
change gives 96 ``dfxtp_1`` in each ACS group, 72,376 cells and 915,967 um2,
but it has not been placed yet.

3 Fan-out trees
===============

Synthesis leaves word selects of the LIFO, the boundary store and the output
buffer with 33 to 100 loads on single-strength gates (``nor3b_1``, ``and3b_1``,
``or2_1``). Trees above 32 loads instead of 100 changed the starting point of
placement repair (``flow.sdc``) as listed below.

======================  ==============  ==============
Threshold               100 loads       32 loads
======================  ==============  ==============
WNS (ns)                -27.556         -13.142
TNS (ns)                -96,633.9       -47,456.2
worst slew (ns)         29.80           19.52
======================  ==============  ==============

4 Repair stall
==============

With ``flow.sdc`` loaded, ``repair_design`` printed no row of its progress
table in 17 minutes on eight threads, nor in 6 minutes on one. A breakpoint
count on ``RepairDesign::repairDriver`` gave 9 calls in about 13 s, against
76,605 drivers to visit. Without an SDC (clock nets marked don't-touch, maximum
transition 0.75 ns) it visited 54,000 drivers in about two and a half minutes
and then stalled in ``EstimateParasitics::updateParasitics``, building Steiner trees and
Elmore reductions for one net after another.

.. code-block:: text

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     76605
   (flow.sdc, nothing more after 17 min)

       54000 |     +1.9% |    2425 |    3555 |          1892 |     22605
   (no SDC, nothing more after 2 min)

With ``func.sdc`` in place of ``flow.sdc`` the same step visited 60,000
drivers in about four minutes and then made no progress for three more, busy
in ``GraphDelayCalc::findDelays`` on timing check edges and ideal clock slews.
So ``flow.sdc``, which leaves ``test_mode`` and ``scan_en`` free and lets
``clk_core`` reach the APB registers through the clock multiplexer, slows every
driver, and the last 16,600 drivers are slow under either mode. The next changes to try are the electrical repair under
``func.sdc``, with only the setup and hold repair under ``flow.sdc``, and a
look at which nets the tail of the repair spends its time on.

5 Density and guides
====================

The decoder core map (``runs/reports/002_global_place_density.rpt``) has a mean
of 47.8% and a densest 50 um bin of 104.5%. The bins above 90% lie in and
around the four guides, where the units were drawn in after global placement. Each guide holds 59.4 to 60.5% after
legalization, which moved cells up to 201 um and added 16% of wire length.

6 Not checked
=============

No setup or electrical repair finished, so the placed WNS, the path groups
after repair and the placed picture are still missing. Hold was not timed.
The plain-flop synthesis has not been through the flow. No RTL was changed.
