.. ---------------------------------------------------------------------------
.. flow.rst  Cecina-TCR implementation flow
.. ---------------------------------------------------------------------------

=====================================
Cecina-TCR implementation flow
=====================================

1 Design of the flow
====================

The block is implemented flat as ``cecina_tcr`` on sky130_fd_sc_hd with six
kit SRAM macros. The flow is a chain of stages under make. Yosys maps the RTL,
OpenROAD runs each later stage in a session of its own, and Python scripts on
OpenDB place the macros and pins, swap and stitch the scan flops and move
the SRAM read registers to their pins. Every stage reads the database that the stage
before it wrote and writes its own under ``build/flow/``.

A stage runs again only when the content of its inputs changes. Each stage
keeps a hash of its scripts, settings, constraints and the hash of the stage
before it (``build/flow/STAGE.hash``). The hash file is rewritten only when its
value changes, so make compares real changes and never file dates. OpenROAD
runs on eight threads in every stage (``set_thread_count`` from
``flow/settings.tcl``), so runs repeat.

The stages and their make targets are listed below.

======================  ==============================  =======================================
Target                  Writes                          Steps
======================  ==============================  =======================================
``kit``                 ``kit/``                        run-time technology views
``synth``               ``synth.v``                     Yosys at ss_100C_1v60, unit report
``floorplan``           ``floorplan.odb``               outline, macros, pins, rows, taps, scan swap
``pdn``                 ``pdn.odb``                     rails, straps, SRAM rings, grid check
``global_place``        ``global_place.odb``            global placement, configuration and SRAM
                                                        read registers, scan chains, fan-out
                                                        trees, legalization
``place``               ``place.odb`` and reports       electrical and setup repair, detailed placement
``layout_png``          ``layout.png``                  picture of the placed block
``ci-flow``             ``logs/ci_*.log``               the flow through global placement and its checks
``flow-checks``         ``build/flowchecks/``           checks beyond sign-off, and
                                                        ``flow-checks-bad`` on broken inputs
``cts`` ... ``finish``  ``cts.odb`` ... ``final.gds``      clock trees, routing, final views (section 12)
``signoff``, ``early``  ``build/signoff/...``           the sign-off command on the configuration
======================  ==============================  =======================================

``make place`` builds everything up to the placed database. ``BUILD`` and
``DESIGN_JSON`` select another build folder and file list. ``CELL_AREA_UM2``
overrides the synthesized cell area that sizes the core, for trial runs on a
partial netlist only.

A run restarts from the stage whose inputs changed. After an edit of
``grt.tcl``, for example, ``make signoff`` keeps ``cts.odb`` and runs global
route and every later stage again. The hashes also cover the file names that
they read, among them the build folder's, so a database copied into another
``BUILD`` folder does not count as built there. A side run that starts from a
saved stage therefore runs that stage's script by hand, with the
``ODB_IN``, ``ODB_OUT``, ``SDC`` and ``REPORT_DIR`` settings of its Makefile
rule, and writes into its own folder. ``FLOW_THREADS`` sets the thread count
of such a run; the closing run keeps the pinned counts (eight, and twelve in
detailed route), since the placer and the router give other results on
another count.

2 Technology set-up
===================

``flow/scripts/setup_kit.py`` writes the run-time views into ``build/flow/kit``
from the installed kit. It only tightens or removes, so the kit's decks still
apply to the layout.

==========================================  ====================================  ==========================================
View                                        Source                                Change
==========================================  ====================================  ==========================================
``sky130_fd_sc_hd.tlef``                    platform LEF that sign-off reads      via resistance per cut added from the
                                                                                  nominal kit LEF (mcon 9.3, via 4.5, via2
                                                                                  and via3 3.41, via4 0.38 ohm), li1 sheet
                                                                                  resistance raised from 12.2 to 12.8 ohm
``sky130_sram_*.lef``                       kit SRAM LEF                          ``ANTENNAGATEAREA 0.06`` on every input
                                                                                  pin, LEF version 5.7
``sky130_sram_*.lib``, ``*_fast.lib``       kit SRAM Liberty (TT, 1.8 V, 25 C)    0.04 ns ``max_transition`` removed from
                                                                                  ``addr0``, ``addr1`` and ``wmask0``
``lifted_pins.txt``                         (written)                             the pins whose limit was removed
==========================================  ====================================  ==========================================

The technology LEF keeps every layer, so met5 remains available to the power
grid. Signal and clock routing is restricted to met4 and below by
``set_routing_layers`` in each stage instead, because a LEF without met5 would
stop the grid's straps.

The SRAMs' 0.04 ns input limit stops ``repair_design`` at the slow corner.
Without it these pins fall back to the library's default limit of 0.5 ns, and
sign-off holds them to the SDC's limit of 0.75 ns. The floorplan stage writes
``build/flow/macro_pins.toml``, which names each instance's lifted pins for the
sign-off configuration's ``[[timing.macro_pin]]``.

The kit has typical views of the SRAMs only. No slow or fast views are derived,
because no characterization data exists to scale them from, and sign-off times
the typical view with a 10% derate at every corner. The flow reads that same
view at both corners with the same derate (``constraints/common.sdc``). The
fast-corner copy differs only in its library name, because OpenSTA reads a
library name once. Every SRAM figure in the reports therefore rests on the
typical view and is an estimate.

3 Cell lists
============

The cell lists are plain files in ``flow/cells``, one cell or pattern per line
with its reason.

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
``dont_use.txt``            probe, low-power and tri-state cells, the kit's DRC exclusions
                            (the ``_0`` sizes, ``buf_16``, ``fa_4``, ``mux4_4``, ``xor3``,
                            ``xnor3``, ``clkdlybuf4s15_1``, ``clkdlybuf4s18_1``), the enable
                            flop with an inverted output and its twin, flops with both set
                            and reset
``synth_dont_use.txt``      scan flops (``sdf*``, ``sedf*``), clock gates, clock and delay
                            cells, latches, full and half adders, kept out of synthesis only
``clock.txt``               ``clkbuf_16``, ``clkbuf_8``, ``clkbuf_4``, ``clkbuf_2``,
                            ``clkinv_8``, ``clkinv_4``
``hold.txt``                ``dlygate4sd1_1`` to ``dlygate4sd3_1``, ``clkdlybuf4s25_1``,
                            ``clkdlybuf4s50_1``, ``buf_1``
``tap.txt``                 ``tapvpwrvgnd_1`` at 14 um
``fill.txt``                ``decap_12`` to ``decap_3``, then ``fill_8`` to ``fill_1``; the final fill takes only the ``fill`` cells
``scan.txt``                each flop and its scan twin
==========================  ==============================================================

Synthesis may use the enable flop ``edfxtp_1``, which the scan swap turns into
``sedfxtp_1``. That twin costs about 0.39 ns at the slow corner against 0.18 ns
for a plain scan flop, which the storage paths can afford, and it saves the
hold multiplexer in front of every stored bit. Full adders are excluded from
synthesis because one takes about 1.2 ns at the slow corner.

4 Per-layer RC
==============

``flow/rc/layer_rc.tcl`` sets the wire RC that placement, the clock tree,
their repairs and global route use. It holds two fits against OpenRCX on a
routed block, both written by the RC-fit check (section 14,
``check_rc_fit.py``), and the start values that came before them are kept in
its header. The start values model each layer as a minimum-width wire with a
neighbour on each side one free track away, between the layers below and
above it: capacitance per micron is twice the coupling plus the ground term
of the kit's OpenRCX rules at that spacing, and resistance is the rules'
``RESOVER`` value. The slow corner takes the ``max`` rules and the fast
corner the ``min`` rules, as sign-off does.

The two fits serve two kinds of estimate.

- **A micron of routed wire.** Capacitance is fitted by least squares over
  the routed nets, from each net's routed length per layer to its extracted
  total, and resistance likewise after the vias. Run 016's fit over 107,702
  nets came out 24 to 50% above the start values, because routed wires run
  beside more neighbours than one free track leaves. Placement and the clock
  tree estimate Steiner trees with ``set_wire_rc -corner``: signals on the
  mean of this fit's met2 and met3, clocks on the mean of met3 and met4.
- **A micron of the global-route estimate.** ``estimate_parasitics
  -global_routing`` lays each layer's guides, less one gcell a run, and on
  met1 a wire from every pin to its gcell's centre, which the guides do not
  show (run 025: 1,419,000 um, 42% of the estimate's met1). Its rows, the
  ``set_layer_rc`` metal rows of the file, are each layer's extracted
  capacitance and resistance over the estimate's own length on that layer.
  met1's capacitance thus comes out at 0.63 times a micron of routed met1.
  Run 025's probe block, the global and detailed route of run 024's flow
  (112,601 nets), gave the rows now in the table.

======  ============  ==============  ==============  ==============  ==============  ==============
Layer   Spacing (um)  C max start     C max routed    C max global    C min global    R max global
                      (fF/um)         (run 016)       route (025)     route (025)     route (ohm/um)
======  ============  ==============  ==============  ==============  ==============  ==============
li1     0.765         0.0903          0.0903          0.0903          0.0756          91.0
met1    0.56          0.1432          0.1775          0.1121          0.0962          1.058
met2    0.84          0.1166          0.1748          0.1809          0.1394          1.793
met3    1.05          0.1640          0.2121          0.2092          0.1758          0.227
met4    1.5           0.1303          0.1791          0.1608          0.1358          0.216
======  ============  ==============  ==============  ==============  ==============  ==============

li1 carries no routing: the estimate puts nothing on it (doubling its row
changes no net), and it keeps its start values. Vias use the kit's nominal
resistance per cut, the values that the IR check uses.

Up to run 024 the global-route rows were run 016's routed-length fit, and the
RC check took a layer's estimate as its guide length times the table. On
that reading runs 018, 021 and 024 all came out alike: met1 -9.1%, met2
-4.6%, met3 +1.6% and met4 +10.4% at ss in run 024, the timer's total +16.0%
at ss and +17.8% at ff, and one of the 500 worst path delays +10.6%
(``runs/reports/024_flowchecks.txt``). A probe of run 018 had placed the
total's excess on short nets, in the pattern of a wire from each pin to its
gcell's centre. Run 025 (``runs/025_rc_geometry.rst``) measured the
estimate's share on each layer by doubling one row at a time: the shares add
up to the timer's total, and the whole excess, 252 pF at ss, is on met1,
whose estimate was +58.3% over extraction and not -9%. The gcells, fifteen
met2 pitches (6.9 um), follow the tracks, and this OpenROAD has no option for
their size, so the pin wires cannot be shortened; the global-route rows were
fitted to them instead. In-sample, on run 025's probe block, every layer then
came within 0.1%, the total within -2.2% and the path delays within +4.7%.

Run 026 (``runs/026_signoff.rst``), the whole flow on that table, measured
the result out of sample on its own final block (112,674 nets); its
``flow-checks`` passed all six checks (``runs/reports/026_flowchecks.txt``,
``026_rc_fit.rpt``):

======  ==========  ==========  ==========  ==========  ==========  ==========
Layer   ss GR (pF)  ss RCX      ss diff.    ff GR (pF)  ff RCX      ff diff.
======  ==========  ==========  ==========  ==========  ==========  ==========
met1    374.8       377.5       -0.7%       321.4       323.4       -0.6%
met2    328.6       328.1       +0.2%       253.3       252.7       +0.2%
met3    414.0       413.4       +0.1%       347.8       347.5       +0.1%
met4    45.1        44.5        +1.3%       38.0        37.6        +1.1%
total   1,162.5     1,189.1     -2.2%       960.5       975.6       -1.5%
======  ==========  ==========  ==========  ==========  ==========  ==========

Over the 500 worst setup paths global route's data path delay was at most
5.3% longer than extraction's (``u_engine0.u_llr.level_2_q[0][13]``), and
none was beyond 10%. The fit that run 026's check wrote moves no metal row
by more than 1.3%, so the table stands. The result passes. Run 028, the
closing run, has the same global route. Its final block differs from run
026's only by its ECO, and it gives the same figures to 0.1 points (met1
-0.7% at ff, total -1.6% at ff; ``runs/reports/028_rc_fit.rpt``).

The three attempts at this result, in order: run 011's routed-length fit
(26 to 36% above the start values; on run 016, 13% heavy on met3 and met4),
run 016's routed-length fit (runs 018 to 024: the figures above), and run
025's fit to the estimate's geometry (run 026).

Up to run 011 the flow used ``set_wire_rc -layers`` there, which takes the
layers' values from the technology and not from the corner tables that
``set_layer_rc -corner`` writes, so only the global-route estimates read the
table. A side run with the fitted table and ``-layers`` gave placement and
the clock tree the same figures to the last digit as run 011, and a probe on
run 011's placement showed the cause: with either table
``u_decoder.block_phase[5]`` was estimated at 14.0 fF of wire, and with an
explicit ``set_wire_rc -corner slow`` of 2.0e-4 pF/um at 34.0 fF. Placement,
the tree and their repairs had thus worked on wires about half as heavy as
extracted, which the margins check shows as stage slack far above sign-off's
(section 14).

The repair buffers show the weight of the wires. Placement's ``repair_design``
put in 10,148 buffers in run 011, 17,224 with the start table set per corner
(run 013) and 26,416 with the fitted table (run 014). The clock tree's mean
insertion at ss rose from 4.93 ns (run 011) to 5.61 and 7.15 ns with the
stock tree, which led to the trunk of section 12.2.

5 Stage margins
===============

A stage margin is the amount by which a stage's setup slack may be better than
the sign-off slack at the same endpoint. The slack at a stage, less its margin,
must never be better than the sign-off slack at the endpoints of the 500 worst
setup paths. The margins are set in ``flow/margins.tcl`` and are fixed before
the run that they judge, from the differences that the run before measured.
Each stage repairs setup to a target of its own, also in that file, since the
largest difference falls on few endpoints and repairing every path to it
would only cost area.

Each margin is the largest difference that an earlier run measured at its
stage, with that run's margin added back, plus 0.05 ns where the ECO's own
setup repair may move sign-off slack, rounded up to 0.05 ns.

=================  ==========  ==========  =============================================
Stage              Margin      Repair to   Largest difference, run and endpoint
=================  ==========  ==========  =============================================
placement          1.85 ns     0.45 ns     1.846 ns, run 021, ``u_output.dec_data[0]``
after CTS          1.30 ns     0.60 ns     1.287 ns, run 021, ``u_output.byte_index[3]``
global route       0.80 ns     0.10 ns     0.732 ns, run 030,
                                           ``u_output.sts_code_lock``, plus 0.05 ns
hold (every one)   0.05 ns     0.05 ns     not measured by the check
hold, clk_core     0.15 ns     0.15 ns     global route only (``port_hold_margin``)
data inputs
=================  ==========  ==========  =============================================

The placement and tree margins include the cost of a ``dlygate4sd3_1`` of
1.17 ns at ss that the ECO's hold repair put behind the input ``dec_ready``
in run 021, which no stage before the ECO timed. The global-route margin
leaves the paths from ``dec_ready`` out. The clk_core data inputs
(``smp_valid``, ``smp_i``, ``smp_q``, ``dec_ready``) count their hold from
the mean clock arrival, and the output stage's registers are clocked after
it, so their hold paths end near the repair margin. The global-route stage
moves clock arrivals after its hold repair (roots, leaves and port
registers), and in run 030 it ended with the paths from ``dec_ready`` at
+0.009 ns at ff, under the 0.05 ns margin; the ECO then found them under
its margin on the extracted wires and laid a 1.1 ns cell behind the input,
which took 26 endpoints over the global-route margin by up to 0.372 ns.
The global-route stage therefore repairs the inputs' hold to 0.10 ns more
than the margin, which also covers the stage's clock trims after its repair
(up to 0.04 ns in run 029), so that a hold cell on these inputs stands in
the estimate that the margin judges and the ECO finds them clear. On run
029's tree (a side run of the stage at four threads), the paths from
``dec_ready`` then ended at +0.358 ns of hold at ff and +0.347 ns of setup
at ss at global route, against +0.009 and +1.468 ns in run 029.

At placement the clocks are ideal and the port budgets count from an ideal
mean arrival, so the tree's skew and its mean, which the budgets of the output
stage follow, are missing; the largest differences lie at the output stage
for that reason. After the tree only the wire estimate and the repairs of the
later stages remain, and at global route the detailed router's detours, vias
and coupling. Run 011, on wire RC about a third lighter than extraction, had
differences of up to 5.55 ns, and run 016, on the fitted table, up to 1.77 ns.

The SRAM arcs are timed from the same typical view with the same 10% derate in
the flow as in sign-off, so no part of any margin covers the SRAM model. The
margins assume that the typical view with that derate bounds the SRAM at the
slow corner. If it does not, every SRAM path's slack is optimistic by the
difference at every stage and at sign-off alike.

6 Constraints
=============

Constraints are written by mode and arranged by clock and interface. Both modes
source ``constraints/common.sdc`` for the port lists, drivers, loads, derates and
resets, and take their port budgets from ``at_mean_arrival`` after the clocks,
case analysis and loads are set.

=========================  ==============  ===========================================================
File                       Mode            Contents
=========================  ==============  ===========================================================
``func.sdc``               ``func``        ``clk_core`` 12.218 ns, ``pclk`` 50 ns, ``test_mode`` 0,
                                           ``scan_en`` 0, crossings, port budgets
``scan_shift.sdc``         ``scan_shift``  ``clk_core`` 50 ns, ``test_mode`` 1, ``scan_en`` 1, 20 ns
                                           on every port
``flow.sdc``               (flow only)     ``func.sdc`` with both test controls free, for repair
``common.sdc``             both            drive ``buf_4``, load 10 fF, max transition 0.75 ns,
                                           derates, resets
=========================  ==============  ===========================================================

The clocks are listed below.

============  ==========  ==================  ================  ==========================
Clock         Period      Setup uncertainty   Hold uncertainty  Mode
============  ==========  ==================  ================  ==========================
clk_core      12.218 ns   0.37 ns             0.05 ns           func
pclk          50 ns       1.5 ns              0.05 ns           func
clk_core      50 ns       0.37 ns             0.05 ns           scan_shift
============  ==========  ==================  ================  ==========================

The port budgets count from the mean clock arrival, with a minimum of 0 ns on
every port.

===============================================  ============  ===========  ============
Ports                                            Clock         Input (ns)   Output (ns)
===============================================  ============  ===========  ============
``smp_valid``, ``smp_i``, ``smp_q``              clk_core      4.9
``dec_ready``                                    clk_core      5.5
``dec_*`` outputs, ``sts_*``                     clk_core                   5.5
``paddr``, ``psel``, ``penable``, ``pwrite``,    pclk          27.5
``pwdata``
``prdata``, ``pready``, ``pslverr``              pclk                       27.5
``scan_in``, ``scan_out`` (func)                 clk_core      4.887        4.887
every data port (scan_shift)                     clk_core      20.0         20.0
===============================================  ============  ===========  ============

In ``func`` the scan pins keep the shift budget's share of the period (20 of
50 ns), because the scan flops' SCD check is timed in every mode.

Cell and net delays are derated by 5% early and late, and the SRAM cells by 10%
because they have a typical view only. The crossings between ``pclk`` and
``clk_core`` are bounded by ``set_max_delay -ignore_clock_latency`` of 10 ns in
each direction with ``set_false_path -hold``. ``rst_n`` and ``presetn`` are
asserted asynchronously and released through synchronizers, so they get the same
10 ns bound and no hold check. No clock groups and no full false paths are used
in a sign-off mode.

In ``func`` the APB registers are clocked through the clock multiplexer, which
case analysis holds on ``pclk``. OpenSTA's multiple-clock check ignores case
analysis, so ``pclk`` is restated at the multiplexer output as the generated
clock ``pclk_mux``, which the APB budgets and the crossings name. The resets
carry an input delay of 0 ns beside their bound, only so that ``check_setup``
does not report them.

``flow.sdc`` leaves ``test_mode`` and ``scan_en`` free, so the shift paths are
timed at the functional period and get hold repair. The two controls get a
30 ns bound there (the shift period less its 20 ns outside), because they change
only between shift and capture and ``scan_shift.sdc`` times them at 50 ns. With
``test_mode`` free, ``clk_core`` also reaches the APB registers through the clock
multiplexer, so that file alone cuts the APB pins' paths to and from
``clk_core``. Sign-off reads ``func.sdc`` and
``scan_shift.sdc`` only.

One multicycle path is set inside ``clk_core``. A register-file field takes
``reg_wdata`` at the end of the cycle after the strobe, under its registered
write enable, and the core port holds ``reg_wdata`` from the strobe until its
next access. The flow places the fields beside their loads (section 11), so
the write data crosses up to 4 mm of the die, which took 45 repeaters and
missed setup by 1.108 ns at global route in run 016. The paths from
``u_apb_core.reg_wdata`` to the data pins of the register file's flops
therefore get two cycles for setup, with hold at the launch edge. The APB unit
bench checks the condition in every cycle: it fails if ``reg_wdata`` changes
while a write enable is high, and ``make unit-apb-bad`` shows it failing on a
copy of the core port that changes ``reg_wdata`` after the strobe.

7 Synthesis
===========

``flow/scripts/synth.tcl`` reads the file list, include folders and defines of
``design.json`` with ``read_slang --keep-hierarchy``, with the kit cells and both
SRAMs as black boxes from their Liberty. Assertions are ignored, and the ``VERBOSE`` parameter
that the SRAM wrappers pass to the kit's simulation model is accepted without a
matching parameter on the black box. Adders of the ACS recursion
(``synth_prefix_modules``: ``acs``, ``acs_candidate``, ``state_metric_unit``) are
built as Kogge-Stone prefix trees, and every other adder as a ripple chain.
Registers are split per bit and renamed after their outputs before
``dfflibmap``. The metric registers of ``state_metric_unit``
(``synth_plain_flop_modules``) are kept as plain flops with the enable in the
logic, because as ``sedfxtp_1`` they would add about 0.32 ns of setup to the
ACS loop (0.64 against 0.32 ns for ``sdfxtp_1``) without saving a gate in front
of D.

ABC maps against ss_100C_1v60 with both don't-use lists in two passes. The
modules of the ACS loop and the LLR unit (``synth_speed_modules`` in
``flow/settings.tcl``: ``acs``, ``state_metric_unit`` and ``llr_unit``) are
mapped first by
``flow/scripts/abc_delay.script``, the classic delay mapper with sizing against
a ``buf_1`` driver and a 5 fF load. Everything else is mapped by ABC's default
script with a 12,218 ps delay target. The split is needed because ABC's default
delay mapping turns the prefix adders back into ``maj3`` ripple chains, which
its own delay model judges fast enough. On a test netlist of 32 ACS units this
took the loop from 15.8 ns to 6.2 ns before placement, for 1.5 times the area
of those units. The LLR unit's three-operand path sums came out of the default
script as seven ``maj3`` stages (5.0 ns at ss), and with 3.5 ns of wire in
front of them missed setup by 1.077 ns at global route in run 016 (31
endpoints in engine 1). Gates get public names before flattening, so every cell keeps
its instance path and the floorplan finds units by name.

The hierarchy is kept up to the per-unit report (``synth_units.rpt``, cells,
area and flops per unit) and then flattened. ``stat -top`` fails on the macro
wrappers in this Yosys, so the report adds the per-module figures itself.
``--keep-hierarchy`` is marked experimental in ``read_slang``. If it fails on the
RTL, ``--best-effort-hierarchy`` is the fallback.

8 Floorplan
===========

8.1 Outline
-----------

The outline is held at the one that the specification's 46% gave on the
netlist at RTL freeze: a die of 4,881.52 by 1,237.60 um (6.04 mm2, a 4:1
slot), set as ``die_size`` in the settings, with the core 10 um inside it on
the row and site grid. ``flow/scripts/floorplan.py`` reports the utilization
that the netlist gives in it, with each flop counted at its scan twin's area
and the taps at a share t = 0.46 / 28 = 1.64% of the row area. With macro area
M, cell area C and core area A it is

    u = (M (1 - t) + C) / A + t

The outline was first sized by solving this for A at u = 46%, which gave the
same die on the frozen netlist (45.98% by the check of section 14, run 011).
Held fixed, it no longer grows with later RTL changes, and the limits' goal
on the die area (at most 6,060,000 um2) holds. The die adds 10 um on every side
for the pins.

8.2 Regions and macros
----------------------

The regions follow the data from west to east. Each logic region gets the
width that puts its units, at their synthesized area with scan twins, at one
common density, with floors of 600 um for the front end and 500 um for the
output region (``region_units``, ``front_end_min_width`` and
``output_min_width``). A narrower fence stalls global placement. The
extrinsic macros stand at the west end of the decoder core, so that the
engines get one unbroken area each and no fence encloses a macro. Each macro
column has a 30 um keep-out on both sides, in which the rows are cut. The
regions of run 005 are listed below.

=================  ===============  ======================================================
Region             Width (um)       Contents
=================  ===============  ======================================================
front end          599.8            sample input to symbol writer, 17.1% dense
symbol buffer A    683.1 + 2 x 30   ``sym_lo_a`` (N), ``sym_hi_a`` (FS)
decoder core       2,276.6          ``ext_lo`` (N), ``ext_hi`` (FS) at its west end, then
                                    both engines, decoder control and estimator, 40.7%
symbol buffer B    683.1 + 2 x 30   ``sym_lo_b`` (FN), ``sym_hi_b`` (S)
output and APB     500.1            output stage, register file, APB bridge, 12.6%
=================  ===============  ======================================================

The macros are found by master and by the name of their wrapper instance. Each
sits 30 um from its long core edge, so the strip between macro and edge holds rows with
taps for the port 1 data. The top edge of every macro is then moved towards
the channel onto 0.8 um above a multiple of 6.9 um, where SRAM pins were seen
to route, so the edge distance is 30 to 36.9 um. The channels follow from the
core height h as h - 60 - 2 x 416.54 um for the symbol pairs and
h - 60 - 2 x 446.46 um for the extrinsic pair, less the grid step: 314.9 and
257.3 um at the 1,215.8 um core of run 005. The symbol channels carry the
clock trunk, the register bus and the writer's path to block B. They get no
blockage, because global placement counts a blockage as fixed area in every
fence; the fences keep the units out of them.

8.3 Pins
--------

Signal pins are placed on met3 on the short edges only. The west edge holds
``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``smp_*`` and ``scan_in``, and
the east edge holds ``dec_*``, ``sts_*``, ``pclk``, ``presetn``, the APB pins and
``scan_out``. ``scan_in[i]`` and ``scan_out[i]`` sit at the middle of the i-th of
eight bands of the core height, and the other pins of an edge form one block at
its middle, 2.72 um apart.

8.4 SRAM read registers
-----------------------

Each SRAM output feeds one capture flop with no logic between them (the
wrappers' read registers). Global placement put these flops beside the logic
that they feed, up to 2,700 um from their macro, so that nets from the pins on
a macro's outer edge crossed the macro on met4, the only layer it leaves free.
After global placement ``sram_registers.py`` moves each one to its ``dout`` pin,
just outside the cut rows of the macro's edge, and legalization keeps it
there. The long wire is then on the register's output, with a full period,
rather than on the read data, which arrive after the falling edge.

The rows above and below each macro are cut back 10 um
(``macro_row_halo``), so that the pins on the macro's long edges keep room for
their wires.

The ACS units have no guide. Squeezed into square guides at 45% and 60%
density they left rings of overflow at global route (section 13), and without
a guide placement keeps the ACS loop at +3.96 ns (three-pass probe on this
netlist at placement).

9 Power grid
============

The grid is built by ``flow/scripts/pdn.tcl`` and is listed below.

========  ==============================  ======================  ==============
Layer     Shape                           Width and pitch (um)    Connects
========  ==============================  ======================  ==============
met1      rails on every row              0.48                    cells
met4      vertical straps between macros  1.6 at 56.0             met1, met5
met5      horizontal straps, whole die    3.2 at 54.4             met4, SRAM rings
========  ==============================  ======================  ==============

The met5 straps stand for the chip grid and carry the block's ``VPWR`` and
``VGND`` pins. The SRAMs' ``vccd1`` and ``vssd1`` connect to ``VPWR`` and ``VGND``,
and their met4 rings join the met5 straps in a macro grid. The core's met4
straps stop 5 um short of each macro's long edges (the macro grid's halo), so
that the pins there keep room for their wires. The stage ends with
``check_power_grid`` on both nets. Static drop (3% per rail, each SRAM at 4 mW)
is measured by sign-off.

10 Scan
=======

After the floorplan, ``scan_swap.py`` replaces every flop with its scan twin
from ``flow/cells/scan.txt``, connects each SCE to ``scan_en`` and keeps the
instance name. A flop without a twin stops the stage. After global placement,
``scan_stitch.py`` splits the scan flops by height into eight bands of equal
count, one for each ``scan_in`` pin in order of height, and walks each band from
west to east in columns a quarter of the band high, up and down in turn. The
chains are balanced to one flop. A chain whose last flop is a synchronizer's
first stage (its D comes from a flop on another clock net or from a tie cell)
ends on the nearest flop before it instead. The chains go to ``scan_chains.txt``
and their summary to ``scan_chains.rpt``. No lockup latches are added, so a
chain that crosses from ``clk_core`` into the APB domain relies on hold repair
with ``flow.sdc``.

11 Placement
============

Global placement runs at a target density of 0.50 with ``flow.sdc``. ``fences.py`` first gives each unit an exclusive
fence in its region (``gpl_fences``): the front end west of symbol buffer A,
engine 0 in the north and engine 1 in the south part of the decoder core east
of the extrinsic macros, the decoder control in a 240 um strip between them,
the estimator in the channel between the symbol-B macros, next to the data
that it reads, and the output stage, register file and APB bridge east of
symbol buffer B. ``release_fences.py`` removes the fences after global
placement, since repair buffers would join no group and be pushed out of them.
With the fences, the default ``max_phi_coef`` of 1.05 diverged (GPL-0307),
so it is 1.03. Without them, run 004 placed the front end at the east edge and
spread engine 0's storage over the west region, and missed by 3.1 ns (run 005
record). It runs without its timing-driven passes (``place_timing_driven`` 0),
because their repair does not finish in useful time at this size (section 15). ``conb_1`` gets one site of
padding on each side to avoid npc.2. Nets above the fan-out tree threshold are
marked don't-touch during global placement, so that timing-driven passes, where
enabled, leave them to their own trees. The configuration registers, the
SRAM read registers and the chains follow.

The register file is fenced with the APB end, where its address decode and
read multiplexer belong. A configuration register whose loads lie more than
1 mm away then fed the front end 4.3 mm off through eleven repeaters and
missed setup by 0.56 ns at global route (run 008). ``config_registers.py``
moves each such register, with the enable multiplexer in front of it, to the
centre of its loads, so that only the write data crosses the die, on a plain
wire with two cycles (section 6). Unfenced, the register file's decode went
west with the registers, and the read-back then crossed the die twice and
missed by 1.38 ns (run 009). The read-back now comes from shadow registers
that stay in the register file. A write enable whose loads lie more than 1 mm
away moves half way from its decode to their centre, since it has one cycle
for each leg: at the APB end, ``write_ctrl`` to ``rx_en`` missed setup by
0.521 ns at global route (run 016).

``repair_design`` strings a net of thousands of loads into one chain of
repeaters, which put 60 buffers and about 30 ns between ``scan_en`` and its last
scan flop on a 2,000-flop test netlist. ``fanout_tree.py`` therefore removes the
buffers of the timing-driven passes and gives every non-clock net with more than
32 loads (``scan_en``, the synchronized resets, wide enables, the LIFO and
boundary store word selects) a tree of ``buf_8`` by location, each buffer
driving at most 24 loads at their centre. That netlist got ``scan_en`` to its
flops in two levels. Loads beyond a macro's outer edge and those in the channel
beside it go to separate groups, since a group's net would otherwise cross the
macro. The threshold is low because synthesis leaves word selects
of 33 to 100 loads on single-strength gates (``nor3b_1``, ``and3b_1``), whose
slews reached 30 ns before repair. ``clear_macros.py`` moves any cell
left on a macro or its halo to the nearest edge of that keep-out, since fan-out
buffers go to the middle of their loads. ``legalize.tcl`` then connects the
supplies of the cells added so far and legalizes, so that the grid check in CI
sees every cell on a row.

``place.tcl`` holds the register sizes (see section 15), puts a ``buf_4`` at
every data port with ``buffer_ports`` (run 010 left 71 ports straight on logic,
which sign-off's ``port_buffers`` item fails; run 011 got 74 input and 70
output buffers), runs ``repair_design`` with 10% slew and capacitance margins,
detailed placement, ``repair_timing -setup`` with the placement margin,
detailed placement again and ``check_placement``. Signals route on met1 to met4 and clocks
on met3 to met4.

The reports of the placed block are listed below.

==========================  =================================================================
Report                      Contents
==========================  =================================================================
``place_wns.rpt``           WNS and TNS at ss_100C_1v60 with ``func.sdc``, OCV and uncertainty
``place_groups.rpt``        worst path of each group: ``acs_loop``, ``sram_read``, ``port_in``,
                            ``port_out`` and the clocks
``place_paths.rpt``         the same paths in full
``place_density.rpt``       utilization, decoder core density map in 50 um bins, guide fill
``place_electrical.rpt``    slew, capacitance and fanout violators
``layout.png``              picture of the placed block
==========================  =================================================================

``make placement_picture`` draws the legalized global placement with each cell
coloured by its unit into ``doc/images/cecina_tcr_placed.png``.

12 Clock tree, routing and GDS
==============================

12.1 Stages
-----------

Six stages follow placement. Each reads the database of the stage before it
from ``build/flow/`` and writes its own, and each hash covers the previous
stage's hash and the stage's scripts, so a change of the settings or the SDC
reaches them through the earlier stages' hashes. The stages are listed below.

============  =====================  =======================  ==========================================
Target        Script                 Writes                   Steps
============  =====================  =======================  ==========================================
``cts``       ``cts.tcl``            ``cts.odb``              trunk and taps, trees under them, trunk
                                                              loads re-hung, wide leaves split,
                                                              branches, roots and leaves balanced, test
                                                              clock tap, port registers, SDC read
                                                              again, setup and hold repair, detailed
                                                              placement
``grt``       ``grt.tcl``            ``grt.odb``              global route, repair on its parasitics,
                                                              roots, leaves and port registers again,
                                                              antenna repair
``route``     ``route.tcl``          ``route.odb``            detailed route to ``route_end_iteration``,
                                                              antenna rounds
``eco``       ``eco.tcl``            ``eco.odb``              extraction in a session of its own, then
                                                              clock-net splits, slew, setup and hold
                                                              repair on it, rerouting the nets whose
                                                              pins changed and those with markers, one
                                                              antenna round
``skew``      ``skew_eco.tcl``,      ``skew.odb``             registers above the tree's leaves moved to
              ``eco.tcl``                                     the nearest leaf, route of the changed
                                                              nets (section 12.5)
``finish``    ``finish.tcl``,        ``final.odb``,           filler cells, supplies, DEF, netlist,
              ``gds.py``             ``final.gds``            extraction per corner, final timing, GDS
============  =====================  =======================  ==========================================

``flow/scripts/stage_procs.tcl`` holds the hold repair and the reports that the
stages have in common. The stages after ``cts`` set ``clock_tree_built`` before
the SDC is read, so that the port budgets count from the registers' mean clock
arrival (section 6), and they propagate every clock.

12.2 Clock trees
----------------

``clk_core`` enters at the west pin, and its free registers spread over the
whole 4.9 mm of the die, while the 16,000 engine registers sit behind the
clock gate ``u_engine_gate.u_icg`` in the decoder core. Built by the tree
builder from one root, the free registers' H-tree ran level wires of over a
millimetre. On the fitted wire RC (section 4) that tree came out at a mean
insertion of 7.15 ns and a spread of 0.94 ns at ss (run 014, first tree), and
up to run 011, on wires half as heavy as extracted, its 0.40 ns spread after
the tree became 2.2 ns after extraction.

``cts.tcl`` therefore builds the distribution itself and leaves the local
trees to the builder:

- the free registers are cut into columns ``cts_tap_pitch`` (600 um) wide,
  and each column gets a ``clkbuf_16`` tap at the centre of its registers
  (nine taps);
- a trunk of ``clkbuf_16`` repeaters, one every ``cts_root_repeat`` (700 um),
  runs east from the pin along the middle of the core, and the taps, the
  engine clock gate and the clock multiplexer's test input hang on the trunk
  segment at their x;
- the trunk's segments get a non-default rule of twice the width and spacing
  on every layer;
- the tree builder then builds one tree under each tap and under the gated
  and APB clock nets (``-clk_nets``), so that it does not buffer the trunk
  again;
- each trunk load is then hung again on the segment at its x after the
  build, since the builder moves the root buffers that it is given. In run
  018 it moved the engine clock gate 780 um west while the gate stayed on the
  segment of its old x; that segment's wire ran 1,590 um and gave the gate's
  clock pin 274 ps at tt. Re-hung, on run 018's placement, the engine tree's
  mean at ss fell from 6.15 to 4.91 ns (tree trial 1, below).

A leaf net whose sinks span more than ``cts_leaf_span`` (300 um, width plus
height) is then split. Run 018's 87 clock pins over the 150 ps slew limit at
tt (worst 262 ps) all sat on such nets: small trees whose last level drove
registers on both long edges of a macro, and the leaves that the SRAM clock
pins had joined, which spanned up to 1,120 um. The sinks are cut at the
widest gap along the longer side until each group fits; the group with the
most sinks stays on the driver, and each other group gets a driver at the
same depth of the tree: a sibling of the nearest leaf driver of the same
root, fed from that driver's input, if that driver is within
``cts_leaf_span`` of the group, or otherwise a pair, the first fed where that
leaf's parent is fed and placed half-way, the second at the group. Run 019's
ECO split added a level below the leaf instead and spread the leaves by
1.28 ns (section 12.5). A leaf driver further than ``cts_leaf_reach`` (150 um)
from its registers' centre then moves to that centre.

Each tree is then balanced within itself, from the leaves up
(``branch_trim``). The builder balances each tree on its own wire model; on
run 018's placement with the wide leaves split, the branches one level above
the leaves of ``clk_tap_0`` arrived between 5.20 and 5.57 ns at ss. At each
height, every branch net, whose loads are all clock buffers, gives each child
whose subtree's mean arrival lies more than ``cts_branch_tolerance`` (0.10 ns)
before its latest sibling's a delay cell ahead of the child's driver, and the
trees are timed again before the next height. On that placement the trim put
in 118 cells over six heights.

The trees' roots are then balanced. The latest root's mean arrival at ss
sets the target, and every earlier tap gets a delay cell ahead of it, or an
earlier gate one at its output, chosen by how early it is (``clkdlybuf4s50_1``
about 0.85 ns, ``clkdlybuf4s25_1`` about 0.5 ns, ``clkbuf_2`` about 0.2 ns at
ss), until every root is within ``cts_gate_tolerance`` (0.15 ns). In run 014 the
roots stood between 2.51 and 5.57 ns before and between 5.32 and 5.63 ns after
five rounds; the engine tree was the latest. A leaf trim follows: every leaf
net whose registers' mean arrival lies more than ``cts_leaf_tolerance``
(0.15 ns) before a reference arrival gets a delay cell ahead of its driver,
in up to three rounds. A net that also drives clock buffers is not trimmed,
since delaying it would delay the branch below it. Late leaves cannot be
sped up this way: the builder already uses ``clkbuf_16`` throughout. The
reference was the median of all sinks up to run 018; it is now their
``cts_leaf_quantile`` (0.75), so that the early side is pulled up towards a
late tail that no buffer can speed. The branch and leaf trims take the delay
cell whose delay at ss is nearest the need (``clkbuf_2`` below 0.35 ns,
``clkdlybuf4s25_1`` below 0.675 ns, ``clkdlybuf4s50_1`` above); the leaf trim's
former thresholds (0.25 and 0.45 ns) overshot by up to 0.4 ns, and with the
branch trim ahead of them widened the spread from 0.51 to 0.57 ns (tree
trial 3). Global route trims the early leaves again in one round on its own
parasitics (section 12.3).

The tree stage's changes after run 018 were tried on run 018's placement
(``place.odb``), each as the whole ``cts.tcl``; the arrivals below are all
register clock pins of ``clk_core`` at ss on placement parasitics after the
stage, from ``check_clock_skew.tcl`` (sink skew; trial 1's database was not
kept, and its figures come from a probe of the same pins that is not part of
the flow), and the slews from a probe of every clock pin at ss, also not part
of the flow. Run 021, the first full run with trial 4's code, placed the
block exactly as run 018 did, and its tree stage gave trial 4's figures.

=====  ====================================================  ==============  =========  =========  ===============
Trial  Tree stage                                            ss arrivals     ss skew    ff skew    Clock pins over
                                                             (ns)            (ns)       (ns)       200 ps at ss
=====  ====================================================  ==============  =========  =========  ===============
018    run 018's own                                         5.912 to 6.528  0.615      0.345      85
1      wide leaves split, siblings fed by their own parent,  5.013 to 5.541  0.528      --         0
       trunk loads re-hung
2      siblings of the nearest leaf or pairs, leaf trim      5.064 to 5.590  0.526      0.262      0
       against the upper quartile (e04c99b)
3      and the branch trim                                   5.233 to 5.707  0.474      0.221      0
4      and the delay cell nearest the need (6365671)         5.174 to 5.538  0.364      0.172      0
=====  ====================================================  ==============  =========  =========  ===============


The clock-pin arrivals of run 014 after the stage, with placement
parasitics on the fitted table, are listed below against the builder's own
tree on the same placement.

======  ================  ======  ==========  ==========  ==========  ===========
Corner  Tree              Count   Min (ns)    Mean (ns)   Max (ns)    Spread (ns)
======  ================  ======  ==========  ==========  ==========  ===========
slow    builder's own     21,561  6.885       7.147       7.823       0.938
slow    trunk and taps    21,561  5.362       5.540       5.961       0.600
fast    builder's own     21,561  2.526       2.608       2.855       0.329
fast    trunk and taps    21,561  1.967       2.049       2.285       0.318
======  ================  ======  ==========  ==========  ==========  ===========

The twelve SRAM clock pins, which join the nearest leaves of the taps' trees
(below), arrived between 5.58 and 6.09 ns at ss, so that the spread over all
clock pins was 0.73 ns. The late end is the SRAM pins and a few leaves of the
front end and of the decoder in the symbol A region.

On the full runs the tree came out as listed below (``cts_clocks.rpt``,
``grt_clocks.rpt`` and ``final_clocks.rpt``, registers only). The picture of
run 021's tree is ``doc/images/cecina_tcr_clock.png``: the trunk in red, each
tap's branch in a colour of its own.

======  =========================  ==========  ==========  ==========  ===========
Run     Stage, ss                  Min (ns)    Mean (ns)   Max (ns)    Spread (ns)
======  =========================  ==========  ==========  ==========  ===========
016     after the tree             6.113       6.308       7.021       0.908
016     global route               7.137       7.339       7.918       0.782
017     after the tree             6.108       6.302       6.758       0.650
017     global route               6.620       6.900       7.629       1.009
018     after the tree             5.912       6.094       6.433       0.521
018     global route               6.447       6.657       7.068       0.621
018     final, extracted           5.725       5.997       6.504       0.769
021     after the tree             5.174       5.354       5.538       0.364
021     global route               6.047       6.189       6.551       0.504
021     final, extracted           5.437       5.640       6.035       0.598
======  =========================  ==========  ==========  ==========  ===========

The mean rises by 0.6 to 1.0 ns from placement parasitics to global route.
Up to run 018 the late end was the SRAM read registers on the macros' long
edges (section 15); in run 021 the latest register at global route is still
one of them (``sym_hi_b.p0_rdata[5]``), but the spread stays under the limit
through extraction. The picture is run 021's tree: the nets that still fan
out from the channels across the symbol macros are the builder's branch
nets, and the long vertical lines across the westmost macros to the die's
edges are the pairs that feed split groups of ``clk_tap_1``.

In test mode the APB registers take ``clk_core`` through the clock
multiplexer ``u_pclk_mux``. The builder hung the multiplexer's test input on
the top tree after its delay chain, 7.32 ns at the slow corner, so the APB
registers were clocked 2.7 ns after the mean and scan_shift missed hold into
them by 3.25 ns (run 010). ``cts.tcl`` moves the test input to the ungated
``clk_core`` buffer of the trunk, a tap or a tap's tree within
``cts_tap_reach`` (1,500 um) whose arrival, plus the multiplexer and the APB
tree measured on ``pclk``, comes nearest the ``clk_core`` mean; in run 014 that
was the first buffer of the east tap's tree at 4.61 ns, against 4.49 ns
wanted. The flow's SDC does not see these shift paths:
``clk_core`` stops at the multiplexer, whose output carries ``pclk_mux`` only.
A second generated clock there, for the flow's hold repair, was tried on run
010's placement and dropped: with both corners loaded it took the slow
latency up to the multiplexer at the fast corner too, and hold repair put
2.7 ns of delay on the crossings, which broke setup by 3.9 ns.

The port budgets count from the mean arrival, and sign-off allows a port
register 0.5 ns from it (run 010: 62 of 66 over, up to 0.85 ns early).
``stage_procs.tcl`` finds the registers that the data ports of ``clk_core``
reach or are reached from, and gives each leaf net's early ones a ``clkbuf_2``
on their clock pins until none is more than ``cts_port_tolerance`` (0.25 ns)
early: after the tree for up to ``cts_port_rounds`` rounds on placement
parasitics, and at global route in one round after the repair, since the two
estimates differ. In run 011 none of 54 was early after the tree, at a mean of
4.94 ns, and 19 were after the repair at global route, at a mean of 6.77 ns.
On an earlier attempt of the same run, one round took 17 early registers to
none. The buffers are made in the database (``insert_clock_buffer``), since
``insert_buffer`` stopped with a floating-point signal in the legalizer after
global route, and the early registers are found outside the incremental
route, since estimated inside it after the buffers were made,
``repair_design`` stopped with EST-0104 (inconsistent parasitics state).

The SRAMs launch their read data on the falling edge into rising-edge
registers, so their clock pins are balanced against the registers that capture
that data. The builder gave the twelve SRAM clock pins a tree of their own,
whose leaf nets each ran across two SRAMs (an SRAM's ``clk0`` and ``clk1`` lie
650 um apart), with slews of up to 0.49 ns at the slow corner. ``cts.tcl``
therefore takes the pins off ``clk_core`` before the build and connects each to
the nearest leaf of the taps' trees after it. Their slew was then at most
0.21 ns at the slow corner and 0.075 ns at the fast one (run 004), but the
nearest leaf can lie far from the pin: in run 018 the pins of ``ext_lo`` and
``ext_hi`` reached 362 ps at tt on leaves that spanned 980 and 1,120 um. The
wide-leaf split above now gives such a pin a driver of its own.

After the tree the SDC is read again, and setup is repaired against
``setup_margin_cts`` and hold against ``hold_margin`` at both corners. Hold
repair may use only the cells of ``hold.txt``. The setup repair skips buffer
removal, whose slew estimate stalled for over ten minutes on the first endpoint
once the tree was in place. The stage writes ``cts_tree.rpt``,
``cts_clocks.rpt`` (insertion delay and spread of the sinks of each clock and
corner), ``cts_timing.rpt`` and ``cts_paths.rpt``.

12.3 Global route
-----------------

Global route uses met1 to met4 with the capacity adjustments below, which are
set in ``grt.tcl`` only, because the placer would read them too and inflate
the cells. The unit fences of global placement keep the SRAM channels free of
logic.

======  ==========  ====================================================
Layer   Adjustment  Reason
======  ==========  ====================================================
met1    0.45        rails and pin access take much of the layer
met2    0.35        pin access
met3    0.10        long horizontal routes
met4    0.10        long vertical routes between the met4 straps
======  ==========  ====================================================

The router is given ``grt_passes`` (50) passes to remove overflow. If any
remains, the stage fails and leaves ``grt_congestion.rpt`` and
``grt_congestion_map.rpt``, the overflow summed in 200 um bins. A clean route
is followed by ``repair_design``, setup repair to ``setup_repair_grt`` and
hold repair on the global-route parasitics, an incremental route of the
changed nets, the roots', leaves' and port registers' balance (section 12.2),
and ``repair_antennas`` with ``diode_2``, five iterations and a 50% ratio
margin. The hold repair gives the clk_core data inputs ``port_hold_margin``
(0.10 ns) more than ``hold_margin`` (section 5), through ``flow.sdc``. A
second hold repair after the clock trims stopped with EST-0104
(inconsistent parasitics state) in every form tried: inside or outside an
incremental route, after a new estimate and after a whole new global
route. At 30% (run 010), 268
nets still broke the rule after detailed route and took three rounds of diodes
and routing, about 35 minutes each. The SRAM LEF copies carry ``ANTENNAGATEAREA`` on every input
(section 2), so the repair protects the nets into them too.

A first pass through the whole flow may go on with overflow:
``GRT_ALLOW_OVERFLOW=1`` stops the router after ten passes and keeps the route
with its overflow reported. It skips the timing and antenna repairs, because
on the overflowing route of run 007 ``repair_design`` had not finished its
first pass after 20 minutes and the antenna repair its first iteration after
40. Such a pass serves to show every miss at sign-off, not to close the block.

12.4 Detailed route
-------------------

``detailed_route`` runs for at most 15 iterations on twelve threads, a count
fixed in ``route.tcl`` because the result changes with it. In run 010 the
markers fell to 3 by iteration 11 and stayed there to the 64th, an hour of
routing that changed nothing; in run 011 they fell to 64 by the 15th, still
about 10 fewer an iteration. ``check_antennas`` follows. ``route.tcl`` can add
diodes with ``repair_antennas`` and route again for ``antenna_rounds`` rounds,
each about 35 minutes (run 010 needed three, 963 diodes, to clear 268 nets).
It runs none at present, for time: run 011's global route had put in 17,302
diodes at a 50% margin, and still 266 nets broke the rule after the router,
which sign-off's ``antenna`` check fails. Markers or antenna nets that remain
are printed as a warning and the database is still the stage's output, so
that the rest of the flow and sign-off run on it; sign-off's ``routing``,
``antenna`` and ``drc`` checks then fail on them. In a first pass
(``ROUTE_KEEP_MARKERS=1``) the router stops after 3 iterations. ``route.rpt``
gives the markers, the antenna nets, the signal wire length and the runtime.

12.5 Repair on the routed block
-------------------------------

``eco.tcl`` runs in five kinds of session, chosen by ``ECO_STEP``, each
writing what the next reads, so that the route can be started again without
the repair. ``extract`` extracts the routed block on its own, because
extraction drops the router's patches from the database. ``repair`` reads that
SPEF, times both corners, repairs the block in an incremental global route in
steps 1 to 5 below and writes ``eco_repaired.odb``. ``scan_hold`` repairs hold
in the scan_shift mode (step 6) and writes ``eco_scan.odb``. ``route`` runs
steps 7 and 8, and ``electrical`` step 9. ``flow/scripts/eco_rounds.sh`` runs
the route sessions and the electrical rounds after them, and copies the last
routed block to ``eco.odb``. The stage's own settings stand at the head of
the script, so that changing them reruns this stage only.

1. Leaf clock nets, whose loads are all registers, macros or clock gates,
   are split only when a load's slew exceeds the SDC's 0.75 ns. Run 019 split
   every leaf over 0.20 ns at ss, for the 150 ps clock-pin limit at tt; the
   worst clock pin stayed at 279 ps, the spread at ss rose from 0.769 to
   1.278 ns and two scan links cut between groups missed hold. Clock-pin slew
   is the tree stage's since then (section 12.2); run 021 needed no split.
2. The drivers of pins over their slew or load limit are sized up within
   their family (``upsize_slew_drivers``), which keeps their nets' extracted
   wires, to the SDC's 0.75 ns less ``max_slew_margin`` (0.675 ns): in run
   020 three pins that the session counted within 0.75 ns came out at
   0.771 ns after the route. ``repair_design`` is not run here, since the
   resizer times the nets that it changes on wire-load models (EST-0027):
   in run 019 it buffered a 712 um net with a ``clkbuf_1`` that routed to
   3.69 ns.
3. Setup repair to a 0.05 ns margin by ``repair_timing`` without pin swaps
   or buffer removal; its other moves (buffering, cloning, splitting loads)
   stay on, and where it ran in run 027 (round 4, step 9) it resized 3 cells
   and made no other move. A swap is
   timed here on the extracted wires of the pins before it, and on run 016's
   block 45 swaps and 5 resizes gave -0.445 ns in the session and -0.709 ns
   after the route. Then hold repair with the cells of ``hold.txt``, with the
   APB inputs' minimum delay set 0.3 ns below func's. Sign-off's scan_shift
   mode times their hold into the registers in test clocking, which
   ``flow.sdc`` leaves untimed, and run 018 missed it by 0.054 ns at ff where
   func passed by 0.080 ns. The driver sizing of step 2 runs once more.
   A driver that is still over and has no larger size then gets a
   ``buf_8`` beside it that takes its loads (``buffer_largest_drivers``): in
   run 021 five pins were left at up to 0.829 ns on such drivers, the worst
   an ``o21ai_4`` driving 376 um. A macro pin that breaks an antenna rule on
   the routed block gets a ``buf_4`` beside it (``buffer_macro_pins``): in
   run 021 ``net3876`` ran 670 um on met4 from a ``buf_12`` into ``ext_hi``'s
   ``addr1[0]``, and 33 diodes at the pin did not lift its side-area ratio
   within the rule. The buffers are made in the database at the end of the
   repair, since the timer has no extracted wires for their nets.
4. Legalization with every cell that the repair did not make or resize held
   in place (``LOCKED``), so that few nets lose their wires (3,970 on run
   011's block, against 6,439 when every cell could move).
5. Every net whose pins changed or moved loses its wires, and so does every
   net that the router's marker report of ``route.odb`` names, so that the
   route takes them afresh. The nets with a non-default rule lose theirs too.
   Reading such wires back, the router left three of run 016's trunk nets in
   pieces without a marker. Laid afresh on their guides, the same repair
   passed the sign-off command's parasitics and LVS checks.
6. Hold repair in the scan_shift mode, in a session that reads
   ``scan_shift.sdc`` and the same SPEF (the nets that step 5 cleared keep
   their old extracted wires there), then steps 4 and 5 again for its
   changes. Run 021's sign-off missed hold in scan_shift by 0.031 ns at ff
   on 16 endpoints of ``u_apb_core`` reached from ``u_apb``, scan links and
   the crossing's data, which neither func nor ``flow.sdc`` times: func
   bounds the crossing by ``set_max_delay`` alone and leaves its hold false,
   and the case analysis on ``scan_en`` holds the scan links' SCD pins off.
7. ``detailed_route`` to ``route_end_iteration`` (30). Each net keeps its
   wires and its route guide in the database between sessions, and the
   router routes only the nets without wires: those whose pins changed or
   moved, those that ``global_route -end_incremental`` rerouted and those
   that the marker report names. Every iteration still visits each tile of
   the block, so the route costs pin access and a few passes over the block.
   A route that stops with DRT-1231, a pin without an access point, clears
   the wires of the cell's nets and of every net whose route guide covers the
   cell, writes ``eco_retry.odb`` and ends with status 3; the Makefile then
   starts a new route session on that file, up to four
   (``ECO_ROUTE_SESSIONS``). The retry must be a new session, because a
   second ``detailed_route`` in one session keeps the first call's markers,
   counts them in every iteration and runs to its last. Run 012's retry did
   so and started at 115,227 violations. On a test block of 11,400 instances
   the ECO route took 5 minutes to no marker, against 26 minutes for a full
   route, and an in-session retry stayed at 434 markers from its fifth
   iteration to its thirtieth.
8. Up to ``eco_antenna_rounds`` (2) rounds of ``repair_antennas`` at a 10%
   ratio margin and another route, while nets still break the antenna rule.
   In run 021 they took the route's 10 antenna nets to 2 and then to 1, an
   SRAM pin that diodes did not mend; in run 022, with the SRAM pins of
   step 3 buffered, one round took the one net left to none.
9. Up to ``ECO_ELECTRICAL_ROUNDS`` (5) rounds on what the route laid. Each
   extracts the routed block afresh (``ECO_SPEF=eco_round``). If a pin of a
   signal net is over ``eco_round_trigger`` (0.735 ns, the SDC's limit less
   2%) or a func setup or hold endpoint fails, the ``electrical`` session
   sizes every signal driver over the 0.675 ns target up as step 2 does,
   buffers a driver at its largest size as step 3 does (unless its one load
   is the ECO's own buffer beside it), repairs setup as step 3 does, and
   repairs hold where it fails. A
   ``scan_hold`` session on the same extraction then repairs scan_shift hold
   where it fails. Steps 4 and 5 follow for the changes, and steps 7 and 8
   route them. A session with nothing to do ends with status 5, and the
   rounds stop at the first round that changes nothing. In run 022 the
   legalizer had moved the resized loads of two weak drivers,
   ``u_decoder.cell1462`` (``a21oi_1``) and ``u_candidate_b.cell14``
   (``nor3_1``) in ``u_engine1``, and the route laid their nets from 28 to
   48 um and from 13 to 26 um, so that 7 pins came out at up to 0.787 ns,
   after the sizing had judged them on the wires before the ECO. Hold is in
   the trigger because every ECO route lays the trunks afresh: in run 023's
   first trial of the rounds on run 022's block, the route of the first
   round changed the seven trunks' lengths by -11% to +1% and left 28 func
   hold endpoints at down to -0.042 ns at ff (scan links and the branch
   metric registers across taps 4 and 5), where the block before had none.
   That trial's second route, which had kept the trunks' wires, stopped with
   DRT-0206 on four trunks whose pins it had not visited, so the rounds
   clear the trunks' wires as step 5 does. The clock nets are otherwise left
   to the tree stage. Setup joined the trigger and the repair after run 026,
   whose three rounds all routed: the third round's route, which no round
   judged, left 3 setup endpoints at down to -0.047 ns and 3 slew pins at
   0.806 ns in ``u_decoder``. When the last round routes, the rounds now say
   that no round judged that route, and the rounds are capped at five. In
   run 027, the ECO of that change on run 026's routed block, round 4 judged
   round 3's route: it buffered ``u_decoder.cell1249`` (``a211oi_4``, 0.806 ns
   at its loads after round 3's route) and resized 3 cells for the 3 setup
   endpoints, and round 5 found nothing to do.

Run 022 took run 021's routed block through these steps: three drivers and
two SRAM pins buffered, 16 scan_shift hold endpoints repaired with 24
buffers, 840 nets routed to no marker in 21 minutes, and a sign-off that
failed on 7 slew pins alone (section 15).

``eco.rpt`` counts what the stage found and left, and how many route sessions
it took. ``make ... ECO_REPAIR=0`` skips the stage and copies ``route.odb`` as
it is; runs 011, 016 and 018 did so to reach sign-off within their session.
The antenna rounds of step 8, and that of the route stage, are still a second
route in the same session, which is safe only when the first route ended
with no marker.

The ``skew`` stage follows. The tree builder can leave a register on a clock
net that also drives clock buffers, above the leaves, where it is clocked a
buffer stage early. In run 029, ``u_estimator.u_app_address.address[6]``
hung on ``clknet_2_2_0_clk_tap_6`` beside 13 buffers from the tree stage on,
and on the final extraction it was clocked at 4.965 ns at ss, 0.42 ns before
any other sink, which made the skew 0.988 ns against the 0.7 ns limit.
``skew_eco.tcl`` walks the ``clk_core`` tree from the port and moves the clock
pin of every such register to the leaf net below whose driver is nearest.
Those nets and the trunks lose their wires and get new guides, and the route
session of ``eco.tcl`` lays them in up to ``ECO_ROUTE_SESSIONS`` sessions,
with its reports in ``build/flow/skew/``. ``skew_eco.rpt`` lists the moves.
With no such register the stage copies ``eco.odb`` as it is.

12.6 Final views
----------------

``finish.tcl`` places filler cells (``fill_8`` to ``fill_1`` of ``fill.txt``; the
list's decap cells are left out, since added over routed wires they can break
spacing to them) in every free site, connects the supplies and
writes ``final.odb``, ``final.def`` and ``final.v`` before extraction, which
drops the router's patches. OpenRCX then extracts the block once with each of
the kit's rule sets and writes the SPEF of each corner, which the final timing
reads back. The rule sets are listed below.

======  =======================================  ======================
Corner  Rules                                    SPEF
======  =======================================  ======================
slow    ``rules.openrcx.sky130A.max.calibre``    ``final_slow.spef``
fast    ``rules.openrcx.sky130A.min.calibre``    ``final_fast.spef``
======  =======================================  ======================

``gds.py`` streams ``final.def`` with klayout through the kit's layer map
(``sky130A.map``). Every LEF is given by its absolute path, because klayout
resolves relative paths from the DEF's folder and otherwise drops the vias with
only a warning. The cells' LEF abstracts are replaced by the kit's GDS of the
standard cells and of the two SRAMs. The two SRAM files hold ten equal
sub-cells, which the second read overwrites rather than doubling their shapes.
The script fails on any cell without layout.

12.7 Hand-off views
-------------------

``make views`` (``views.mk``) writes the hand-off views from ``final.odb`` into
``build/flow/views/`` and runs no stage of the flow, so it follows ``make
finish``. ``make views-check`` checks each view once, and ``make views-bad``
shows every check failing on a broken copy written by
``tests/cases/make_bad_views.py``. Both are part of ``make signoff``. The
views and their checks are listed below.

=====================  ==========================================  ===========================================
View                   Written by                                  Checked against
=====================  ==========================================  ===========================================
GDS, DEF               copy of ``final.gds``, ``write_def``        netlist ports, instances, die, GDS top cell
LEF abstract           ``views_lef.py``                            netlist ports and directions, pins on the
                                                                   short edges, obstructions li1 to met4,
                                                                   supplies on met5 only
netlists               ``write_verilog``, with and without         the database's ports, supply pins present
                       ``-include_pwr_gnd``                        only in the power netlist
SPEF ss, tt, ff        the flow's max and min extraction, and      every net of the netlist with two or more
                       the nominal rules at tt                     connections annotated
Liberty ss, tt, ff     ``write_timing_model``, one session a       the block's own STA at its ports, within
                       corner                                      50 ps or 1% of the arc
SDC func, scan_shift   the committed constraints as they are       ``check_setup`` on the final database
=====================  ==========================================  ===========================================

Each timing model is written in a session that loads only its corner's Liberty
and SPEF, because with several corners loaded the fast model gets the slow
clock-to-output and hides hold misses at the top. The model's SDC is made by
``views_sdc.py`` from ``func.sdc`` without ``set_driving_cell``, which
``write_timing_model`` would count into every arc, and with ``pclk`` in place
of the multiplexed ``pclk_mux``, for which the writer gave the APB pins no arcs.
The writer also drops the SDC's 5% derates, so the models' input setup and hold
carry none of the block's own on-chip variation (on run 011, 0.575 and
0.450 ns at ss), and a top must add that margin or time the block flat. The
SDC is shipped as written rather than through ``write_sdc``, because
``at_mean_arrival`` takes the budgets' reference register from the layout and
corner that the reader loads.

12.8 Run times
--------------

The stage times of run 024 (``runs/024_signoff.rst``), from an empty build
folder on this machine (15 cores, eight threads a stage, twelve in detailed
route and ten in the ECO route), are listed below, with run 021's where they
differ much. Run 024's record gives the stages up to placement as one figure;
the split among them is run 021's.

=====================  ==========  ===========================================
Stage                  Time        Notes
=====================  ==========  ===========================================
synthesis to           4.6 min     run 021: synthesis 2 min (85,711 cells),
placement                          floorplan and power grid 1, global
                                   placement 3 (fences, configuration and
                                   SRAM registers, scan stitching, fan-out
                                   trees), placement 2 (18,947 repair
                                   buffers)
clock tree             9.2 min     trunk, taps, splits, branch, root and leaf
                                   trims, repair (run 021: 12 min)
global route           7.4 min     repair, leaf trim, diodes (run 021: 11
                                   min, 13 overflow passes, 1,597 diodes)
detailed route         61 min      to no marker (run 021: 58 min, 18
                                   iterations, one antenna round)
ECO                    45.8 min    repair 3.2 min, route 18.8 min in one
                                   session with its antenna rounds, then
                                   three electrical rounds of 11.6, 9.9 and
                                   2.3 min, the last with nothing to do
                                   (run 021, without the rounds: 32 min)
finish                 2 min       fill, extraction of both corners, GDS
whole sign-off         31 min      ``signoff run -j 8`` on run 021, the DRC
                                   deck the longest part
=====================  ==========  ===========================================

From an empty build folder, ``make signoff`` took 2 h 10 min to GDS with the
ECO stage, and 2 h 50 min with the sign-off, the flow checks, the scan flush,
the four-state check and the views (run 024; run 021, without the ECO's
rounds: 2 h 3 min and 2 h 49 min). Run 026, on the global-route table fitted
to the estimate's geometry, took 2 h 50 min to GDS: its detailed route took
58 minutes and its ECO 90, with three rounds that all routed. Run 028, the
closing run on that table, took 3 h 38 min to GDS and 4 h 35 min in all. It
shared the machine with another flow's ECO and sign-off for most of that
time, and with CI for 26 minutes. Its detailed route took 67.5 minutes. Its
ECO took 127: four rounds routed, for 16 to 28 minutes each, and a fifth
had nothing to do. Its whole sign-off took 45 minutes. Run 018, with the ECO stage skipped, took
96 minutes to GDS and 2 h 52 min in all. A side run of the flow on three
threads took 1 h 9 min from synthesis to the end of global route (run 017).
Run 031, from an empty build folder, took 2 h 17 min to GDS and 3 h 11 min
in all: synthesis to placement 6 minutes, the tree 10.5, global route 8, detailed route
62, the ECO 40 (its route finished in the second session, and its first
round had nothing to do), the skew stage 7 and finish 3 (``runs/031_signoff.rst``).

13 Checks in CI
===============

``make ci-flow`` runs the flow through global placement with the guides and the
chains, then three checks on ``global_place.odb``. Each fails on its first
fault, and a check that cannot run fails too.

=====================================  ==============================================================
Check                                  Fails on
=====================================  ==============================================================
``ci_check.tcl`` with ``func.sdc``     a constraint that matches nothing, any ``check_setup`` warning
and with ``scan_shift.sdc``            (unconstrained endpoint, missing clock or delay), a macro that
                                       is not fixed, not R0, MX, MY or R180, outside the core, off the
                                       grid, over another macro or over a row, a supply pin off
                                       ``VPWR`` or ``VGND``, a failed ``check_power_grid``
``scripts/check_floorplan.py``         utilization outside 44 to 50%, a macro off its orientation,
                                       edge distance (30 to 36.9 um), side keep-out or region order,
                                       a channel below 170 um (symbol) or 110 um (extrinsic), a pin
                                       off its edge, routing layers outside li1 to met4, a broken,
                                       missing or unbalanced (over 10%) scan chain
=====================================  ==============================================================

``tests/check_cases.sh BUILD`` shows each check failing once. It writes broken
copies of the placed block with ``tests/cases/make_bad_inputs.py`` (a macro moved
into its channel, a macro turned, two macros overlapping, a pin on the long
edge, a chain cut at its first flop, a cell's ``VPWR`` disconnected, met5 in the
routing layers, an SDC naming a missing port, an SDC without ``pclk``) and expects
the matching failure from each.

14 Flow checks
==============

Sign-off judges the final layout against the specification. The flow checks
measure what it does not: the utilization the routing needs, the clock tree
after CTS and at the end, scan balance after repair, how well the estimates
before routing follow extraction, and whether the stage margins hold.
``make flow-checks`` runs them on the databases of ``BUILD`` (``CHECK_PLACE``,
``CHECK_CTS``, ``CHECK_GRT`` and ``CHECK_FINAL`` name others) and writes the
reports and tables under ``build/flowchecks/``. Each check prints one line
``check_NAME: PASS`` or ``FAIL`` with its figures and exits non-zero on a
failure. A missing database or table, an unreadable line or a crash fails
the check too. The run goes on after a failure and ends with a pass and fail
count.

The checks and their bars are listed below.

==============================  ===========  =================================================================
Check                           Databases    Fails when
==============================  ===========  =================================================================
``check_utilization.py``        final        cell area over the core less the macros and their keep-outs
                                             (30 um at the sides, 2 um at the ends) is above 68%, in the
                                             whole core or in the decoder core between the symbol columns
``check_scan_chains.py``        final        a chain traced from ``scan_in`` through the SCD pins does not
                                             end at its ``scan_out``, a scan flop is on no chain, or the
                                             longest chain is more than 10% longer than the shortest
``check_clock_skew.tcl``        cts, final   the late arrival of ``clk_core`` at its register and SRAM clock
                                             pins spreads by more than 0.7 ns at ss or ff, over all sinks or
                                             between the two ends of the worst setup path to an endpoint
``check_rc_fit.py``             grt, final   the global-route capacitance of a layer or of the whole block,
                                             or the data path delay to one of the 500 worst endpoints at
                                             ss, is more than 10% from OpenRCX extraction
``check_margins.py``            place, cts,  at one of the 500 worst endpoints by sign-off setup slack, the
                                grt          slack of a stage less its margin is above the sign-off slack
==============================  ===========  =================================================================

The utilization bar is the highest final utilization that routed clean on met1
to met4 in the sign-off command's closing notes (68%, where 74% did not).
Neither ``flow/settings.tcl`` nor the limits file sets one, so it is held in
the script. Taps count as cells, and fill and decap cells do not.

The chain trace passes through the buffers and delay cells that repair puts on
scan paths. The clock check takes the late arrival of the rising edge at each
sink at both corners and lists every sink in ``clock_latency_STAGE.txt``. Paths
that end on the engines' clock gate are not counted as pairs, because the gate
sits at the root of its tree and its enable register at a leaf.

``check_endpoint_slack.tcl`` writes the setup slack of the worst path to every
endpoint at ss with ``func.sdc``, one table a stage, which the RC and margin
checks compare. Its stages are listed below.

=========  ========================  ==========  ==================================================
Table      Database                  Clocks      Parasitics
=========  ========================  ==========  ==================================================
place      ``place.odb``             ideal       placement estimate
cts        ``cts.odb``               propagated  placement estimate
grt        ``grt.odb``               propagated  global route, rebuilt from the guides in the database
final      ``final.odb``             propagated  OpenRCX with the kit's max and min rules
=========  ========================  ==========  ==================================================

The final table's extraction is written to ``rcx_max.spef`` and ``rcx_min.spef``,
which the clock check also reads on the final database. Both fail when a driver
is left without extracted parasitics.

The RC check takes the global-route capacitance of a layer as the timer's own
share on it: ``check_endpoint_slack.tcl`` doubles that layer's capacitance in
the table, estimates the global route again and writes the rise in the
timer's total, for each layer and corner, with the capacitance that was in
force. The share so includes the wire that the estimate lays on met1 from each
pin to its gcell's centre. The check fails when a layer's share is missing,
when the shares do not add up to the timer's total within 0.5%, or when li1,
which carries no routing, has one. Against another table (``LAYER_RC``) it
rescales each share by that table's capacitance. The guide length of a layer,
less one gcell per run, times the table is reported beside it. The extracted
capacitance of a layer is its routed length times a fitted value, found by
least squares over the routed nets from each net's extracted total. The whole
block is compared as the timer's wire capacitance of every net. Resistance is
fitted in the same way as capacitance, to each net's total less its vias at
the table's resistance per cut. The check writes ``build/flowchecks/layer_rc_fitted.tcl``
in the form of ``flow/rc/layer_rc.tcl``: its metal rows are fitted to the
estimate's geometry (section 4), li1 and the vias are kept from the table,
and its ``set_wire_rc`` lines are the means of the routed-length fit.

The margin check takes the sign-off slack from the setup rows of sign-off's
``timing/func/ss_100C_1v60/sta.tsv`` (``SIGNOFF_STA``). While that run has not
been made, it compares against the final table instead, and its report says
which reference was used.

Three limits of the specification are not repeated here, because sign-off
judges them. Its clocks check holds the registers on port paths near the mean
clock arrival, its crossings check fails a chain that ends on a
synchronizer's first stage, and its goals check holds the decode latency to
14,000 cycles.

``make flow-checks-bad`` shows each check failing once. It writes broken inputs
with ``tests/cases/make_flow_check_cases.py`` (the decoder core crowded with
unconnected buffers, the last 600 flops of chain 0 moved to chain 1, three
delay cells ahead of one register's clock pin, an RC table with twice the
capacitance on met1 to met4, a global-route slack table without its met1
share, and margins of -2 ns) and expects the matching failure from each. The
RC and margin cases reuse the tables of the last ``make flow-checks`` run.

15 Known limits
===============

The SRAM timing rests on the typical view at every corner.

The run 004 placement did not route: the four ACS guides concentrated two to
four times the tracks' demand around them. Without guides, with the SRAM read
registers at their pins and fan-out groups kept to one side of each macro,
global route converged with no overflow (run 008). It then took 14 passes,
and 42 once the configuration registers were moved to their loads (run 010),
because their write data and read-back add about 270 wires across the die.

Moving a configuration register takes only the logic in front of it that
feeds nothing else. A word's shared write enable stays at the APB end, so the
write path of ``u_regs.carr_freq[2]`` crossed the die twice and missed setup by
2.1 ns at global route and 3.56 ns at sign-off (run 010). The register file's
write decode is now registered (commit 61e7e93), so that path starts at a
register: run 011's worst setup endpoints at global route lie elsewhere.

The core's met4 straps run across the SRAMs. On the mirrored ``sym_lo_b`` three
of them pass beside ``dout1`` pins on the macro's top edge, and the router kept
one short and two spacing markers there from iteration 11 to its last (run
010). The straps now stop 5 um short of the macros' long edges. On the
floorplan of run 010 that leaves no met4 strap end within 3 um of such an
edge, where 32 were before, and both nets still pass the grid check. Run 011,
routed with it, has no marker at a strap end.

Timing-driven global placement repairs the whole netlist in each of its two
timing passes on one thread. It took 11 minutes on a 26,600-cell test netlist,
and on the first full netlist (98,300 cells) its first pass had not finished
after 17 minutes when the run was stopped. ``place_timing_driven`` is therefore
0 in ``flow/settings.tcl``, and ``place.tcl`` repairs timing on its own.

Before the clock tree, the engines' gated clock is one ideal net of about
15,000 sinks. Every register that ``repair_design`` resized changed a pin on
it, and the repair then estimated and timed that net again, so the step
stalled for over 26 minutes on the full netlist. ``place.tcl`` therefore keeps
register sizes above the smallest out of the placement repair
(``register_upsizes`` in ``flow/settings.tcl``), and ``repair_design`` then
finishes in about two minutes (run 003). ``make place`` then completes in 16
minutes on eight threads, at WNS -3.105 ns (run 004).

Global route was near its limit up to run 015. Run 011 needed 37 of its 50
passes, and with the fitted wire RC run 014c failed with an overflow of 326
at the west mouth of the channel between the symbol-B macros, which every
east-west wire at that x must pass. A cut there counted 692 nets, 286 of them
the register file's, most of them configuration registers' outputs running
back to the read multiplexer. With shadow registers for the read-back and the
estimator fenced into the channel, runs 016 and 017 routed globally with no
overflow (``runs/016_signoff.rst``). The channel stays the block's narrowest
passage, so any new wire along the die should be counted against it.

The specification's 46% utilization at the floorplan is held to the nearest
whole percent on the fixed outline, and run 017's netlist gives 46.48%. Any
growth of the cell area, such as another unit on the classic delay mapper,
must be paid for elsewhere or the utilization check fails.

The clock tree's late registers were leaves that the trim cannot speed up,
since every leaf driver is already a ``clkbuf_16``. In runs 016 to 019 they
were SRAM read registers on the macros' long edges, clustered with the other
edge's onto one leaf net 440 um wide (262 ps of clock-pin slew at tt in run
018, where 150 ps is allowed, and a final spread of 0.779 ns). Since commit
6365671 the tree stage splits such nets among drivers of the same depth and
balances each tree from the leaves up (section 12.2), and run 021 met the
clock-pin slew and the skew limit (0.598 ns final at ss). Two weaknesses
remain: a group far from every leaf driver of its root is fed by a pair whose
first buffer hangs on a branch net, and in run 021 the root net of
``clk_tap_1`` ran 2,490 um to two such pairs at the die's long edges; and
the tree builder's own branches still fan from the channels across the
symbol macros (``doc/images/cecina_tcr_clock.png``).

An ECO route on this block still visits every tile in each iteration. Run
012's ECO route started at 115,227 violations because its retry ran in the
session whose route had stopped; the stage now retries in a new session
(section 12.5). The router left three trunk segments, which carry a
non-default rule, open without a marker when it read their wires back (run
016's block), so such nets are now laid afresh. On run 018's block the stage
(run 019) then routed 925 nets to no marker in 37 minutes over two sessions,
and LVS, routing and parasitics stayed clean. Every ECO route on that block
stopped once with DRT-1231 on the reset pin of
``u_front_end.u_track.absolute_i[13]``, a flop that had not moved, which
costs a second pin access of about 6 minutes. The resizer in the repair
session times the nets that it changes on wire-load models: run 019's
``repair_design`` buffered a 712 um net with a ``clkbuf_1`` that routed to
3.69 ns, so the stage now repairs slew by sizing drivers on the extracted
wires alone.

Run 021's ECO left 5 slew pins over 0.75 ns at ss on drivers at their
largest size, one antenna net whose met4 wire ran 670 um into ``ext_hi``'s
``addr1[0]`` with 33 diodes at the pin, and scan_shift hold missed by 0.031 ns
at ff on paths from the APB registers into ``u_apb_core``, which neither func
nor the flow's SDC times. The ECO now buffers such drivers and such macro
pins and repairs hold in a scan_shift session (section 12.5), and run 022,
the same ECO on run 021's routed block, closed all three. It left 7 slew
pins on two nets, worst 0.787 ns, because its route laid nets longer than the
wires that its sizing had judged (``u_decoder.cell1462``'s from 28 to 48 um).
The ECO's electrical rounds (section 12.5, step 9) now judge the routed wires
again. Each ECO route also lays the seven clock trunks again, changing their
lengths by -11% to +1%, which left 28 func hold endpoints at down to
-0.042 ns in the first trial of the rounds (run 023), so the rounds repair
hold as well. In run 024 two rounds routed and the third had nothing to do;
no slew pin was left over the limit (worst 0.551 ns at ss), and hold at ff
ended at +0.051 ns, which is the repair target's margin and no more. Any
later ECO route moves the trunks again.

Run 026, on the global-route table fitted to the estimate's geometry
(section 4), met the RC fit and missed sign-off. Global route's repairs now
see a load within a few percent of extraction instead of 16% over it, and
the routed block had 225 slew or load pins over at ss before the ECO (80 in
run 024). The ECO then needed all three rounds, 90 minutes in all against
46, and the third round's route was judged by no round: 3 setup endpoints
at down to -0.047 ns and 3 slew pins at 0.806 ns were left in
``u_decoder`` (``runs/026_signoff.rst``). The rounds now repair setup as
well and are capped at five. In run 028 four rounds routed, and the fifth
had nothing to do (``runs/028_signoff.rst``). Each routed round found one
to four drivers newly over the trigger on nets that the route before had
laid again, so five rounds are a bound seen on this block, not a proof.
Whether global route's slew repair should keep a larger margin on the
truer estimate, so that the ECO starts from fewer than 225 pins, has not
been tried.
