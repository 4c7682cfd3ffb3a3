.. ---------------------------------------------------------------------------
.. verification.rst  Testbench runs, unit benches and mutant results
.. ---------------------------------------------------------------------------

===========================
Cecina-TCR verification
===========================

1 Testbench
===========

The self-checking testbench ``cecina_tcr_tb`` was written from the
specification and the interface document alone. It instantiates the design
once as ``dut`` and drives it from three parts of its own.

=========================  ====================================================================
File                       Content
=========================  ====================================================================
``tb/tcr_bench_pkg.sv``    register map with reset values, LTE turbo encoder with the QPP
                           interleaver, byte packing, a random source of its own
``tb/tcr_transmitter.sv``  uplink samples: Gold code, BPSK, carrier frequency and phase,
                           amplitude, noise, code periods per symbol, marker, framed blocks,
                           sample spacing with jitter
``tb/tcr_apb_master.sv``   APB3 master: transfer, burst, access without a setup phase, abort
                           on reset, time-out
=========================  ====================================================================

The bench's random source does not use ``$urandom``, so the stimulus stays the
same when the simulator reseeds. Injection vectors come from
``model/make_cases.py`` in ``tests/cases/``. Each run is selected by
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

2 Checks in every run
=====================

The checks below run in every cycle of every run.

* Every transferred byte is compared with the expected block, ``dec_last`` must
  fall on byte 127 exactly, and ``dec_status`` on the last beat is compared
  field by field.
* While ``dec_valid`` is high and ``dec_ready`` low, the stream holds.
  ``dec_status`` is zero outside a last beat, and ``dec_last`` is low whenever
  ``dec_valid`` is low, through a reset too.
* While ``rst_n`` is low, ``dec_valid``, ``dec_status`` and both lock flags are
  low. While ``presetn`` is low, ``pready`` is low.
* ``prdata``, ``pready`` and ``pslverr`` change only just after a rising edge
  of ``pclk`` (or when ``presetn`` falls).
* Code lock holds from the marker to the last tail symbol of every received
  block. APB, lock and block time-outs and a cycle watchdog end a hung run.

3 Runs
======

The twelve runs are listed below with what each covers.

================  ======================================================================  ==============================
Run               Checks                                                                  Covers
================  ======================================================================  ==============================
``workload``      two back-to-back received blocks at one sample in four cycles, 12       DR-1, activity for power
                  iterations, estimator and gain control on, every byte, prints
                  ``FIGURE decode_latency_cycles``
``registers``     reset values, access types, every writable bit, unmapped addresses      register map, DR-9
                  with ``pslverr``, access without a setup phase
``control``       DEC_EN, ITER 0, INJECT abandoned mid-block, both halves filled,         when registers take effect
                  EST_EN applied to the next block
``inject``        clean, noisy and interleaved blocks injected over APB, bytes, status    decoder, DR-4 at the outputs
                  and EST_RESULT bit-exact with the reference model
``dr2``           gain step of 2 and phase step of 20 degrees in block n, block n + 1     DR-2, exponent rule
                  decoded with n's estimate, exponent changes, all bit-exact
``backpressure``  stalls on every beat, a block dropped with no half free, status         stream rules, dropped blocks
                  bit 10, a reset during a stall on the last beat
``acquisition``   unknown code phase and -17 kHz offset, other code and marker, DEGREE    front end
                  2 taken as 3, exact PROMPT with a noise-free signal, lock time at all
                  14 code phases
``ambiguity``     carrier at 225 degrees, inverted marker, status bit 8, decoy markers    marker search, gain control
                  with 29 of 32 signs inverted, exponent lowered from 9 to 8
``symbols``       15-chip code, two code periods per symbol, symbol phase found           symbols
``restart``       ACQ_RESTART, RX_EN cleared mid-block, loss of signal, code change       front-end control
``reset_core``    ``rst_n`` alone in mid-traffic, a write caught in flight, accesses      DR-3
                  during and right after the reset, registers at reset values
``reset_apb``     ``presetn`` alone while receiving and decoding, an access in the first  DR-3, DR-9
                  ``pclk`` cycle after the release, nothing replayed
================  ======================================================================  ==============================

All twelve runs pass on the RTL in 27.7 s together under the sign-off
command's bench check, which reports ``bench_decode_latency_cycles`` = 13,513.
Front-end runs other than the workload send a sample every one to three
cycles, which the sample interface must accept, so that they stay short.

4 Unit benches
==============

``make unit`` runs four unit benches, listed below with what each compares.

===================================  ================================================================
Bench                                Compares
===================================  ================================================================
``tests/unit/logmap_engine_tb.sv``   every engine output, ``beta_w0`` and ``alpha_end`` with the
                                     model over all half-iterations of a noisy, a clean and a
                                     saturating block
``tests/unit/decoder_tb.sv``         bytes, status, corrections and estimates of nine blocks with
                                     the model, and the decode latency (13,494 cycles)
``tests/unit/apb_tb.sv``             the APB slave, handshake and register file against each reset
                                     alone (11 cases)
``tests/unit/frontend_tb.sv``        lock, stored words and inversion of back-to-back blocks at
                                     several offsets, steps and code rates
===================================  ================================================================

5 Mutants
=========

The sign-off command's mutant check passes: 29 of 30 mutants over all modules
and 19 of 20 in control logic are caught. Two survive, both in the correlator
bank: the dump condition of correlator 6 inverted, and the bank's ready flag
with its epoch input stuck at one. Lock times at all 14 code phases are the
same cycle for cycle with either mutant, and no run yet shows a difference at
the ports. In one of the two runs of the check a third mutant also survived,
the register strobe of ``apb_core_port`` without its reset, which the other run
set aside as changing nothing. A test that asserts ``rst_n`` in the cycle of a
strobe would settle it.

6 Not checked
=============

The following are not checked by any run.

* ``dec_data`` while ``dec_valid`` is low, because the interface leaves it free.
* ``scan_out`` and the scan chains. A scan shift simulation of the final
  netlist is not written yet.
* The symbol phase slip after 3,200 symbols without a marker, which needs
  about 90,000 more cycles than a run can spend.
* Gate-level simulation, coverage and a four-state reset check, which wait for
  the final netlist and for Icarus-compatible forms in ``decoder_control.sv``
  and ``logmap_engine.sv``.
