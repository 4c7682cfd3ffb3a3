{
  "top": "cecina_tcr",
  "files": [
    "rtl/bit_synchronizer.sv",
    "rtl/apb_core_port.sv",
    "rtl/apb_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/qpp_address.sv",
    "rtl/code_estimator.sv",
    "rtl/llr_correction.sv",
    "rtl/tail_metrics.sv",
    "rtl/decoder_control.sv",
    "rtl/boundary_store.sv",
    "rtl/branch_gamma.sv",
    "rtl/branch_metric.sv",
    "rtl/max_star.sv",
    "rtl/llr_unit.sv",
    "rtl/acs_candidate.sv",
    "rtl/acs.sv",
    "rtl/state_metric_unit.sv",
    "rtl/window_lifo.sv",
    "rtl/logmap_engine.sv",
    "rtl/output_stage.sv",
    "rtl/acquisition_tracking.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_generator.sv",
    "rtl/correlator.sv",
    "rtl/correlator_bank.sv",
    "rtl/sample_input.sv",
    "rtl/symbol_accumulator.sv",
    "rtl/symbol_writer.sv",
    "rtl/receiver_front_end.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_capture.sv",
    "rtl/sram_extrinsic.sv",
    "rtl/sram_symbol.sv",
    "rtl/cecina_tcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "pclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cecina_tcr_tb",
    "files": [
      "tb/tcr_bench_pkg.sv",
      "tb/tcr_transmitter.sv",
      "tb/tcr_apb_master.sv",
      "tb/cecina_tcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=control",
      "+test=inject",
      "+test=dr2",
      "+test=backpressure",
      "+test=acquisition",
      "+test=ambiguity",
      "+test=symbols",
      "+test=restart",
      "+test=reset_core",
      "+test=reset_apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/turbo.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}