// ----------------------------------------------------------------------------
// logmap_engine_tb.sv  Engine unit bench against reference model traces
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module logmap_engine_tb;

  localparam int MAX_HALVES = 24;
  localparam int STEPS      = 512;
  localparam int MAX_CYCLES = 554;

  // ==========================================================================
  // Clock, reset and vectors
  // ==========================================================================

  logic clk_core = 1'b0;
  logic rst_n    = 1'b0;

  always #6.109 clk_core = ~clk_core;

  logic [215:0] control_memory [2*MAX_HALVES];
  logic [37:0]  input_memory   [2*MAX_HALVES*STEPS];
  logic [18:0]  output_memory  [2*MAX_HALVES*STEPS];
  logic [191:0] bound_memory   [2*MAX_HALVES];
  logic [7:0]   count_memory   [1];

  string vectors;
  int    halves;

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic        hi_start;
  logic        hi_interleaved;
  logic        hi_first;
  logic        hi_last;
  logic [9:0]  corr_c;
  logic [9:0]  corr_s;
  logic        br_valid;
  logic [95:0] first_alpha     [2];
  logic [95:0] last_beta       [2];
  logic [37:0] branch          [2];

  logic        beta_w0_valid   [2];
  logic [95:0] beta_w0         [2];
  logic        alpha_end_valid [2];
  logic [95:0] alpha_end       [2];
  logic        ext_valid       [2];
  logic [9:0]  ext_addr        [2];
  logic [7:0]  ext_value       [2];
  logic        ext_decision    [2];
  logic        hi_done         [2];

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    logmap_engine u_engine (
      .clk_core        (clk_core),
      .rst_n           (rst_n),
      .hi_start        (hi_start),
      .hi_interleaved  (hi_interleaved),
      .hi_first        (hi_first),
      .hi_last         (hi_last),
      .corr_c          (corr_c),
      .corr_s          (corr_s),
      .first_alpha     (first_alpha[engine]),
      .last_beta       (last_beta[engine]),
      .br_valid        (br_valid),
      .br_sys          (branch[engine][37:32]),
      .br_sys_res      (branch[engine][31:28]),
      .br_par          (branch[engine][27:22]),
      .br_par_res      (branch[engine][21:18]),
      .br_apriori      (branch[engine][17:10]),
      .br_addr         (branch[engine][9:0]),
      .beta_w0_valid   (beta_w0_valid[engine]),
      .beta_w0         (beta_w0[engine]),
      .alpha_end_valid (alpha_end_valid[engine]),
      .alpha_end       (alpha_end[engine]),
      .ext_valid       (ext_valid[engine]),
      .ext_addr        (ext_addr[engine]),
      .ext_value       (ext_value[engine]),
      .ext_decision    (ext_decision[engine]),
      .hi_done         (hi_done[engine])
    );
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int cycle;
  int half;
  int first_valid_cycle;
  int longest;
  int errors;
  int output_count [2];
  int done_count   [2];
  int bound_count  [2];

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR half %0d cycle %0d: %s", half, cycle, message);
    end
  endtask

  always @(posedge clk_core) begin
    for (int engine = 0; engine < 2; engine++) begin
      automatic int record = 2 * half + engine;
      automatic logic [18:0] expected;

      if (ext_valid[engine]) begin
        expected = output_memory[record*STEPS + output_count[engine]];
        if (output_count[engine] >= STEPS) begin
          report_error($sformatf("engine %0d extra output", engine));
        end else if ({ext_addr[engine], ext_value[engine], ext_decision[engine]} !== expected) begin
          report_error($sformatf("engine %0d step %0d: addr %0d value %0d decision %0d, expected addr %0d value %0d decision %0d",
                                 engine, output_count[engine], ext_addr[engine],
                                 $signed(ext_value[engine]), ext_decision[engine],
                                 expected[18:9], $signed(expected[8:1]), expected[0]));
        end
        output_count[engine]++;
      end

      if (beta_w0_valid[engine]) begin
        bound_count[engine]++;
        if (beta_w0[engine] !== bound_memory[record][191:96]) begin
          report_error($sformatf("engine %0d beta_w0 %h, expected %h",
                                 engine, beta_w0[engine], bound_memory[record][191:96]));
        end
      end

      if (alpha_end_valid[engine]) begin
        bound_count[engine]++;
        if (alpha_end[engine] !== bound_memory[record][95:0]) begin
          report_error($sformatf("engine %0d alpha_end %h, expected %h",
                                 engine, alpha_end[engine], bound_memory[record][95:0]));
        end
      end

      if (hi_done[engine]) begin
        done_count[engine]++;
        if (output_count[engine] != STEPS || bound_count[engine] != 2) begin
          report_error($sformatf("engine %0d done after %0d outputs and %0d boundary strobes",
                                 engine, output_count[engine], bound_count[engine]));
        end
        if (cycle - first_valid_cycle > longest) begin
          longest = cycle - first_valid_cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic run_half(input int index, input int lead, input int gap);
    logic [215:0] control;

    control = control_memory[2*index];
    repeat (gap) @(negedge clk_core);
    half           = index;
    output_count   = '{0, 0};
    bound_count    = '{0, 0};
    done_count     = '{0, 0};
    hi_start       = 1'b1;
    hi_interleaved = control[214];
    hi_first       = control[213];
    hi_last        = control[212];
    corr_c         = control[211:202];
    corr_s         = control[201:192];
    for (int engine = 0; engine < 2; engine++) begin
      first_alpha[engine] = control_memory[2*index+engine][191:96];
      last_beta[engine]   = control_memory[2*index+engine][95:0];
    end
    @(negedge clk_core);
    hi_start    = 1'b0;
    first_alpha = '{default: 'x};
    last_beta   = '{default: 'x};
    repeat (lead) @(negedge clk_core);

    first_valid_cycle = cycle;
    for (int step = 0; step < STEPS; step++) begin
      br_valid = 1'b1;
      for (int engine = 0; engine < 2; engine++) begin
        branch[engine] = input_memory[(2*index+engine)*STEPS + step];
      end
      @(negedge clk_core);
    end
    br_valid = 1'b0;
    branch   = '{default: 'x};

    while (done_count[0] == 0 || done_count[1] == 0) begin
      @(negedge clk_core);
      if (cycle - first_valid_cycle > 2 * MAX_CYCLES) begin
        report_error("no hi_done");
        break;
      end
    end
  endtask

  initial begin
    hi_start       = 1'b0;
    hi_interleaved = 1'b0;
    hi_first       = 1'b0;
    hi_last        = 1'b0;
    corr_c         = '0;
    corr_s         = '0;
    br_valid       = 1'b0;
    cycle          = 0;
    errors         = 0;
    longest        = 0;
    half           = 0;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "FAIL: no +vectors=PREFIX given");
    end
    $readmemh({vectors, "_count.hex"}, count_memory);
    $readmemh({vectors, "_control.hex"}, control_memory);
    $readmemh({vectors, "_inputs.hex"}, input_memory);
    $readmemh({vectors, "_outputs.hex"}, output_memory);
    $readmemh({vectors, "_bounds.hex"}, bound_memory);
    halves = int'(count_memory[0]);
    if (halves < 1 || halves > MAX_HALVES || $isunknown(control_memory[2*halves-1])) begin
      $fatal(1, "FAIL: vectors %s unreadable", vectors);
    end

    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (2) @(negedge clk_core);

    // Stimulus changes on the falling edge. br_valid follows hi_start after
    // one to three cycles.
    for (int index = 0; index < halves; index++) begin
      run_half(index, index % 3, index % 2);
    end
    repeat (10) @(negedge clk_core);

    $display("FIGURE engine_cycles_to_done %0d", longest);
    if (longest > MAX_CYCLES) begin
      report_error($sformatf("%0d cycles from the first br_valid to hi_done", longest));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %s, %0d errors", vectors, errors);
    end
    $display("PASS: %s, %0d half-iterations, both engines", vectors, halves);
    $finish;
  end

endmodule
