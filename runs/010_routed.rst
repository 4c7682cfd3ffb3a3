.. ---------------------------------------------------------------------------
.. 010_routed.rst  Configuration registers at their loads, detailed route
.. ---------------------------------------------------------------------------

=====================================================
Run 010: configuration registers moved, detailed route
=====================================================

1 Run
=====

``make grt`` ran on commit 8068973 from synthesis on eight threads, and
``make route`` followed on commit d88c4d5 with the router's fixed twelve
threads. The register file was fenced with the APB end again, and
``config_registers.py`` moved 278 configuration registers, each with its enable
multiplexer, to the centre of their loads.

2 Result
========

The timing of each stage is listed below (``runs/reports/010_*``).

======================  =========  =========  ==========  ==========
Stage                   WNS (ns)   TNS (ns)   Hold (ns)   Violators
======================  =========  =========  ==========  ==========
placement               +0.416     0          --          0
clock tree              +0.603     0          +0.056 ff   0
global route, repaired  -2.107     -3.594     -0.080 ff   8 setup,
                                                          18 hold
======================  =========  =========  ==========  ==========

Global route converged with no overflow, but took 42 passes (14 in run 008),
since the write data and read-back of the moved registers add about 270 wires
across the die. Of the eight setup failures, ``u_regs.carr_freq[2]`` misses by
2.1 ns: the register moved west with its multiplexer, but the word's write
enable, a ``nor2`` shared with another bit, stayed at the APB end, so its write
path crosses the die twice. ``u_decoder.u_read_address.address[9:7]`` miss by
up to 0.87 ns. The clock reads 6.14 ns of mean insertion at ss on global-route
parasitics, with a spread of 1.19 ns over the registers, against 3.82 and 0.53
ns with placement parasitics after the tree.

Detailed route went from 87,511 markers after iteration 0 to 5,923 after
iteration 3 and 3 after iteration 11, and kept those 3 to the last of its 64
iterations (1 h 45 min in all). All three are met4 spacing or a short between
``VPWR`` and a ``dout1`` pin of ``sym_lo_b`` on its top edge, where the core's
met4 straps cross the macro's edge beside the pins (``010_route_drc.rpt``).
``check_antennas`` then found 268 nets in violation, and the stage's antenna
rounds followed. They are listed below.

=======  ======  =============  =======
Round    Diodes  Antenna nets   Markers
=======  ======  =============  =======
route    --      268            3
1        827     23             6
2        92      4              --
3        44      0              12
=======  ======  =============  =======

The stage took 3 h 36 min in all and left 7.03 m of signal wire. Its last
report (``010_route_drc_final.rpt``) lists the 12 markers at the same three
places on ``sym_lo_b``'s top edge, so the stage failed and kept its database as
``route_unclean.odb``.

3 Partial sign-off
==================

``finish.tcl`` then ran by hand on ``route_unclean.odb`` (the ECO stage was not
run, for lack of time), and ``gds.py`` wrote a 192 MB GDS. ``signoff run
--only timing`` and ``--only placement,macros,grid,antenna,routing,power,ir``
ran on that database, each in an out folder of its own. Neither is a whole
sign-off run. The timing group's results are listed below
(``runs/reports/010_signoff_timing.txt``).

===========  ======  ==================================================================
Check        Result  Figure
===========  ======  ==================================================================
parasitics   pass    3 of 3
corners      pass    12 of 12
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
slack        fail    setup -3.560 ns at ss in func (110 endpoints, worst into
                     ``u_regs.carr_freq[2]``); hold -0.231, -0.248 and -0.162 ns at ss,
                     tt and ff in func (``u_regs.inj_data[1]`` to ``u_engine0.last_beta_q``
                     scan input); hold -3.250 ns at ss in scan_shift
                     (``u_apb_core.acknowledge`` into the APB synchronizer, clocked from
                     ``clk_core`` through the test multiplexer)
clocks       fail    port registers 0.849 ns from the mean arrival at ss in func (at
                     most 0.5), 2.669 ns in scan_shift (at most 1.5); mean 6.89 ns
electrical   fail    slew at ``clkbuf_0_clk_core/A`` 3.41 ns at ss (at most 0.75), with
                     3,996 pins over at ss; 4 pins over capacitance; 71 ports meet logic
                     with no buffer
===========  ======  ==================================================================

The clock root's slew is the cause of the slow and uneven tree: the wire from
the pin buffer to the root buffer, about 2 mm with an antenna diode on it,
has no repeater. The layout group (``runs/reports/010_signoff_layout.txt``) passed placement
(4 of 4, utilization 49.9%), macros (11 of 11), grid (7 of 7) and antenna
(1 of 1). Power passed at 97.9 mW on the workload, of which 48.3 mW are the
six SRAMs and 17.1 mW the clock. Static IR drop passed at 0.088% (1.58 mV),
but the grid is fed over all of its met5 pin shapes, so this figure says
little until the real supply points are given as ``power.sources``. Routing
failed on the three strap markers alone (one met4 short, two met4 spacing).

4 Whole sign-off on the final database
======================================

``signoff run`` then ran in full on a copy of the same final database, the
synthesis netlist and the GDS, on five cores, in 93 minutes
(``runs/reports/010_signoff_all.txt``). The register file's write decode
was registered (commit 61e7e93) while it ran, so its ``rtl`` check, which reads
the RTL late in the run, compared the old netlist with the new RTL: its 3,360
registers and 40 macro inputs that differ are not a finding about run 010.
Its verdict was SIGNOFF FAIL with 22 checks passed. The checks that the
partial runs had not reached are listed below.

===========  ======  ==================================================================
Check        Result  Figure
===========  ======  ==================================================================
design       pass    14 of 14
size         pass    2 of 2
structure    pass    7 of 7
crossings    pass    13 of 13
equiv        pass    6 of 6
bench        pass    16 of 16, decode latency 13,563 cycles
coverage     pass    3 of 3
gatesim      pass    24 of 24
mutants      pass    2 of 2
goals        pass    1 of 1
lvs          fail    10 of 11: the one met4 short between ``VPWR`` and
                     ``sym_lo_b.macro_dout1[18]``
drc          fail    3 of 5: 2 of m4.1 (width) and 2 of m4.2 (spacing), at the same three
                     strap ends
ir           pass    2 of 2, still fed over every met5 pin shape
record       error   no row in ``runs/signoff.csv``, since the copy was run without
                     ``--record``
===========  ======  ==================================================================

So apart from the three strap ends the layout was clean by the kit's DRC
deck and by LVS.

5 Causes and fixes still open
=============================

- The straps need a cut at the macros' pin edges: a halo on the SRAM grid, or
  straps placed clear of the ``dout1`` pins of the mirrored macros.
- The clock root wire needs repeaters, so that the tree's slew, skew and
  port-register offsets come back to the figures of the clock-tree stage.
- The output ports need buffers (``buffer_ports``), and the scan_shift hold
  across the APB synchronizer needs the APB branch balanced with ``clk_core``.
- The shared write-enable logic should follow its registers. On a side run
  that moved every register-file cell whose loads had all moved (14 more
  cells), global route still had 68 overflow after its 50 passes, so this
  needs another shape, such as a copy of the enable for each moved word.
