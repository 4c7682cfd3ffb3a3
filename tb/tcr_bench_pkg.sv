// ----------------------------------------------------------------------------
// tcr_bench_pkg.sv  Register map, turbo encoder and random source
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package tcr_bench_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_CODE_CFG    = 12'h00C;
  localparam logic [11:0] REG_CODE_TAPS   = 12'h010;
  localparam logic [11:0] REG_CODE_INIT   = 12'h014;
  localparam logic [11:0] REG_CARR_FREQ   = 12'h018;
  localparam logic [11:0] REG_CODE_FREQ   = 12'h01C;
  localparam logic [11:0] REG_ACQ_CFG     = 12'h020;
  localparam logic [11:0] REG_ACQ_STEP    = 12'h024;
  localparam logic [11:0] REG_LOOP_CFG    = 12'h028;
  localparam logic [11:0] REG_LOCK_CFG    = 12'h02C;
  localparam logic [11:0] REG_SYM_CFG     = 12'h030;
  localparam logic [11:0] REG_MARKER      = 12'h034;
  localparam logic [11:0] REG_EST_CFG     = 12'h038;
  localparam logic [11:0] REG_EST_RESULT  = 12'h03C;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h040;
  localparam logic [11:0] REG_CARR_TRACK  = 12'h044;
  localparam logic [11:0] REG_CODE_TRACK  = 12'h048;
  localparam logic [11:0] REG_PROMPT      = 12'h04C;
  localparam logic [11:0] REG_INJ_ADDR    = 12'h050;
  localparam logic [11:0] REG_INJ_DATA    = 12'h054;
  localparam logic [11:0] REG_INJ_CMD     = 12'h058;

  localparam int REGISTER_COUNT = 23;

  // CTRL fields
  localparam logic [31:0] CTRL_RX_EN       = 32'h0000_0001;
  localparam logic [31:0] CTRL_DEC_EN      = 32'h0000_0002;
  localparam logic [31:0] CTRL_EST_EN      = 32'h0000_0004;
  localparam logic [31:0] CTRL_AGC_EN      = 32'h0000_0008;
  localparam logic [31:0] CTRL_INJECT      = 32'h0000_0010;
  localparam logic [31:0] CTRL_ACQ_RESTART = 32'h0001_0000;

  // INJ_CMD fields
  localparam logic [31:0] INJ_START  = 32'h0000_0001;
  localparam logic [31:0] INJ_COMMIT = 32'h0000_0002;

  // STATUS fields
  localparam int STATUS_CODE_LOCK    = 0;
  localparam int STATUS_CARRIER_LOCK = 1;
  localparam int STATUS_DECODER_BUSY = 8;
  localparam int STATUS_OUTPUT_BUSY  = 9;
  localparam int STATUS_ESTIMATOR    = 10;
  localparam int STATUS_RECEIVING    = 11;

  localparam logic [31:0] ID_VALUE = 32'h5443_5201;

  // Reset values and writable bits
  function automatic logic [31:0] register_reset(input int index);
    case (index)
      0:       return ID_VALUE;
      1:       return 32'h0000_0C00;
      3:       return 32'h0000_0003;
      4:       return 32'h0003_0005;
      5:       return 32'h0001_0001;
      7:       return 32'h8000_0000;
      8:       return 32'h0700_0300;
      9:       return 32'h0010_0000;
      10:      return 32'h000B_0A0F;
      11:      return 32'h0000_0050;
      12:      return 32'h0000_1E03;
      13:      return 32'h1ACF_FC1D;
      14:      return 32'h0000_0008;
      15:      return 32'h0000_0100;
      18:      return 32'h8000_0000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_writable(input int index);
    case (index)
      1:       return 32'h0000_0F1F;
      3:       return 32'h0000_00FF;
      4:       return 32'h03FF_03FF;
      5:       return 32'h03FF_03FF;
      6:       return 32'hFFFF_FFFF;
      7:       return 32'hFFFF_FFFF;
      8:       return 32'h0F1F_FFFF;
      9:       return 32'hFFFF_FFFF;
      10:      return 32'h001F_1F1F;
      11:      return 32'h0000_FFFF;
      12:      return 32'h0000_3F1F;
      13:      return 32'hFFFF_FFFF;
      14:      return 32'h0000_003F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic string register_name(input int index);
    case (index)
      0:       return "ID";
      1:       return "CTRL";
      2:       return "STATUS";
      3:       return "CODE_CFG";
      4:       return "CODE_TAPS";
      5:       return "CODE_INIT";
      6:       return "CARR_FREQ";
      7:       return "CODE_FREQ";
      8:       return "ACQ_CFG";
      9:       return "ACQ_STEP";
      10:      return "LOOP_CFG";
      11:      return "LOCK_CFG";
      12:      return "SYM_CFG";
      13:      return "MARKER";
      14:      return "EST_CFG";
      15:      return "EST_RESULT";
      16:      return "BLOCK_COUNT";
      17:      return "CARR_TRACK";
      18:      return "CODE_TRACK";
      19:      return "PROMPT";
      20:      return "INJ_ADDR";
      21:      return "INJ_DATA";
      22:      return "INJ_CMD";
      default: return "unmapped";
    endcase
  endfunction

  // ==========================================================================
  // Turbo code
  // ==========================================================================

  localparam int BLOCK_BITS    = 1024;
  localparam int BLOCK_BYTES   = 128;
  localparam int MARKER_BITS   = 32;
  localparam int DATA_SYMBOLS  = 3 * BLOCK_BITS;
  localparam int TAIL_SYMBOLS  = 12;
  localparam int FRAME_SYMBOLS = MARKER_BITS + DATA_SYMBOLS + TAIL_SYMBOLS;
  localparam int INJECT_WORDS  = BLOCK_BITS + TAIL_SYMBOLS;

  typedef logic [BLOCK_BITS-1:0] block_bits_t;

  function automatic int qpp(input int j);
    return (31 * j + 64 * j * j) % BLOCK_BITS;
  endfunction

  // Constituent encoder, state {s1, s2, s3}
  function automatic void rsc_encode(input  block_bits_t bits,
                                     output block_bits_t parity,
                                     output logic [5:0]  tail);
    logic [2:0] state;
    logic       feedback;
    logic       u;

    state = 3'b000;
    for (int k = 0; k < BLOCK_BITS; k++) begin
      feedback  = bits[k] ^ state[1] ^ state[0];
      parity[k] = feedback ^ state[2] ^ state[0];
      state     = {feedback, state[2], state[1]};
    end

    // termination drives the feedback bit to zero
    for (int step = 0; step < 3; step++) begin
      u                   = state[1] ^ state[0];
      feedback            = u ^ state[1] ^ state[0];
      tail[2 * step]      = u;
      tail[2 * step + 1]  = feedback ^ state[2] ^ state[0];
      state               = {feedback, state[2], state[1]};
    end
  endfunction

  // Turbo encoder, tail[0] sent first
  function automatic void turbo_encode(input  block_bits_t data,
                                       output block_bits_t parity,
                                       output block_bits_t parity_interleaved,
                                       output logic [11:0] tail);
    block_bits_t interleaved;
    logic [5:0]  tail_first;
    logic [5:0]  tail_second;

    for (int j = 0; j < BLOCK_BITS; j++)
      interleaved[j] = data[qpp(j)];
    rsc_encode(data, parity, tail_first);
    rsc_encode(interleaved, parity_interleaved, tail_second);
    tail = {tail_second, tail_first};
  endfunction

  // Output byte
  function automatic logic [7:0] block_byte(input block_bits_t data, input int index);
    logic [7:0] value;

    for (int bit_index = 0; bit_index < 8; bit_index++)
      value[7 - bit_index] = data[8 * index + bit_index];
    return value;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // The bench has its own generator so that its stimulus stays the same
  // when the simulator reseeds $urandom.
  class tcr_random;
    logic [31:0] state;

    function new(input logic [31:0] seed);
      state = (seed == 32'h0) ? 32'h1234_5678 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(input int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    // Irwin-Hall, twelve uniforms
    function real gaussian();
      real sum;

      sum = 0.0;
      for (int n = 0; n < 12; n++)
        sum += real'(next() >> 8) / 16777216.0;
      return sum - 6.0;
    endfunction

    function block_bits_t block();
      block_bits_t data;

      for (int word = 0; word < BLOCK_BITS / 32; word++)
        data[32 * word +: 32] = next();
      return data;
    endfunction
  endclass

endpackage
