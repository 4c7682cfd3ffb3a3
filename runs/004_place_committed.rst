.. ---------------------------------------------------------------------------
.. 004_place_committed.rst  First complete make place on the full netlist
.. ---------------------------------------------------------------------------

================================================
Run 004: first complete placement of the block
================================================

1 Run
=====

``make place`` ran from synthesis to the placed database on the committed
scripts, with the register sizes held during repair (run 003), on eight
threads. Synthesis to legalized global placement took 11 minutes and the
placement stage 5 minutes. ``repair_design`` inserted 9,674 buffers in 3,527
nets and resized 2,612 cells; ``repair_timing`` then stopped with
``RSZ-0062 Unable to repair all setup violations``.

2 Result
========

The worst path of each group at ss_100C_1v60, with 5% OCV, 0.37 ns setup
uncertainty and estimated placement parasitics (``func.sdc``), is listed below.
The full excerpt is ``runs/reports/004_place_groups.rpt``.

===============  ==========  =======================================================
Group            Slack (ns)  Endpoint
===============  ==========  =======================================================
``clk_core``     -3.105      ``u_front_end.u_track.costas_integral[9]``
``acs_loop``     +2.127      ``u_engine0.u_beta_acs.metric[32]``
``sram_read``    +2.664      ``sym_hi_a.p1_rdata[6]``
``port_in``      +0.891      ``u_output.dec_status[11]``
``port_out``     +4.010      ``scan_out[5]``
``pclk_mux``     +44.314     ``u_apb.prdata[5]``
===============  ==========  =======================================================

TNS is -840.9 ns. Utilization is 48.6% of the 4,800.1 by 1,202.2 um core after
repair, and the four ACS guides hold 59.6 to 62.2% (DR-6). The decoder core's
density map (``runs/reports/004_place_density.rpt``) peaks at 105% in 50 um
bins beside the guides and averages near 60% in the engines' halves (DR-5).
Slew violations of up to 0.16 ns remain in the LLR units.

3 Diagnosis
===========

The ACS loop, the SRAM reads and the ports now meet their budgets (DR-8). The
worst paths are in the front end's Costas loop integrator and in the engines'
forward branch-metric registers, and the placement picture still shows the
front end at the east edge beside the register file, far from its west pins,
and the engines' storage spread over the west region. The next run needs
placement regions for the front end and for each engine, and a look at the
Costas integrator's adder in the RTL, before the -0.61 ns goal at placement
can be met.
