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

3 Causes and fixes still open
=============================

- The straps need a cut at the macros' pin edges: a halo on the SRAM grid, or
  straps placed clear of the ``dout1`` pins of the mirrored macros.
- The shared write-enable logic should follow its registers. On a side run
  that moved every register-file cell whose loads had all moved (14 more
  cells), global route still had 68 overflow after its 50 passes, so this
  needs another shape, such as a copy of the enable for each moved word.
