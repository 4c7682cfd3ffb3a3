.. ---------------------------------------------------------------------------
.. units.rst  Cecina-TCR units and their interfaces
.. ---------------------------------------------------------------------------

============================
Cecina-TCR unit interfaces
============================

1 Hierarchy
===========

The top level ``cecina_tcr`` instantiates the units below. Each unit is one
module in its own file under ``rtl/``, and the file name is the module name.
Every unit runs on ``clk_core`` with the synchronized core reset ``core_rst_n``
unless the table says otherwise. Clock and reset ports are named ``clk_core``
and ``rst_n`` in every unit except the wrappers and the register file, which
use ``clk`` and ``rst_n``.

==========================  ======================  ==============================================
Instance                    Module                  Function
==========================  ======================  ==============================================
``u_reset_core``            ``reset_sync``          ``rst_n`` synchronizer in ``clk_core``
``u_reset_apb``             ``reset_sync``          ``presetn`` synchronizer in the APB clock
``u_reset_hs_core``         ``reset_sync``          handshake reset in ``clk_core``
``u_reset_core_apb``        ``reset_sync``          core reset state seen in the APB clock
``u_pclk_mux``              ``clock_mux``           APB clock, ``clk_core`` in test mode
``u_apb``                   ``apb_slave``           APB3 slave and request side (APB clock)
``u_apb_core``              ``apb_core_port``       acknowledge side and register strobes
``u_regs``                  ``register_file``       configuration and status registers
``u_front_end``             ``receiver_front_end``  front-end chain (table below)
``u_decoder``               ``decoder_control``     buffers, schedule, addresses, swaps, tail
``u_engine_gate``           ``clock_gate``          clock of both engines
``u_engine0``               ``logmap_engine``       steps 0 to 511 (gated clock)
``u_engine1``               ``logmap_engine``       steps 512 to 1,023 (gated clock)
``u_output``                ``output_stage``        decision register, byte stream, lock flag ports
``u_estimator``             ``code_estimator``      code-aided phase and scale estimate
``sym_lo_a``, ``sym_hi_a``  ``sram_symbol``         symbol buffer half A
``sym_lo_b``, ``sym_hi_b``  ``sram_symbol``         symbol buffer half B
``ext_lo``, ``ext_hi``      ``sram_extrinsic``      extrinsic and a-posteriori LLRs
==========================  ======================  ==============================================

The front end is one chain top, ``receiver_front_end``, instantiated as
``u_front_end`` with the parameter ``NUM_CORR``. Its units, listed below, sit
inside it, so their paths start with ``u_front_end.``. Their internal signals
are local to the chain.

=====================  ========================  ==============================================
Instance               Module                    Function
=====================  ========================  ==============================================
``u_sample``           ``sample_input``          port registers and ``rx_en`` gating
``u_nco``              ``carrier_nco``           carrier NCO and mixer
``u_code``             ``code_generator``        Gold code, code NCO, tap line
``u_bank``             ``correlator_bank``       ``NUM_CORR`` instances of ``correlator``
``u_track``            ``acquisition_tracking``  search, verification, Costas loop, DLL,
                                                 sample steps, lock
``u_symbols``          ``symbol_accumulator``    symbols, exponent, slip, marker search
``u_writer``           ``symbol_writer``         words and tail symbols of a block
=====================  ========================  ==============================================

The units inside the other units are listed below.

=================================  ========================  =====================================
Path                               Module                    Function
=================================  ========================  =====================================
``u_decoder.u_tail``               ``tail_metrics``          beta[1024] of both decoders
``u_decoder.u_read_address``       ``qpp_address``           read address generator
``u_estimator.u_app_address``      ``qpp_address``           a-posteriori read address
``u_engineN.u_branch``             ``branch_metric``         correction and branch metrics
``u_engineN.u_beta_acs``           ``state_metric_unit``     backward recursion, eight ``acs``
``u_engineN.u_alpha_acs``          ``state_metric_unit``     forward recursion, eight ``acs``
``u_engineN.u_lifo``               ``window_lifo``           backward metrics and branch inputs
``u_engineN.u_boundary``           ``boundary_store``        window boundaries of both decoders
``u_engineN.u_forward_gamma``      ``branch_gamma``          branch metrics of the forward pass
``u_engineN.u_llr``                ``llr_unit``              a-posteriori and extrinsic LLRs
``<wrapper>.u_sram``               kit SRAM macro            one per ``sram_symbol`` and
                                                             ``sram_extrinsic``
``u_engine_gate.u_icg``            kit clock gate            ``sky130_fd_sc_hd__sdlclkp_4``
``u_pclk_mux.u_mux``               kit multiplexer           ``sky130_fd_sc_hd__mux2_1``
=================================  ========================  =====================================

The macro instances are therefore ``sym_lo_a.u_sram`` and so on. Each ``acs``
holds two ``acs_candidate`` adders in a module of their own, so that synthesis
cannot move the plus-one increment behind the select, and ``llr_unit`` uses
``max_star``.

The unit outputs listed below are not used and stay open, so synthesis removes
the logic behind them:

* ``u_engine0.beta_w0`` and ``beta_w0_valid`` (beta[0] of the block is not needed)
* ``u_engine1.alpha_end`` and ``alpha_end_valid`` (alpha[1024] is not needed)
* ``p0_rdata`` of ``ext_lo`` and ``ext_hi`` (port 0 of the extrinsic macros only writes)
* ``u_decoder.blk_accept`` (the front end runs through a refused block)

2 Wrappers
==========

``reset_sync``
   Ports ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``. Two flip-flops
   reset asynchronously by ``rst_n_in`` shift in a one. ``rst_n_out`` is the
   second stage, or ``rst_n_in`` itself while ``test_mode`` is high.

``bit_synchronizer``
   Ports ``clk``, ``rst_n``, ``d``, ``q``. Two flip-flops.

``clock_gate``
   Ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``. One
   ``sky130_fd_sc_hd__sdlclkp_4``.

``clock_mux``
   Ports ``clk_func``, ``clk_test``, ``select_test``, ``clk_out``. One kit
   multiplexer cell, with a select that is static in every mode.

``sram_symbol``
   Ports ``clk``, ``p0_en``, ``p0_we``, ``p0_addr[8:0]``, ``p0_wdata[31:0]``,
   ``p0_rdata[31:0]``, ``p1_en``, ``p1_addr[8:0]``, ``p1_rdata[31:0]``. One
   ``sky130_sram_2kbyte_1rw1r_32x512_8`` as instance ``u_sram``, and a capture
   register on each read port whose D pins connect straight to the macro's
   outputs. Data of an address presented in cycle t (with its enable) are
   on ``pN_rdata`` in cycle t + 2. The capture registers have no reset and hold
   unknown values until the first read, so every user qualifies the data by its
   own read pipeline.

``sram_extrinsic``
   The same with ``sky130_sram_1kbyte_1rw1r_8x1024_8``, 10-bit addresses and
   8-bit data.

3 Register file and APB handshake
=================================

``u_apb`` and ``u_apb_core`` exchange the signals below. The request side is
reset by the APB end of the handshake reset and the acknowledge side by its
core end. The held access and the read data are not reset.

==========================  ==============  ==========================================================
Signal                      From            Meaning
==========================  ==============  ==========================================================
``request``                 ``u_apb``       level, an access is waiting. Raised only while
                                            ``core_ready`` is high
``request_write``           ``u_apb``       held with the request
``request_addr[9:0]``       ``u_apb``       word address, ``paddr[11:2]``, held with the request
``request_wdata[31:0]``     ``u_apb``       held with the request
``acknowledge``             ``u_apb_core``  level, the access was served. Falls after the request
                                            falls
``response_rdata[31:0]``    ``u_apb_core``  held while the acknowledge is high
``response_error``          ``u_apb_core``  unmapped address
``core_ready``              top             ``rst_n`` synchronized into the APB clock
==========================  ==============  ==========================================================

``register_file`` takes the strobes ``reg_write``, ``reg_read``, the word
address ``reg_addr[9:0]`` and ``reg_wdata[31:0]``, and returns ``reg_rdata[31:0]``
and ``reg_error`` in the same cycle. Every status field that a read returns is
copied into a register of ``register_file`` in every cycle, so a read returns the
status of the cycle before its strobe. Every configuration field has a shadow
register, written with it from ``reg_wdata`` under an enable of its own, and a
read of a configuration word returns the shadows. No long wire thus reaches
the read multiplexer: the flow moves the fields beside their loads and leaves
the shadows. The shadows and their enables carry ``(* keep *)``, since Yosys
merges flops with equal inputs. The register file's outputs to the units are registered fields of the register map,
named after them in lower case (``rx_en``, ``dec_en``, ``est_en``, ``agc_en``,
``inject``, ``iter[3:0]``, ``code_degree[3:0]``, ``sym_periods[3:0]``,
``code_taps1[9:0]``, ``code_taps2[9:0]``, ``code_init1[9:0]``, ``code_init2[9:0]``,
``carr_freq[31:0]``, ``code_freq[31:0]``, ``acq_thresh[15:0]``, ``acq_bins[4:0]``,
``acq_dwell[3:0]``, ``acq_step[31:0]``, ``costas_kp[4:0]``, ``costas_ki[4:0]``,
``dll_shift[4:0]``, ``lock_thresh[15:0]``, ``sym_shift[4:0]``,
``marker_thresh[5:0]``, ``marker[31:0]``, ``est_target[5:0]``). The decoded
write enables are registered, so a field takes its new value at the end of the
cycle after the ``reg_write`` strobe; ``reg_wdata`` is still held then, since
the core port serves no new access while the strobe or the acknowledge is
high. The strobes below are each high for one cycle, the cycle after the
field is written.

=====================  ======================================================
Strobe                 Meaning
=====================  ======================================================
``acq_restart``        ``CTRL.ACQ_RESTART`` written with 1
``code_restart``       ``CODE_CFG``, ``CODE_TAPS`` or ``CODE_INIT`` written
``inj_start``          ``INJ_CMD.START`` written with 1
``inj_commit``         ``INJ_CMD.COMMIT`` written with 1 (``inj_exponent[4:0]``)
``inj_write``          ``INJ_DATA`` written (``inj_data[31:0]``)
=====================  ======================================================

The status inputs of the register file come from the front end (``code_lock``,
``carrier_lock``, ``fe_state[1:0]``, ``receiving``, ``carr_track[31:0]``,
``code_track[31:0]``, ``prompt_i[15:0]``, ``prompt_q[15:0]``), from
``u_decoder`` (``half_a_state[1:0]``, ``half_b_state[1:0]``, ``decoder_busy``,
``blocks_decoded[15:0]``, ``blocks_dropped[15:0]``, ``est_result_c[9:0]`` and
``est_result_s[9:0]`` into ``est_c`` and ``est_s``, ``inj_addr[10:0]``), from
``u_output.busy`` and from ``u_estimator.busy``. The front end also drives the
ports ``sts_code_lock`` and ``sts_carrier_lock``, its lock flags registered once.

4 Front end to decoder
======================

The symbol writer delivers a block to ``decoder_control`` as a stream.

=====================  =====  ==================================================
Signal                 Dir    Meaning
=====================  =====  ==================================================
``blk_start``          in     marker found, a block follows (one cycle)
``blk_accept``         out    level, a half is free. Not used by the front end
``wr_valid``           in     one word or tail symbol
``wr_addr[10:0]``      in     0 to 1,023 trellis step, 1,024 to 1,035 tail
``wr_data[31:0]``      in     word, or ``{22'b0, r[3:0], x[5:0]}`` for the tail
``blk_done``           in     block complete (one cycle, after the last word)
``blk_inverted``       in     valid with ``blk_done``
``blk_exponent[4:0]``  in     valid with ``blk_done``
``blk_abort``          in     abandon the block being written (one cycle)
=====================  =====  ==================================================

Words of a block arrive in address order, at most one a cycle. When no
half was free at ``blk_start`` the writer still runs through the block, and
``decoder_control`` discards it and counts it as dropped. The injection strobes
of the register file drive the same stream, through one register stage, when
``inject`` is set, and the writer's stream, ``blk_start`` included, is then
ignored. A change of ``inject`` abandons the block being written.

5 Decoder to engines
====================

Both engines get the same control signals. Metric vectors are 96 bits wide,
state s in bits 12s + 11 to 12s.

=========================  =====  ==================================================
Signal                     Dir    Meaning
=========================  =====  ==================================================
``hi_start``               in     one cycle, before the first ``br_valid``
``hi_interleaved``         in     0 first decoder, 1 second decoder
``hi_first``               in     first half-iteration of this decoder in the block
``hi_last``                in     last half-iteration, output a-posteriori LLRs
``corr_c[9:0]``            in     correction C
``corr_s[9:0]``            in     correction S
``first_alpha[95:0]``      in     alpha start of window 0
``last_beta[95:0]``        in     beta start of window 15
``br_valid``               in     branch inputs of one step, 512 cycles in a row
``br_sys[5:0]``            in     systematic LLR
``br_sys_res[3:0]``        in     its residual
``br_par[5:0]``            in     parity LLR
``br_par_res[3:0]``        in     its residual
``br_apriori[7:0]``        in     a-priori value
``br_addr[9:0]``           in     write address of this step (k or pi(j))
``beta_w0_valid``          out    one cycle, ``beta_w0`` holds beta of local step 0
``beta_w0[95:0]``          out
``alpha_end_valid``        out    one cycle, ``alpha_end`` holds alpha of local step 512
``alpha_end[95:0]``        out
``ext_valid``              out    one output step
``ext_addr[9:0]``          out    ``br_addr`` of that step
``ext_value[7:0]``         out    extrinsic value, or sat8(L_app) when ``hi_last``
``ext_decision``           out    hard decision
``hi_done``                out    one cycle after the last ``ext_valid``
=========================  =====  ==================================================

The branch inputs arrive backwards through each window, window 0 first:
local steps 31 down to 0, then 63 down to 32, and so on to 511 down to 480.
The engine counts windows from the first ``br_valid`` after ``hi_start``.
Outputs leave in ascending step order. ``decoder_control`` sets ``br_apriori``
to zero in the first half-iteration of a block. ``hi_interleaved``, ``hi_first``,
``hi_last``, ``corr_c``, ``corr_s``, ``first_alpha`` and ``last_beta`` are sampled
at ``hi_start`` only. The first ``br_valid`` may come one cycle after
``hi_start`` at the earliest. The output timing, counted in cycles from the
first ``br_valid`` as cycle 0, is listed below.

=======================  ==============  ==================================================
Output                   Cycle           Held
=======================  ==============  ==================================================
``beta_w0_valid``        36              ``beta_w0`` until cycle 34 of the next
                                         half-iteration
``ext_valid``, step k    40 + k          (40 to 551)
``alpha_end_valid``      546             ``alpha_end`` until the next ``hi_start``
``hi_done``              552
=======================  ==============  ==================================================

``decoder_control`` raises the next ``hi_start`` three cycles after ``hi_done``, so
the next half-iteration's first read reaches the macros one cycle after the last
extrinsic write. The engine keeps its boundary store across idle cycles, so its
clock may stop after ``hi_done``. The engine clock is enabled from the set-up of
a block, about 20 cycles before the first ``hi_start``, until two edges after
the last ``hi_done``. ``hi_first`` zeroes the boundary store reads of the decoder
that ``hi_interleaved`` names, so a half-iteration cut short by ``rst_n`` leaves
nothing behind.

``llr_correction`` is combinational (y, r, c and s to ``y_corrected``). Each
user registers its inputs and outputs. Its user is ``branch_metric`` in each
engine. ``tail_metrics`` computes the same correction over two register
stages, the two products and then their sum with rounding and saturation, from
copies of C and S taken at ``start``. Its ``done`` comes 17 cycles after
``start``.

6 Decoder to output stage and estimator
=======================================

``output_stage`` ports: ``bit_we[1:0]``, ``bit_addr0[9:0]``, ``bit_addr1[9:0]``,
``bit_value[1:0]`` (decision writes, one per engine), ``start`` (one cycle, send
the block), ``status[15:0]`` (sampled at ``start``), ``busy``, and the ``dec_``
ports. The two writes of a cycle are always at pi(j) and pi(j) + 512, so they
differ exactly in bit 9 and one row decoder serves both. ``busy`` rises the
cycle after ``start`` and falls with the transfer of byte 127.

``code_estimator`` ports: ``start`` (one cycle), ``target[5:0]`` (sampled at
``start``), ``sym_rd_en``, ``sym_rd_addr[9:0]`` (trellis step), ``sym_rd_data[31:0]``,
``app_rd_en``, ``app_rd_addr[9:0]`` (natural bit index), ``app_rd_data[7:0]``,
``busy``, ``done`` (one cycle, as ``busy`` falls), ``est_c[9:0]``, ``est_s[9:0]``
(valid from ``done`` on). Read data arrive two cycles after the address, through
``decoder_control``, which routes the registered addresses to port 1 of the
block's symbol macros and of the extrinsic macros through a multiplexer alone.
``decoder_control`` takes the estimate and frees the held half in the cycle
after ``done``.

7 Assertions
============

The RTL holds SVA assertions, listed below. Synthesis ignores them, and
Verilator checks them with ``--assert``.

==============================  ====================  ========================================
Assertion                       Unit                  Holds that
==============================  ====================  ========================================
``sym_port0_single``            ``decoder_control``   writer and decoder never meet on port 0
``sym_port1_single``            ``decoder_control``   estimator and decoder never meet on symbol
                                                      port 1
``ext_port1_single``            ``decoder_control``   estimator and decoder never meet on
                                                      extrinsic port 1
``ext_write_banks``             ``decoder_control``   the engines' write addresses differ in
                                                      bit 9 only
``engines_in_step``             ``decoder_control``   both engines output in the same cycles
``estimator_after_reads``       ``decoder_control``   decoder reads have ended when the
                                                      estimator runs
``decisions_kept``              ``decoder_control``   no decision or extrinsic write while a
                                                      block is sent or estimated
``dividing_follows_phase``      ``code_estimator``    the registered divide flag matches the
                                                      phase
``write_rows_paired``           ``output_stage``      the two decision writes use one row
``start_when_idle``             ``output_stage``      a block starts only when the stage is idle
``start_when_idle``             ``logmap_engine``     ``hi_start`` never comes during a
                                                      half-iteration
``inputs_contiguous``           ``logmap_engine``     ``br_valid`` is high for 512 cycles in a
                                                      row
``inputs_in_window``            ``logmap_engine``     no ``br_valid`` outside those cycles
==============================  ====================  ========================================
