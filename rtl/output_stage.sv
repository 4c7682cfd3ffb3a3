// ----------------------------------------------------------------------------
// output_stage.sv  Decision register, decoded byte stream and lock flags
// ----------------------------------------------------------------------------

module output_stage (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [1:0]  bit_we,
  input  logic [9:0]  bit_addr0,
  input  logic [9:0]  bit_addr1,
  input  logic [1:0]  bit_value,
  input  logic        start,
  input  logic [15:0] status,
  output logic        busy,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [7:0]  dec_data,
  output logic        dec_last,
  output logic [15:0] dec_status,
  input  logic        code_lock,
  input  logic        carrier_lock,
  output logic        sts_code_lock,
  output logic        sts_carrier_lock
);

  localparam int BITS  = 1024;
  localparam int BYTES = BITS / 8;
  localparam int ROWS  = BITS / 2;

  logic [1:0]      write_enable;
  logic [9:0]      write_addr0;
  logic [9:0]      write_addr1;
  logic [1:0]      write_value;
  logic [BITS-1:0] decisions;
  logic [8:0]      row;
  logic            low_enable;
  logic            high_enable;
  logic            low_value;
  logic            high_value;
  logic [15:0]     status_hold;
  logic [6:0]      byte_index;
  logic            loading;
  logic            load;
  logic            last_byte;
  logic [7:0]      byte_bits;
  logic [7:0]      byte_value;

  // ----------------------------------------------------------------------------
  // Decision writes
  // ----------------------------------------------------------------------------

  // The write port is registered once here because the decoder core sits
  // far from this unit, and the decode of 1,024 enables follows it.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= bit_we;
    end
  end

  always_ff @(posedge clk_core) begin
    write_addr0 <= bit_addr0;
    write_addr1 <= bit_addr1;
    write_value <= bit_value;
  end

  // The two engines always write the same row of opposite halves, at pi(j)
  // and pi(j) + 512, so one row decoder serves both write ports.
  assign row          = write_addr0[8:0];
  assign low_enable   = write_addr0[9] ? write_enable[1] : write_enable[0];
  assign high_enable  = write_addr0[9] ? write_enable[0] : write_enable[1];
  assign low_value    = write_addr0[9] ? write_value[1] : write_value[0];
  assign high_value   = write_addr0[9] ? write_value[0] : write_value[1];

  always_ff @(posedge clk_core) begin
    for (int position = 0; position < ROWS; position++) begin
      if (low_enable && row == 9'(position)) begin
        decisions[position] <= low_value;
      end
      if (high_enable && row == 9'(position)) begin
        decisions[ROWS + position] <= high_value;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Byte select
  // ----------------------------------------------------------------------------

  // Bit 8n goes out first, in dec_data[7]
  assign byte_bits = decisions[{byte_index, 3'b000} +: 8];

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      byte_value[7 - position] = byte_bits[position];
    end
  end

  // ----------------------------------------------------------------------------
  // Byte stream
  // ----------------------------------------------------------------------------

  assign load      = start || (loading && (!dec_valid || dec_ready));
  assign last_byte = byte_index == 7'(BYTES - 1);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      status_hold <= '0;
    end else if (start) begin
      status_hold <= status;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= '0;
      loading    <= 1'b0;
      dec_valid  <= 1'b0;
      dec_data   <= '0;
      dec_last   <= 1'b0;
      dec_status <= '0;
    end else if (load) begin
      byte_index <= byte_index + 7'd1;
      loading    <= !last_byte;
      dec_valid  <= 1'b1;
      dec_data   <= byte_value;
      dec_last   <= last_byte;
      dec_status <= last_byte ? status_hold : 16'd0;
    end else if (dec_ready) begin
      dec_valid  <= 1'b0;
      dec_last   <= 1'b0;
      dec_status <= '0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (dec_valid && dec_ready && dec_last) begin
      busy <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Lock flag ports
  // ----------------------------------------------------------------------------

  // The flags are registered again here, beside their pins on the east edge.
  // Driven from the front end at the west edge, they missed the output budget
  // by 0.93 ns at the slow corner. The ports lag the front end's flags by one
  // more cycle.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sts_code_lock    <= 1'b0;
      sts_carrier_lock <= 1'b0;
    end else begin
      sts_code_lock    <= code_lock;
      sts_carrier_lock <= carrier_lock;
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

  start_when_idle: assert property (@(posedge clk_core) disable iff (!rst_n) !(start && busy));

  write_rows_paired: assert property (@(posedge clk_core) disable iff (!rst_n)
    write_enable != 2'b11 || (write_addr0 ^ write_addr1) == 10'h200);

endmodule
