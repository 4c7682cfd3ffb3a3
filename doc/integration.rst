.. ---------------------------------------------------------------------------
.. integration.rst  Cecina-TCR block integration notes
.. ---------------------------------------------------------------------------

==============================
Cecina-TCR integration notes
==============================

1 Block
=======

Cecina-TCR is delivered as one flat hard block, ``cecina_tcr``, built on
sky130A with the sky130_fd_sc_hd cells and six kit SRAM macros (four
``sky130_sram_2kbyte_1rw1r_32x512_8`` and two
``sky130_sram_1kbyte_1rw1r_8x1024_8``). Its core runs on ``clk_core`` at
81.84 MHz and its APB3 slave on ``pclk``. Signal pins lie on met3 on the two
short edges, the supplies are the block's met5 straps, and every layer from
li1 to met4 is used inside the block. The main figures of run 024, the
``make signoff`` from an empty build folder that ended SIGNOFF PASS, are
listed below.

=============================  =====================================================================
Item                           Value (run 024)
=============================  =====================================================================
die                            4,881.52 by 1,237.60 um (6.04 mm2), origin at 0, 0
core                           10.12 um inside the west and east edges, 10.88 um inside the others
placed cells                   114,288 without taps, fill and decap, of which 1,832 antenna diodes
cell area                      1.453 mm2, macros 1.545 mm2
signal pins                    149 on met3: 29 on the west edge, 120 on the east
supply pins                    ``VPWR`` and ``VGND``, met5 straps across the die
routing inside the block       li1 to met4
clocks                         ``clk_core`` 12.218 ns, ``pclk`` 50 ns
power on the workload          108.6 mW at tt_025C_1v80
=============================  =====================================================================

Every figure in these notes that carries a run number was measured on that
run's database. The views are rebuilt with ``make views`` on whichever run is
current, and the figures are to be refreshed with them.

2 Hand-off views
================

``make views`` writes the views from ``final.odb`` of the build folder into
its ``views/`` folder, ``make views-check`` checks each one, and ``make
views-bad`` shows each check failing on a broken copy. The views are listed
below with their sizes on run 024.

=====================================  ==============  ==================================================
File                                   Size (bytes)    Content
=====================================  ==============  ==================================================
``cecina_tcr.gds``                     194,728,134     layout, a copy of the flow's ``final.gds``
``cecina_tcr.def``                     174,584,359     placed and routed design, fill included
``cecina_tcr.lef``                     54,549          abstract: pins, li1 to met4 obstructions, met5
                                                       supply pins, antenna figures of each pin
``cecina_tcr.v``                       40,955,780      gate netlist without supply pins
``cecina_tcr_pwr.v``                   72,730,722      gate netlist with ``VPWR`` and ``VGND`` on every cell
``cecina_tcr_ss_100C_1v60.lib``        117,159         timing model at ss, 1.60 V, 100 C
``cecina_tcr_tt_025C_1v80.lib``        117,151         timing model at tt, 1.80 V, 25 C
``cecina_tcr_ff_n40C_1v95.lib``        117,152         timing model at ff, 1.95 V, -40 C
``cecina_tcr_ss_100C_1v60.spef``       160,875,205     extraction with the kit's max rules
``cecina_tcr_tt_025C_1v80.spef``       159,116,849     extraction with the kit's nominal rules
``cecina_tcr_ff_n40C_1v95.spef``       157,621,545     extraction with the kit's min rules
``sdc/func.sdc``                       5,474           functional mode as sign-off reads it
``sdc/scan_shift.sdc``                 2,464           scan shift mode as sign-off reads it
``sdc/common.sdc``                     2,528           boundary, derates and resets, sourced by both
=====================================  ==============  ==================================================

The mode SDC files are shipped as written, not through ``write_sdc``. Their
port budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` finds in whatever layout and corner the reader has loaded,
while ``write_sdc`` would fix the register of one corner and drop the reason
written beside each exception. They source ``/opt/signoff/sdc.tcl`` by its
absolute path, so a reader needs that file at the same place.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
of its own, with only that corner's Liberty and that corner's SPEF loaded,
since with several corners loaded the fast model takes the slow corner's
delays. The SDC it is written from is derived from ``func.sdc`` by
``flow/scripts/views_sdc.py`` and kept as ``work/model_func.sdc``, with two
changes. ``set_driving_cell`` is
removed, because the writer would count the driving cell into every arc. The
generated clock ``pclk_mux`` at the clock multiplexer's output is removed and
``pclk`` takes its place, because with it the writer gave the APB pins no
arcs. Case analysis holds the multiplexer on ``pclk`` in this mode.

3 Pins
======

Every signal pin is a met3 rectangle of 1.00 by 0.30 um at the die edge. The
west edge holds ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, the sample
inputs and ``scan_in``, and the east edge holds the decoded stream, the lock
flags, the APB port and ``scan_out``. The pins of one edge form a block at its
middle, 2.72 um apart, except ``scan_in[i]`` and ``scan_out[i]``, which sit at
the middle of the i-th of eight bands of the core height. No signal pin lies
on the north or south edge. The pins of run 024 are listed below from north
to south, west edge first, with the centre of each.

.. begin generated pin table: written by flow/scripts/views_pin_table.py from cecina_tcr.def (run 024); do not edit by hand.

================  ======  ====  =====  ========  ========  ===========
Pin               Dir     Edge  Layer  x (um)    y (um)    Size (um)
================  ======  ====  =====  ========  ========  ===========
scan_in[7]        input   west  met3   0.50      1,150.90  1.00 x 0.30
scan_in[6]        input   west  met3   0.50      998.58    1.00 x 0.30
scan_in[5]        input   west  met3   0.50      846.94    1.00 x 0.30
scan_in[4]        input   west  met3   0.50      694.62    1.00 x 0.30
clk_core          input   west  met3   0.50      646.34    1.00 x 0.30
rst_n             input   west  met3   0.50      643.62    1.00 x 0.30
test_mode         input   west  met3   0.50      640.90    1.00 x 0.30
scan_en           input   west  met3   0.50      638.18    1.00 x 0.30
smp_valid         input   west  met3   0.50      635.46    1.00 x 0.30
smp_i[0]          input   west  met3   0.50      632.74    1.00 x 0.30
smp_i[1]          input   west  met3   0.50      630.02    1.00 x 0.30
smp_i[2]          input   west  met3   0.50      627.30    1.00 x 0.30
smp_i[3]          input   west  met3   0.50      624.58    1.00 x 0.30
smp_i[4]          input   west  met3   0.50      621.86    1.00 x 0.30
smp_i[5]          input   west  met3   0.50      619.14    1.00 x 0.30
smp_i[6]          input   west  met3   0.50      616.42    1.00 x 0.30
smp_i[7]          input   west  met3   0.50      613.70    1.00 x 0.30
smp_q[0]          input   west  met3   0.50      610.98    1.00 x 0.30
smp_q[1]          input   west  met3   0.50      608.26    1.00 x 0.30
smp_q[2]          input   west  met3   0.50      605.54    1.00 x 0.30
smp_q[3]          input   west  met3   0.50      602.82    1.00 x 0.30
smp_q[4]          input   west  met3   0.50      600.10    1.00 x 0.30
smp_q[5]          input   west  met3   0.50      597.38    1.00 x 0.30
smp_q[6]          input   west  met3   0.50      594.66    1.00 x 0.30
smp_q[7]          input   west  met3   0.50      591.94    1.00 x 0.30
scan_in[3]        input   west  met3   0.50      542.98    1.00 x 0.30
scan_in[2]        input   west  met3   0.50      390.66    1.00 x 0.30
scan_in[1]        input   west  met3   0.50      239.02    1.00 x 0.30
scan_in[0]        input   west  met3   0.50      86.70     1.00 x 0.30
scan_out[7]       output  east  met3   4,881.02  1,150.90  1.00 x 0.30
scan_out[6]       output  east  met3   4,881.02  998.58    1.00 x 0.30
scan_out[5]       output  east  met3   4,881.02  846.94    1.00 x 0.30
dec_valid         output  east  met3   4,881.02  774.18    1.00 x 0.30
dec_ready         input   east  met3   4,881.02  771.46    1.00 x 0.30
dec_data[0]       output  east  met3   4,881.02  768.74    1.00 x 0.30
dec_data[1]       output  east  met3   4,881.02  766.02    1.00 x 0.30
dec_data[2]       output  east  met3   4,881.02  763.30    1.00 x 0.30
dec_data[3]       output  east  met3   4,881.02  760.58    1.00 x 0.30
dec_data[4]       output  east  met3   4,881.02  757.86    1.00 x 0.30
dec_data[5]       output  east  met3   4,881.02  755.14    1.00 x 0.30
dec_data[6]       output  east  met3   4,881.02  752.42    1.00 x 0.30
dec_data[7]       output  east  met3   4,881.02  749.70    1.00 x 0.30
dec_last          output  east  met3   4,881.02  746.98    1.00 x 0.30
dec_status[0]     output  east  met3   4,881.02  744.26    1.00 x 0.30
dec_status[1]     output  east  met3   4,881.02  741.54    1.00 x 0.30
dec_status[2]     output  east  met3   4,881.02  738.82    1.00 x 0.30
dec_status[3]     output  east  met3   4,881.02  736.10    1.00 x 0.30
dec_status[4]     output  east  met3   4,881.02  733.38    1.00 x 0.30
dec_status[5]     output  east  met3   4,881.02  730.66    1.00 x 0.30
dec_status[6]     output  east  met3   4,881.02  727.94    1.00 x 0.30
dec_status[7]     output  east  met3   4,881.02  725.22    1.00 x 0.30
dec_status[8]     output  east  met3   4,881.02  722.50    1.00 x 0.30
dec_status[9]     output  east  met3   4,881.02  719.78    1.00 x 0.30
dec_status[10]    output  east  met3   4,881.02  717.06    1.00 x 0.30
dec_status[11]    output  east  met3   4,881.02  714.34    1.00 x 0.30
dec_status[12]    output  east  met3   4,881.02  711.62    1.00 x 0.30
dec_status[13]    output  east  met3   4,881.02  708.90    1.00 x 0.30
dec_status[14]    output  east  met3   4,881.02  706.18    1.00 x 0.30
dec_status[15]    output  east  met3   4,881.02  703.46    1.00 x 0.30
sts_carrier_lock  output  east  met3   4,881.02  700.74    1.00 x 0.30
sts_code_lock     output  east  met3   4,881.02  698.02    1.00 x 0.30
scan_out[4]       output  east  met3   4,881.02  694.62    1.00 x 0.30
pclk              input   east  met3   4,881.02  689.86    1.00 x 0.30
presetn           input   east  met3   4,881.02  687.14    1.00 x 0.30
psel              input   east  met3   4,881.02  684.42    1.00 x 0.30
penable           input   east  met3   4,881.02  681.70    1.00 x 0.30
pwrite            input   east  met3   4,881.02  678.98    1.00 x 0.30
pready            output  east  met3   4,881.02  676.26    1.00 x 0.30
pslverr           output  east  met3   4,881.02  673.54    1.00 x 0.30
paddr[0]          input   east  met3   4,881.02  670.82    1.00 x 0.30
paddr[1]          input   east  met3   4,881.02  668.10    1.00 x 0.30
paddr[2]          input   east  met3   4,881.02  665.38    1.00 x 0.30
paddr[3]          input   east  met3   4,881.02  662.66    1.00 x 0.30
paddr[4]          input   east  met3   4,881.02  659.94    1.00 x 0.30
paddr[5]          input   east  met3   4,881.02  657.22    1.00 x 0.30
paddr[6]          input   east  met3   4,881.02  654.50    1.00 x 0.30
paddr[7]          input   east  met3   4,881.02  651.78    1.00 x 0.30
paddr[8]          input   east  met3   4,881.02  649.06    1.00 x 0.30
paddr[9]          input   east  met3   4,881.02  646.34    1.00 x 0.30
paddr[10]         input   east  met3   4,881.02  643.62    1.00 x 0.30
paddr[11]         input   east  met3   4,881.02  640.90    1.00 x 0.30
pwdata[0]         input   east  met3   4,881.02  638.18    1.00 x 0.30
pwdata[1]         input   east  met3   4,881.02  635.46    1.00 x 0.30
pwdata[2]         input   east  met3   4,881.02  632.74    1.00 x 0.30
pwdata[3]         input   east  met3   4,881.02  630.02    1.00 x 0.30
pwdata[4]         input   east  met3   4,881.02  627.30    1.00 x 0.30
pwdata[5]         input   east  met3   4,881.02  624.58    1.00 x 0.30
pwdata[6]         input   east  met3   4,881.02  621.86    1.00 x 0.30
pwdata[7]         input   east  met3   4,881.02  619.14    1.00 x 0.30
pwdata[8]         input   east  met3   4,881.02  616.42    1.00 x 0.30
pwdata[9]         input   east  met3   4,881.02  613.70    1.00 x 0.30
pwdata[10]        input   east  met3   4,881.02  610.98    1.00 x 0.30
pwdata[11]        input   east  met3   4,881.02  608.26    1.00 x 0.30
pwdata[12]        input   east  met3   4,881.02  605.54    1.00 x 0.30
pwdata[13]        input   east  met3   4,881.02  602.82    1.00 x 0.30
pwdata[14]        input   east  met3   4,881.02  600.10    1.00 x 0.30
pwdata[15]        input   east  met3   4,881.02  597.38    1.00 x 0.30
pwdata[16]        input   east  met3   4,881.02  594.66    1.00 x 0.30
pwdata[17]        input   east  met3   4,881.02  591.94    1.00 x 0.30
pwdata[18]        input   east  met3   4,881.02  589.22    1.00 x 0.30
pwdata[19]        input   east  met3   4,881.02  586.50    1.00 x 0.30
pwdata[20]        input   east  met3   4,881.02  583.78    1.00 x 0.30
pwdata[21]        input   east  met3   4,881.02  581.06    1.00 x 0.30
pwdata[22]        input   east  met3   4,881.02  578.34    1.00 x 0.30
pwdata[23]        input   east  met3   4,881.02  575.62    1.00 x 0.30
pwdata[24]        input   east  met3   4,881.02  572.90    1.00 x 0.30
pwdata[25]        input   east  met3   4,881.02  570.18    1.00 x 0.30
pwdata[26]        input   east  met3   4,881.02  567.46    1.00 x 0.30
pwdata[27]        input   east  met3   4,881.02  564.74    1.00 x 0.30
pwdata[28]        input   east  met3   4,881.02  562.02    1.00 x 0.30
pwdata[29]        input   east  met3   4,881.02  559.30    1.00 x 0.30
pwdata[30]        input   east  met3   4,881.02  556.58    1.00 x 0.30
pwdata[31]        input   east  met3   4,881.02  553.86    1.00 x 0.30
prdata[0]         output  east  met3   4,881.02  551.14    1.00 x 0.30
prdata[1]         output  east  met3   4,881.02  548.42    1.00 x 0.30
prdata[2]         output  east  met3   4,881.02  545.70    1.00 x 0.30
scan_out[3]       output  east  met3   4,881.02  542.98    1.00 x 0.30
prdata[3]         output  east  met3   4,881.02  540.26    1.00 x 0.30
prdata[4]         output  east  met3   4,881.02  537.54    1.00 x 0.30
prdata[5]         output  east  met3   4,881.02  534.82    1.00 x 0.30
prdata[6]         output  east  met3   4,881.02  532.10    1.00 x 0.30
prdata[7]         output  east  met3   4,881.02  529.38    1.00 x 0.30
prdata[8]         output  east  met3   4,881.02  526.66    1.00 x 0.30
prdata[9]         output  east  met3   4,881.02  523.94    1.00 x 0.30
prdata[10]        output  east  met3   4,881.02  521.22    1.00 x 0.30
prdata[11]        output  east  met3   4,881.02  518.50    1.00 x 0.30
prdata[12]        output  east  met3   4,881.02  515.78    1.00 x 0.30
prdata[13]        output  east  met3   4,881.02  513.06    1.00 x 0.30
prdata[14]        output  east  met3   4,881.02  510.34    1.00 x 0.30
prdata[15]        output  east  met3   4,881.02  507.62    1.00 x 0.30
prdata[16]        output  east  met3   4,881.02  504.90    1.00 x 0.30
prdata[17]        output  east  met3   4,881.02  502.18    1.00 x 0.30
prdata[18]        output  east  met3   4,881.02  499.46    1.00 x 0.30
prdata[19]        output  east  met3   4,881.02  496.74    1.00 x 0.30
prdata[20]        output  east  met3   4,881.02  494.02    1.00 x 0.30
prdata[21]        output  east  met3   4,881.02  491.30    1.00 x 0.30
prdata[22]        output  east  met3   4,881.02  488.58    1.00 x 0.30
prdata[23]        output  east  met3   4,881.02  485.86    1.00 x 0.30
prdata[24]        output  east  met3   4,881.02  483.14    1.00 x 0.30
prdata[25]        output  east  met3   4,881.02  480.42    1.00 x 0.30
prdata[26]        output  east  met3   4,881.02  477.70    1.00 x 0.30
prdata[27]        output  east  met3   4,881.02  474.98    1.00 x 0.30
prdata[28]        output  east  met3   4,881.02  472.26    1.00 x 0.30
prdata[29]        output  east  met3   4,881.02  469.54    1.00 x 0.30
prdata[30]        output  east  met3   4,881.02  466.82    1.00 x 0.30
prdata[31]        output  east  met3   4,881.02  464.10    1.00 x 0.30
scan_out[2]       output  east  met3   4,881.02  390.66    1.00 x 0.30
scan_out[1]       output  east  met3   4,881.02  239.02    1.00 x 0.30
scan_out[0]       output  east  met3   4,881.02  86.70     1.00 x 0.30
================  ======  ====  =====  ========  ========  ===========

The supply pins are the met5 shapes below, listed by net and x extent with the
y of the first and last centre. The die is 4,881.52 by 1,237.60 um.

====  =====  ======  ==========  ====================  ============  ===========  ==========
Net   Layer  Shapes  Width (um)  x (um)                First y (um)  Last y (um)  Pitch (um)
====  =====  ======  ==========  ====================  ============  ===========  ==========
VGND  met5   23      3.20        10.12 to 4,871.40     24.48         1,221.28     54.40
VPWR  met5   22      3.20        10.12 to 4,871.40     51.68         1,194.08     54.40
VPWR  met5   2       3.20        611.32 to 1,844.92    15.30         1,212.10
VPWR  met5   2       3.20        3,635.32 to 4,364.92  15.30         1,212.10
====  =====  ======  ==========  ====================  ============  ===========  ==========

.. end generated pin table

4 Clocks and resets
===================

4.1 Clocks
----------

``clk_core`` enters on the west edge and drives a trunk of seven ``clkbuf_16``
repeaters along the middle of the core, with a tap for each 600 um column of
registers and the engines' clock gate hanging on it, and the block's own trees
below the taps.
``pclk`` enters on the east edge and reaches the APB registers through the
clock multiplexer ``u_pclk_mux``. The insertion delay of ``clk_core`` to its
register and SRAM clock pins in run 024 is listed below, as the late rising
arrival of the final extraction with the sign-off derates.

======  ==========  ==========  ==========  ==========
Corner  Min (ns)    Mean (ns)   Max (ns)    Skew (ns)
======  ==========  ==========  ==========  ==========
ss      5.434       5.637       6.033       0.599
ff      2.031       2.101       2.258       0.227
======  ==========  ==========  ==========  ==========

The timing models carry the insertion of each clock as their clock-tree arcs,
without derates. Their figures of run 024 are listed below, from the smallest
value of the minimum arcs' tables to the largest of the maximum arcs'.

======  ========================  ========================
Corner  ``clk_core`` (ns)         ``pclk`` (ns)
======  ========================  ========================
ss      4.665 to 5.671            0.900 to 1.372
tt      2.698 to 3.184            0.503 to 0.693
ff      1.797 to 2.124            0.337 to 0.428
======  ========================  ========================

4.2 Port budgets
----------------

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. At ss in run 024 that mean was 5.369 ns after the edge
at ``clk_core`` (sign-off's own measure, midway between early and late
arrival), and it was 3.009 ns at tt and 2.001 ns at ff. The top must
therefore clock the registers that exchange data with the block at about that
arrival, so that the budgets below hold between them. The port registers of
``clk_core`` sat up to 0.329 ns from the mean at ss in run 024, where sign-off
allows 0.5 ns. The budgets of each group of ports are listed below.

================================================  ==========  =========  ==========
Ports                                             Clock       Max (ns)   Min (ns)
================================================  ==========  =========  ==========
``smp_valid``, ``smp_i``, ``smp_q`` (inputs)      clk_core    4.9        0.0
``dec_ready`` (input)                             clk_core    5.5        0.0
``dec_valid``, ``dec_data``, ``dec_last``,        clk_core    5.5        0.0
``dec_status``, ``sts_*`` (outputs)
``paddr``, ``psel``, ``penable``, ``pwrite``,     pclk        27.5       0.0
``pwdata`` (inputs)
``prdata``, ``pready``, ``pslverr`` (outputs)     pclk        27.5       0.0
``scan_in``, ``scan_out`` in func                 clk_core    4.887      0.0
every data port in scan_shift                     clk_core    20.0       0.0
================================================  ==========  =========  ==========

An input budget is the time that the outside takes from its clock edge to the
pin, and an output budget the time that the outside needs after the pin. The
minimum of 0 ns means that an input may change at the clock edge and that an
output holds its value until that edge, both counted at the mean arrival.

4.3 Resets
----------

``rst_n`` (west) and ``presetn`` (east) are active low, asserted
asynchronously and released through a two-stage synchronizer in their own
domain, so a release acts two or three rising edges of that clock after the
pin rises. The top need not align either release with a clock edge. Inside
the block each reset reaches its reset pins within 10 ns of the pin, which
sign-off bounds with ``set_max_delay``. What each reset does at the ports is
given in the Cecina-TCR port and register interface, section 3.

5 Timing models
===============

The models time the block at its ports from ``clk_core`` and ``pclk``, with
setup and hold arcs on each input and clock-to-output tables on each output.
``test_mode`` and ``scan_en`` have no arcs, since case analysis holds them at
0 in the mode that the models come from, and ``paddr[1:0]`` have none, since
nothing reads them. The two resets carry setup arcs that stand for the
block's 10 ns bound, not for a clocked path.

The models must be timed with propagated clocks. With ideal clocks OpenSTA
takes each model's own clock-tree insertion out of its arcs. On run 016's
models the clock-to-output of ``dec_last`` at ss read -0.39 ns in place of
8.17 ns, and these two figures were not measured again on runs 018, 021 and 024.

``write_timing_model`` writes the arcs without the SDC's OCV derates. The
check therefore times the block without them and holds every arc of the
model to that, within 50 ps or 1% of the arc, whichever is more. It then
times both again with the block's 5% derates, applied on the block to every
cell and net and on the model to its cell delays, as a top would apply them.
The figures of run 024 are listed below. A positive figure means that the
model shows more slack than the block.

======  ====================  =========================  =========================  ==================  ==================
Corner  Worst difference      Input setup, with OCV      Input hold, with OCV       Output setup, with  Output hold, with
        without OCV (ns)      (ns)                       (ns)                       OCV (ns)            OCV (ns)
======  ====================  =========================  =========================  ==================  ==================
ss      +0.044                +0.464 (``dec_ready``)     +0.359 (``dec_ready``)     -0.031              +0.042
tt      -0.026                +0.252 (``dec_ready``)     +0.198 (``dec_ready``)     -0.019              +0.025
ff      +0.019                +0.166 (``dec_ready``)     +0.133 (``dec_ready``)     -0.014              +0.018
======  ====================  =========================  =========================  ==================  ==================

The outputs follow the block within 50 ps once the top derates the model's
cell delays by 0.95 early and 1.05 late. The input checks are constraint
values that the top's derates do not scale, so they leave out the block's own
OCV. A top that times the block by these models must therefore add the input
column's figure of its corner as margin on setup and on hold at every input
of the block, or time the block flat from the netlist and SPEF. In run 024
the worst difference without OCV lies at an output at every corner
(``scan_out[2]`` at ss, ``dec_data[6]`` at tt and ff). Its tables lie above
the block's own timing even at their smallest load, and the output pin's
capacitance of 1 to 3 fF is added to the load again when the model is used.

6 Power
=======

``VPWR`` and ``VGND`` are the block's met5 straps, 3.2 um wide and 54.4 um
apart on each net, 27.2 um from one net to the other, running from x 10.12 to
4,871.40 um. Four shorter ``VPWR`` pieces near the north and south edges lie
over the SRAM columns. The SRAMs' ``vccd1`` and ``vssd1`` connect to the
straps through the macros' met4 rings. The strap table of section 3 gives
each shape. The top connects to the straps on met5 or from above.

The static drop was measured with each supply fed only at both ends of each
die-long strap, at x 12.12 and 4,868.94 um (44 points on ``VPWR``, 46 on
``VGND``), as a ring round the block feeds it. With ideal supplies at those
points and the power of the workload below, the worst drop in run 024 was
0.55% of 1.80 V (9.9 mV, on ``VGND``, at ``ext_lo``) against a limit of 3% per
rail (run 018: 0.54%). Feeding the straps at fewer points, or through a top grid with a drop
of its own, adds to that figure.

The block took 108.6 mW on the sign-off workload in func at tt_025C_1v80 (run
024, as run 021; run 018: 106.6 mW, of which 23.2 mW in the clock tree and
48.3 mW in the SRAMs). Summed from the power check's table of instances, the
clock buffers took 25.5 mW in runs 021 and 024 against 23.5 mW in run 018, on
a tree with more
cells: 24 split drivers and feeds, 118 branch and 1,047 leaf delay cells. The
activity came from a simulation without cell delays, so glitch
power is left out. The SRAMs count only with what their Liberty and the
sign-off limits (4 mW each) state, so their share is an estimate.

7 Neighbours
============

The north and south edges carry no signal pin, so other blocks may stand next
to them and routes may pass along them. The pins of the west and east edges
are reached on met3 from outside the die. Inside the die the abstract blocks
li1 to met4 over the whole area, less one met3 spacing round each signal pin,
and leaves met5 to the supply straps. Between the straps met5 is free inside
the block, so routes of the top may cross it there if its rules allow met5
for signals.

Each signal pin of the abstract carries the gate and diffusion area on its
net inside the block and that net's metal area per layer, so that the top's
antenna check counts the block's side of each net.

8 Scan
======

Eight scan chains run from ``scan_in[7:0]`` on the west edge to
``scan_out[7:0]`` on the east edge. In run 024 they held 2,762 to 2,763 flops
each, 22,097 in all. Chains 2, 3 and 4 end on flops of the APB domain. No
lockup latch is used. The scan flush of ``make signoff`` passed all eight
chains on run 024's final netlist.

For shift, ``test_mode`` is held high for the whole test and ``scan_en`` is
high while shifting. ``clk_core`` then clocks every scan flop, the APB
registers included through the clock multiplexer, and ``pclk`` must be held
low. Shift is constrained at 50 ns (20 MHz) with 20 ns outside each data
port. In operation both ``test_mode`` and ``scan_en`` must be held low.

9 Registers
===========

The register map and its access timing are given in the Cecina-TCR port and
register interface, section 6.2 Register map and section 6.1 Access. The
ports and their functions are in section 2 of the same document.

10 Known limits
===============

Run 024 is signed off: its whole sign-off ended SIGNOFF PASS in both modes
at every corner, with setup +0.343 ns at ss, hold +0.051 ns at ff, no slew
pin over its limit and routing, DRC, LVS and antenna clean. The hold margin
at ff is the ECO's 0.05 ns repair target and no more, so a top that adds
clock uncertainty or skew of its own at the block's registers must time the
block flat or keep that much in hand. Of the project's own checks the fit of
the wire estimate fails, as listed in the Cecina-TCR read-me, section Known
weaknesses and open items; it concerns the flow's estimates before routing,
not these views.

Every SRAM path is timed from the kit's typical view with a 10% derate at
every corner, since the kit has no slow or fast view of the SRAMs.

The models cover the func mode only. Scan shift is to be timed flat with
``scan_shift.sdc``.
