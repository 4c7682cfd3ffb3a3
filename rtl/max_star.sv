// ----------------------------------------------------------------------------
// max_star.sv  Exact max* of two path sums
// ----------------------------------------------------------------------------

module max_star #(
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] value_a,
  input  logic [WIDTH-1:0] value_b,
  output logic [WIDTH-1:0] value_out
);

  logic [WIDTH:0]   difference;
  logic             high_zero;
  logic             high_ones;
  logic [1:0]       correction;
  logic [WIDTH-1:0] larger;

  // One extra bit keeps the difference exact
  assign difference = {value_a[WIDTH-1], value_a} - {value_b[WIDTH-1], value_b};

  // Correction f(|d|): 3 at 0, 2 at 1..3, 1 at 4..8
  assign high_zero  = ~|difference[WIDTH:4];
  assign high_ones  = &difference[WIDTH:4];

  always_comb begin
    correction = 2'd0;
    if (high_zero) begin
      case (difference[3:0])
        4'd0:                               correction = 2'd3;
        4'd1, 4'd2, 4'd3:                   correction = 2'd2;
        4'd4, 4'd5, 4'd6, 4'd7, 4'd8:       correction = 2'd1;
        default:                            correction = 2'd0;
      endcase
    end else if (high_ones) begin
      case (difference[3:0])
        4'd13, 4'd14, 4'd15:                correction = 2'd2;
        4'd8, 4'd9, 4'd10, 4'd11, 4'd12:    correction = 2'd1;
        default:                            correction = 2'd0;
      endcase
    end
  end

  assign larger    = difference[WIDTH] ? value_b : value_a;
  assign value_out = larger + {{(WIDTH-2){1'b0}}, correction};

endmodule
