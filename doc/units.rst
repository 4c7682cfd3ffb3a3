.. ---------------------------------------------------------------------------
.. units.rst  Cecina-TCR units and their interfaces
.. ---------------------------------------------------------------------------

=========================
Cecina-TCR unit interfaces
=========================

1 Hierarchy
===========

The top level ``cecina_tcr`` instantiates the units below. Each unit is one
module in its own file under ``rtl/``. Every unit runs on ``clk_core`` with the
synchronized core reset ``core_rst_n`` unless the table says otherwise.

=====================  =======================  ==============================================
Instance               Module                   Function
=====================  =======================  ==============================================
``u_reset_core``       ``reset_sync``           ``rst_n`` synchronizer in ``clk_core``
``u_reset_apb``        ``reset_sync``           ``presetn`` synchronizer in the APB clock
``u_reset_hs_core``    ``reset_sync``           handshake reset in ``clk_core``
``u_reset_hs_apb``     ``reset_sync``           handshake reset in the APB clock
``u_reset_core_apb``   ``reset_sync``           core reset state seen in the APB clock
``u_pclk_mux``         ``clock_mux``            APB clock, ``clk_core`` in test mode
``u_apb``              ``apb_slave``            APB3 slave and request side (APB clock)
``u_apb_core``         ``apb_core_port``        acknowledge side and register strobes
``u_regs``             ``register_file``        configuration and status registers
``u_sample``           ``sample_input``         port registers and valid pipeline
``u_nco``              ``carrier_nco``          carrier NCO and mixer
``u_code``             ``code_generator``       Gold code, code NCO, tap delay line
``u_bank``             ``correlator_bank``      ``NUM_CORR`` correlators
``u_track``            ``acquisition_tracking`` search, Costas loop, DLL, lock
``u_symbols``          ``symbol_accumulator``   symbols, exponent, marker search
``u_writer``           ``symbol_writer``        words and tail symbols of a block
``u_decoder``          ``decoder_control``      buffers, schedule, addresses, swaps, tail
``u_engine_gate``      ``clock_gate``           clock of both engines
``u_engine0``          ``logmap_engine``        steps 0 to 511
``u_engine1``          ``logmap_engine``        steps 512 to 1,023
``u_output``           ``output_stage``         decision register and byte stream
``u_estimator``        ``code_estimator``       code-aided phase and scale estimate
``sym_lo_a`` ...       ``sram_symbol``          ``sym_lo_a``, ``sym_hi_a``, ``sym_lo_b``, ``sym_hi_b``
``ext_lo``, ``ext_hi`` ``sram_extrinsic``       extrinsic and a-posteriori LLRs
=====================  =======================  ==============================================

The front-end units from ``u_sample`` to ``u_writer`` form one chain whose
internal signals are local to it. The interfaces below are those between the
chain, the decoder, the register file and the wrappers.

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
   multiplexer cell.

``sram_symbol``
   Ports ``clk``, ``p0_en``, ``p0_we``, ``p0_addr[8:0]``, ``p0_wdata[31:0]``,
   ``p0_rdata[31:0]``, ``p1_en``, ``p1_addr[8:0]``, ``p1_rdata[31:0]``. One
   ``sky130_sram_2kbyte_1rw1r_32x512_8`` as instance ``u_sram``, and a capture
   register on each read port whose D pins connect straight to the macro's
   outputs. Data of an address presented in cycle t (with its enable) are
   on ``pN_rdata`` in cycle t + 2.

``sram_extrinsic``
   The same with ``sky130_sram_1kbyte_1rw1r_8x1024_8``, 10-bit addresses and
   8-bit data.

3 Register file
===============

``register_file`` takes the strobes ``reg_write``, ``reg_read``, the word
address ``reg_addr[9:0]`` and ``reg_wdata[31:0]``, and returns ``reg_rdata[31:0]``
and ``reg_error`` in the same cycle. Its outputs to the units are registered
fields of the register map, named after them in lower case (``rx_en``,
``dec_en``, ``est_en``, ``agc_en``, ``inject``, ``iter[3:0]``, ``code_degree[3:0]``,
``sym_periods[3:0]``, ``code_taps1[9:0]``, ``code_taps2[9:0]``, ``code_init1[9:0]``,
``code_init2[9:0]``, ``carr_freq[31:0]``, ``code_freq[31:0]``, ``acq_thresh[15:0]``,
``acq_bins[4:0]``, ``acq_dwell[3:0]``, ``acq_step[31:0]``, ``costas_kp[4:0]``,
``costas_ki[4:0]``, ``dll_shift[4:0]``, ``lock_thresh[15:0]``, ``sym_shift[4:0]``,
``marker_thresh[5:0]``, ``marker[31:0]``, ``est_target[5:0]``) and these strobes,
each high for one cycle:

=====================  ======================================================
Strobe                 Meaning
=====================  ======================================================
``acq_restart``        ``CTRL.ACQ_RESTART`` written with 1
``code_restart``       ``CODE_CFG``, ``CODE_TAPS`` or ``CODE_INIT`` written
``inj_start``          ``INJ_CMD.START`` written with 1
``inj_commit``         ``INJ_CMD.COMMIT`` written with 1 (``inj_exponent[4:0]``)
``inj_write``          ``INJ_DATA`` written (``inj_data[31:0]``)
=====================  ======================================================

4 Front end to decoder
======================

The symbol writer delivers a block to ``decoder_control`` as a stream.

=====================  =====  ==================================================
Signal                 Dir    Meaning
=====================  =====  ==================================================
``blk_start``          in     marker found, a block follows (one cycle)
``blk_accept``         out    level, a half is free; sampled with ``blk_start``
``wr_valid``           in     one word or tail symbol
``wr_addr[10:0]``      in     0 to 1,023 trellis step, 1,024 to 1,035 tail
``wr_data[31:0]``      in     word, or ``{22'b0, r[3:0], x[5:0]}`` for the tail
``blk_done``           in     block complete (one cycle, after the last word)
``blk_inverted``       in     valid with ``blk_done``
``blk_exponent[4:0]``  in     valid with ``blk_done``
``blk_abort``          in     abandon the block being written (one cycle)
=====================  =====  ==================================================

Words of a block arrive in address order, at most one a cycle. When
``blk_accept`` was low at ``blk_start`` the writer still runs through the
block, and ``decoder_control`` discards it and counts it as dropped. The
injection strobes of the register file drive the same internal stream when
``inject`` is set, and the writer's stream is then ignored.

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
``corr_c[9:0]``            in     correction C, stable during a block
``corr_s[9:0]``            in     correction S, stable during a block
``first_alpha[95:0]``      in     alpha start of window 0, sampled at ``hi_start``
``last_beta[95:0]``        in     beta start of window 15, sampled at ``hi_start``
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
to zero in the first half-iteration of a block.

6 Decoder to output stage and estimator
=======================================

``output_stage`` ports: ``bit_we[1:0]``, ``bit_addr0[9:0]``, ``bit_addr1[9:0]``,
``bit_value[1:0]`` (decision writes, one per engine), ``start`` (one cycle, send
the block), ``status[15:0]`` (sampled at ``start``), ``busy``, and the ``dec_``
ports.

``code_estimator`` ports: ``start`` (one cycle), ``target[5:0]`` (sampled at
``start``), ``sym_rd_en``, ``sym_rd_addr[9:0]`` (trellis step), ``sym_rd_data[31:0]``,
``app_rd_en``, ``app_rd_addr[9:0]`` (natural bit index), ``app_rd_data[7:0]``,
``busy``, ``done`` (one cycle), ``est_c[9:0]``, ``est_s[9:0]`` (valid from
``done`` on). Read data arrive two cycles after the address, through
``decoder_control``, which routes the addresses to port 1 of the block's
symbol macros and of the extrinsic macros.
