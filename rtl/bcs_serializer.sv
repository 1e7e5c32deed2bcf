// ============================================================================
// bcs_serializer.sv : frame shifter and CRC-8 of one chip
// ============================================================================
module bcs_serializer (
  input  logic                  clk_lane,
  input  logic                  lane_reset_n,

  // gated lane clocks of the shift register and the CRC, shared by all chips
  input  logic                  shift_clock,
  input  logic                  crc_clock,

  // control for the next lane edge
  input  logic                  load_header,
  input  logic                  load_word,
  input  logic                  load_crc,
  input  logic                  shift_bit,
  input  logic [3:0]            word_index,

  // core domain
  input  logic [7:0]            chip_address,
  input  logic [7:0]            register_base,
  input  logic [15:0][11:0]     words,

  output logic                  fe_data
);

  // --------------------------------------------------------------------------
  // Next bit
  // --------------------------------------------------------------------------
  // Word k is taken from the frame buffer at the lane edge that starts its
  // first bit, 64 + 48k core cycles after the frame start. The sweep writes
  // it by edge 14 + 4k of the symbol (LANES = 2), and the next sweep is
  // accepted only after the latch pulse, so the word is stable when read.
  // The path is still timed as a 1 ns transfer from clk to clk_lane.
  logic [11:0] word;
  logic [14:0] shift_register;
  logic [7:0]  crc;
  logic        next_bit;
  logic [14:0] next_shift_register;

  assign word = words[word_index];

  always_comb begin
    next_bit            = 1'b0;
    next_shift_register = {shift_register[13:0], 1'b0};
    if (load_header) begin
      next_bit            = chip_address[7];
      next_shift_register = {chip_address[6:0], register_base};
    end else if (load_word) begin
      next_bit            = word[11];
      next_shift_register = {word[10:0], 4'd0};
    end else if (load_crc) begin
      next_bit            = crc[7];
      next_shift_register = {crc[6:0], 8'd0};
    end else if (shift_bit) begin
      next_bit            = shift_register[14];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_lane) begin
    if (!lane_reset_n)
      fe_data <= 1'b0;
    else
      fe_data <= next_bit;
  end

  always_ff @(posedge shift_clock) begin
    shift_register <= next_shift_register;
  end

  // --------------------------------------------------------------------------
  // CRC-8, x^8 + x^2 + x + 1
  // --------------------------------------------------------------------------
  logic [7:0] crc_base;
  logic       feedback;

  assign crc_base = load_header ? 8'd0 : crc;
  assign feedback = crc_base[7] ^ next_bit;

  always_ff @(posedge crc_clock) begin
    crc <= {crc_base[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  end

endmodule
