.. ---------------------------------------------------------------------------
.. 009_register_file_free.rst  Global route with the register file unfenced
.. ---------------------------------------------------------------------------

=====================================================
Run 009: global route with the register file unfenced
=====================================================

1 Run
=====

``make grt`` ran on commit a12fc27 from synthesis on eight threads, with the
fixes of run 008: reset input delays at the clock source, no fence for the
register file in global placement, and repair after the clock tree at a
0.60 ns margin.

2 Result
========

Global route again had no overflow. The timing of each stage is listed
below.

======================  =========  =========  ==========
Stage                   WNS (ns)   TNS (ns)   Hold (ns)
======================  =========  =========  ==========
placement               +0.331     0          --
clock tree              +0.470     0          +0.051 ff
global route, repaired  -1.377     -32.9      +0.055 ff
======================  =========  =========  ==========

The reset paths now pass, and the 53 failing endpoints are the APB read-back
(``u_apb_core.response_rdata`` and ``response_error``). The worst path runs
from ``u_apb_core.reg_addr[9]`` at the east end through 13 repeaters to the
register file's address decode, which global placement had put beside the
configuration registers at the west end, and through 16 repeaters back to
the response register: 8.6 mm of wire in one period.

3 Fix
=====

The register file is fenced with the APB end again, and after global
placement ``config_registers.py`` moves only the configuration registers
whose loads lie more than 1 mm away, each with its enable multiplexer, to
the centre of those loads. The read-back and the write data then each cross
the die once on a plain wire.
