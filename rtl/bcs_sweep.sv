// ============================================================================
// bcs_sweep.sv : row sequencer and sweep control pipeline
// ============================================================================
module bcs_sweep #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // accepted command, in the cycle after the input register
  input  logic       sweep_start,
  input  logic       active_set,

  // row read, one cycle ahead of the macro cycle
  output logic       row_read,
  output logic [3:0] row_index,
  output logic       row_set,

  // lane operand select, in the cycle after the row register
  output logic [5:0] select_step,

  // frame buffer write, in the cycle before the write edge
  output logic       write_valid,
  output logic [5:0] write_step,

  // status pulses
  output logic       first_written,
  output logic       last_written
);

  localparam int STEPS = (128 + LANES - 1) / LANES;
  localparam int DEPTH = 6;

  // --------------------------------------------------------------------------
  // Step counter
  // --------------------------------------------------------------------------
  logic       running;
  logic [5:0] step;
  logic       sweep_set;
  logic       issue_valid;
  logic [5:0] issue_step;
  logic       step_load;
  logic       step_clock;

  assign step_load = ~rst_n | sweep_start | running;

  bcs_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 6'd0;
    end else if (sweep_start) begin
      running <= 1'b1;
      step    <= 6'd1;
    end else begin
      running <= (step != 6'(STEPS - 1));
      step    <= step + 6'd1;
    end
  end

  // The set is latched here, so a swap that arrives during the sweep
  // applies from the next sweep.
  always_ff @(posedge clk) begin
    if (sweep_start)
      sweep_set <= active_set;
  end

  assign issue_valid = sweep_start | running;
  assign issue_step  = sweep_start ? 6'd0 : step;

  // --------------------------------------------------------------------------
  // Row reads
  // --------------------------------------------------------------------------
  // Step t takes entries LANES*t to LANES*t + LANES - 1. Row k is read in the
  // step whose last entry is the first to reach 8k, so each row is read
  // once, exactly when the lanes first need it.
  logic [7:0] issue_last_entry;

  assign issue_last_entry = 8'(issue_step) * 8'(LANES) + 8'(LANES - 1);
  assign row_read         = issue_valid & (issue_last_entry[2:0] < 3'(LANES)) & ~issue_last_entry[7];
  assign row_index        = issue_last_entry[6:3];
  assign row_set          = sweep_start ? active_set : sweep_set;

  // --------------------------------------------------------------------------
  // Control pipeline, edges 5 to 10
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0]      stage_valid;
  logic [DEPTH-1:0][5:0] stage_step;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[DEPTH-2:0], issue_valid};
  end

  always_ff @(posedge clk) begin
    stage_step <= {stage_step[DEPTH-2:0], issue_step};
  end

  assign select_step = stage_step[2];
  assign write_valid = stage_valid[DEPTH-1];
  assign write_step  = stage_step[DEPTH-1];

  // --------------------------------------------------------------------------
  // Status pulses
  // --------------------------------------------------------------------------
  // Entry 7 is word 0 of chip 7, the last chip to receive its first word.
  logic [7:0] write_first_entry;
  logic [7:0] write_last_entry;

  assign write_first_entry = 8'(write_step) * 8'(LANES);
  assign write_last_entry  = write_first_entry + 8'(LANES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_written <= 1'b0;
      last_written  <= 1'b0;
    end else begin
      first_written <= write_valid & (write_first_entry <= 8'd7) & (write_last_entry >= 8'd7);
      last_written  <= write_valid & (write_first_entry <= 8'd127) & (write_last_entry >= 8'd127);
    end
  end

endmodule
