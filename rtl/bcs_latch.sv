// ============================================================================
// bcs_latch.sv : frame and latch pulse timing on the lane clock
// ============================================================================
module bcs_latch (
  input  logic       clk_lane,
  input  logic       rst_n,
  input  logic       scan_en,

  // core domain
  input  logic       frame_request,
  input  logic [9:0] latch_offset,
  output logic       latch_armed,
  output logic       lane_toggle,

  // serializer control for the next lane edge
  output logic       lane_reset_n,
  output logic       load_header,
  output logic       load_word,
  output logic       load_crc,
  output logic       shift_bit,
  output logic       crc_update,
  output logic [3:0] word_index,

  // forwarded clock enable and latch pulse
  output logic       frame_clock_enable,
  output logic       fe_latch
);

  // --------------------------------------------------------------------------
  // Lane reset
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_lane) begin
    lane_reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Lane phase reference
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_lane) begin
    if (!lane_reset_n)
      lane_toggle <= 1'b0;
    else
      lane_toggle <= ~lane_toggle;
  end

  // --------------------------------------------------------------------------
  // Frame fields
  // --------------------------------------------------------------------------
  // Field 0 is the 16-bit header, fields 1 to 16 the weight words and field 17
  // the CRC. field_bit counts the bits left in the current field.
  logic       frame_start;
  logic [4:0] field;
  logic [3:0] field_bit;
  logic       field_end;

  // The request is held by the core until latch_armed is seen, so it is
  // caught at the first lane edge after it is set, whatever the divider phase.
  assign frame_start = frame_request & ~latch_armed;
  assign field_end   = frame_clock_enable & (field_bit == 4'd0);

  // Field gate, open in reset
  logic field_load;
  logic field_clock;

  assign field_load = ~lane_reset_n | frame_start | field_end;

  bcs_clock_gate u_field_gate (
    .clk         (clk_lane),
    .enable      (field_load),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  always_ff @(posedge field_clock) begin
    if (!lane_reset_n) begin
      frame_clock_enable <= 1'b0;
      field              <= 5'd0;
    end else if (frame_start) begin
      frame_clock_enable <= 1'b1;
      field              <= 5'd0;
    end else begin
      frame_clock_enable <= (field != 5'd17);
      field              <= field + 5'd1;
    end
  end

  // Bit count, under the gating width
  always_ff @(posedge clk_lane) begin
    if (!lane_reset_n)
      field_bit <= 4'd0;
    else if (frame_start)
      field_bit <= 4'd15;
    else if (field_end)
      field_bit <= (field == 5'd16) ? 4'd7 : 4'd11;
    else if (frame_clock_enable)
      field_bit <= field_bit - 4'd1;
  end

  // --------------------------------------------------------------------------
  // Serializer control
  // --------------------------------------------------------------------------
  assign load_header = frame_start;
  assign load_word   = field_end & (field <= 5'd15);
  assign load_crc    = field_end & (field == 5'd16);
  assign shift_bit   = frame_clock_enable & (field_bit != 4'd0);
  assign crc_update  = frame_start | (frame_clock_enable & ((field <= 5'd15) | ((field == 5'd16) & (field_bit != 4'd0))));
  assign word_index  = field[3:0];

  // --------------------------------------------------------------------------
  // Latch pulse
  // --------------------------------------------------------------------------
  logic [9:0] latch_count;
  logic       count_load;
  logic       count_clock;

  always_ff @(posedge clk_lane) begin
    if (!lane_reset_n) begin
      latch_armed <= 1'b0;
      fe_latch    <= 1'b0;
    end else if (frame_start) begin
      latch_armed <= 1'b1;
      fe_latch    <= 1'b0;
    end else begin
      latch_armed <= latch_armed & (latch_count != 10'd1);
      fe_latch    <= latch_armed & (latch_count == 10'd1);
    end
  end

  assign count_load = ~lane_reset_n | frame_start | latch_armed;

  bcs_clock_gate u_count_gate (
    .clk         (clk_lane),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!lane_reset_n)
      latch_count <= 10'd0;
    else if (frame_start)
      latch_count <= latch_offset;
    else
      latch_count <= latch_count - 10'd1;
  end

endmodule
